# ECO's detailed route

set started [clock seconds]
set route_script [info script]

proc progress {message} {
    puts "eco_route: $message ([expr {[clock seconds] - $::started}] s)"
}

proc fail {message} {
    puts "eco_route: FAIL $message"
    exit 1
}

# Check the inputs
foreach name {ECO_INPUT ECO_OUTPUT NUM_CORES REPORTS_DIR OPENROAD_EXE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
if {![file readable $input] || [file size $input] == 0} {
    fail "cannot read input $input"
}
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : ""}]
set violations_allowed [expr {[info exists ::env(ECO_ROUTE_VIOLATIONS)] && $::env(ECO_ROUTE_VIOLATIONS) ne "" \
    ? $::env(ECO_ROUTE_VIOLATIONS) : 0}]
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] && $::env(ECO_ANTENNA_ROUNDS) ne "" \
    ? $::env(ECO_ANTENNA_ROUNDS) : 2}]
foreach value [list $route_iterations $violations_allowed $antenna_rounds] {
    if {$value ne "" && ![string is digit -strict $value]} {
        fail "ECO_ROUTE_ITERATIONS, ECO_ROUTE_VIOLATIONS and ECO_ANTENNA_ROUNDS take whole numbers, not '$value'"
    }
}
set drop_wires [expr {[info exists ::env(ECO_DROP_WIRES)] && $::env(ECO_DROP_WIRES) eq "1"}]

read_db $input
set block [ord::get_db_block]
progress "read $input, [llength [$block getInsts]] instances, [expr {$drop_wires ? "every wire dropped" : "wires kept"}]"

# Drop every wire, so that the route is a full detailed route from the stored guides
if {$drop_wires} {
    set dropped 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
    progress "dropped the wires of $dropped nets"
}

set route_options [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
if {$route_iterations ne ""} {
    lappend route_options -droute_end_iter $route_iterations
}

# Route again in a new session, with every wire dropped, when the router stops on a pin
# without an access point (DRT-1231). The router keeps its own copy of the design between
# calls in one session, so a second call there still saw the dropped wires: on run 30 it
# stalled at 69,210 violations, shorts against the old routes, from the eighth iteration to
# the sixty-fourth. The named pin belongs to a register that repair did not touch (runs 24,
# 28 and 30), and run 28's drop of that cell's nets alone moved the stop to another
# register's reset pin.
proc route_in_detail {options} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$options} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        set violations [detailed_route_num_drvs]
        progress "detailed route ended with $violations violations"
        return $violations
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
        fail "detailed route stopped: $message"
    }
    if {$::drop_wires} {
        fail "detailed route stopped on a pin without an access point with every wire dropped, at $pin"
    }
    progress "no access point at $pin: routing again in a new session with every wire dropped"
    set command [list $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::route_script]
    set ::env(ECO_DROP_WIRES) 1
    if {[catch {exec {*}$command >@ stdout 2>@ stderr}]} {
        fail "the new session's route failed"
    }
    progress "the new session's route ended"
    exit 0
}

set violations [route_in_detail $route_options]

# Rerouted nets can break the antenna rule again, and the fresh route of a global-route
# stage that was routed again from the start had no antenna repair at all (run 24: 2,470
# nets). Diodes go in where the routed wires break the rule, and the router joins them,
# for up to ECO_ANTENNA_ROUNDS rounds, each a detailed route of its own. A repair that
# stops is reported and the route kept; the closing antenna count below and sign-off's
# antenna check still judge the layout.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log]
    progress "antenna round $round: $antenna_nets nets over the limit"
    if {$antenna_nets == 0} break
    set diodes_before [llength [$block getInsts]]
    if {[catch {repair_antennas -ratio_margin 10} inserted]} {
        progress "antenna round $round: repair stopped: $inserted"
        break
    }
    if {!$inserted} {
        progress "antenna round $round: repair inserted no diode"
        break
    }
    global_connect
    progress "antenna round $round: [expr {[llength [$block getInsts]] - $diodes_before}] diodes inserted"
    set violations [route_in_detail $route_options]
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
progress "detailed route ended with $violations violations ($violations_allowed allowed)"

# Keep the database only from a clean enough route
if {$violations > $violations_allowed} {
    write_db [file rootname $output]_failed.odb
    fail "the detailed route ended with $violations violations, over the $violations_allowed allowed; wrote [file rootname $output]_failed.odb"
}
write_db $output
progress "wrote $output"
