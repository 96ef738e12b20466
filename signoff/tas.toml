include = "signoff/tas.limits.toml"
design = "design.json"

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
