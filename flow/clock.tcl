# Clock tree hook

source $::env(TAS_FLOW)/clock_trunk.tcl

# Buffer the clock pins
::tas::buffer_clock_pin core_clk 2000.0
::tas::buffer_clock_pin reg_clk 2000.0
::tas::buffer_clock_pin scan_clk 2000.0
::tas::balance_scan_clock
detailed_placement
global_connect

# Re-read the constraints once the tree exists, so that port budgets count from the mean
# clock arrival, then repair timing against them
set ::clock_tree_built 1
read_sdc $::env(TAS_SDC)
estimate_parasitics -placement

# Repair slew and capacitance first. The copies of each clock gate stand at their leaves,
# so every enable net now spans its gate's whole group, and timing repair alone had not
# passed -2 ns after 1,000 rounds on run 8.
repair_design_helper
repair_timing_helper
detailed_placement

global_connect
