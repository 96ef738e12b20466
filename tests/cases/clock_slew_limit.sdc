# Constraints with a clock-path slew limit that no tree meets

source [file join [file dirname [info script]] .. .. constraints tas.sdc]

# Limit the clock paths to 0.05 ns
set_max_transition -clock_path 0.05 [all_clocks]
