# Hold buffer area

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "hold_buffers: FAIL $message"
    exit 1
}

set odb [setting CHECK_ODB ""]
set logs [setting HOLD_LOG ""]
set limit [setting HOLD_BUFFER_MAX_PERCENT 8]
if {![string is double -strict $limit]} {
    fail "HOLD_BUFFER_MAX_PERCENT is not a number: $limit"
}
if {$odb eq "" || ![file readable $odb]} {
    fail "cannot read database '$odb'"
}

# Read the repair logs for proof that hold repair ran
# repair_timing ends a hold pass with one of these two lines, whatever it inserted.
set logged 0
set log_runs 0
foreach log $logs {
    if {![file readable $log]} {
        fail "cannot read log $log"
    }
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {Inserted (\d+) hold buffers} $line -> count]} {
            incr logged $count
            incr log_runs
        } elseif {[string match "*No hold violations found*" $line]} {
            incr log_runs
        }
    }
    close $handle
}
if {[llength $logs]} {
    puts "hold_buffers: [llength $logs] logs show $log_runs hold repairs inserting $logged buffers"
}

if {[catch {read_db $odb} message]} {
    fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the standard-cell area, taps included, fill, decap and macros left out
# repair_timing names each hold buffer hold<N>, in the top module or under the driver's.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_masters {}
set other_hold {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap)_|decapkapwr} $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
    if {![regexp {__(clk)?buf_\d+$} $name]} {
        lappend other_hold "[$inst getName] ($name)"
        continue
    }
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $name
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
puts [format "hold_buffers: %s: %d standard cells, %.1f um2" $odb $cell_count $cell_area]
dict for {name count} $hold_masters {
    puts "hold_buffers:   $count $name"
}
if {[llength $other_hold]} {
    fail "[llength $other_hold] instances named like hold buffers are not buffers, first [lrange $other_hold 0 4]"
}
if {$cell_area <= 0} {
    fail "no standard cells in $odb"
}

# Tell zero hold buffers from a database that hold repair never saw
if {$hold_count == 0} {
    if {$log_runs == 0} {
        fail "no hold buffers found and no log shows that hold repair ran (set HOLD_LOG)"
    }
    if {$logged > 0} {
        fail "the logs report $logged hold buffers inserted, but none is in the database"
    }
}

set percent [expr {100.0 * $hold_area / $cell_area}]
set figures [format "%d hold buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells (limit %s%%)" \
    $hold_count $hold_area $percent $cell_area $limit]
if {$percent >= $limit} {
    fail $figures
}
puts "hold_buffers: PASS $figures"
