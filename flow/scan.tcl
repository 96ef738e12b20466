# Scan insertion

namespace eval ::tas {
    # Plain flop family and its scan twin
    variable scan_twins {
        dfxtp sdfxtp dfxbp sdfxbp dfrtp sdfrtp dfrtn sdfrtn dfrbp sdfrbp
        dfstp sdfstp dfsbp sdfsbp edfxtp sedfxtp edfxbp sedfxbp
    }
    variable scan_families {sdfxtp sdfxbp sdfrtp sdfrtn sdfrbp sdfstp sdfsbp sedfxtp sedfxbp}
}

proc ::tas::port_net {name} {
    set block [::tas::block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "tas: port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The scan master with the drive of the plain one, or the nearest weaker one
proc ::tas::scan_master {name} {
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $name -> family drive]} {
        return ""
    }
    if {![dict exists $::tas::scan_twins $family]} {
        return ""
    }
    set twin [dict get $::tas::scan_twins $family]
    for {set size $drive} {$size >= 1} {incr size -1} {
        set master [[ord::get_db] findMaster "sky130_fd_sc_hd__${twin}_$size"]
        if {$master ne "NULL"} {
            return $master
        }
    }
    error "tas: no scan twin for $name"
}

# Swap every flop for its scan twin, with its scan enable on scan_en
proc ::tas::scan_swap {} {
    set block [::tas::block]
    set scan_en [::tas::port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [::tas::scan_master [[$inst getMaster] getName]]
        if {$master eq ""} continue
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $scan_en
        incr swapped
    }
    puts "tas: $swapped flops swapped for scan flops"
    if {$swapped == 0} {
        error "tas: no flop was swapped"
    }
}

proc ::tas::is_scan_flop {inst} {
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_\d+$} [[$inst getMaster] getName] -> family]} {
        return 0
    }
    return [expr {$family in $::tas::scan_families}]
}

# Clock tree of a register: core, reg or other, traced back through gates and buffers
proc ::tas::clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK_N]
    }
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return other
        }
        if {[info exists ::tas::domain_cache($net)]} {
            return $::tas::domain_cache($net)
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return other
        }
        set source [$driver getInst]
        set name [$source getName]
        if {[regexp $::tas::core_mux_pattern $name]} {
            set ::tas::domain_cache($net) core
            return core
        }
        if {[regexp $::tas::reg_mux_pattern $name]} {
            set ::tas::domain_cache($net) reg
            return reg
        }
        set next [$source findITerm CLK]
        if {$next eq "NULL"} {
            set next [$source findITerm A]
        }
        if {$next eq "NULL"} {
            return other
        }
        set iterm $next
    }
    return other
}

# A synchronizer's first stage takes its data from a register of another clock tree, or,
# in a reset synchronizer, from a tie cell
proc ::tas::first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    if {[string match *conb* [[$source getMaster] getName]]} {
        return 1
    }
    return [expr {[::tas::is_scan_flop $source] && [::tas::clock_domain $source] ne $domain}]
}

proc ::tas::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::tas::q_net {inst chain index} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [::tas::block] "scan_chain${chain}_$index"]
        $iterm connect $net
    }
    return $net
}

# Stitch the chains by location: equal shares of the registers from west to east, up the
# west half of each strip and down the east half, with the register-port tree last so that
# no chain shifts from it into the core tree
proc ::tas::scan_stitch {} {
    set block [::tas::block]
    set flops {}
    set counts {core 0 reg 0 other 0}
    foreach inst [$block getInsts] {
        if {![::tas::is_scan_flop $inst]} continue
        set domain [::tas::clock_domain $inst]
        dict incr counts $domain
        lappend flops [list $inst $domain {*}[::tas::center $inst]]
    }
    puts "tas: scan flops by clock tree: $counts"
    if {[dict get $counts other] > 0} {
        error "tas: [dict get $counts other] scan flops are on neither clock mux"
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set chains $::tas::scan_chains

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lrange $flops $first $last]

        # Run up and down columns at most 150 um wide, so that no link jumps across the
        # buffer field: with two columns a chain, the chain that held the west edge's
        # registers and the lane band's alternated between them.
        set left [lindex $strip 0 2]
        set span [expr {[lindex $strip end 2] - $left + 1}]
        set columns [expr {max(2, int(ceil($span / double([::tas::to_dbu 150.0]))))}]
        set order {}
        set tail {}
        for {set column 0} {$column < $columns} {incr column} {
            set members {}
            foreach flop $strip {
                if {[lindex $flop 1] eq "reg"} continue
                if {min($columns - 1, int(($columns * ([lindex $flop 2] - $left)) / $span)) == $column} {
                    lappend members $flop
                }
            }
            lappend order {*}[lsort -integer [expr {$column % 2 ? "-decreasing" : "-increasing"}] -index 3 $members]
        }
        foreach flop $strip {
            if {[lindex $flop 1] eq "reg"} {
                lappend tail $flop
            }
        }
        set order [concat $order [lsort -integer -decreasing -index 3 $tail]]
        set order [lmap flop $order {lrange $flop 0 1}]

        # End on no synchronizer first stage
        set end [expr {[llength $order] - 1}]
        for {set index $end} {$index > 0} {incr index -1} {
            lassign [lindex $order $index] inst domain
            if {![::tas::first_stage $inst $domain]} break
        }
        if {$index != $end} {
            set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] \
                [list [lindex $order $index]]]
        }

        # Connect scan_in, each register's Q to the next one's SCD, and the last Q to scan_out
        set previous [::tas::port_net "scan_in\[$chain\]"]
        set index 0
        foreach flop $order {
            set inst [lindex $flop 0]
            set scan_data [$inst findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} {
                $scan_data disconnect
            }
            $scan_data connect $previous
            set previous [::tas::q_net $inst $chain $index]
            incr index
        }
        ::tas::drive_port "scan_out\[$chain\]" $previous
        set domains [lsort -unique [lmap flop $order {lindex $flop 1}]]
        puts "tas: scan chain $chain, [llength $order] registers ([join $domains {, }])"
    }
}

# Drive an output port from a net, removing the tie cell that held it
proc ::tas::drive_port {name net} {
    set block [::tas::block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            set loads 0
            set ties {}
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbNet_destroy $old
                foreach tie $ties {
                    if {[string match *conb* [[$tie getMaster] getName]] && [::tas::unused $tie]} {
                        odb::dbInst_destroy $tie
                    }
                }
            }
        }
    }
    $bterm connect $net
}

proc ::tas::unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}
