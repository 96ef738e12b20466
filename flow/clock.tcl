# Clock tree hook

source $::env(TAS_FLOW)/clock_trunk.tcl

# Buffer the clock pins
::tas::buffer_clock_pin core_clk 900.0
::tas::buffer_clock_pin reg_clk 900.0
detailed_placement
global_connect

# Re-read the constraints once the tree exists, so that port budgets count from the mean
# clock arrival, then repair timing against them
set ::clock_tree_built 1
read_sdc $::env(TAS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement

global_connect
