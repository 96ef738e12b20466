# Final report hook: keep net names apart from instance names
#
# A Verilog netlist cannot declare a wire and an instance of the same name, so the final
# netlist would not read back. Each net that shares its name with an instance gets the
# suffix _net (with a number if that is taken too). Only names change: no pin, wire or
# via moves.

proc ::tas_distinct_net_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL" || [$net isSpecial]} {
            continue
        }
        set new "${name}_net"
        set n 0
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            incr n
            set new "${name}_net$n"
        }
        $net rename $new
        puts "net_names: net $name renamed $new"
        incr renamed
    }
    puts "net_names: $renamed nets renamed"
}
::tas_distinct_net_names
