# Clock insertion delay and skew

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    lappend ::failures $message
    puts "clock_report: problem: $message"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "clock_report: FAIL [join $::failures {; }]"
        exit 1
    }
    puts "clock_report: PASS"
    exit 0
}

set failures {}
set started [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]

# Limits
set insertion_max [setting CLOCK_INSERTION_MAX 3.5]
set skew_max [setting CLOCK_SKEW_MAX 0.6]
# The tree builder clusters sinks by about 20, so a clock net with more loads than 32 is
# one that it never reached.
set fanout_max [setting CLOCK_FANOUT_MAX 32]
foreach limit {insertion_max skew_max fanout_max} {
    if {![string is double -strict [set $limit]]} {
        fail "$limit is not a number: [set $limit]"
        finish
    }
}

# Pick the corner and the mode
set kit_libs {
    ss sky130_fd_sc_hd__ss_100C_1v60
    tt sky130_fd_sc_hd__tt_025C_1v80
    ff sky130_fd_sc_hd__ff_n40C_1v95
}
set corner [setting CHECK_CORNER ""]
set mode [setting SIGNOFF_MODE ""]
if {![dict exists $kit_libs $corner]} {
    fail "CHECK_CORNER must be ss, tt or ff, not '$corner'"
}
if {$mode ni {func shift}} {
    fail "SIGNOFF_MODE must be func or shift, not '$mode'"
}
if {[llength $failures]} {
    finish
}
puts "clock_report: corner $corner, mode $mode, insertion limit $insertion_max ns, skew limit $skew_max ns, clock net fanout limit $fanout_max"

# Check the inputs
set kit_lib [file join [setting PDK_ROOT /opt/pdk] sky130A libs.ref sky130_fd_sc_hd lib [dict get $kit_libs $corner].lib]
set sram_libs [lsort [glob -nocomplain [file join [setting SRAM_VIEWS $root/build/flow/macros] *.lib]]]
set odb [setting CHECK_ODB ""]
set sdc [setting TAS_SDC $root/constraints/tas.sdc]
set spef [setting CHECK_SPEF ""]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set wire_rc [file join $flow_home platforms sky130hd setRC.tcl]
foreach file [list $kit_lib $odb $sdc $wire_rc] {
    if {$file eq "" || ![file readable $file]} {
        fail "cannot read '$file'"
    }
}
if {$spef ne "" && ![file readable $spef]} {
    fail "cannot read SPEF '$spef'"
}
if {![llength $sram_libs]} {
    fail "no SRAM views in [setting SRAM_VIEWS $root/build/flow/macros]"
}
if {[llength $failures]} {
    finish
}

# Read one corner only, because latencies from several loaded corners mix
foreach lib [concat [list $kit_lib] $sram_libs] {
    if {[catch {read_liberty $lib} message]} {
        fail "cannot read Liberty $lib: $message"
    }
}
if {[catch {read_db $odb} message]} {
    fail "cannot read $odb: $message"
}
if {[llength $failures]} {
    finish
}
source $wire_rc
puts "clock_report: read [file tail $kit_lib], [llength $sram_libs] SRAM views and $odb ([expr {[clock seconds] - $started}] s)"

# Record clock-path slew limits as the constraints set them
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::clock_report_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock rf path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        foreach edge [expr {$rf eq "rise_fall" ? {rise fall} : [list $rf]}] {
            dict set ::clock_slew_limits [sta::get_name $clock] $edge [expr {$slew * 1e9}]
        }
    }
    ::sta::clock_report_set_slew_limit_clk $clock $rf $path_type $min_max $slew
}

# Read the constraints with the tree in place, so port budgets count from it
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
    finish
}
set clocks {}
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set_propagated_clock $clock
    lappend clocks $clock
}
if {![llength $clocks]} {
    fail "the constraints define no clock in mode $mode"
    finish
}

# Annotate the parasitics
# A SPEF may leave nets out (an estimate written while the clocks were ideal has no clock
# nets), so the drivers without parasitics are listed and checked in the tree below.
set unannotated {}
if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        fail "cannot read SPEF $spef: $message"
        finish
    }
    set parasitics "read from $spef"
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[string match " *" $line]} {
            dict set unannotated [string trim $line] 1
        }
    }
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock_report: parasitics $parasitics ([expr {[clock seconds] - $started}] s)"
if {$spef eq "" && [grt::have_detailed_routes]} {
    puts "clock_report: note: the database is routed but no SPEF was given, so the wires are not extracted"
}
sta::find_timing

