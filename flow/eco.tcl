# ECO on the detailed route

set started [clock seconds]

proc progress {message} {
    puts "eco: $message ([expr {[clock seconds] - $::started}] s)"
}

proc fail {message} {
    puts "eco: FAIL $message"
    exit 1
}

# Check the inputs
foreach name {ECO_INPUT ECO_OUTPUT PDK_ROOT TAS_SDC TAS_FLOW ADDITIONAL_LIBS DONT_USE_CELLS HOLD_SLACK_MARGIN NUM_CORES REPORTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set corners [list \
    ss $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib $rules.max.calibre \
    tt $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib $rules.nom.calibre \
    ff $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $rules.min.calibre]
set corner_names {ss tt ff}
set files [concat [list $input $::env(TAS_SDC) $::env(TAS_FLOW)/handoff_spef.tcl] $::env(ADDITIONAL_LIBS)]
foreach {corner liberty extraction} $corners {
    lappend files $liberty $extraction
}
foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read input $file"
    }
}
# Read the router's settings
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : ""}]
set violations_allowed [expr {[info exists ::env(ECO_ROUTE_VIOLATIONS)] && $::env(ECO_ROUTE_VIOLATIONS) ne "" \
    ? $::env(ECO_ROUTE_VIOLATIONS) : 0}]
foreach value [list $route_iterations $violations_allowed] {
    if {$value ne "" && ![string is digit -strict $value]} {
        fail "ECO_ROUTE_ITERATIONS and ECO_ROUTE_VIOLATIONS take whole numbers, not '$value'"
    }
}
progress "$input into $output, $::env(NUM_CORES) threads"

# Extract the corners in sessions of their own, in parallel, because OpenRCX runs on one
# thread. Alone, a corner of run 7's layout took under 4 minutes, and inside the timing
# session the first corner was not two thirds done after 9.
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

proc start_extraction {odb label} {
    set sessions {}
    foreach {corner liberty extraction} $::corners {
        set spef $::env(REPORTS_DIR)/eco_${label}_$corner.spef
        file delete -force $spef
        set ::env(HANDOFF_ODB) $odb
        set ::env(HANDOFF_RULES) $extraction
        set ::env(HANDOFF_SPEF) $spef
        set command [list $::openroad -no_init -no_splash -threads 1 -exit $::env(TAS_FLOW)/handoff_spef.tcl]
        lappend sessions $corner $spef [open "|$command >& [file rootname $spef].log" w]
    }
    progress "extracting $odb at $::corner_names"
    return $sessions
}

proc read_extraction {sessions} {
    foreach {corner spef channel} $sessions {
        if {[catch {close $channel}] || ![file exists $spef]} {
            fail "the extraction at $corner failed, see [file rootname $spef].log"
        }
        if {[catch {read_spef -corner $corner $spef} message]} {
            fail "cannot read $spef: $message"
        }
        progress "read $spef"
    }
}

set sessions [start_extraction $input before]

# Load with the threads that the extraction leaves, and take all of them once it ends
set_thread_count [expr {max(1, $::env(NUM_CORES) - [llength $corner_names])}]

