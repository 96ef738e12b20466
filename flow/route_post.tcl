# Global routing hook

proc ::tas::report_route_timing {label} {
    estimate_parasitics -global_routing
    puts "tas: setup on the global route $label"
    report_worst_slack -max -digits 3
    report_tns -max -digits 1
}

# The repairs below reroute nets incrementally, which stopped run 8's stage on an
# overflowing route (GRT-0229), so they run only when the stage's route left no overflow.
# The router marks each overflowing gcell in the database (and writes the marks to the
# congestion report); the stage starts from the tree's database, which has none.
proc ::tas::route_overflows {} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    return [expr {$markers ne "NULL" && [$markers getMarkerCount] > 0}]
}
set ::tas::route_clean [expr {![::tas::route_overflows]}]
if {!$::tas::route_clean} {
    puts "tas: the global route overflows ($::global_route_congestion_report), so timing and antenna repair are left out"
}

# Count the nets that the route took far round congestion, before the repairs reroute
source $::env(TAS_ROOT)/scripts/detours.tcl
::tas_detour_report "first route"

# Repair slew, capacitance and fanout, then setup and hold, on the global route's
# parasitics. The repairs after placement and the tree time placement parasitics: setup
# read 1.5 ns worse on the global route on runs 7 and 8, and run 29's global route had
# 13,236 pins over the slew limit (up to 5 ns in the context engine) and 768 drivers over
# the fanout limit, which no stage repaired before detailed routing.
if {$::env(TAS_ROUTE_REPAIR) && $::tas::route_clean} {
    ::tas::report_route_timing "before repair"
    global_route -start_incremental
    repair_design_helper
    repair_timing_helper
    detailed_placement
    # The wrapper in flow/route.tcl gives an incremental route 3 overflow iterations; after
    # run 17's repair (1,076 changed cells) that left 38 overflow around the slot manager,
    # which the route target refuses. The first route of the stage needed 19 to 21.
    global_route -end_incremental -congestion_iterations 30 \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
    ::tas::report_route_timing "after repair"
}

# Repair antennas with diodes and with margin, since the SRAM pins' gate area comes only
# from the run-time LEF. The stock repair, without margin, is turned off in the settings.
# Congestion is allowed here as in every route of the stage, and judged before detailed
# routing.
if {$::env(SKIP_ANTENNA_REPAIR) != 1 && $::tas::route_clean} {
    repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
    check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
} else {
    puts "tas: antenna repair left out (SKIP_ANTENNA_REPAIR = 1)"
}

# Tie the new buffers and diodes to the supplies
global_connect
::tas_detour_report "after repair"

# The stage's verdict, which the Makefile reads. The marks stay in the database until a
# later route replaces them, so an overflow in any of the stage's routes counts. When the
# first route was clean and the incremental routes of the repairs left overflow, the
# Makefile routes the database again from the start (flow/reroute.tcl); an overflowing
# first route is final.
if {!$::tas::route_clean} {
    set verdict overflow
} elseif {[::tas::route_overflows]} {
    set verdict "overflow after repair"
} else {
    set verdict clean
}
puts "tas: global route stage: $verdict"
