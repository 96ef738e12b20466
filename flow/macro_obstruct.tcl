# SRAM routing obstructions

source $::env(TAS_FLOW)/setup.tcl

# The kit's SRAM abstracts leave parts of met1 to met4 open, and the router drew wires
# there over the array. Each SRAM is covered on met1 to met4, except for a window around
# each signal pin, and except for its supply pins, which the power grid reaches by via4
# from met5. The router takes an obstruction as wide metal, which needs 0.4 um on met3 and
# met4: with windows 0.3 um wider than the pins, run 19's detailed route kept 916 met4
# spacing violations between the obstructions and the wires into the SRAMs' top pins.
set spacing [::tas::to_dbu 0.4]
set layers {met1 met2 met3 met4}
set tech [ord::get_db_tech]
set block [::tas::block]

# Merge intervals given as a flat list of low and high pairs
proc ::tas::merge_intervals {intervals} {
    set merged {}
    foreach pair [lsort -integer -index 0 $intervals] {
        lassign $pair low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

# Cover a box with rectangles that leave out the holes, in vertical strips
proc ::tas::box_minus_holes {x0 y0 x1 y1 holes} {
    set edges [list $x0 $x1]
    foreach hole $holes {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]
    set strips {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set covered {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $left && $hx1 >= $right} {
                lappend covered [list $hy0 $hy1]
            }
        }
        set open {}
        set bottom $y0
        foreach interval [::tas::merge_intervals $covered] {
            lassign $interval low high
            if {$low > $bottom} {
                lappend open [list $bottom $low]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $y1} {
            lappend open [list $bottom $y1]
        }
        # Join a strip to the one on its left when their openings match
        if {[llength $strips] && [lindex $strips end 2] eq $open} {
            lset strips end 1 $right
        } else {
            lappend strips [list $left $right $open]
        }
    }
    set rects {}
    foreach strip $strips {
        lassign $strip left right open
        foreach interval $open {
            lappend rects [list $left [lindex $interval 0] $right [lindex $interval 1]]
        }
    }
    return $rects
}

# Remove obstructions of an earlier pass over the macros
set macros [::tas::all_macros]
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni $layers} continue
    foreach macro $macros {
        set bbox [$macro getBBox]
        if {[$box xMin] >= [$bbox xMin] && [$box xMax] <= [$bbox xMax] \
            && [$box yMin] >= [$bbox yMin] && [$box yMax] <= [$bbox yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
            break
        }
    }
}
if {$removed} {
    puts "tas: removed $removed macro obstructions of an earlier pass"
}

# Cover each SRAM
set total 0
set covered {}
foreach macro $macros {
    set bbox [$macro getBBox]
    lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x0 y0 x1 y1

    # Collect pin windows by layer
    set holes [dict create]
    set pins 0
    foreach iterm [$macro getITerms] {
        set supply [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
        set bloat [expr {$supply ? 0 : $spacing}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            set name [$layer getName]
            if {$name ni $layers} continue
            dict lappend holes $name [list \
                [expr {max($x0, [$rect xMin] - $bloat)}] [expr {max($y0, [$rect yMin] - $bloat)}] \
                [expr {min($x1, [$rect xMax] + $bloat)}] [expr {min($y1, [$rect yMax] + $bloat)}]]
            if {!$supply} {
                incr pins
            }
        }
    }

    # Obstruct each layer outside the windows
    set counts {}
    foreach name $layers {
        set layer [$tech findLayer $name]
        set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
        set rects [::tas::box_minus_holes $x0 $y0 $x1 $y1 $layer_holes]
        foreach rect $rects {
            odb::dbObstruction_create $block $layer {*}$rect
        }
        lappend covered [list $name $x0 $y0 $x1 $y1 $rects]
        lappend counts "$name [llength $rects]"
        incr total [llength $rects]
    }
    puts "tas: [$macro getName] covered around $pins pin shapes: [join $counts {, }] rectangles"
}
puts "tas: [llength $macros] SRAMs covered by $total obstructions on [join $layers {, }]"

# Check that no supply shape of the grid lies under an obstruction
set overlaps 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set near 0
            foreach macro $macros {
                set bbox [$macro getBBox]
                if {[$sbox xMin] < [$bbox xMax] && [$sbox xMax] > [$bbox xMin] \
                    && [$sbox yMin] < [$bbox yMax] && [$sbox yMax] > [$bbox yMin]} {
                    set near 1
                    break
                }
            }
            if {!$near} continue
            set shapes {}
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] via_x via_y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq "NULL"} continue
                    lappend shapes [list [[$box getTechLayer] getName] [expr {$via_x + [$box xMin]}] \
                        [expr {$via_y + [$box yMin]}] [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
                }
            } else {
                lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
            foreach shape $shapes {
                lassign $shape name sx0 sy0 sx1 sy1
                foreach cover $covered {
                    lassign $cover layer mx0 my0 mx1 my1 rects
                    if {$layer ne $name || $sx0 >= $mx1 || $sx1 <= $mx0 || $sy0 >= $my1 || $sy1 <= $my0} continue
                    foreach rect $rects {
                        lassign $rect ox0 oy0 ox1 oy1
                        if {$sx0 < $ox1 && $sx1 > $ox0 && $sy0 < $oy1 && $sy1 > $oy0} {
                            incr overlaps
                        }
                    }
                }
            }
        }
    }
}
if {$overlaps} {
    error "tas: $overlaps power grid shapes lie under obstructions"
}
puts "tas: no power grid shape lies under an obstruction"
