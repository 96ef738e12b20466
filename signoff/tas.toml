include = "signoff/tas.limits.toml"
design = "design.json"
# The kit deck takes about two hours on this block, which the stock time-out cuts at 90 minutes
patience = 2

[files]
synth = "build/flow/results/sky130hd/tas/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/tas/base/6_final.odb"
gds = "build/flow/results/sky130hd/tas/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# Run-time copy with a gate area on each input pin, made by flow/macro_views.py
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# Run-time copy with a gate area on each input pin, made by flow/macro_views.py
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/tas.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tas.sdc"]

# Scan is stitched after global placement; the scan ports stand in the RTL, tied off
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched by location after global placement"

# The kit SRAM views give their address and mask pins a 0.04 ns slew limit that no cell
# meets at the slow corner; the flow uses views without it and the SDC's limit holds them
[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "0.04 ns limit of the kit's SRAM Liberty, below any driver's slew at the slow corner; held to the SDC's max transition"

# Clock-domain crossings of the register port (specification, register port section).
# reg_clk and core_clk are asynchronous; the port runs a four-phase request and
# acknowledge handshake.

# The last register of four scan chains lies in the register-port tree. scan_out is read
# only in shift mode; in functional mode its output delay only marks it as constrained and
# a false path removes its paths, so nothing is captured from it.
[[crossing]]
scheme = "other"
from = ["u_regs.*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan chain output, read only in shift mode; unused and false-pathed in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.core_ack", "u_regs.core_alive"]
reason = "handshake request into core_clk, its acknowledge and the core's out-of-reset flag into reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.sync_stage1", "u_reg_reset_sync.sync_stage2"]
reason = "asynchronous assertion, release through the register-port reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_write_pin", "u_regs.reg_addr_pin", "u_regs.reg_wdata_pin"]
to = ["u_regs.cx_write", "u_regs.cx_addr", "u_regs.cx_wdata"]
reason = "access fields held by the port side until the acknowledge; the core copies them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_rdata", "u_regs.hold_err"]
to = ["u_regs.reg_rdata", "u_regs.reg_err"]
reason = "read data and error held by the core side until the request falls; the port loads them only once the synchronized acknowledge is seen"
