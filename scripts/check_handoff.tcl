# Hand-off read-back

set failures {}
set started [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
set views $::env(HANDOFF_DIR)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}
set clocks {core_clk reg_clk scan_clk}

proc fail {message} {
    lappend ::failures $message
    puts "check_handoff: FAIL $message"
}

proc finish {} {
    set seconds [expr {[clock seconds] - $::started}]
    if {[llength $::failures]} {
        puts "check_handoff: FAIL [llength $::failures] problem(s) ($seconds s)"
        exit 1
    }
    puts "check_handoff: PASS ($seconds s)"
    exit 0
}

# Report a section as passed only when it added no failure
set mark 0
proc section {name} {
    set ::mark [llength $::failures]
    puts "check_handoff: checking $name"
}
proc pass {message} {
    if {[llength $::failures] == $::mark} {
        puts "check_handoff: ok $message"
    }
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Every view must be there
section "files in $views"
set files [list tas.gds tas.lef tas.v tas_pg.v]
foreach corner $corners {
    lappend files tas_$corner.lib tas_$corner.spef
}
foreach mode $modes {
    lappend files tas_$mode.sdc
}
foreach name $files {
    set path [file join $views $name]
    if {![file exists $path]} {
        fail "$name is missing"
    } elseif {[file size $path] == 0} {
        fail "$name is empty"
    }
}
if {[llength $failures]} {
    finish
}
pass "[llength $files] files"

# Ports of the hand-off netlist, bit by bit
section "netlist ports"
set ports {}
set handle [open [file join $views tas.v]]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(wire|sky130_)} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
}
close $handle
if {![dict size $ports]} {
    fail "tas.v declares no port of tas"
    finish
}
pass "[dict size $ports] port bits in tas.v"

# Outline from the flow's settings
set die {}
foreach line [split [read_text $root/flow/config.mk] "\n"] {
    regexp {^export\s+DIE_AREA\s*=\s*(.*?)\s*$} $line -> die
}
if {[llength $die] != 4} {
    fail "no DIE_AREA in flow/config.mk"
    finish
}
lassign $die die_x0 die_y0 die_x1 die_y1
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]

# Read the abstract
section "abstract tas.lef"
if {[catch {
    read_lef $::env(HANDOFF_TECH_LEF)
    read_lef [file join $views tas.lef]
} message]} {
    fail "cannot read the abstract: $message"
    finish
}
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster tas]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    fail "tas.lef has no macro tas"
    finish
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lef_width [expr {double([$master getWidth]) / $dbu}]
set lef_height [expr {double([$master getHeight]) / $dbu}]
if {abs($lef_width - $width) > 0.01 || abs($lef_height - $height) > 0.01} {
    fail [format "size %.2f x %.2f um, floorplan %.2f x %.2f um" $lef_width $lef_height $width $height]
}
pass [format "size %.2f x %.2f um" $lef_width $lef_height]

# Edge and layer of each pin, as flow/pins.tcl places them and the grid ends its straps
set placement {
    {pcs*}      west    met3
    {core_clk}  west    met3
    {scan_clk}  west    met3
    {core_rst_n} west   met3
    {vid*}      east    met3
    {eth*}      north   met2
    {cbus*}     north   met2
    {reg*}      south   met2
    {scan*}     south   met2
}
proc edge_of {box} {
    set x0 [expr {double([$box xMin]) / $::dbu}]
    set y0 [expr {double([$box yMin]) / $::dbu}]
    set x1 [expr {double([$box xMax]) / $::dbu}]
    set y1 [expr {double([$box yMax]) / $::dbu}]
    set edges {}
    if {$x0 <= 0.001} { lappend edges west }
    if {$x1 >= $::lef_width - 0.001} { lappend edges east }
    if {$y0 <= 0.001} { lappend edges south }
    if {$y1 >= $::lef_height - 0.001} { lappend edges north }
    return $edges
}

section "pin edges and layers"
set lef_pins {}
set supplies {}
set counts {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
        fail "pin $name has no shape"
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        set sides {}
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "met5"} {
                fail "supply pin $name has a shape on [[$box getTechLayer] getName], not met5"
            }
            lappend sides {*}[edge_of $box]
        }
        foreach side {west east} {
            if {$side ni $sides} {
                fail "supply pin $name has no met5 end on the $side edge"
            }
        }
        continue
    }
    dict set lef_pins $name [string tolower [$mterm getIoType]]
    set expected ""
    foreach {pattern side layer} $placement {
        if {[string match $pattern $name]} {
            set expected [list $side $layer]
            break
        }
    }
    if {$expected eq ""} {
        fail "pin $name belongs to no interface of the floorplan"
        continue
    }
    lassign $expected side layer
    foreach box $boxes {
        set box_layer [[$box getTechLayer] getName]
        if {$box_layer ne $layer} {
            fail "pin $name is on $box_layer, not $layer"
        }
        if {$side ni [edge_of $box]} {
            fail "pin $name is not on the $side edge"
        }
    }
    dict incr counts $side
}
dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
        fail "tas.lef has no pin $name"
    } elseif {[dict get $lef_pins $name] ne $direction} {
        fail "tas.lef pin $name is [dict get $lef_pins $name], the netlist says $direction"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $ports $name]} {
        fail "tas.lef pin $name is no port of the netlist"
    }
}
foreach name {VDD VSS} {
    if {$name ni $supplies} {
        fail "tas.lef has no supply pin $name"
    }
}
pass "[dict size $lef_pins] signal pins: [join [lmap {side count} $counts {format "%d %s" $count $side}] {, }], supplies [lsort $supplies] on met5"

