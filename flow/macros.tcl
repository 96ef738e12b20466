# Macro placement

source $::env(TAS_FLOW)/setup.tcl

set plan [::tas::plan]
set banks [::tas::bank_macros]
set height [dict get $plan height]
set width [dict get $plan width]

proc ::tas::place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "tas: %-45s %s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

# Buffer field: row B holds bank pair B, bits 31:0 west, rows alternate R0 and MX
for {set bank 0} {$bank < 4} {incr bank} {
    set y [lindex [dict get $plan rows] $bank]
    set orient [expr {$bank % 2 ? "MX" : "R0"}]
    ::tas::place [dict get $banks $bank lo] [dict get $plan west] $y $orient
    ::tas::place [dict get $banks $bank hi] [dict get $plan east] $y $orient
}

# Context SRAM near the centre of the east region, slot links beside it
::tas::place [::tas::ctx_macro] {*}[dict get $plan ctx] R0
::tas::place [::tas::slot_macro] {*}[dict get $plan slot] R0

# Soft blockages at the mouths of the channels between macro rows, where the east-west
# traffic enters, so that the placer leaves routing room there
set rows [dict get $plan rows]
set mouth 40.0
for {set gap 1} {$gap < 4} {incr gap} {
    set bottom [expr {[lindex $rows [expr {$gap - 1}]] + $height + $::tas::halo}]
    set top [expr {[lindex $rows $gap] - $::tas::halo}]
    foreach {left right} [list [expr {[dict get $plan west] - $mouth}] [expr {[dict get $plan west] + $mouth}] \
        [expr {[dict get $plan field_east] - $mouth}] [expr {[dict get $plan field_east] + $mouth}]] {
        set blockage [odb::dbBlockage_create [::tas::block] [::tas::to_dbu $left] [::tas::to_dbu $bottom] \
            [::tas::to_dbu $right] [::tas::to_dbu $top]]
        $blockage setSoft
    }
}

::tas::utilization " after macro placement"
