# Global routing hook

source $::env(TAS_FLOW)/padding.tcl

# Remove the congestion reports of an earlier route, which the router rewrites only when
# gcells overflow (flow/route_post.tcl reads them)
if {[info exists ::global_route_congestion_report]} {
    file delete -force $::global_route_congestion_report
}
if {[info exists ::env(REPORTS_DIR)]} {
    file delete -force $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
}

# Cover the SRAMs on the signal layers outside their pins
source $::env(TAS_FLOW)/macro_obstruct.tcl

source $::env(TAS_FLOW)/route_layers.tcl

# Route the tree builder's nets without its non-default rules (double width and spacing),
# and keep the trunk's own rule from flow/clock_leaves.tcl. With the builder's rules on
# every clock net, the router, once its overflow iterations were spent, dropped them net
# by net in rounds of three more iterations, over 200 nets in 15 minutes on run 7 with no
# end in sight.
set ndr_nets 0
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    if {[$rule getName] eq "clock_trunk"} {
        incr trunk_nets
    } else {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "tas: non-default rules taken off $ndr_nets nets, trunk rule kept on $trunk_nets nets"
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] ne "NULL" && $trunk_nets == 0} {
    error "tas: no net carries the clock_trunk rule"
}

# The stock global-route step ends with an incremental route (after power recovery) that
# leaves out the step's arguments, so it stops on the overflow that the first route was
# allowed to keep (GRT-0116), and it sets 50 overflow iterations, which antenna repair's
# own incremental routes then also spend (over 20 minutes for one round on run 7). Give
# that call the same allowance and iterations as the first route. The start of an
# incremental route needs the allowance too, because the router keeps it for the nets
# that timing repair reroutes: without it, repair on run 8's tree stage stopped at its
# first move with GRT-0232.
if {[info commands ::tas_global_route_stock] eq ""} {
    rename ::global_route ::tas_global_route_stock
    proc ::global_route {args} {
        if {"-start_incremental" in $args || "-end_incremental" in $args} {
            if {"-allow_congestion" ni $args} {
                lappend args -allow_congestion
            }
        }
        if {"-end_incremental" in $args && "-congestion_iterations" ni $args} {
            lappend args -congestion_iterations 3
        }
        ::tas_global_route_stock {*}$args
    }
}
