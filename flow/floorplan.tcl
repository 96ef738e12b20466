# Floorplan hook

source $::env(TAS_FLOW)/setup.tcl
source $::env(TAS_FLOW)/scan.tcl

# Swap flops for scan flops before the grid is built
::tas::scan_swap

::tas::utilization " after synthesis and scan"
