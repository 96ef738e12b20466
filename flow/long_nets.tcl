# Long nets

source $::env(TAS_FLOW)/setup.tcl
source $::env(TAS_FLOW)/fanout.tcl

# Drive each long net from a buf_8 beside its driver before repair. Repair splits a long
# wire at the length that the net's own driver could drive and keeps that length for every
# repeater that it adds, so a weak gate gets a dense chain: on run 26 an a222oi_1 drove a
# 1.4 mm net through 35 buf_6 repeaters 40 um apart (6.9 ns). Behind a buf_8, repair left
# that net unbuffered at 0.81 ns, and the worst path went from -5.48 to +0.23 ns.
set length [::tas::to_dbu $::env(TAS_LONG_NET_UM)]
set strong {__(buf|clkbuf)_(4|6|8|12|16)$}
set candidates {}
foreach net [[::tas::block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getBTerms] ne ""} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            break
        }
    }
    if {$driver eq "" || [::tas::clock_net $net]} continue
    set master [[$driver getInst] getMaster]
    if {[$master getType] ne "CORE" || [regexp $strong [$master getName]]} continue
    if {[string match *dlclkp* [$master getName]]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $length} continue
    lappend candidates [list [$net getName] [$driver getInst]]
}

set index 0
foreach candidate $candidates {
    lassign $candidate name inst
    set box [$inst getBBox]
    set x [expr {[$box xMax] / 1000.0}]
    set y [expr {[$box yMin] / 1000.0}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $name -location [list $x $y] \
        -buffer_name long_net_[incr index]
}
puts "tas: $index nets of at least $::env(TAS_LONG_NET_UM) um from weak drivers now start at a buf_8"
