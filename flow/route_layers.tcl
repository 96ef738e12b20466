# Global-route layer settings, read by the global-route stage and by the fresh route
# after it (flow/reroute.tcl)

# Reserve routing room on the lower layers, which the cells' pins crowd. Heavier
# adjustments (0.45, 0.35, 0.1, 0.1), which speed up detailed routing on smaller blocks,
# left twice the overflow after global placement, and on run 8's tree stage they took
# about 1.9 minutes an overflow iteration against 0.7, and the run was stopped after 21
# of its 50.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_routing_layers -signal met1-met4 -clock met3-met4
