# Registers at the SRAM pins
#
# The floorplan keeps each SRAM's write, address and capture registers in the channel that
# its pins face. Placed freely, some stood on the far side of their macro: on run 12, bank
# 3's staged write data sat in the read channel below its SRAM (y = 1,972 um) while the
# macro, mirrored, has its write pins on its top edge, and the global route drew those
# nets over the macro. After global placement each register that drives only SRAM pins,
# or that a single SRAM output drives, is moved beside the nearest of its pins, just
# outside the macro's halo. Scan data inputs on the same nets do not count, since the
# chains are stitched again by location afterwards.

# Where a register goes beside a pin: the pin's box and the macro's box in dbu, the
# register's width and height in dbu; returns the lower-left corner in dbu
proc ::tas::beside_pin {pin macro width height} {
    lassign $pin px0 py0 px1 py1
    lassign $macro mx0 my0 mx1 my1
    set gap [::tas::to_dbu [expr {$::tas::halo + 1.0}]]
    set cx [expr {($px0 + $px1) / 2}]
    set cy [expr {($py0 + $py1) / 2}]
    set distances [list [expr {$cy - $my0}] bottom [expr {$my1 - $cy}] top \
        [expr {$cx - $mx0}] left [expr {$mx1 - $cx}] right]
    set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    switch $side {
        bottom { return [list [expr {$cx - $width / 2}] [expr {$my0 - $gap - $height}]] }
        top { return [list [expr {$cx - $width / 2}] [expr {$my1 + $gap}]] }
        left { return [list [expr {$mx0 - $gap - $width}] [expr {$cy - $height / 2}]] }
        right { return [list [expr {$mx1 + $gap}] [expr {$cy - $height / 2}]] }
    }
}

proc ::tas::box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The SRAM pins that a register serves, or an empty list if it serves anything else
proc ::tas::register_pins {net side} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend pins $iterm
        } elseif {$side eq "driver" && [$iterm isOutputSignal]} {
            continue
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            continue
        } elseif {$side eq "load" && [$iterm isInputSignal] && [$master isSequential]} {
            continue
        } else {
            return {}
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return {}
    }
    return $pins
}

proc ::tas::place_sram_registers {} {
    set moved 0
    set done [dict create]
    foreach macro [::tas::all_macros] {
        set macro_box [::tas::box_of $macro]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            set register ""
            if {[$iterm isInputSignal]} {
                # A register whose output drives only SRAM pins
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set register [$other getInst]
                    }
                }
                if {$register eq "" || ![[$register getMaster] isSequential]} continue
                set pins [::tas::register_pins $net driver]
            } elseif {[$iterm isOutputSignal]} {
                # A single register that an SRAM output drives
                set loads {}
                foreach other [$net getITerms] {
                    if {$other ne $iterm} {
                        lappend loads $other
                    }
                }
                if {[llength $loads] != 1} continue
                set register [[lindex $loads 0] getInst]
                if {![[$register getMaster] isSequential]} continue
                set pins [list $iterm]
            } else {
                continue
            }
            if {[llength $pins] == 0 || [$register isFixed] || [dict exists $done [$register getName]]} continue
            dict set done [$register getName] 1

            # Beside the nearest of its pins (the centre is in dbu)
            lassign [::tas::center $register] rx ry
            set best ""
            foreach pin $pins {
                lassign [::tas::box_of $pin] px0 py0 px1 py1
                set distance [expr {abs(($px0 + $px1) / 2.0 - $rx) + abs(($py0 + $py1) / 2.0 - $ry)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $pin
                }
            }
            set pin_macro [::tas::box_of [$nearest getInst]]
            set master [$register getMaster]
            lassign [::tas::beside_pin [::tas::box_of $nearest] $pin_macro [$master getWidth] [$master getHeight]] x y
            $register setLocation $x $y
            incr moved
        }
    }
    if {$moved == 0} {
        error "tas: no register found at the SRAM pins"
    }
    puts "tas: $moved registers moved beside their SRAM pins"
}

# Registers at the link ports' pins
#
# The PCS ports leave 4.6 ns inside the block, so each link word is captured, and each
# transmit byte launched, by a register at the west edge. With the link lanes in the band
# east of the buffer field, those registers and the port buffers in front of them are
# moved beside their pins after global placement, so that the wire across the field lies
# between two registers of the lane. Every matching port must have exactly one buffer
# and only registers behind it.

# The cell other than the given one on a net, if there is exactly one
proc ::tas::other_cell {net inst} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend cells $iterm
        }
    }
    if {[llength $cells] != 1 || [llength [$net getBTerms]] != 1} {
        return ""
    }
    return [lindex $cells 0]
}

# The port buffer and the registers behind a port, or an empty list
proc ::tas::port_cells {bterm} {
    set iterm [::tas::other_cell [$bterm getNet] ""]
    if {$iterm eq ""} {
        return {}
    }
    set buffer [$iterm getInst]
    if {![string match "*buf*" [[$buffer getMaster] getName]]} {
        return {}
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set inner [[$buffer findITerm X] getNet]
        set registers {}
        foreach load [$inner getITerms] {
            set inst [$load getInst]
            if {$inst eq $buffer} continue
            if {![[$inst getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
                return {}
            }
            lappend registers $inst
        }
    } else {
        set inner [[$buffer findITerm A] getNet]
        set driver [::tas::other_cell_driver $inner $buffer]
        if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} {
            return {}
        }
        set registers [list [$driver getInst]]
    }
    if {[llength $registers] == 0} {
        return {}
    }
    return [list $buffer {*}$registers]
}

# The driver of a net whose only other cell is the given load
proc ::tas::other_cell_driver {net load} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $load} continue
        if {$driver ne "" || ![$iterm isOutputSignal]} {
            return ""
        }
        set driver $iterm
    }
    return $driver
}

proc ::tas::place_port_registers {pattern} {
    lassign [::tas::core] core_x0 core_y0 core_x1 core_y1
    set moved 0
    set ports 0
    set missing {}
    foreach bterm [[::tas::block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr ports
        set cells [::tas::port_cells $bterm]
        if {[llength $cells] == 0} {
            lappend missing [$bterm getName]
            continue
        }
        lassign [::tas::box_of [lindex [$bterm getBPins] 0]] px0 py0 px1 py1
        set cx [expr {($px0 + $px1) / 2}]
        set cy [expr {($py0 + $py1) / 2}]
        foreach inst $cells {
            set master [$inst getMaster]
            set x [expr {min(max($cx - [$master getWidth] / 2, [::tas::to_dbu [expr {$core_x0 + 2.0}]]), \
                [::tas::to_dbu [expr {$core_x1 - 2.0}]] - [$master getWidth])}]
            set y [expr {min(max($cy - [$master getHeight] / 2, [::tas::to_dbu [expr {$core_y0 + 2.0}]]), \
                [::tas::to_dbu [expr {$core_y1 - 2.0}]] - [$master getHeight])}]
            $inst setLocation $x $y
            incr moved
        }
    }
    if {$ports == 0 || [llength $missing] > 0} {
        error "tas: $ports ports $pattern, without a buffer and registers alone behind them: $missing"
    }
    puts "tas: $moved port buffers and registers moved beside the $ports pins $pattern"
}
