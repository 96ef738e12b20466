# Hold buffers under another name

set source $::env(CHECK_ODB)
set target $::env(BAD_ODB)
read_db $source
set block [ord::get_db_block]

# Rename every hold buffer, as a tool that names them otherwise would
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*/)?hold(\d+)$} $name -> parent number]} {
        $inst rename "${parent}delay_repair$number"
        incr renamed
    }
}
puts "hold_buffers_renamed: $renamed hold buffers renamed"

write_db $target
