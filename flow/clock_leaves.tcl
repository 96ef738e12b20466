# Clock tree leaves

source $::env(TAS_FLOW)/clock_trunk.tcl
source $::env(TAS_FLOW)/padding.tcl

namespace eval ::tas {
    # A clkbuf_16 leaf at 0.10 pF gives about 120 ps of clock-pin slew at the typical corner
    variable leaf_sinks 20
    variable leaf_load 0.100
    variable clock_wire_load 0.000215
    variable leaf_index 0
    variable tree_skip {}
}

# Swap the clock muxes for mux2_8, the same function with the drive of a tree buffer
set mux_master [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
foreach inst [concat [::tas::find_insts *mux2* $::tas::core_mux_pattern] \
    [::tas::find_insts *mux2* $::tas::reg_mux_pattern]] {
    $inst swapMaster $mux_master
}

proc ::tas::pin_load {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::tas::pin_loads($key)]} {
        set pins [get_lib_pins -quiet */$key]
        set ::tas::pin_loads($key) [expr {[llength $pins] ? [get_property [lindex $pins 0] capacitance] : 0.002}]
    }
    return $::tas::pin_loads($key)
}

proc ::tas::sink {iterm} {
    set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin loads and a Steiner estimate of the wire, from the bounding box and the sink count
proc ::tas::group_load {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [::tas::um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set load [expr {$::tas::clock_wire_load * $span * (1.0 + 0.03 * [llength $sinks])}]
    foreach sink $sinks {
        set load [expr {$load + [::tas::pin_load [lindex $sink 0]]}]
    }
    return $load
}

# Halve a sink list across its longer side until every part fits one leaf
proc ::tas::leaf_groups {sinks} {
    set count [llength $sinks]
    if {$count == 1 || ($count <= $::tas::leaf_sinks && [::tas::group_load $sinks] <= $::tas::leaf_load)} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set leaves [expr {($count + $::tas::leaf_sinks - 1) / $::tas::leaf_sinks}]
    set half [expr {$leaves > 1 ? (($leaves / 2) * $count + $leaves - 1) / $leaves : $count / 2}]
    set half [expr {max(1, min($count - 1, $half))}]
    return [concat [::tas::leaf_groups [lrange $sorted 0 [expr {$half - 1}]]] \
        [::tas::leaf_groups [lrange $sorted $half end]]]
}

proc ::tas::place_at {inst x y} {
    set core [[::tas::block] getCoreArea]
    set master [$inst getMaster]
    $inst setLocation [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setPlacementStatus PLACED
}

# Drive one group from a clkbuf_16 at its centre, and place the cell above it a row higher
proc ::tas::leaf {sinks input domain upper} {
    lassign [::tas::clock_buffer sky130_fd_sc_hd__clkbuf_16 "clock_leaf_${domain}_[incr ::tas::leaf_index]" $input] \
        leaf output
    lappend ::tas::tree_skip [$output getName]
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    ::tas::place_at $leaf $x $y
    ::tas::place_at $upper $x [expr {$y + [[$leaf getMaster] getHeight]}]
}

# Give every register group a leaf two cells below the tree: its own clock gate, cloned per
# group, or a clkbuf_4 that stands in for the gate's delay above ungated registers and SRAMs.
# The tree builder then balances one kind of sink, and no delay chain is needed. Each clone
# takes the gate's CLK, GATE and SCE nets, so the function is unchanged.
proc ::tas::build_leaves {mux domain} {
    set root [[$mux findITerm X] getNet]
    set gates {}
    set ungated {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        } else {
            lappend ungated [::tas::sink $iterm]
        }
    }
    set first_leaf [expr {$::tas::leaf_index + 1}]
    set clones 0
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [::tas::sink $iterm]
            }
        }
        set groups [::tas::leaf_groups $sinks]
        ::tas::leaf [lindex $groups 0] $gated $domain $gate
        foreach group [lrange $groups 1 end] {
            set clone [odb::dbInst_create [::tas::block] [$gate getMaster] "[$gate getName]_clone[incr clones]"]
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set output [odb::dbNet_create [::tas::block] "clock_gate_${domain}_${clones}"]
            $output setSigType CLOCK
            [$clone findITerm GCLK] connect $output
            ::tas::leaf $group $output $domain $clone
        }
    }
    set standins 0
    foreach group [::tas::leaf_groups $ungated] {
        lassign [::tas::clock_buffer sky130_fd_sc_hd__clkbuf_4 "clock_standin_${domain}_[incr standins]" $root] \
            standin output
        lappend ::tas::tree_skip [$output getName]
        ::tas::leaf $group $output $domain $standin
    }
    puts "tas: $domain clock tree has [llength $gates] gates, $clones gate clones, $standins stand-ins and\
        [expr {$::tas::leaf_index - $first_leaf + 1}] leaves"
}

# Build the leaves of both trees
foreach pattern [list $::tas::core_mux_pattern $::tas::reg_mux_pattern] domain {core reg} {
    ::tas::build_leaves [lindex [::tas::find_insts *mux2* $pattern] 0] $domain
}

# Keep the tree builder off the leaves and the scan clock
# Gate outputs hold one load each, which the tree builder leaves alone. The scan clock gets
# its own branch to each mux after the tree.
set_cts_config -skip_nets [concat $::tas::tree_skip scan_clk]
detailed_placement
global_connect
