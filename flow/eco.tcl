# ECO on the detailed route

source $::env(TAS_FLOW)/eco_timing.tcl

# Check the inputs
require_env {ECO_INPUT ECO_OUTPUT DONT_USE_CELLS HOLD_SLACK_MARGIN}
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
require_files [list $input]
progress "$input into $output, $::env(NUM_CORES) threads"

set sessions [start_extraction $input before]
load_timing $input
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
read_extraction $sessions
set before [measure before]

# Keep the figures for the table after the route
set figures_file [file rootname $output]_before.txt
set channel [open $figures_file w]
dict for {name value} $before {
    puts $channel "$name\t$value"
}
close $channel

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

# The detailed route runs in a session of its own (flow/eco_route.tcl), from this
# legalized, globally routed database
write_db [file rootname $output]_global.odb
progress "wrote [file rootname $output]_global.odb"
