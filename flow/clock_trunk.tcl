# Clock pin trunks

source $::env(TAS_FLOW)/setup.tcl
source $::env(TAS_FLOW)/scan.tcl

# Drive a clock pin's net through a chain of clkbuf_16 stages, the first beside the pin
# and then one about every millimetre towards its loads. The tree builder moves each clock
# mux to the centre of its tree and skips the pin's net, which has a single load, so the
# input port would otherwise drive the whole distance unbuffered.
proc ::tas::buffer_clock_pin {pin spacing_um} {
    set block [::tas::block]
    set net [[$block findBTerm $pin] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        error "tas: clock pin $pin has no load"
    }
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set x1 0
    set y1 0
    foreach load $loads {
        lassign [::tas::center [$load getInst]] x y
        incr x1 $x
        incr y1 $y
    }
    set x1 [expr {$x1 / [llength $loads]}]
    set y1 [expr {$y1 / [llength $loads]}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil([::tas::um $length] / $spacing_um)))}]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set core [$block getCoreArea]

    # Chain the stages from the pin towards the loads
    set driver_net $net
    foreach load $loads {
        $load disconnect
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
        set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        set buffer [odb::dbInst_create $block $master "clock_trunk_${pin}_$stage"]
        set output [odb::dbNet_create $block "clock_trunk_${pin}_$stage"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set driver_net $output
    }
    foreach load $loads {
        $load connect $driver_net
    }
    puts [format "tas: %s drives %d clkbuf_16 stages over %.0f um" $pin $stages [::tas::um $length]]
}
