# High-fanout nets

# Split a net's loads into square bins of the given side and drive each bin's loads from a
# buffer at their centre. Repair of a net with thousands of loads rebuilds the timing of its
# whole cone at every step, which took hours on the scan enable and the resets.
proc ::tas::split_net {net side} {
    set bins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![$inst isPlaced]} continue
        lassign [::tas::center $inst] x y
        set key [list [expr {$x / $side}] [expr {$y / $side}]]
        dict lappend bins $key [list $iterm $x $y]
    }
    set buffers 0
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    dict for {key loads} $bins {
        if {[llength $loads] < 2} continue
        incr ::tas::fanout_index
        set buffer [odb::dbInst_create [::tas::block] $master "fanout_buffer_$::tas::fanout_index"]
        set branch [odb::dbNet_create [::tas::block] "fanout_net_$::tas::fanout_index"]
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $branch
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        incr buffers
    }
    return $buffers
}

set ::tas::fanout_index 0

proc ::tas::clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK CLK_N GATE clk0 clk1}} {
            return 1
        }
    }
    return 0
}

# Buffer every signal net above the load limit, then split crowded branches finer
proc ::tas::split_high_fanout {limit} {
    foreach side_um {150.0 50.0} {
        set side [::tas::to_dbu $side_um]
        foreach net [[::tas::block] getNets] {
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $limit} continue
            if {[::tas::clock_net $net]} continue
            set loads [llength [$net getITerms]]
            set buffers [::tas::split_net $net $side]
            puts "tas: [$net getName] had $loads pins, now $buffers buffers at a $side_um um pitch"
        }
    }
}
