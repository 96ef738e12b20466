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

# Soft blockages over the middle of every gap of the buffer field, so that only the
# registers at the SRAM pins are placed there. On run 7 the link ports' logic filled the
# gaps, and global routing, short of room in the gaps, drew its vertical wires over the
# SRAMs. Strips along the SRAM edges stay open for the capture, write and address
# registers.
set strip 25.0
set edges [list [lindex [::tas::core] 1]]
foreach row $rows {
    lappend edges [expr {$row - $::tas::halo - $strip}] [expr {$row + $height + $::tas::halo + $strip}]
}
lappend edges [lindex [::tas::core] 3]
foreach {bottom top} $edges {
    if {$top - $bottom < 10.0} continue
    set blockage [odb::dbBlockage_create [::tas::block] [::tas::to_dbu [dict get $plan west]] [::tas::to_dbu $bottom] \
        [::tas::to_dbu [dict get $plan field_east]] [::tas::to_dbu $top]]
    $blockage setSoft
    puts [format "tas: soft blockage over the buffer field from %.1f to %.1f um" $bottom $top]
}

# The same down the middle of the gap between the columns, which carries the read data
# of the lower rows north
lassign [::tas::core] core_x0 core_y0 core_x1 core_y1
set left [expr {[dict get $plan west] + [dict get $plan width] + $::tas::halo + $strip}]
set right [expr {[dict get $plan east] - $::tas::halo - $strip}]
set blockage [odb::dbBlockage_create [::tas::block] [::tas::to_dbu $left] [::tas::to_dbu $core_y0] \
    [::tas::to_dbu $right] [::tas::to_dbu $core_y1]]
$blockage setSoft
puts [format "tas: soft blockage down the column gap from %.1f to %.1f um" $left $right]

# The same under the context and slot-link SRAMs, where the register block had settled
# and wired across them, leaving a strip at their pins
lassign [dict get $plan small] small_width small_height
set top [expr {[lindex [dict get $plan ctx] 1] - $::tas::halo - $strip}]
if {$top - $core_y0 >= 10.0} {
    set blockage [odb::dbBlockage_create [::tas::block] \
        [::tas::to_dbu [expr {[lindex [dict get $plan ctx] 0] - $::tas::halo}]] [::tas::to_dbu $core_y0] \
        [::tas::to_dbu [expr {[dict get $plan small_east] + $::tas::halo}]] [::tas::to_dbu $top]]
    $blockage setSoft
    puts [format "tas: soft blockage under the small SRAMs up to %.1f um" $top]
}

# The same over the channel between the context and slot-link SRAMs and its north mouth.
# On run 20 the slot manager's logic filled it, and the global route kept 412 overflow
# after 50 iterations, with 164 of its 174 overflowing gcells in that channel.
set left [expr {[lindex [dict get $plan ctx] 0] + $small_width + $::tas::halo}]
set right [expr {[lindex [dict get $plan slot] 0] - $::tas::halo}]
set top [expr {[lindex [dict get $plan ctx] 1] + $small_height + $::tas::halo + $mouth}]
set blockage [odb::dbBlockage_create [::tas::block] [::tas::to_dbu $left] [::tas::to_dbu $core_y0] \
    [::tas::to_dbu $right] [::tas::to_dbu $top]]
$blockage setSoft
puts [format "tas: soft blockage over the channel between the small SRAMs from %.1f to %.1f um" $left $right]

::tas::utilization " after macro placement"