# Load every corner's cells, then the database
define_corners {*}$corner_names
foreach {corner liberty extraction} $corners {
    foreach lib [concat [list $liberty] $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $input
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
progress "read the database, [llength [$block getInsts]] instances"

# Read the constraints with the tree built, so that port budgets count from it
set ::clock_tree_built 1
read_sdc $::env(TAS_SDC)
set_propagated_clock [all_clocks]
progress "read $::env(TAS_SDC)"

# Report the worst slack at each corner and the electrical violations
# The violators are listed before they are counted, because the fanout count alone
# crashed the timer with three corners loaded.
proc measure {label} {
    set ::figures {}
    foreach corner $::corner_names {
        figure "setup $corner" [format %.3f [sta::worst_slack -corner $corner -max]]
        figure "hold $corner" [format %.3f [sta::worst_slack -corner $corner -min]]
    }
    figure "setup tns" [format %.1f [sta::total_negative_slack -max]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::env(REPORTS_DIR)/eco_${label}_electrical.rpt
    figure "slew violations" [sta::max_slew_violation_count]
    figure "capacitance violations" [sta::max_capacitance_violation_count]
    figure "fanout violations" [sta::max_fanout_violation_count]
    figure instances [llength [[ord::get_db_block] getInsts]]
    return $::figures
}

proc figure {name value} {
    dict set ::figures $name $value
    puts [format "eco:   %-24s %s" $name $value]
}

read_extraction $sessions
set_thread_count $::env(NUM_CORES)
progress "timing before the ECO"
set before [measure before]

# Copy the input where nothing needs repair
set violated 0
dict for {name value} $before {
    if {([string match setup* $name] || [string match hold* $name]) && $value < 0} {
        set violated 1
    }
    if {[string match "* violations" $name] && $value > 0} {
        set violated 1
    }
}
if {!$violated} {
    file copy -force $input $output
    progress "nothing to repair, so $input is copied unchanged"
    exit 0
}

# Record every cell's place and every net's pins
proc cell_state {inst} {
    set origin [$inst getOrigin]
    return [list [[$inst getMaster] getName] {*}$origin [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}
progress "recorded [dict size $cells_before] cells and [dict size $nets_before] nets"

# Take out any fill cells, and pad the tie cells as at placement
remove_fillers
source $::env(TAS_FLOW)/padding.tcl

# Repair on the extracted parasitics. The layer values serve only the repairs' own
# estimates of new wires; a net that a repair changes loses its extracted parasitics.
# With placement estimates instead, run 28's ECO repaired 105 nets in its first 10,000,
# while the extraction showed 29,516 pins over the slew limit, on nets that the global
# route's incremental reroute after antenna repair took far round the context engine
# (u_ctx/_06406_: 1,124 um of pin box, 6,190 um routed, 1.29 pF).
source $::env(LAYER_PARASITICS_FILE)

repair_design -verbose
progress "repaired slew, capacitance and fanout"
# Work on every failing endpoint, not the tree stage's worst tenth
repair_timing -setup -repair_tns 100 -verbose
progress "repaired setup"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
progress "repaired hold with a margin of $::env(HOLD_SLACK_MARGIN) ns"

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
progress "legalized with [llength $locked] cells held"

# Find the cells that were added, resized or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        dict set changed $name 1
    }
}
set removed 0
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# Copy the input where repair changed nothing
if {![dict size $changed] && !$removed} {
    file copy -force $input $output
    progress "repair changed no cell, so $input is copied unchanged"
    exit 0
}

# Drop the wires of every net whose pins changed or moved
set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set touched [expr {![dict exists $nets_before [$net getName]] \
        || [dict get $nets_before [$net getName]] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
progress "[dict size $changed] cells added, resized or moved, $removed removed, wires of $rewired nets dropped"

# Route only the nets without wires, with the layers and adjustments of the global-route
# stage. An incremental global route around repair, which loads the stored route guides,
# stopped run 7's layout twice: estimates from it stopped repair_design (RSZ-0074), and
# its update of a net that the first setup move changed stopped repair_timing (GRT-0703),
# because those guides did not reach every pin of some nets.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        grt::add_net_to_route $net
        incr unrouted
    }
}
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Route without timing weights. With three corners loaded, the timing-driven route took
# 18 minutes on 4,080 nets after repair on run 7's layout, and a stack sample found it in
# its slack update.
if {$unrouted} {
    global_route -allow_congestion -congestion_iterations 30 -critical_nets_percentage 0 \
        -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}
progress "routed $unrouted nets globally"

# Route them in detail, and count the violations that remain
set route_options [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
if {$route_iterations ne ""} {
    lappend route_options -droute_end_iter $route_iterations
}
# Route again when the router stops on a pin without an access point (DRT-1231), with every
# wire dropped, from the guides. On run 24 it stopped so at the reset pin of a register that
# repair had not touched, beside moved cells. Run 28's ECO dropped the wires of every net on
# the named pin's cell and routed again: each attempt took about 14 minutes to its stop, and
# the router stopped at another register's reset pin each time (u_slot, three attempts), so
# the wires of that cell's nets were not enough. With every wire dropped, the route is a
# full detailed route from the guides (about 65 minutes at 14 threads on run 28).
proc route_in_detail {options} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$options} message]
        set route_log [utl::teeStringEnd]
        if {!$failed} break
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
            fail "detailed route stopped: $message"
        }
        if {$attempt > 1} {
            fail "detailed route stopped on a pin without an access point with every wire dropped, at $pin"
        }
        set dropped 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
        progress "no access point at $pin: wires of all $dropped routed nets dropped, routing again on their guides"
    }
    set violations [detailed_route_num_drvs]
    progress "detailed route ended with $violations violations"
    return $violations
}
# Keep the legalized, globally routed database for diagnosis of the detailed route
write_db [file rootname $output]_global.odb
progress "wrote [file rootname $output]_global.odb"
set violations [route_in_detail $route_options]

# Rerouted nets can break the antenna rule again, and the fresh route of a global-route
# stage that was routed again from the start had no antenna repair at all (run 24: 2,470
# nets). Diodes go in where the routed wires break the rule, and the router joins them,
# for up to ECO_ANTENNA_ROUNDS rounds (2 unless set), each a detailed route of its own.
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] && $::env(ECO_ANTENNA_ROUNDS) ne "" \
    ? $::env(ECO_ANTENNA_ROUNDS) : 2}]
if {![string is digit -strict $antenna_rounds]} {
    fail "ECO_ANTENNA_ROUNDS takes a whole number, not '$antenna_rounds'"
}
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log]
    progress "antenna round $round: $antenna_nets nets over the limit"
    if {$antenna_nets == 0} break
    set diodes_before [llength [[ord::get_db_block] getInsts]]
    # A repair that stops is reported and the route kept; the closing antenna count below
    # and sign-off's antenna check still judge the layout
    if {[catch {repair_antennas -ratio_margin 10} inserted]} {
        progress "antenna round $round: repair stopped: $inserted"
        break
    }
    if {!$inserted} {
        progress "antenna round $round: repair inserted no diode"
        break
    }
    global_connect
    progress "antenna round $round: [expr {[llength [[ord::get_db_block] getInsts]] - $diodes_before}] diodes inserted"
    set violations [route_in_detail $route_options]
}
progress "detailed route ended with $violations violations ($violations_allowed allowed)"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Measure again on fresh parasitics of the routed database
write_db $output.tmp
read_extraction [start_extraction $output.tmp after]
progress "timing after the ECO"
set after [measure after]
puts [format "eco: %-24s %12s %12s" figure before after]
dict for {name value} $before {
    puts [format "eco: %-24s %12s %12s" $name $value [dict get $after $name]]
}

# Keep the database only from a clean enough route
if {$violations > $violations_allowed} {
    file rename -force $output.tmp [file rootname $output]_failed.odb
    fail "the detailed route ended with $violations violations, over the $violations_allowed allowed"
}
file rename -force $output.tmp $output
progress "wrote $output"
