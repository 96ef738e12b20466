# Fresh global route of the global-route stage's database
#
# The stage's first route is clean, but timing repair and antenna repair then reroute only
# the nets that they changed, with a few overflow iterations. On run 24, 30 iterations of the
# incremental route after timing repair (about 350 hold buffers, most near the downstream
# adapter's port registers in the north-east corner) left 17 gcells over by one track, and
# the route target refused it (GRT-0115). A fresh route of run 23's final database, with
# every net routed again and 50 iterations, was clean. The Makefile runs this script only
# when the stage reports overflow; it routes every net again, repairs the antennas that the
# new route leaves, and writes the stage's database and a verdict line.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

source $::env(TAS_FLOW)/padding.tcl
source $::env(TAS_FLOW)/route_layers.tcl

# Judge overflow by the router's markers. The database keeps the markers of the stage's
# last overflowing route, and the router writes them out again at the end of a clean
# route, so they are removed first.
set block [ord::get_db_block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
proc overflows {} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    return [expr {$markers ne "NULL" && [$markers getMarkerCount] > 0}]
}
set report $::env(REPORTS_DIR)/congestion_reroute.rpt
file delete -force $report

global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report -verbose
set clean [expr {![overflows]}]
puts "tas: fresh global route [expr {$clean ? {without overflow} : {with overflow}}]"

# Repair the antennas of the new route, with margin as in the stage (flow/route_post.tcl)
if {$clean && $::env(SKIP_ANTENNA_REPAIR) != 1} {
    set violations [check_antennas]
    puts "tas: $violations antenna violations on the fresh route"
    if {$violations > 0} {
        repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
        set clean [expr {![overflows]}]
    }
    check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}
global_connect

estimate_parasitics -global_routing
puts "tas: setup on the fresh global route"
report_worst_slack -max -digits 3
report_tns -max -digits 1
report_worst_slack -min -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
puts "tas: fresh global route: [expr {$clean ? {clean} : {overflow}}]"
