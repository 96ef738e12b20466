# Detour report of a global route

set odb $::env(CHECK_ODB)
set ratio [expr {[info exists ::env(DETOUR_RATIO)] ? $::env(DETOUR_RATIO) : 3.0}]
set slack_um [expr {[info exists ::env(DETOUR_SLACK_UM)] ? $::env(DETOUR_SLACK_UM) : 200.0}]
set top [expr {[info exists ::env(DETOUR_TOP)] ? $::env(DETOUR_TOP) : 20}]
if {![file readable $odb]} {
    puts "detours: FAIL cannot read $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure each signal net's guides against its pin box
# A guide is one gcell wide across its direction, so its length is the long side less the
# short one; a via guide adds nothing.
set nets 0
set guided 0
set detours {}
set total_guide 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    incr nets
    set guides [$net getGuides]
    if {![llength $guides]} {
        continue
    }
    incr guided
    set length 0
    foreach guide $guides {
        set box [$guide getBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set length [expr {$length + abs($width - $height)}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set box_um [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set length_um [expr {double($length) / $dbu}]
    set total_guide [expr {$total_guide + $length_um}]
    if {$length_um > $ratio * $box_um + $slack_um} {
        lappend detours [list $length_um $box_um [$net getName] \
            [expr {([lindex $xs 0] + [lindex $xs end]) / 2 / $dbu}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2 / $dbu}] \
            [llength [$net getITerms]]]
    }
}
if {$guided == 0} {
    puts "detours: FAIL no net of $nets has route guides"
    exit 1
}

# Report the worst and where they are
puts [format "detours: %d of %d signal nets routed over %.1f times their pin box plus %.0f um (guides %.1f mm in all)" \
    [llength $detours] $guided $ratio $slack_um [expr {$total_guide / 1000.0}]]
set regions [dict create]
foreach entry $detours {
    lassign $entry length box name x y
    set key [format "%4d-%4d um x, %4d-%4d um y" [expr {int($x / 500) * 500}] [expr {int($x / 500) * 500 + 500}] \
        [expr {int($y / 500) * 500}] [expr {int($y / 500) * 500 + 500}]]
    dict incr regions $key
}
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $regions] {
    puts "detours: $count in $key"
}
foreach entry [lrange [lsort -real -decreasing -index 0 $detours] 0 [expr {$top - 1}]] {
    lassign $entry length box name x y pins
    puts [format "detours: %8.0f um of guides, pin box %6.0f um, %3d pins, centre (%4.0f, %4.0f)  %s" \
        $length $box $pins $x $y $name]
}
puts "detours: done"
