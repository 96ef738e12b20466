# Pin placement by interface and edge

source $::env(TAS_FLOW)/setup.tcl

set plan [::tas::plan]
lassign [::tas::core] core_x0 core_y0 core_x1 core_y1
set die [[::tas::block] getDieArea]
set die_x1 [::tas::um [$die xMax]]
set die_y1 [::tas::um [$die yMax]]
set middle [dict get $plan middle]
set east_region [expr {[lindex [dict get $plan band] 1] + 60.0}]

# Ports of one interface, in the order given by the patterns
proc ::tas::ports {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach bterm [[::tas::block] getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
                lappend found [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary -decreasing $found]
    }
    return $names
}

# Spread names evenly over a span of an edge
proc ::tas::spread {names from to} {
    set count [llength $names]
    set placed {}
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    foreach name $names index [::tas::range $count] {
        lappend placed $name [expr {$from + $step * $index}]
    }
    return $placed
}

proc ::tas::range {count} {
    set values {}
    for {set index 0} {$index < $count} {incr index} {
        lappend values $index
    }
    return $values
}

# Place pins on one edge, snapped to tracks and pushed apart by at least two tracks
proc ::tas::place_edge {edge layer offset pitch placed die_x1 die_y1} {
    set order [lsort -real -stride 2 -index 1 $placed]
    set last -1e9
    foreach {name position} $order {
        set track [expr {round(($position - $offset) / $pitch)}]
        set position [expr {$offset + $pitch * $track}]
        if {$position < $last + 2 * $pitch} {
            set position [expr {$last + 2 * $pitch}]
        }
        set last $position
        switch $edge {
            west  { set location [list 0 $position]; set size {2.0 0.3} }
            east  { set location [list $die_x1 $position]; set size {2.0 0.3} }
            south { set location [list $position 0]; set size {0.28 2.0} }
            north { set location [list $position $die_y1]; set size {0.28 2.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
    puts "tas: [expr {[llength $placed] / 2}] pins on the $edge edge ($layer)"
}

# West edge: link lanes, pcs0 at the north, and the core and scan clocks at the middle channel
set west {}
set lane_height [expr {($core_y1 - $middle - 40.0) / 2.0}]
for {set lane 0} {$lane < 4} {incr lane} {
    if {$lane < 2} {
        set top [expr {$core_y1 - 10.0 - $lane * $lane_height}]
    } else {
        set top [expr {$middle - 30.0 - ($lane - 2) * $lane_height}]
    }
    set names [::tas::ports "pcs${lane}_rx_sof" "pcs${lane}_rx_valid" "pcs${lane}_rx_data*" \
        "pcs${lane}_tx_sof" "pcs${lane}_tx_valid" "pcs${lane}_tx_data*"]
    lappend west {*}[::tas::spread $names [expr {$top - 0.9 * $lane_height}] $top]
}
lappend west core_clk $middle scan_clk [expr {$middle + 6.8}] core_rst_n [expr {$middle - 6.8}]
::tas::place_edge west met3 0.34 0.68 $west $die_x1 $die_y1

# East edge: vid0 above the middle, vid1 below
set east {}
foreach port {vid0 vid1} from [list [expr {$middle + 30.0}] [expr {$core_y0 + 20.0}]] \
    to [list [expr {$core_y1 - 20.0}] [expr {$middle - 30.0}]] {
    set names [::tas::ports "${port}_tdata*" "${port}_tkeep*" "${port}_tlast" "${port}_tuser" \
        "${port}_tdest*" "${port}_tvalid" "${port}_tready"]
    lappend east {*}[::tas::spread [lreverse $names] $from $to]
}
::tas::place_edge east met3 0.34 0.68 $east $die_x1 $die_y1

# North edge: Ethernet and control-bus ports over the east region
set names [::tas::ports "eth_out_*" "eth_in_*" "cbus_out_*" "cbus_in_*"]
set north [::tas::spread $names $east_region [expr {$core_x1 - 20.0}]]
::tas::place_edge north met2 0.23 0.46 $north $die_x1 $die_y1

# South edge: register port east of the small SRAMs, each scan chain's ends under its strip
set south [::tas::spread [::tas::ports "reg_*"] [expr {[dict get $plan small_east] + 40.0}] [expr {$core_x1 - 20.0}]]
set strip [expr {($core_x1 - $core_x0) / $::tas::scan_chains}]
for {set chain 0} {$chain < $::tas::scan_chains} {incr chain} {
    set center [expr {$core_x0 + ($chain + 0.5) * $strip}]
    lappend south "scan_in\[$chain\]" [expr {$center - 3.0}] "scan_out\[$chain\]" [expr {$center + 3.0}]
}
lappend south scan_en [expr {$east_region - 10.0}] scan_mode [expr {$east_region}]
::tas::place_edge south met2 0.23 0.46 $south $die_x1 $die_y1

# Every signal port must now be placed
set unplaced {}
foreach bterm [[::tas::block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "tas: pins without a place: $unplaced"
}
