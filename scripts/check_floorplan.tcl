# Floorplan and scan checks

set odb $::env(CHECK_ODB)
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "check_floorplan: FAIL $message"
}

# Report a section as passed only when it added no failure
set mark 0
proc section {} {
    set ::mark [llength $::failures]
}
proc pass {message} {
    if {[llength $::failures] == $::mark} {
        puts "check_floorplan: ok $message"
    }
}

if {![file exists $odb]} {
    puts "check_floorplan: FAIL $odb does not exist"
    exit 1
}
read_db $odb
set ::env(TAS_FLOW) $::env(TAS_ROOT)/flow
source $::env(TAS_FLOW)/setup.tcl
set block [::tas::block]
lassign [::tas::core] core_x0 core_y0 core_x1 core_y1

# Read the flow's settings
set settings {}
set handle [open $::env(TAS_ROOT)/flow/config.mk]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle

# Outline and utilization
section
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set ratio [expr {$width / $height}]
if {abs($ratio - 1.5) > 0.015} {
    fail [format "core is %.0f x %.0f um, not 3:2 (%.3f)" $width $height $ratio]
}
pass [format "core %.1f x %.1f um, aspect %.3f" $width $height $ratio]
set utilization [::tas::utilization]
if {$utilization > 48.0} {
    fail [format "utilization %.1f%% is over the planned 45%% by more than 3 points" $utilization]
}
pass [format "utilization %.1f%% against the planned 45%%" $utilization]

# Macro rows: bank pair B in row B from the south, 31:0 west of 63:32, R0 and MX alternating
section
set banks [::tas::bank_macros]
set previous -1
for {set bank 0} {$bank < 4} {incr bank} {
    set low [dict get $banks $bank lo]
    set high [dict get $banks $bank hi]
    set expected [expr {$bank % 2 ? "MX" : "R0"}]
    foreach inst [list $low $high] {
        if {[$inst getOrient] ne $expected} {
            fail "[$inst getName] is [$inst getOrient], row $bank must be $expected"
        }
    }
    if {[[$low getBBox] xMax] > [[$high getBBox] xMin]} {
        fail "bank pair $bank: bits 31:0 are not west of bits 63:32"
    }
    if {[[$low getBBox] yMin] != [[$high getBBox] yMin]} {
        fail "bank pair $bank: its two macros are not in one row"
    }
    if {[[$low getBBox] yMin] <= $previous} {
        fail "bank pair $bank is not above bank pair [expr {$bank - 1}]"
    }
    set previous [[$low getBBox] yMin]
    set top [::tas::um [[$low getBBox] yMax]]
    set offset [expr {fmod($top - 0.8, 6.9)}]
    if {$offset > 0.01 && $offset < 6.89} {
        fail [format "bank pair %d top edge %.3f um is not 0.8 um above a multiple of 6.9 um" $bank $top]
    }
}
set field_x0 [::tas::um [[[dict get $banks 0 lo] getBBox] xMin]]
if {abs($field_x0 - $core_x0 - 100.0) > 15.0} {
    fail [format "buffer field starts %.1f um into the core, planned about 100" [expr {$field_x0 - $core_x0}]]
}
foreach inst [list [::tas::ctx_macro] [::tas::slot_macro]] {
    if {[::tas::um [[$inst getBBox] xMin]] < [::tas::um [[[dict get $banks 0 hi] getBBox] xMax]]} {
        fail "[$inst getName] is not in the east region"
    }
}
pass "macro rows, orientations and regions checked"

# Keep-outs: no row within the halo of a macro, no row stub under 14 um beside one
section
set halo [::tas::to_dbu $::tas::halo]
set macros [::tas::all_macros]
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set keep [$inst getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr intruders
        }
    }
    if {[$box xMax] - [$box xMin] < [::tas::to_dbu 14.0]} {
        fail "row [$row getName] is [::tas::um [expr {[$box xMax] - [$box xMin]}]] um long"
    }
}
if {$intruders} {
    fail "$intruders rows reach into a macro halo"
}
# Cells are held to the halos once legalized; global placement still overlaps them
if {[info exists ::env(LEGALIZED)] && $::env(LEGALIZED)} {
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
                [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
                incr inside
            }
        }
    }
    if {$inside} {
        fail "$inside cells lie within a macro halo"
    }
} else {
    puts "check_floorplan: note cells are not legalized yet, so only rows are held to the halos"
}
pass "halos of $::tas::halo um around [llength $macros] macros"

