# Detour report of a global route

# Report the signal nets whose guides run over RATIO times their pin box plus SLACK um
# A guide is one gcell wide across its direction, so its length is the long side less the
# short one; a via guide adds nothing.
proc ::tas_detour_report {label {ratio 3.0} {slack_um 200.0} {top 20}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set guided 0
    set detours {}
    set total_guide 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} {
            continue
        }
        incr guided
        set length 0
        foreach guide $guides {
            set box [$guide getBox]
            set length [expr {$length + abs(([$box xMax] - [$box xMin]) - ([$box yMax] - [$box yMin]))}]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set box_um [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
        set length_um [expr {double($length) / $dbu}]
        set total_guide [expr {$total_guide + $length_um}]
        if {$length_um > $ratio * $box_um + $slack_um} {
            lappend detours [list $length_um $box_um [$net getName] \
                [expr {([lindex $xs 0] + [lindex $xs end]) / 2 / $dbu}] \
                [expr {([lindex $ys 0] + [lindex $ys end]) / 2 / $dbu}] [llength [$net getITerms]]]
        }
    }
    if {$guided == 0} {
        error "detours: no signal net has route guides"
    }
    puts [format "detours %s: %d of %d signal nets with guides over %.1f times their pin box plus %.0f um (%.1f m of guides in all)" \
        $label [llength $detours] $guided $ratio $slack_um [expr {$total_guide / 1e6}]]

    # Count them by 500 um region and list the worst
    set regions [dict create]
    foreach entry $detours {
        lassign $entry length box name x y
        set x0 [expr {int($x / 500) * 500}]
        set y0 [expr {int($y / 500) * 500}]
        dict incr regions [format "x %4d to %4d um, y %4d to %4d um" $x0 [expr {$x0 + 500}] $y0 [expr {$y0 + 500}]]
    }
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $regions] {
        puts "detours $label: $count in $key"
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $detours] 0 [expr {$top - 1}]] {
        lassign $entry length box name x y pins
        puts [format "detours %s: %7.0f um of guides, pin box %5.0f um, %3d pins, centre (%4.0f, %4.0f) %s" \
            $label $length $box $pins $x $y $name]
    }
    return [llength $detours]
}

# Read a database, and optionally a guide file, when run on its own (CHECK_ODB)
if {[info exists ::env(CHECK_ODB)]} {
    if {![file readable $::env(CHECK_ODB)]} {
        puts "detours: FAIL cannot read $::env(CHECK_ODB)"
        exit 1
    }
    read_db $::env(CHECK_ODB)
    set label [file tail $::env(CHECK_ODB)]
    if {[info exists ::env(DETOUR_GUIDES)]} {
        read_guides $::env(DETOUR_GUIDES)
        set label [file tail $::env(DETOUR_GUIDES)]
    }
    if {[catch {::tas_detour_report $label} message]} {
        puts "detours: FAIL $message"
        exit 1
    }
    puts "detours: done"
}
