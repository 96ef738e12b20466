# Placed database with every scan chain cut at its input

set source $::env(CHECK_ODB)
set target $::env(BAD_ODB)
read_db $source
set block [ord::get_db_block]

# Disconnect the first register of each chain from its scan input
set cut 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        incr cut
    }
}
if {$cut == 0} {
    puts "scan_unstitched: FAIL no register hangs on a scan input"
    exit 1
}
puts "scan_unstitched: $cut pins taken off the scan inputs"
write_db $target