# Find the active edge of every clock input of every cell in use
# Registers, clock gates and macros have setup and hold checks against their clock inputs,
# and the edge that those checks use is the active one.
set clock_inputs {}
foreach inst [get_cells -hierarchical *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} continue
    set cell_name [$cell name]
    if {[dict exists $clock_inputs $cell_name]} continue
    set inputs {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {![get_property $port is_clock] || [get_property $port direction] ne "input"} continue
        set edge ""
        foreach arc_set [$cell timing_arc_sets] {
            if {[[$arc_set from] name] ne [$port name]} continue
            if {[$arc_set role] in {setup hold} || ($edge eq "" && [$arc_set role] eq "Reg Clk to Q")} {
                set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
            }
        }
        lappend inputs [$port name] [expr {$edge eq "" ? "rise" : $edge}] [get_property $port is_register_clock]
    }
    $ports finish
    dict set clock_inputs $cell_name $inputs
}

# Measure the latency of each sink's active edge for every clock that reaches it
# Every sink is taken at its late arrival, derated as the constraints say, so the skew is
# the spread of one figure and holds no early-late derate.
set sink_count 0
set unclocked {}
set ideal {}
set latencies {}
set kinds {}
foreach inst [get_cells -hierarchical *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} continue
    foreach {port_name edge register_clock} [dict get $clock_inputs [$cell name]] {
        set pin [$inst find_pin $port_name]
        if {$pin eq "NULL" || $pin eq ""} continue
        incr sink_count
        set kind [expr {[get_property $cell is_memory] ? "macro" : ($register_clock ? "register" : "gate")}]
        set found {}
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {\s[v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock_name clock_edge network]} continue
            if {$network eq "ideal"} {
                dict set ideal $clock_name [get_full_name $pin]
                continue
            }
            set clock [sta::find_clock $clock_name]
            set latency [expr {([$path arrival] - [$clock time [expr {$clock_edge eq "^" ? "rise" : "fall"}]]) * 1e9}]
            if {![dict exists $found $clock_name] || $latency > [dict get $found $clock_name]} {
                dict set found $clock_name $latency
            }
        }
        $paths finish
        if {![dict size $found]} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        dict for {clock_name latency} $found {
            dict lappend latencies $clock_name [list $latency [get_full_name $pin] $kind]
            dict incr kinds $clock_name,$kind
        }
    }
}
puts "clock_report: $sink_count clock pins of registers, clock gates and macros ([expr {[clock seconds] - $started}] s)"
if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins get no clock in mode $mode, first [lrange $unclocked 0 4]"
}
dict for {clock_name pin} $ideal {
    fail "$clock_name is not propagated at $pin"
}

# Walk each clock's tree from its source for its buffers, fanout and slew
proc walk_tree {clock} {
    set name [sta::get_name $clock]
    set buffers 0
    set worst_slew 0.0
    set worst_pin ""
    set fanout 0
    set fanout_pin ""
    set bare {}
    set visited [dict create]
    set drivers [$clock sources]
    set queued [dict create]
    foreach source $drivers {
        dict set queued $source 1
    }
    while {[llength $drivers]} {
        set driver [lindex $drivers end]
        set drivers [lrange $drivers 0 end-1]
        set loads 0
        set connected [$driver connected_pin_iterator]
        while {[$connected has_next]} {
            set pin [$connected next]
            if {[dict exists $visited $pin] || [$pin is_hierarchical]} continue
            dict set visited $pin 1
            foreach edge {rise fall} {
                set slew [get_property $pin slew_max_$edge]
                if {$slew > $worst_slew} {
                    set worst_slew $slew
                    set worst_pin [get_full_name $pin]
                }
                if {[dict exists $::clock_slew_limits $name $edge] && $slew > [dict get $::clock_slew_limits $name $edge]} {
                    dict set ::slew_violations $name [get_full_name $pin] $slew
                }
            }
            if {![$pin is_load] || [$pin is_top_level_port]} continue
            incr loads

            # Stop at registers and macros, and pass through buffers, inverters, muxes and gates
            set port [$pin liberty_port]
            if {$port ne "NULL" && [get_property $port is_register_clock]} continue
            set inst [$pin instance]
            set cell [$inst liberty_cell]
            if {$cell ne "NULL" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                incr buffers
            }
            set outputs [$inst pin_iterator]
            while {[$outputs has_next]} {
                set output [$outputs next]
                if {[$output is_driver] && ![dict exists $queued $output] && [sta::is_clock $output]} {
                    dict set queued $output 1
                    lappend drivers $output
                }
            }
            $outputs finish
        }
        $connected finish

        # Leave out the open outputs of dummy loads, which have no wire to extract
        if {$loads > 0 && [dict exists $::unannotated [get_full_name $driver]]} {
            lappend bare [get_full_name $driver]
        }
        if {$loads > $fanout} {
            set fanout $loads
            set fanout_pin [get_full_name $driver]
        }
    }
    return [list [dict size $visited] $buffers $worst_slew $worst_pin $fanout $fanout_pin $bare]
}

