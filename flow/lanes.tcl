# Link lanes in the west band

# Lane boxes, pcs0 at the north, split at the middle channel where the clock pins are
proc ::tas::lane_boxes {} {
    set plan [::tas::plan]
    lassign [::tas::core] x0 y0 x1 y1
    set middle [dict get $plan middle]

    # Stop short of the soft blockages at the channel mouths (flow/macros.tcl)
    set east [expr {[dict get $plan west] - 42.0}]
    set upper [expr {($y1 + $middle) / 2.0}]
    set lower [expr {($y0 + $middle) / 2.0}]
    return [list \
        [list $x0 [expr {$upper + 5.0}] $east $y1] \
        [list $x0 [expr {$middle + 15.0}] $east [expr {$upper - 5.0}]] \
        [list $x0 [expr {$lower + 5.0}] $east [expr {$middle - 15.0}]] \
        [list $x0 $y0 $east [expr {$lower - 5.0}]]]
}

proc ::tas::lane_insts {lane} {
    set pattern "^gen_link\\\\?\\\[$lane\\\\?\\\]\[./\](u_link_rx|u_framer)\[./\]"
    set insts {}
    foreach inst [[::tas::block] getInsts] {
        if {[$inst isFixed]} continue
        if {[regexp $pattern [$inst getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

# Spread cells over a box by recursive bisection: split the box across its longer side in
# proportion to cell area, the cells at the same coordinate, until a few cells remain, and
# put those at the middle of their box. Cells keep their neighbours and the density is even.
proc ::tas::bisect {items x0 y0 x1 y1} {
    if {[llength $items] <= 4} {
        set step [expr {($x1 - $x0) / [llength $items]}]
        set index 0
        foreach item $items {
            lassign $item inst x y area
            set master [$inst getMaster]
            set left [expr {$x0 + ($index + 0.5) * $step - [::tas::um [$master getWidth]] / 2.0}]
            set bottom [expr {($y0 + $y1) / 2.0 - [::tas::um [$master getHeight]] / 2.0}]
            $inst setLocation [::tas::to_dbu $left] [::tas::to_dbu $bottom]
            incr index
        }
        return
    }
    set vertical [expr {($x1 - $x0) >= ($y1 - $y0)}]
    set items [lsort -real -index [expr {$vertical ? 1 : 2}] $items]
    set total 0.0
    foreach item $items {
        set total [expr {$total + [lindex $item 3]}]
    }
    set half [expr {[llength $items] / 2}]
    set low_area 0.0
    foreach item [lrange $items 0 [expr {$half - 1}]] {
        set low_area [expr {$low_area + [lindex $item 3]}]
    }
    set fraction [expr {$low_area / $total}]
    if {$vertical} {
        set cut [expr {$x0 + $fraction * ($x1 - $x0)}]
        ::tas::bisect [lrange $items 0 [expr {$half - 1}]] $x0 $y0 $cut $y1
        ::tas::bisect [lrange $items $half end] $cut $y0 $x1 $y1
    } else {
        set cut [expr {$y0 + $fraction * ($y1 - $y0)}]
        ::tas::bisect [lrange $items 0 [expr {$half - 1}]] $x0 $y0 $x1 $cut
        ::tas::bisect [lrange $items $half end] $x0 $cut $x1 $y1
    }
}

# Spread a lane's cells over its box from where the placer left them. The placer's own
# regions are not used: it counted about 1.16 mm2 of fixed area inside a 0.28 mm2 lane and
# set a negative target density (GPL-0302). Placing the rest again around the packed
# lanes, held in place, did not converge either: its overflow stayed at 0.42 from
# iteration 400 while the wire length grew sixteenfold. A map by rank along each axis
# alone (run 10) kept the order in x and in y, but its legalized cells stood in solid
# blocks beside the SRAMs with gaps between them.
proc ::tas::pack_lane {lane box} {
    lassign $box bx0 by0 bx1 by1
    set insts [::tas::lane_insts $lane]
    if {[llength $insts] == 0} {
        error "tas: no cells found for link lane $lane"
    }
    set items {}
    set area 0.0
    foreach inst $insts {
        lassign [::tas::center $inst] x y
        set master [$inst getMaster]
        set cell [expr {[::tas::um [$master getWidth]] * [::tas::um [$master getHeight]]}]
        lappend items [list $inst $x $y $cell]
        set area [expr {$area + $cell}]
    }
    ::tas::bisect $items $bx0 $by0 $bx1 $by1
    puts [format "tas: link lane %d, %d cells of %.0f um2 in (%.1f %.1f) (%.1f %.1f), %.2f of the box" \
        $lane [llength $insts] $area $bx0 $by0 $bx1 $by1 [expr {$area / (($bx1 - $bx0) * ($by1 - $by0))}]]
}

proc ::tas::pack_lanes {} {
    set lane 0
    foreach box [::tas::lane_boxes] {
        ::tas::pack_lane $lane $box
        incr lane
    }
}

# Net-weighted centre of the pins that an instance's nets reach on other instances and ports
proc ::tas::pull_target {inst max_pins} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $max_pins} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set box [$other getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Move the other cells that the placer left in the west band to the centre of what they
# connect to, a few rounds over, since their neighbours in the band have moved. On run 10's
# placement without this, control-bus logic stayed at x = 90 to 150 um with its loads at
# 3,300 um, 26 repeaters apart.
proc ::tas::pull_strays {rounds} {
    set east [::tas::to_dbu [lindex [lindex [::tas::lane_boxes] 0] 2]]
    set lane_pattern {^gen_link\\?\[\d\\?\][./](u_link_rx|u_framer)[./]}
    set strays {}
    foreach inst [[::tas::block] getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        if {[regexp $lane_pattern [$inst getName]]} continue
        lassign [::tas::center $inst] x y
        if {$x < $east} {
            lappend strays $inst
        }
    }
    set box [[::tas::block] getCoreArea]
    set halo [::tas::to_dbu [expr {$::tas::halo + 5.0}]]
    set macros {}
    foreach inst [[::tas::block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro [$inst getBBox]
            lappend macros [list [expr {[$macro xMin] - $halo}] [expr {[$macro yMin] - $halo}] \
                [expr {[$macro xMax] + $halo}] [expr {[$macro yMax] + $halo}]]
        }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set moves {}
        foreach inst $strays {
            set target [::tas::pull_target $inst 40]
            if {$target ne ""} {
                lappend moves $inst $target
            }
        }
        set moved_west 0
        foreach {inst target} $moves {
            lassign $target x y
            set master [$inst getMaster]
            set x [expr {min(max($x - [$master getWidth] / 2, [$box xMin]), [$box xMax] - [$master getWidth])}]
            set y [expr {min(max($y - [$master getHeight] / 2, [$box yMin]), [$box yMax] - [$master getHeight])}]

            # Keep off the SRAMs, at the nearest edge of the one the target falls on
            foreach macro $macros {
                lassign $macro left bottom right top
                if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
                set gaps [list [expr {$x - $left}] [expr {$right - $x}] [expr {$y - $bottom}] [expr {$top - $y}]]
                switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
                    0 { set x [expr {$left - [$master getWidth]}] }
                    1 { set x $right }
                    2 { set y [expr {$bottom - [$master getHeight]}] }
                    3 { set y $top }
                }
            }
            $inst setLocation $x $y
            if {$x < $east} {
                incr moved_west
            }
        }
        puts "tas: round [expr {$round + 1}], [llength $strays] cells from the west band moved, $moved_west still in it"
    }
}
