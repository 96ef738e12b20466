# ECO timing on extracted parasitics

set started [clock seconds]

proc progress {message} {
    puts "eco: $message ([expr {[clock seconds] - $::started}] s)"
}

proc fail {message} {
    puts "eco: FAIL $message"
    exit 1
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
}

proc require_files {files} {
    foreach file $files {
        if {![file readable $file] || [file size $file] == 0} {
            fail "cannot read input $file"
        }
    }
}

# Corners with their Liberty and extraction rules
require_env {PDK_ROOT TAS_SDC TAS_FLOW ADDITIONAL_LIBS NUM_CORES REPORTS_DIR}
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set corners [list \
    ss $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib $rules.max.calibre \
    tt $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib $rules.nom.calibre \
    ff $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $rules.min.calibre]
set corner_names {ss tt ff}
set timing_files [concat [list $::env(TAS_SDC) $::env(TAS_FLOW)/handoff_spef.tcl] $::env(ADDITIONAL_LIBS)]
foreach {corner liberty extraction} $corners {
    lappend timing_files $liberty $extraction
}
require_files $timing_files

# Extract the corners in sessions of their own, in parallel, because OpenRCX runs on one
# thread. Alone, a corner of run 7's layout took under 4 minutes, and inside the timing
# session the first corner was not two thirds done after 9.
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

proc start_extraction {odb label} {
    set sessions {}
    foreach {corner liberty extraction} $::corners {
        set spef $::env(REPORTS_DIR)/eco_${label}_$corner.spef
        file delete -force $spef
        set ::env(HANDOFF_ODB) $odb
        set ::env(HANDOFF_RULES) $extraction
        set ::env(HANDOFF_SPEF) $spef
        set command [list $::openroad -no_init -no_splash -threads 1 -exit $::env(TAS_FLOW)/handoff_spef.tcl]
        lappend sessions $corner $spef [open "|$command >& [file rootname $spef].log" w]
    }
    progress "extracting $odb at $::corner_names"
    return $sessions
}

proc read_extraction {sessions} {
    foreach {corner spef channel} $sessions {
        if {[catch {close $channel}] || ![file exists $spef]} {
            fail "the extraction at $corner failed, see [file rootname $spef].log"
        }
        if {[catch {read_spef -corner $corner $spef} message]} {
            fail "cannot read $spef: $message"
        }
        progress "read $spef"
    }
}

# Load every corner's cells, then the database, then the constraints with the tree built,
# so that port budgets count from it. Extraction keeps all but one thread a corner busy
# meanwhile.
proc load_timing {odb} {
    set_thread_count [expr {max(1, $::env(NUM_CORES) - [llength $::corner_names])}]
    define_corners {*}$::corner_names
    foreach {corner liberty extraction} $::corners {
        foreach lib [concat [list $liberty] $::env(ADDITIONAL_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb
    progress "read the database, [llength [[ord::get_db_block] getInsts]] instances"
    set ::clock_tree_built 1
    read_sdc $::env(TAS_SDC)
    set_propagated_clock [all_clocks]
    progress "read $::env(TAS_SDC)"
}

# Report the worst slack at each corner and the electrical violations
# The violators are listed before they are counted, because the fanout count alone
# crashed the timer with three corners loaded.
proc measure {label} {
    set_thread_count $::env(NUM_CORES)
    progress "timing $label the ECO"
    set ::figures {}
    foreach corner $::corner_names {
        figure "setup $corner" [format %.3f [sta::worst_slack -corner $corner -max]]
        figure "hold $corner" [format %.3f [sta::worst_slack -corner $corner -min]]
    }
    figure "setup tns" [format %.1f [sta::total_negative_slack -max]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::env(REPORTS_DIR)/eco_${label}_electrical.rpt
    figure "slew violations" [sta::max_slew_violation_count]
    figure "capacitance violations" [sta::max_capacitance_violation_count]
    figure "fanout violations" [sta::max_fanout_violation_count]
    figure instances [llength [[ord::get_db_block] getInsts]]
    return $::figures
}

proc figure {name value} {
    dict set ::figures $name $value
    puts [format "eco:   %-24s %s" $name $value]
}
