# SPEF written while the clocks were ideal

set root [file normalize [file join [file dirname [info script]] .. ..]]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(SRAM_VIEWS)/*.lib] {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::env(SIGNOFF_MODE) func
read_sdc $root/constraints/tas.sdc

# Estimate without propagating the clocks, which leaves every clock net out
estimate_parasitics -placement -spef_file $::env(BAD_SPEF)
puts "clock_spef_ideal: wrote $::env(BAD_SPEF)"
