# Global routing hook

source $::env(TAS_FLOW)/padding.tcl

# Reserve routing room on the lower layers, which the cells' pins crowd
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
