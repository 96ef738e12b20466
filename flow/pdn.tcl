# Power grid

source $::env(TAS_FLOW)/setup.tcl

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: met1 rails and met4 straps stop at the macro halos, met5 straps run
# over everything and end at the west and east edges, where they form the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 60.0 -offset 20.0
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 60.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid: via4 from the met5 straps to the vertical met4 bars of each macro's ring
set halo $::tas::halo
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [list $::tas::sram_512 $::tas::sram_256] -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {met4 met5}
