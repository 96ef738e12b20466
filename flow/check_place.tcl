# Placement checks for CI

set odb $::env(CHECK_ODB)
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "check_place: FAIL $message"
}

# Read the libraries, the placed database and the constraints of one mode
foreach lib [concat $::env(SLOW_LIB) [glob $::env(SRAM_VIEWS)/*.lib]] {
    read_liberty $lib
}
if {![file exists $odb]} {
    puts "check_place: FAIL $odb does not exist"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record every object query in the constraints that matches nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs} {
    rename ::$command ::check_place_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::check_place_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
set mode [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "" ? $::env(SIGNOFF_MODE) : "flow"}]
puts "check_place: mode $mode"
read_sdc $::env(TAS_SDC)
foreach query $::unmatched {
    fail "constraint matches nothing: $query"
}

# Check that every endpoint is constrained
# The flow mode passes both clocks through each clock mux on purpose
set checks {-unconstrained_endpoints -no_clock -loops -generated_clocks}
if {$mode ne "flow"} {
    lappend checks -multiple_clock
}
sta::redirect_string_begin
check_setup -verbose {*}$checks
set report [sta::redirect_string_end]
puts $report
foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
        fail "$count $what"
    }
}

# Check macro placement: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name origin ($x, $y) is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[lindex $first 0] >= [lindex $second 0]} continue
        lassign $first name ax0 ay0 ax1 ay1
        lassign $second other bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            fail "macros $name and $other overlap"
        }
    }
}
puts "check_place: [llength $macros] macros checked"
if {[llength $macros] != 10} {
    fail "expected 10 macros, found [llength $macros]"
}

# Check that every supply pin is on a supply net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr open
            if {$open <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open > 20} {
    fail "$open supply pins in all are not on a supply net"
}

# Check that each supply net's grid reaches every macro and tap; cells are not yet legal
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "grid of $net: $message"
    }
}

if {[llength $failures]} {
    puts "check_place: FAIL [llength $failures] problems"
    exit 1
}
puts "check_place: PASS"
