# Global routing hook

# Repair antennas with margin, since the SRAM pins' gate area is only the run-time LEF's.
# The repair is left out with the stock one when SKIP_ANTENNA_REPAIR is 1.
if {![info exists ::env(SKIP_ANTENNA_REPAIR)] || $::env(SKIP_ANTENNA_REPAIR) != 1} {
    repair_antennas -iterations 5 -ratio_margin 30
} else {
    puts "tas: antenna repair left out (SKIP_ANTENNA_REPAIR = 1)"
}

# Tie the diodes to the supplies
global_connect
