# Flow setup for tas

namespace eval ::tas {
    variable sram_512 sky130_sram_2kbyte_1rw1r_32x512_8
    variable sram_256 sky130_sram_1kbyte_1rw1r_32x256_8

    # Names carry '.' or '/' between levels and may escape brackets
    variable bank_pattern {^u_buffer[./]gen_bank\\?\[(\d+)\\?\][./]u_ram_(lo|hi)[./]u_macro$}
    variable ctx_pattern {^u_ctx[./]u_ram[./]u_macro$}
    variable slot_pattern {^u_slot[./]u_ram[./]u_macro$}
    variable core_mux_pattern {^u_core_clock_mux[./]}
    variable reg_mux_pattern {^u_reg_clock_mux[./]}

    variable halo 10.0
    variable scan_chains 8

    # Distance of the buffer field from the core's west edge, and the width of the link
    # lanes' band east of the field, its channel mouths included (um)
    variable field_margin 100.0
    variable band_width 470.0
}

proc ::tas::block {} {
    return [ord::get_db_block]
}

proc ::tas::dbu {} {
    return [[::tas::block] getDbUnitsPerMicron]
}

proc ::tas::um {value} {
    return [expr {double($value) / [::tas::dbu]}]
}

proc ::tas::to_dbu {value} {
    return [expr {round($value * [::tas::dbu])}]
}

# Find instances by master name and instance name
proc ::tas::find_insts {master_glob name_pattern} {
    set found {}
    foreach inst [[::tas::block] getInsts] {
        if {![string match $master_glob [[$inst getMaster] getName]]} continue
        if {![regexp $name_pattern [$inst getName]]} continue
        lappend found $inst
    }
    return $found
}

# Buffer SRAMs as a dict of bank pair and half
proc ::tas::bank_macros {} {
    set banks {}
    foreach inst [::tas::find_insts "$::tas::sram_512*" $::tas::bank_pattern] {
        regexp $::tas::bank_pattern [$inst getName] -> bank half
        dict set banks $bank $half $inst
    }
    set count [llength [::tas::find_insts "$::tas::sram_512*" {.}]]
    if {$count != 8 || [dict size $banks] != 4} {
        error "tas: expected 8 buffer SRAMs in 4 bank pairs, found $count macros and [dict size $banks] pairs"
    }
    return $banks
}

