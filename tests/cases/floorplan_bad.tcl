# Floorplan with planted faults

set source $::env(CHECK_ODB)
set target $::env(BAD_ODB)
read_db $source
set block [ord::get_db_block]

# Turn one MX macro to R0
foreach inst [$block getInsts] {
    if {[regexp {gen_bank\\?\[1\\?\][./]u_ram_lo[./]u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "floorplan_bad: [$inst getName] turned to R0"
    }
}

# Move a video pin to the west edge
place_pin -pin_name {vid0_tdata[0]} -layer met3 -location {0 1500} -pin_size {2.0 0.3} -force_to_die_boundary
puts "floorplan_bad: vid0_tdata\[0\] moved to the west edge"

# Break scan chain 3 after its first register
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
    set first [$iterm getInst]
}
set q [[$first findITerm Q] getNet]
foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        puts "floorplan_bad: chain 3 cut at [[$iterm getInst] getName]"
    }
}

# Route a signal net on met5
set net [[$block findBTerm {vid0_tdata[1]}] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer met5] ROUTED
$encoder addPoint 2000000 1200000
$encoder addPoint 2100000 1200000
$encoder end
puts "floorplan_bad: [$net getName] routed on met5"

write_db $target
