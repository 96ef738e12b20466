# Global placement hook

source $::env(TAS_FLOW)/setup.tcl
source $::env(TAS_FLOW)/scan.tcl
source $::env(TAS_FLOW)/fanout.tcl

# Stitch the scan chains by location
::tas::scan_stitch

# Split the scan enable, the resets and other wide nets into local buffer trees
::tas::split_high_fanout 200

# Tie the port buffers and the new buffers to the supplies
global_connect