proc ::tas::single_macro {master pattern} {
    set found [::tas::find_insts "$master*" $pattern]
    if {[llength $found] != 1} {
        error "tas: expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc ::tas::ctx_macro {} {
    return [::tas::single_macro $::tas::sram_256 $::tas::ctx_pattern]
}

proc ::tas::slot_macro {} {
    return [::tas::single_macro $::tas::sram_256 $::tas::slot_pattern]
}

proc ::tas::all_macros {} {
    set found {}
    foreach inst [[::tas::block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Core box in microns
proc ::tas::core {} {
    set box [[::tas::block] getCoreArea]
    return [list [::tas::um [$box xMin]] [::tas::um [$box yMin]] [::tas::um [$box xMax]] [::tas::um [$box yMax]]]
}

# Master size in microns
proc ::tas::master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "tas: master $name not loaded"
    }
    return [list [::tas::um [$master getWidth]] [::tas::um [$master getHeight]]]
}

# Standard-cell area (taps included, fill and decap left out) and macro area over the core
proc ::tas::utilization {{label ""}} {
    set cells 0.0
    set macros 0.0
    foreach inst [[::tas::block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[::tas::um [$master getWidth]] * [::tas::um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    lassign [::tas::core] x0 y0 x1 y1
    set core [expr {($x1 - $x0) * ($y1 - $y0)}]
    set percent [expr {100.0 * ($cells + $macros) / $core}]
    puts [format "tas: utilization%s %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f x %.0f um)" \
        $label $percent $cells $macros [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    return $percent
}

# Macro pin side, after placing the master in an orientation: bottom, top, left or right
proc ::tas::pin_side {mterm orient} {
    set master [$mterm getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$orient eq "MX"} {
        set y [expr {$height - $y}]
    }
    set distances [list [list bottom $y] [list top [expr {$height - $y}]] \
        [list left $x] [list right [expr {$width - $x}]]]
    set side [lindex [lsort -real -index 1 $distances] 0 0]
    # Side pins count in the channel nearer to them
    if {$side in {left right}} {
        set side [expr {$y < $height / 2.0 ? "bottom" : "top"}]
    }
    return $side
}

# Snap a macro top edge to 0.8 um above a multiple of 6.9 um, which routed cleanly
proc ::tas::snap_top {top} {
    return [expr {[::tas::to_dbu [expr {6.9 * round(($top - 0.8) / 6.9) + 0.8}]] / double([::tas::dbu])}]
}

proc ::tas::snap_site {x} {
    lassign [::tas::core] x0
    set site 0.46
    return [expr {$x0 + $site * round(($x - $x0) / $site)}]
}

# Macro plan: row gaps from the nets that pass each one, then every macro's place
proc ::tas::plan {} {
    if {[info exists ::tas::plan_cache]} {
        return $::tas::plan_cache
    }
    lassign [::tas::core] x0 y0 x1 y1
    lassign [::tas::master_size $::tas::sram_512] width height
    set banks [::tas::bank_macros]

    # Count the nets at the macro edges that face each gap
    set nets [lrepeat 5 0]
    for {set bank 0} {$bank < 4} {incr bank} {
        set orient [expr {$bank % 2 ? "MX" : "R0"}]
        foreach half {lo hi} {
            foreach iterm [[dict get $banks $bank $half] getITerms] {
                if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {[$net getSigType] in {POWER GROUND CLOCK}} continue
                set gap [expr {[::tas::pin_side [$iterm getMTerm] $orient] eq "bottom" ? $bank : $bank + 1}]
                lset nets $gap [expr {[lindex $nets $gap] + 1}]
            }
        }
    }

    # Share the free height in proportion, with a floor for taps and pin access
    set free [expr {($y1 - $y0) - 4 * $height}]
    set floor 40.0
    set total [tcl::mathop::+ {*}$nets]
    if {$total == 0} {
        error "tas: no nets reach the buffer SRAMs"
    }
    set gaps {}
    foreach count $nets {
        lappend gaps [expr {max($floor, $free * $count / double($total))}]
    }
    set scale [expr {($free - 5 * $floor) / ([tcl::mathop::+ {*}$gaps] - 5 * $floor)}]
    set gaps [lmap gap $gaps {expr {$floor + ($gap - $floor) * $scale}}]

    # Stack the rows and snap each top edge
    set rows {}
    set bottom [expr {$y0 + [lindex $gaps 0]}]
    for {set bank 0} {$bank < 4} {incr bank} {
        set top [::tas::snap_top [expr {$bottom + $height}]]
        lappend rows [expr {$top - $height}]
        if {$bank < 3} {
            set bottom [expr {$top + [lindex $gaps [expr {$bank + 1}]]}]
        }
    }
    set actual [list [expr {[lindex $rows 0] - $y0}]]
    for {set bank 1} {$bank < 4} {incr bank} {
        lappend actual [expr {[lindex $rows $bank] - [lindex $rows [expr {$bank - 1}]] - $height}]
    }
    lappend actual [expr {$y1 - [lindex $rows 3] - $height}]

    puts "tas: buffer field gaps, bottom to top"
    puts [format "  %-4s %-6s %-9s %-8s %s" gap nets width_um tracks nets_per_track]
    foreach count $nets gap $actual index {0 1 2 3 4} {
        # met3 and a third of met1 run east-west in a channel
        set tracks [expr {int($gap / 0.68 + $gap / 0.34 / 3.0)}]
        puts [format "  %-4d %-6d %-9.1f %-8d %.2f" $index $count $gap $tracks [expr {$count / double($tracks)}]]
        if {$gap < $floor - 7.0} {
            error "tas: gap $index is $gap um, under the $floor um floor"
        }
    }

    # Columns of the buffer field, the lane band east of it, and the east region
    # The field stands 100 um from the west edge: the strip holds the link ports' pin
    # registers and the PCS wires. The link lanes go east of the field, beside the units
    # that they talk to. With the lanes west of the field (runs 9 to 15), 1,115 of their
    # nets ran across the field to the context engine, slot manager, downstream ingress
    # and register block, against 177 to their pins, and the global route of the packed
    # lanes overflowed the field's channels by 23,548 (run 15).
    # The gap between the two columns is a vertical channel for the read data of the
    # lower rows. At 60 um, global routing drew about 60 of those nets over the SRAMs.
    set west [::tas::snap_site [expr {$x0 + $::tas::field_margin}]]
    set east [::tas::snap_site [expr {$west + $width + 160.0}]]
    set field_east [expr {$east + $width}]
    set band [list [expr {$field_east + 42.0}] [expr {$field_east + $::tas::band_width}]]
    lassign [::tas::master_size $::tas::sram_256] small_width small_height
    set ctx_x [::tas::snap_site [expr {[lindex $band 1] + 200.0}]]
    set slot_x [::tas::snap_site [expr {$ctx_x + $small_width + 60.0}]]

    # Context and slot-link SRAMs near the south edge, over a channel for the register
    # port's pins. Across the middle of the east region they split the context engine
    # in two, and its nets crossed them.
    set small_top [::tas::snap_top [expr {$y0 + 60.0 + $small_height}]]
    set small_y [expr {$small_top - $small_height}]

    set middle [expr {[lindex $rows 1] + $height + [lindex $actual 2] / 2.0}]
    set ::tas::plan_cache [dict create gaps $actual nets $nets rows $rows west $west east $east \
        width $width height $height ctx [list $ctx_x $small_y] slot [list $slot_x $small_y] \
        small [list $small_width $small_height] middle $middle field_east $field_east \
        band $band small_east [expr {$slot_x + $small_width}]]
    return $::tas::plan_cache
}
