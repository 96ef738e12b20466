# Global placement hook

source $::env(TAS_FLOW)/setup.tcl
source $::env(TAS_FLOW)/scan.tcl
source $::env(TAS_FLOW)/fanout.tcl
source $::env(TAS_FLOW)/lanes.tcl
source $::env(TAS_FLOW)/sram_regs.tcl

# Pack each link lane into its box in the band east of the buffer field when TAS_PACK_LANES
# is 1. Placed freely at the low density that the east region needs, a link port spread
# over 2.2 mm of the die (run 9), and its one-cycle entry decision crossed it. Cells of other units that
# the placer left in the band stay where they are: moved to the centre of the pins they
# connect to (run 11), they settled in the channels of the buffer field, and the global
# route of the placement overflowed there by 500 to 1,600 a 250 um bin (63,320 in all, 3
# iterations).
if {$::env(TAS_PACK_LANES)} {
    ::tas::pack_lanes
} else {
    puts "tas: link lanes left where the placer put them (TAS_PACK_LANES = 0)"
}

# Put the link ports' capture and launch registers beside their pins at the west edge, and
# the SRAMs' write, address and capture registers beside theirs
::tas::place_port_registers "pcs*"
::tas::place_sram_registers

# Stitch the scan chains by location
::tas::scan_stitch

# Split the scan enable, the resets and other wide nets into local buffer trees
::tas::split_high_fanout 200

# Tie the port buffers and the new buffers to the supplies
global_connect
