# Global placement hook

source $::env(TAS_FLOW)/setup.tcl
source $::env(TAS_FLOW)/scan.tcl
source $::env(TAS_FLOW)/fanout.tcl
source $::env(TAS_FLOW)/lanes.tcl

# Pack each link lane into its box in the west band. Placed freely at the low density that
# the east region needs, a link port spread over 2.2 mm of the die (run 9), and its
# one-cycle entry decision crossed it.
::tas::pack_lanes
::tas::pull_strays 8

# Stitch the scan chains by location
::tas::scan_stitch

# Split the scan enable, the resets and other wide nets into local buffer trees
::tas::split_high_fanout 200

# Tie the port buffers and the new buffers to the supplies
global_connect
