# Global routing hook

# Repair antennas with margin, since the SRAM pins' gate area is only the run-time LEF's
repair_antennas -iterations 5 -ratio_margin 30

# Tie the diodes to the supplies
global_connect
