# Clock pin trunks

source $::env(TAS_FLOW)/setup.tcl
source $::env(TAS_FLOW)/scan.tcl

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

# Drive each load of a clock pin's net through its own chain of clkbuf_16 stages, the first
# beside the pin. The tree builder moves each clock mux to the centre of its tree and skips
# a pin's net, so the input port would otherwise drive the whole distance unbuffered. One
# clkbuf_16 drives about 2 mm of clock wire, and each stage costs 0.4 to 0.6 ns at the slow
# corner whatever its load, so the stages stand as far apart as that allows.
proc ::tas::buffer_clock_pin {pin spacing_um} {
    set block [::tas::block]
    set bterm [$block findBTerm $pin]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        error "tas: clock pin $pin has no load"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set core [$block getCoreArea]
    set branch 0
    foreach load $loads {
        lassign [::tas::center [$load getInst]] x1 y1
        set length [::tas::um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        set stages [expr {max(1, int(ceil($length / $spacing_um)))}]
        $load disconnect
        set driver $net
        for {set stage 0} {$stage < $stages} {incr stage} {
            set fraction [expr {double($stage) / $stages}]
            set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
            set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
            lassign [::tas::clock_buffer sky130_fd_sc_hd__clkbuf_16 "clock_trunk_${pin}_${branch}_$stage" $driver] \
                buffer output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set driver $output
        }
        $load connect $driver
        puts [format "tas: %s drives %s through %d clkbuf_16 stages over %.0f um" \
            $pin [$load getName] $stages $length]
        incr branch
    }
}

# Mean late arrival of a clock at the loads of the nets whose names match, taking every
# step-th load
proc ::tas::mean_arrival {clock pattern step} {
    set sum 0.0
    set count 0
    set index 0
    foreach net [[::tas::block] getNets] {
        if {![string match $pattern [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [incr index] % $step} continue
            set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
            set paths [$vertex path_iterator rise max]
            set latest ""
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp "\\s\[v^\](?:min|max) $clock \\^ \\(clock prop\\)" [$path tag]]} continue
                if {$latest eq "" || [$path arrival] > $latest} {
                    set latest [$path arrival]
                }
            }
            $paths finish
            if {$latest ne ""} {
                set sum [expr {$sum + $latest}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "tas: $clock reaches no load of the nets $pattern"
    }
    return [expr {1e9 * $sum / $count}]
}

# Put stages of clkbuf_16 in front of a mux input, to the left of the mux
proc ::tas::delay_input {iterm stages} {
    set block [::tas::block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set driver [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
        lassign [::tas::clock_buffer sky130_fd_sc_hd__clkbuf_16 "clock_delay_[incr ::tas::delay_index]" $driver] \
            buffer output
        $buffer setLocation [expr {$x - [::tas::to_dbu [expr {20.0 + 8.0 * $stage}]]}] \
            [expr {$y + ($stage % 4) * [$master getHeight]}]
        $buffer setPlacementStatus PLACED
        set driver $output
    }
    $iterm connect $driver
}

set ::tas::delay_index 0

# Delay scan_clk into the register-port mux until shift mode reaches both trees at the same
# mean time. The core tree is several stages deeper, and without this the shift skew is the
# difference, about 3.4 ns at the slow corner. Functional mode does not pass this branch.
proc ::tas::balance_scan_clock {} {
    set mux [lindex [::tas::find_insts *mux2* $::tas::reg_mux_pattern] 0]
    set input [$mux findITerm A1]
    estimate_parasitics -placement
    sta::find_timing
    set core [::tas::mean_arrival scan_clk clock_leaf_core_*_out 50]
    set gap [expr {$core - [::tas::mean_arrival scan_clk clock_leaf_reg_*_out 1]}]
    puts [format "tas: scan_clk reaches the register-port tree %.3f ns before the core tree" $gap]
    if {$gap < 0.15} {
        return
    }

    # Measure one guess, then add the stages that are still missing
    set stages [expr {max(1, round($gap / 0.25))}]
    ::tas::delay_input $input $stages
    estimate_parasitics -placement
    sta::find_timing
    set left [expr {$core - [::tas::mean_arrival scan_clk clock_leaf_reg_*_out 1]}]
    set more [expr {round($left / (($gap - $left) / $stages))}]
    if {$more > 0} {
        ::tas::delay_input $input $more
    }
    puts [format "tas: scan_clk delayed by %d clkbuf_16 stages into the register-port mux" [expr {$stages + max(0, $more)}]]
}
