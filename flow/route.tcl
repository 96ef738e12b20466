# Global routing hook

source $::env(TAS_FLOW)/padding.tcl

# Reserve routing room on the lower layers, which the cells' pins crowd. Heavier
# adjustments (0.45, 0.35, 0.1, 0.1) left twice the overflow after global placement.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_routing_layers -signal met1-met4 -clock met3-met4

# Route the clock nets without the tree builder's non-default rules (double width and
# spacing). With them, the router, once its overflow iterations were spent, dropped them
# net by net in rounds of three more iterations, over 200 nets in 15 minutes on run 7
# with no end in sight.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "tas: non-default rules taken off $ndr_nets nets"
