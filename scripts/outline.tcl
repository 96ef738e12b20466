# Outline at 45% utilization

# Usage: CHECK_ODB=db openroad -no_init -exit scripts/outline.tcl
# Sums the standard-cell area (taps included, fill and decap left out) and the macro area
# of a placed database and gives the 3:2 core and die that hold them at 45%.
set target 0.45
set aspect 1.5
set margin 10.0

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "outline: FAIL no database (CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the areas
set cells 0.0
set macros 0.0
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[regexp {__(fill|decap)_} [$master getName]]} {
        incr skipped
    } else {
        set cells [expr {$cells + $area}]
    }
}
if {$cells == 0.0 || $macros == 0.0} {
    puts "outline: FAIL no cells or no macros found"
    exit 1
}

# Size the core and round it up to the site and row grid
set core_area [expr {($cells + $macros) / $target}]
set width [expr {sqrt($core_area * $aspect)}]
set height [expr {$width / $aspect}]
set width [expr {ceil($width / 0.46) * 0.46}]
set height [expr {ceil($height / 2.72) * 2.72}]
puts [format "outline: cells %.0f um2 (taps included, %d fill and decap cells left out), macros %.0f um2" $cells $skipped $macros]
puts [format "outline: core %.2f x %.2f um (%.3f mm2) at %.1f%%, die %.2f x %.2f um with a %.0f um margin" \
    $width $height [expr {$width * $height / 1e6}] [expr {100.0 * ($cells + $macros) / ($width * $height)}] \
    [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] $margin]
set core [$block getCoreArea]
puts [format "outline: current core %.2f x %.2f um, utilization %.1f%%" [expr {[$core dx] / double($dbu)}] \
    [expr {[$core dy] / double($dbu)}] [expr {100.0 * ($cells + $macros) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
puts "outline: PASS"
