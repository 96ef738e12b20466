# Link lanes in the west band

# Lane boxes in the band east of the buffer field, pcs0 at the north. The band starts beyond
# the soft blockages at the field's east channel mouths (flow/macros.tcl), and the boxes
# stop at the two read channels and split at the middle one, so that the read data of
# every row passes the band between lanes.
proc ::tas::lane_boxes {} {
    set plan [::tas::plan]
    lassign [::tas::core] x0 y0 x1 y1
    set middle [dict get $plan middle]
    set rows [dict get $plan rows]
    set height [dict get $plan height]
    lassign [dict get $plan band] west east
    return [list \
        [list $west [lindex $rows 3] $east $y1] \
        [list $west [expr {$middle + 15.0}] $east [expr {[lindex $rows 2] + $height}]] \
        [list $west [lindex $rows 1] $east [expr {$middle - 15.0}]] \
        [list $west $y0 $east [expr {[lindex $rows 0] + $height}]]]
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
