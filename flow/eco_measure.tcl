# ECO timing after the route

source $::env(TAS_FLOW)/eco_timing.tcl

require_env {ECO_INPUT ECO_OUTPUT ECO_BEFORE}
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
require_files [list $input $::env(ECO_BEFORE)]

# Read the figures from before the ECO
set before {}
set channel [open $::env(ECO_BEFORE)]
foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 2} {
        fail "cannot parse '$line' in $::env(ECO_BEFORE)"
    }
    dict set before {*}$fields
}
close $channel

# Measure again on fresh parasitics of the routed database
set sessions [start_extraction $input after]
load_timing $input
read_extraction $sessions
set after [measure after]
puts [format "eco: %-24s %12s %12s" figure before after]
dict for {name value} $before {
    if {![dict exists $after $name]} {
        fail "$::env(ECO_BEFORE) names '$name', which was not measured"
    }
    puts [format "eco: %-24s %12s %12s" $name $value [dict get $after $name]]
}

file copy -force $input $output
progress "wrote $output"