# Antenna areas, read from the text because the database keeps them per layer
section "antenna areas"
set pin ""
set antenna {}
foreach line [split [read_text [file join $views tas.lef]] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*(ANTENNA\w+AREA)\s+([0-9.eE+-]+)} $line -> kind area]} {
        if {$area > 0} {
            dict lappend antenna $pin $kind
        }
    }
}
dict for {name direction} $ports {
    set kinds [expr {[dict exists $antenna $name] ? [dict get $antenna $name] : {}}]
    if {$direction eq "input" && "ANTENNAGATEAREA" ni $kinds} {
        fail "input $name has no ANTENNAGATEAREA"
    }
    if {$direction eq "output" && "ANTENNADIFFAREA" ni $kinds} {
        fail "output $name has no ANTENNADIFFAREA"
    }
    if {"ANTENNAPARTIALMETALSIDEAREA" ni $kinds} {
        fail "pin $name has no ANTENNAPARTIALMETALSIDEAREA"
    }
}
pass "every input has a gate area, every output a diffusion area, every pin its wire's side area"

# The SRAMs and the routing fill met1 to met4, so each must be obstructed over the block
section "obstructions"
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] + $area : $area}]
}
foreach layer {met1 met2 met3 met4} {
    set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / ($lef_width * $lef_height) : 0.0}]
    if {$share < 0.99} {
        fail [format "obstruction on %s covers %.1f%% of the block" $layer [expr {100.0 * $share}]]
    }
}
pass "met1 to met4 obstructed over the block"

# Clocks that the constraints of each mode define
section "constraints"
set sdc_clocks {}
foreach mode $modes {
    set text [read_text [file join $views tas_$mode.sdc]]
    set found 0
    foreach {all name port} [regexp -all -inline {create_clock\s+-name\s+(\S+)[^\n]*get_ports\s+\{?([^\s\}\]]+)} $text] {
        dict set sdc_clocks $name $port
        incr found
    }
    if {!$found} {
        fail "tas_$mode.sdc creates no clock"
    }
}
foreach clock $clocks {
    if {![dict exists $sdc_clocks $clock]} {
        fail "no mode's constraints create $clock"
    }
}
pass "clocks [lsort [dict keys $sdc_clocks]]"

# Each corner's timing model against the abstract and the constraints
foreach corner $corners {
    section "timing model tas_$corner.lib"
    set path [file join $views tas_$corner.lib]
    if {[catch {read_liberty $path} message]} {
        fail "cannot read tas_$corner.lib: $message"
        continue
    }
    set lib_pins {}
    foreach pin [get_lib_pins -quiet tas_$corner/tas/*] {
        dict set lib_pins [get_name $pin] $pin
    }
    if {![dict size $lib_pins]} {
        fail "tas_$corner.lib has no cell tas with pins in library tas_$corner"
        continue
    }
    dict for {name direction} $ports {
        if {![dict exists $lib_pins $name]} {
            fail "tas_$corner.lib has no port $name"
            continue
        }
        set lib_direction [get_property [dict get $lib_pins $name] direction]
        if {$lib_direction ne $direction} {
            fail "tas_$corner.lib port $name is $lib_direction, the netlist says $direction"
        }
    }
    set text [read_text $path]
    dict for {clock port} $sdc_clocks {
        if {![dict exists $lib_pins $port]} {
            fail "tas_$corner.lib has no clock port $port"
            continue
        }
        if {![get_property [dict get $lib_pins $port] is_clock]} {
            fail "tas_$corner.lib port $port of clock $clock is not a clock"
        }
        set arcs [regexp -all "related_pin\\s*:\\s*\"?$port\"?\\s*;" $text]
        if {$arcs == 0} {
            fail "tas_$corner.lib has no arc related to $port"
        }
    }
    pass "[dict size $ports] ports with the netlist's directions, clocks [lsort [dict values $sdc_clocks]]"
}

# Each SPEF names the design and carries nets
foreach corner $corners {
    section "parasitics tas_$corner.spef"
    set path [file join $views tas_$corner.spef]
    set nets 0
    set handle [open $path]
    set head [read $handle 4096]
    close $handle
    if {![regexp {\*SPEF\s} $head] || ![regexp {\*DESIGN\s+"?tas"?} $head]} {
        fail "tas_$corner.spef has no SPEF header for tas"
    } elseif {[catch {exec grep -c {^\*D_NET } $path} nets] || $nets == 0} {
        fail "tas_$corner.spef has no net"
    }
    pass "header and $nets nets"
}

finish