# Pin sides by interface
section
set die [$block getDieArea]
set sides {
    pcs* west core_clk west scan_clk west core_rst_n west vid* east eth* north cbus* north
    reg* south scan* south
}
set lanes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side none
    }
    if {$side ne $expected} {
        fail "pin $name is on the $side edge, its interface belongs on the $expected edge"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {met1 met2 met3 met4}} {
                fail "pin $name is on $layer"
            }
        }
    }
    if {[regexp {^pcs(\d)_} $name -> lane]} {
        dict lappend lanes $lane [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$name eq "core_clk"} {
        set clock_y [::tas::um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
for {set lane 1} {$lane < 4} {incr lane} {
    set above [tcl::mathfunc::min {*}[dict get $lanes [expr {$lane - 1}]]]
    if {[tcl::mathfunc::max {*}[dict get $lanes $lane]] >= $above} {
        fail "link lane pcs$lane is not below pcs[expr {$lane - 1}]"
    }
}
set channel_bottom [::tas::um [[[dict get $banks 1 lo] getBBox] yMax]]
set channel_top [::tas::um [[[dict get $banks 2 lo] getBBox] yMin]]
if {$clock_y < $channel_bottom || $clock_y > $channel_top} {
    fail [format "core_clk at %.1f um is outside the middle channel (%.1f to %.1f)" $clock_y $channel_bottom $channel_top]
}
pass "pin sides, lane order and the core clock pin"

# Routing layers: signals met1 to met4, the grid on met4 and met5
# Return the first layer above the top one that a routed wire uses
proc wire_above {wire top} {
    set limit [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_VWIRE]} continue
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $limit} {
            return [$layer getName]
        }
    }
    return ""
}
section
if {[dict get $settings MIN_ROUTING_LAYER] ne "met1" || [dict get $settings MAX_ROUTING_LAYER] ne "met4"} {
    fail "flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not met1 to met4"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [[$wire getTechLayer] getName]
                set vertical [expr {[$wire getDX] < [$wire getDY]}]
                # Skip the landing pads of the via stacks from met1 to met4
                if {$layer in {met2 met3} && max([$wire getDX], [$wire getDY]) <= [::tas::to_dbu 2.0]} continue
                if {!($layer eq "met1" || ($layer eq "met4" && $vertical) || ($layer eq "met5" && !$vertical))} {
                    fail "supply net [$net getName] has a [expr {$vertical ? "vertical" : "horizontal"}] $layer wire"
                    break
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        set layer [wire_above [$net getWire] met4]
        if {$layer ne ""} {
            fail "signal net [$net getName] is routed on $layer"
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "supply $name has no pin"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] ne "met5" || ([$shape xMin] > [$die xMin] && [$shape xMax] < [$die xMax])} {
                fail "supply pin of $name is not a met5 strap end on the west or east edge"
            }
        }
    }
}
pass "routing and grid layers"

# Scan chains, stitched after global placement
section
source $::env(TAS_FLOW)/scan.tcl
set chains 0
set seen 0
set flops 0
foreach inst [$block getInsts] {
    if {[::tas::is_scan_flop $inst]} {
        incr flops
    }
}
# Follow a scan net through the buffers that repair added, to the next SCD pin and ports
proc scan_reach {net} {
    set found {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
                foreach output [list [$inst findITerm X] [$inst findITerm Y]] {
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $found $ports]
}

for {set chain 0} {$chain < $::tas::scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domain core
    set ports {}
    while {$net ne "NULL"} {
        lassign [scan_reach $net] next ports
        if {[llength $next] != 1} break
        set next [lindex $next 0]
        incr length
        set this [::tas::clock_domain $next]
        if {$domain eq "reg" && $this eq "core"} {
            fail "chain $chain shifts from the register-port tree into the core tree at [$next getName]"
        }
        set domain $this
        set net [[$next findITerm Q] getNet]
        if {$length > $flops} {
            fail "chain $chain loops"
            break
        }
    }
    if {$length == 0} continue
    if {"scan_out\[$chain\]" ni $ports} {
        fail "chain $chain does not end at scan_out\[$chain\]"
    }
    incr chains
    incr seen $length
    puts "check_floorplan: chain $chain has $length registers"
}
if {$chains == 0} {
    fail "no scan chain is stitched, the plan has $::tas::scan_chains"
} elseif {$chains != $::tas::scan_chains} {
    fail "$chains scan chains are stitched, the plan has $::tas::scan_chains"
} elseif {$seen != $flops} {
    fail "the chains hold $seen of $flops scan flops"
} else {
    pass "$chains scan chains hold all $flops scan flops"
}

if {[llength $failures]} {
    puts "check_floorplan: FAIL [llength $failures] problems"
    exit 1
}
puts "check_floorplan: PASS"
