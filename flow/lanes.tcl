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

# Map a lane's cells into its box by rank along each axis, which keeps their order in x
# and in y and spreads them evenly. The placer's own regions are not used: it counted
# about 1.16 mm2 of fixed area inside a 0.28 mm2 lane and set a negative target density
# (GPL-0302). Placing the rest again around the packed lanes, held in place, did not
# converge either: its overflow stayed at 0.42 from iteration 400 while the wire length
# grew sixteenfold.
proc ::tas::pack_lane {lane box} {
    lassign $box bx0 by0 bx1 by1
    set insts [::tas::lane_insts $lane]
    set count [llength $insts]
    if {$count == 0} {
        error "tas: no cells found for link lane $lane"
    }
    set area 0.0
    set by_x {}
    set by_y {}
    foreach inst $insts {
        lassign [::tas::center $inst] x y
        lappend by_x [list $inst $x]
        lappend by_y [list $inst $y]
        set master [$inst getMaster]
        set area [expr {$area + [::tas::um [$master getWidth]] * [::tas::um [$master getHeight]]}]
    }
    set rank 0
    foreach item [lsort -integer -index 1 $by_x] {
        set inst [lindex $item 0]
        set width [::tas::um [[$inst getMaster] getWidth]]
        set new_x($inst) [expr {$bx0 + ($rank + 0.5) / $count * ($bx1 - $bx0 - $width)}]
        incr rank
    }
    set rank 0
    foreach item [lsort -integer -index 1 $by_y] {
        set inst [lindex $item 0]
        set height [::tas::um [[$inst getMaster] getHeight]]
        $inst setLocation [::tas::to_dbu $new_x($inst)] \
            [::tas::to_dbu [expr {$by0 + ($rank + 0.5) / $count * ($by1 - $by0 - $height)}]]
        incr rank
    }
    puts [format "tas: link lane %d, %d cells of %.0f um2 in (%.1f %.1f) (%.1f %.1f), %.2f of the box" \
        $lane $count $area $bx0 $by0 $bx1 $by1 [expr {$area / (($bx1 - $bx0) * ($by1 - $by0))}]]
}

proc ::tas::pack_lanes {} {
    set lane 0
    foreach box [::tas::lane_boxes] {
        ::tas::pack_lane $lane $box
        incr lane
    }
}
