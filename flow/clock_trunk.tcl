# Clock trunk

source $::env(TAS_FLOW)/setup.tcl
source $::env(TAS_FLOW)/scan.tcl

namespace eval ::tas {
    # Branch levels above the taps, the arms at each branch point, and the longest wire that
    # one clkbuf_16 drives
    variable trunk_levels 2
    variable trunk_branches 8
    variable trunk_spacing 2500.0
    # Longest slew in ns that a slowed trunk driver may give at the slow corner
    variable trunk_slew 0.8
    # Settings that balancing tries on each arm: up to three clkbuf_16 pad stages in front
    # of a clkbuf_16, clkbuf_8 or clkbuf_4 driver. Weaker drivers on the long arm wires
    # moved an arm by up to 0.8 ns in one step on run 19's tree.
    variable pad_most 3
    variable balance_masters {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
    variable pad_index 0
    variable trunk_index 0
    variable trunk_nets {}
    variable tap_nets {}
    variable arm_sinks {}
}

# Create a clock buffer driven from a net, with its own output net
proc ::tas::clock_buffer {master name input} {
    set block [::tas::block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    return [list $buffer $output]
}

proc ::tas::place_at {inst x y} {
    set core [[::tas::block] getCoreArea]
    set master [$inst getMaster]
    $inst setLocation [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setPlacementStatus PLACED
}

proc ::tas::pin_center {name} {
    set bterm [[::tas::block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "tas: no pin $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a clock mux beside the pin on its first input
proc ::tas::mux_to_pin {mux pin} {
    lassign [::tas::pin_center $pin] x y
    set dbu [::tas::dbu]
    set core [[::tas::block] getCoreArea]
    set x [expr {min(max($x, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
    ::tas::place_at $mux $x $y
    return [list $x $y]
}

# Push a point out of any macro and its halo, to the nearest side
proc ::tas::clear_of_macros {x y} {
    set halo [::tas::to_dbu [expr {$::tas::halo + 5.0}]]
    foreach macro [::tas::all_macros] {
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
    }
    return [list $x $y]
}

proc ::tas::centroid {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    return [::tas::clear_of_macros [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Halve a sink list at the median of its longer side
proc ::tas::halves {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Split a sink list into equal parts by halving it repeatedly
proc ::tas::parts {sinks count} {
    set parts [list $sinks]
    while {[llength $parts] < $count} {
        set next {}
        foreach part $parts {
            lappend next {*}[::tas::halves $part]
        }
        set parts $next
    }
    return $parts
}

# Put a branch point midway between the farthest centres of its parts, so that its
# longest arm is as short as it can be
proc ::tas::branch_point {parts} {
    set xs {}
    set ys {}
    foreach part $parts {
        lassign [::tas::centroid $part] x y
        lappend xs $x
        lappend ys $y
    }
    return [::tas::clear_of_macros [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Drive a trunk net from a new clkbuf_16 at a point
proc ::tas::trunk_buffer {input x y} {
    lassign [::tas::clock_buffer sky130_fd_sc_hd__clkbuf_16 "clock_trunk_[incr ::tas::trunk_index]" $input] \
        buffer output
    ::tas::place_at $buffer $x $y
    lappend ::tas::trunk_nets $output
    return $output
}

# One arm: a clkbuf_16 at the branch point drives the wire to the next branch point, where
# the arms of the next level start. The last level's nets are the taps.
proc ::tas::arm {input x y sinks level} {
    set output [::tas::trunk_buffer $input $x $y]
    if {$level == $::tas::trunk_levels} {
        set ::tas::trunk_nets [lrange $::tas::trunk_nets 0 end-1]
        lappend ::tas::tap_nets $output
        lassign [::tas::centroid $sinks] center_x center_y
        set names {}
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $output
            lappend names [$iterm getName]
        }
        dict set ::tas::arm_sinks [$output getName] [list $level $names]
        puts [format "tas: tap %s, %d sinks, %.0f um to their centre" [$output getName] [llength $sinks] \
            [::tas::um [expr {abs($center_x - $x) + abs($center_y - $y)}]]]
        return $names
    }
    set parts [::tas::parts $sinks $::tas::trunk_branches]
    lassign [::tas::branch_point $parts] next_x next_y
    dict set ::tas::arm_ends $output [list $next_x $next_y $level]
    puts [format "tas: level %d arm %s, %d sinks, %.0f um" $level [$output getName] [llength $sinks] \
        [::tas::um [expr {abs($next_x - $x) + abs($next_y - $y)}]]]
    set names {}
    foreach part $parts {
        lappend names {*}[::tas::arm $output $next_x $next_y $part [expr {$level + 1}]]
    }
    dict set ::tas::arm_sinks [$output getName] [list $level $names]
    return $names
}

# Build the trunk from a clock mux's output to taps over its sinks. A chain of clkbuf_16
# runs from the mux to the first branch point, and each level of arms below it has its
# own drivers, so every tap is the same number of stages from the pin.
proc ::tas::build_trunk {mux} {
    set root [[$mux findITerm X] getNet]
    set sinks {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [::tas::sink $iterm]
        }
    }
    set count [expr {$::tas::trunk_branches ** $::tas::trunk_levels}]
    if {[llength $sinks] < $count} {
        error "tas: [$mux getName] drives [llength $sinks] clock sinks, fewer than the $count taps"
    }
    set parts [::tas::parts $sinks $::tas::trunk_branches]
    lassign [::tas::center $mux] x0 y0
    lassign [::tas::branch_point $parts] x1 y1
    set length [::tas::um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set stages [expr {max(1, int(ceil($length / $::tas::trunk_spacing)))}]

    set driver $root
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set driver [::tas::trunk_buffer $driver [expr {round($x0 + ($x1 - $x0) * $fraction)}] \
            [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    dict set ::tas::arm_ends $driver [list $x1 $y1 0]
    puts [format "tas: trunk from %s runs %.0f um to the first branch point in %d stages, %d sinks" \
        [$mux getName] $length $stages [llength $sinks]]
    foreach part $parts {
        ::tas::arm $driver $x1 $y1 $part 1
    }
}

# Take the register tree's scan clock from a tap of its own at the trunk's branch point
# nearest the register-port mux, one level above the taps
proc ::tas::reg_scan_tap {mux} {
    lassign [::tas::center $mux] x y
    set best ""
    dict for {net end} $::tas::arm_ends {
        lassign $end end_x end_y level
        if {$level != $::tas::trunk_levels - 1} continue
        set distance [expr {abs($end_x - $x) + abs($end_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net $end_x $end_y]
        }
    }
    lassign $best distance net end_x end_y
    set output [::tas::trunk_buffer $net $end_x $end_y]
    set names {}
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend names [$iterm getName]
        }
    }
    dict set ::tas::arm_sinks [$output getName] [list $::tas::trunk_levels $names]
    set input [$mux findITerm A1]
    $input disconnect
    $input connect $output
    puts [format "tas: %s scan input from %s, %.0f um from the branch point" \
        [$mux getName] [$net getName] [::tas::um $distance]]
}

# Mean late arrival at a list of clock pins
proc ::tas::mean_arrival {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $names]}]
}

# Put a clkbuf_16 in front of an arm's driver, at the driver. The pad stays movable, so
# that the detailed placement after repair can legalize it beside the fixed driver.
proc ::tas::pad_arm {driver} {
    set input [$driver findITerm A]
    set net [$input getNet]
    $input disconnect
    lassign [::tas::clock_buffer sky130_fd_sc_hd__clkbuf_16 "clock_pad_[incr ::tas::pad_index]" $net] pad output
    $input connect $output
    lassign [::tas::center $driver] x y
    ::tas::place_at $pad $x $y
}

# Remove the pad stage in front of an arm's driver
proc ::tas::unpad_arm {driver} {
    set input [$driver findITerm A]
    set net [$input getNet]
    set pad [[$net getFirstOutput] getInst]
    if {![string match clock_pad_* [$pad getName]]} {
        return 0
    }
    set upstream [[$pad findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    return 1
}

# Put an arm at one setting of the ladder: a number of pad stages and a driver size
proc ::tas::set_arm {driver pads master} {
    while {[::tas::unpad_arm $driver]} {}
    for {set stage 0} {$stage < $pads} {incr stage} {
        ::tas::pad_arm $driver
    }
    replace_cell [$driver getName] $master
}

# Mean sink arrival and driver slew of each arm
proc ::tas::arm_arrivals {arms} {
    estimate_parasitics -placement
    set arrivals {}
    dict for {name driver} $arms {
        set slew [get_property [get_pins [$driver getName]/X] slew_max_rise]
        set arrival [::tas::mean_arrival [lindex [dict get $::tas::arm_sinks $name] 1]]
        dict set arrivals $name [list $arrival $slew]
    }
    return $arrivals
}

# Balance each trunk level to its latest arm. Every arm of the level is timed at each
# setting of a ladder of pad stages and driver sizes, all arms at once, and then each
# takes the setting whose mean sink arrival comes closest to the latest arm's at its
# fastest setting. Settings whose driver slew is over the limit are left out.
proc ::tas::balance_trunk {} {
    set ladder {}
    for {set pads 0} {$pads <= $::tas::pad_most} {incr pads} {
        foreach master $::tas::balance_masters {
            lappend ladder [list $pads $master]
        }
    }
    set block [::tas::block]
    for {set level 1} {$level <= $::tas::trunk_levels} {incr level} {
        set arms {}
        dict for {name entry} $::tas::arm_sinks {
            lassign $entry arm_level names
            if {$arm_level == $level && [llength $names]} {
                dict set arms $name [[[$block findNet $name] getFirstOutput] getInst]
            }
        }
        set table {}
        foreach setting $ladder {
            lassign $setting pads master
            dict for {name driver} $arms {
                ::tas::set_arm $driver $pads $master
            }
            dict set table $setting [::tas::arm_arrivals $arms]
        }
        set fastest [dict get $table [lindex $ladder 0]]
        set target [tcl::mathfunc::max {*}[lmap {name entry} $fastest {lindex $entry 0}]]
        set early [tcl::mathfunc::min {*}[lmap {name entry} $fastest {lindex $entry 0}]]
        set pads_used 0
        dict for {name driver} $arms {
            set best [lindex $ladder 0]
            set best_gap 1e9
            foreach setting $ladder {
                lassign [dict get $table $setting $name] arrival slew
                if {$slew > $::tas::trunk_slew} continue
                if {abs($arrival - $target) < $best_gap} {
                    set best_gap [expr {abs($arrival - $target)}]
                    set best $setting
                }
            }
            ::tas::set_arm $driver {*}$best
            incr pads_used [lindex $best 0]
        }
        set final [::tas::arm_arrivals $arms]
        set values [lmap {name entry} $final {lindex $entry 0}]
        puts [format "tas: trunk level %d, %d arms, mean sink arrival %.3f to %.3f ns, now %.3f to %.3f ns with %d pad stages" \
            $level [dict size $arms] $early $target [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $pads_used]
    }
}
