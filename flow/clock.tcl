# Clock tree hook

# Re-read the constraints once the tree exists, so that port budgets count from the mean
# clock arrival, then repair timing against them
set ::clock_tree_built 1
read_sdc $::env(TAS_SDC)

repair_timing_helper
detailed_placement

global_connect
