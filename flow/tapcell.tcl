# Row cutting and taps

source $::env(TAS_FLOW)/setup.tcl

# Cut rows at each macro halo; rows under 14 um beside a macro would get no tap
cut_rows -halo_width_x $::tas::halo -halo_width_y $::tas::halo -row_min_width 14

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)

::tas::utilization " with taps"
