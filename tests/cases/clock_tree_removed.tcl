# Clock tree taken out

set source $::env(CHECK_ODB)
set target $::env(BAD_ODB)
read_db $source
set block [ord::get_db_block]

# Find the buffers that the tree builder inserted, by the names it gives them
set tree {}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf_|clkload|delaybuf_)} [$inst getName]]} {
        lappend tree $inst
    }
}

# Join each buffer's output net to its input net and delete the buffer
set removed 0
foreach inst $tree {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    incr removed
    if {$input eq "" || $output eq ""} continue
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    if {![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
    }
}
puts "clock_tree_removed: $removed tree buffers removed"

write_db $target