# Read the tool's own skew figure for comparison, printed and not judged
# report_clock_skew -clocks fails in this OpenSTA, so every clock is reported at once. Its
# figure pairs launch and capture registers and adds uncertainty and CRPR.
sta::redirect_string_begin
set code [catch {report_clock_skew -setup -digits 3} message]
set report [sta::redirect_string_end]
if {$code} {
    puts "clock_report: note: report_clock_skew failed: $message"
}
set tool_skews {}
foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> section]} continue
    if {[regexp {^\s*(-?[0-9.]+) (source latency|target latency|setup skew)} $line -> value what]} {
        dict set tool_skews $section [lindex $what 0] $value
    }
}
puts "clock_report: read report_clock_skew ([expr {[clock seconds] - $started}] s)"

# Judge each clock
set slew_violations {}
foreach clock $clocks {
    set name [sta::get_name $clock]
    lassign [walk_tree $clock] tree_pins buffers worst_slew worst_slew_pin fanout fanout_pin bare
    puts "clock_report: walked the tree of $name ([expr {[clock seconds] - $started}] s)"
    if {![dict exists $latencies $name]} {
        fail "$name reaches no register, clock gate or macro in mode $mode"
        continue
    }
    set sorted [lsort -real -index 0 [dict get $latencies $name]]
    lassign [lindex $sorted end] latest latest_pin
    lassign [lindex $sorted 0] earliest earliest_pin
    set skew [expr {$latest - $earliest}]
    set register_times {}
    foreach entry $sorted {
        if {[lindex $entry 2] ne "gate"} {
            lappend register_times [lindex $entry 0]
        }
    }
    set register_skew [expr {[llength $register_times] ? [lindex $register_times end] - [lindex $register_times 0] : 0.0}]
    set count [llength $sorted]
    set mix {}
    foreach kind {register gate macro} {
        lappend mix "[expr {[dict exists $kinds $name,$kind] ? [dict get $kinds $name,$kind] : 0}] ${kind}s"
    }

    set tool_skew "none"
    if {[dict exists $tool_skews $name setup]} {
        set tool_skew [format "%.3f ns, of which latency %.3f ns" [dict get $tool_skews $name setup] \
            [expr {[dict get $tool_skews $name source] + [dict get $tool_skews $name target]}]]
    }

    set verdict ok
    if {$latest > $insertion_max} {
        fail [format "%s insertion %.3f ns over %.3f ns at %s" $name $latest $insertion_max $latest_pin]
        set verdict FAIL
    }
    if {$skew > $skew_max} {
        fail [format "%s skew %.3f ns over %.3f ns" $name $skew $skew_max]
        set verdict FAIL
    }
    if {$fanout > $fanout_max} {
        fail "$name net of $fanout_pin has $fanout loads, over $fanout_max, so its tree is missing there"
        set verdict FAIL
    }
    if {[llength $bare]} {
        fail "$name has [llength $bare] tree nets without parasitics in the SPEF, first [lrange $bare 0 4]"
        set verdict FAIL
    }
    set slew_limit none
    if {[dict exists $clock_slew_limits $name]} {
        set slew_limit [format %.3f [tcl::mathfunc::min {*}[dict values [dict get $clock_slew_limits $name]]]]
        if {[dict exists $slew_violations $name]} {
            set over [dict get $slew_violations $name]
            set worst [lindex [lsort -real -decreasing -stride 2 -index 1 $over] 0]
            fail [format "%s slew over %s ns at %d clock-tree pins, worst %.3f ns at %s" \
                $name $slew_limit [dict size $over] [dict get $over $worst] $worst]
            set verdict FAIL
        }
    }
    puts [format "clock_report: %-8s %-4s %s  sinks %d (%s)  insertion %.3f ns  skew %.3f ns (registers and macros %.3f ns, report_clock_skew %s)  min %.3f ns  buffers %d  tree pins %d  fanout %d  worst slew %.3f ns (limit %s)  %s" \
        $name $corner $mode $count [join $mix ", "] $latest $skew $register_skew $tool_skew $earliest $buffers $tree_pins $fanout $worst_slew $slew_limit $verdict]
    puts "clock_report:   latest $latest_pin, earliest $earliest_pin, worst slew $worst_slew_pin, fanout $fanout_pin"
}
if {![dict size $clock_slew_limits]} {
    puts "clock_report: note: the constraints set no clock-path slew limit, so clock slew is printed and not judged"
}
puts "clock_report: note: the SRAM views are typical only, so macro clock pins are estimates"
puts "clock_report: done in [expr {[clock seconds] - $started}] s"
finish
