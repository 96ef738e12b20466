# Tunnel adapter switch

The tunnel adapter switch (`tas`) is the tunnel switch of a quad-link automotive camera deserializer hub. It takes 64-byte containers from four 3 Gb/s camera links, reassembles their video, Ethernet and control-bus tunnels in a shared SRAM buffer, and sends the packets to two 64-bit AXI4-Stream video ports, a 32-bit AXI4-Stream MAC port and a 16-bit control-bus port. In the other direction it packs the MAC's and the bridge's traffic, with cumulative credit records, into containers for the four links. It is one flat block in sky130hd (sky130_fd_sc_hd on a yield-approved subset) at 75 MHz, with ten kit SRAMs (eight 512x32 for the buffer, two 256x32 for contexts and slot links).

![Routed layout of run 7](runs/run7_6_final.png)

The picture is the routed layout of run 7 (see `runs/runs.rst` and `runs/run7_fixed_outline.rst`) on the fixed outline: four bank-pair rows of buffer SRAMs on the left with the link ports west of them, the context and slot-link SRAMs in the east, and the context engine in the south-east. The wires drawn across the second and third SRAM rows are routes over macros, where detailed routing left shorts. The current floorplan, with the buffer field at the west edge and the link lanes east of it, is shown placed in `runs/run17_3_place.png` (run 17, not yet routed).

**Status: not signed off.** The last sign-off run is still that of run 7's routed layout (`runs/run7_fixed_outline.rst`): SIGNOFF FAIL with routing, antenna, drc, lvs, slack, clocks and electrical open. No layout of the current RTL has been routed in detail, so no sign-off run, GDS or hand-off views exist for it. Since run 7 the RTL registers every interface between the link lanes and the east region, the floorplan puts the buffer field at the west edge with the lanes east of it (`runs/run16_field_west.rst`), and the clock trunk is balanced by timing every arm at each pad and driver setting (run 20a: `core_clk` skew at ss 1.171 to 0.815 ns, setup after the tree -1.159 to -0.688 ns on the same placement). The timing changes of the slot manager, link ports and context engine (`runs/run19_20_timing_rtl.rst`) took setup at ss after the tree stage from -1.159 ns (TNS -1,301.3 ns, 2,672 endpoints, run 19) to -0.503 ns (TNS -1.8 ns, 17 endpoints, run 20), whose worst path, the Ethernet adapter's `want`, has been changed since, but run 20's global route overflowed by 412 in the channel between the context and slot-link SRAMs, which now has a soft blockage (run 21, started from main at abdd602 with a two-stage free-slot search as well, not yet judged). Run 19 (the RTL before those changes) was routed in detail from a clean global route with setup 1.14 ns short after repair: its violations fell to about 920 by the ninth iteration, nearly all met4 spacing between the SRAM obstructions and the wires into the SRAM pins, and the obstruction windows are now opened to the wide-metal spacing; that route had not ended. Open besides: the ss clock insertion (5.2 to 5.6 ns against 3.5, floor 4.14 ns from the Liberty tables) and skew (0.8 to 0.9 ns against 0.6), the cell count of the timing RTL (104,770 without buffers and ties against 102,000), and three faults whose directed cases fail in the bench (L1, T1 and T2; see the design review document and `signoff/pending`), which keep the mutant and coverage checks from running on the full bench.

## RTL freeze

The RTL was frozen at commit 79be69f, the RTL of run 6, and the outline is fixed from that run's placement (see the specification's floorplan section). Every RTL change since then names its reason from a report, a review or a failing test in its commit. The largest is the registered interfaces across the buffer field (run 8's global-route timing), with the fixes that the design review's cases R13 to R17 and R19 and the specification review's case S1/C3 asked for, and the two faults that the specification listed as open. The latest takes the slot manager's command receive queues out of the same-cycle paths into the scheduler and the video adapters, with a start pop for a queue that an append has just started and a one-cycle hold of a video abort that meets its tail's answer (run 17's tree-stage timing; its review is in the design review document, section "Review of the start pop").

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, slowest link (`bench_container_cycles`) | at most 16.0 cycles a container | 16.000 | bench `test=workload`, `signoff --only design,bench` on main at a43b3d4 |
| Uncontended latency (`bench_max_latency_cycles`) | at most 12 cycles | 12 in the latency run's own measurement; the run's last case (L1) gives 13 when an enable write clears another tunnel of the same link 11 cycles before the last word, and the T1 case gives 17 for a container that aborts its own tunnel's packet (open) | bench at a43b3d4 (`test=latency` and `test=random_ready`); 12 on a copy without the failing cases |
| Bench runs on the RTL | all pass, 40 s in all | 9 of 12 pass; `test=latency`, `test=random_ready` and `test=review` stop at their last cases L1, T1 and T2 (listed in `signoff/pending`); 41 to 45 s of simulation on a loaded machine | `signoff --only design,bench` at a43b3d4 and on the Ethernet change (1473760) |
| Mutants caught by the bench | 26 of 30 drawn, 14 of 20 in control | 28 of 30 and 19 of 20 in control, on a copy of the bench without the three failing cases (the check needs every run to pass, so on the full bench it is open); survivors 13, 16 and 90 change no output by a reading of the RTL (an SRAM wrapper that captures or reads in every cycle, and a container's first flag reloaded by every header) | `signoff --only design,bench,mutants,coverage` on a copy of a43b3d4 without the L1, T1 and T2 cases |
| Line and branch coverage of the RTL by the bench | at least 90% each | 99.42% of lines and 98.70% of branches, on the same copy (open on the full bench) | as for mutants |
| Four-state reset check | no unknown control output | pass | `make fourstate` on each RTL change of this revision (1473760 the last) and in the CI dry run at abdd602 |
| Cells (planned about 34,000; size check allows 102,000 without buffers and ties) | at most 102,000 | 113,997 instances in run 20's synthesized netlist, 104,770 without buffers and ties: `signoff` size fails (open); the RTL before the timing changes (run 19, 105,830 instances) passed | `signoff --only size` on runs 20 (6fcf7d6) and 19 (1438e7a) |
| Approved list on every netlist written | no other cell | pass (synthesis, detailed placement, tree stage, routed and final databases) | run 7, 58a1d12 and 3693e22 |
| Outline | 3:2 at 45% | fixed at 3,797.30 x 2,532.32 um core, 3,817.30 x 2,552.32 um die, from run 6's placed cells (1,667,820 um2) and macros; run 7 placed at 45.5% of it | runs 6 and 7, 58a1d12 |
| Setup at ss, 1.60 V, 100 C, 13.33 ns | WNS at least 0 | run 7 final layout: -3.362 ns (open). Run 20 (timing RTL, not routed), func, after the tree stage's repair on placement parasitics: -0.503 ns, TNS -1.8 ns, 17 endpoints (worst `u_eth.want`, changed since); no global-route figure, because its global route overflowed. Run 19 (RTL before the timing changes): -1.159 ns after the tree, -1.137 ns (TNS -1,194.9 ns) on its global route after repair | `make signoff` on run 7 (3693e22); run 20 (6fcf7d6, `runs/excerpts/run20_cts_ss_setup.txt`); run 19 (1438e7a, a3cb045); `runs/run19_20_timing_rtl.rst` |
| Hold at every corner | at least 0 | run 7 final layout: -0.157 ns at ff, -0.254 at tt, -0.321 at ss (209, 102 and 26 endpoints); output hold in shift mode -2.494 ns at ss (open) | `make signoff` on run 7 (3693e22), signoff at 48a4d00 |
| PCS port budgets 8.7 ns, video 5.3, Ethernet 6.7, control 6.0, register 20 | met | run 7 final layout: `pcs3_tx_valid` 0.272 ns late at ss; port-register skew 0.692 ns on core_clk against 0.5 (open) | `make signoff` on run 7 (3693e22), signoff at 48a4d00 |
| Clock insertion and skew | at most 3.5 ns and 0.6 ns at every corner | run 20's tree stage (placement parasitics): core_clk ss 5.609 and 0.937 ns, tt 3.241 and 0.531, ff 2.236 and 0.364; scan_clk in shift the same within 11 ps; reg_clk 2.061/0.641 at ss (skew over), 1.156/0.340, 0.784/0.221. Run 20a (run 19's placement, trunk balanced by timing each setting): core_clk 5.250/0.815, 3.038/0.450, 2.099/0.308. Open at ss; the Liberty tables put this outline's insertion floor at 4.14 ns at ss | `scripts/clock_report.sh` on runs 20 (6fcf7d6) and 20a (869356e) (`runs/excerpts/run20_clock_report.txt`, `runs/excerpts/run20a_clock_report.txt`) |
| Static IR drop | at most 2% per rail | 0.69% (12.4 mV), fed at the met5 strap ends, `test=workload` activity, each SRAM at 6 mW | `make signoff` on run 7 (3693e22), signoff at 48a4d00 |
| Power on `test=workload` | recorded | 216.6 mW (macros 99.2, clock 45.2, leakage 0.16) | `make signoff` on run 7 (3693e22), signoff at 48a4d00 |
| Hold buffers | under 8% of cell area | 5,334 buffers, 27,021 um2, 1.46% | `scripts/hold_buffers.tcl` in `make signoff` on run 7 (3693e22) |
| Signals on met1 to met4, grid on met4 and met5 | as stated | held: no signal wire on met5 in run 7's final database | `scripts/check_floorplan.tcl` on run 7's `6_final.odb`, 7bcd9ba |
| Routing | no router violation | run 7: 35,503 shorts and 46,022 rule violations (open). Run 19 (RTL before the timing changes) routed in detail from a clean global route: about 920 violations from the ninth iteration on, 916 of them met4 spacing between the SRAM obstructions and the wires into the SRAM pins (windows opened to 0.4 um since); route not finished. Antennas on run 19's global route: 4,721 nets, 5 after diode repair. Run 20's global route: 412 overflow between the small SRAMs (blockage added since) | `make signoff` on run 7 (3693e22); run 19 (1438e7a, a3cb045), run 20 (6fcf7d6), `runs/run19_20_timing_rtl.rst` |
| Register-port crossings | every crossing listed | `signoff` crossings, equiv, rtl, structure and gatesim pass on run 7's final netlist | `make signoff` on run 7 (3693e22), signoff at 48a4d00 |
| Hand-off views | built and read back | `make handoff` on run 7's final database: GDS, LEF abstract, Liberty and SPEF at ss, tt and ff, netlists, mode SDCs; read-back and approved list on both netlists pass; damaged views fail the read-back | `make handoff`, 8b5e99e (`runs/excerpts/handoff_*.txt`) |

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured by `signoff/tas.toml` with the locked limits in `signoff/tas.limits.toml`. Only its verdict SIGNOFF PASS signs the block off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout.
- The sky130A PDK in `$PDK_ROOT`: sky130_fd_sc_hd and sky130_sram_macros only.
- `rumur` (Debian package) for `make model`, which runs outside CI.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: lock, design, bench, mutants and coverage through `signoff`, the four-state check, synthesis through global placement with its checks, the checkers' bad-input cases, and `signoff --early` on the placed database |
| `make function` | `signoff run signoff/tas.toml --only lock,design,bench,mutants,coverage` |
| `make fourstate` | Icarus simulation from unknown state; fails if a control output is unknown after reset |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `final` | flow stages; each reruns when the content of its inputs changes, and `route` refuses a global route that ended with overflow |
| `make eco` | the ECO stage between detailed routing and fill (`flow/eco.tcl`): extraction at ss, tt and ff, repair of slew, capacitance, fanout, setup and hold, legalization of the changed cells only and a new route of every net whose pins changed or moved, with a table of the figures before and after. It fails on a missing input, a SPEF that it cannot read, or more router violations than `ECO_ROUTE_VIOLATIONS` (0). `ECO_ROUTE_ITERATIONS` caps the router, and `make final` places the fill cells in its database |
| `make place-ci` | the flow through global placement with the approved-list, placement and floorplan checks |
| `make check-cases` | shows each project checker failing on its bad input |
| `make model` | both Murphi models (about 5 minutes) |
| `make wire-rc` | placement and global-route parasitics of the global route compared net by net (`scripts/wire_rc.py`), with setup on each and on the calibrated wire RC of `flow/wire_rc.tcl` |
| `make route-probe` | a global route of the global placement with five overflow iterations, and its congestion map by region (`scripts/congestion_map.py`) |
| `make picture` | the layout picture of a stage into `runs/` (`PICTURE_STAGE=3_place`) |
| `make handoff` | the hand-off views from the final database into `build/handoff` (GDS, LEF abstract, a Liberty model and a SPEF for each corner, netlists with and without supplies, an SDC for each mode), the approved list on both netlists and a read-back of every view; `FLOW_BUILD=...` reads another flow folder without writing to it |
| `make check-handoff-case` | shows the hand-off read-back failing on a damaged abstract and timing model |
| `make signoff` | the flow to GDS, then `scripts/signoff_all.sh`: the approved list on every netlist, the floorplan check on the final database, clock insertion and skew at every corner and mode, hold-buffer area, the scan shift simulation, the hand-off views with their read-back, each of these checkers on its bad input, the four-state check, and, beside them, `signoff run signoff/tas.toml` (every group; `SIGNOFF_RECORD=1` adds `--record`, which writes `runs/signoff.csv`); runs outside CI |

`build/` holds every generated file and is not committed.

## Where things are

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with `tas_pkg.sv` holding `OPEN_ENTRIES` and the shared constants |
| `tb/` | self-checking testbench, reference model, far-end model and protocol checkers |
| `doc/` | specification, interface, design review, Murphi model results and integration notes |
| `model/` | Murphi models of the credit protocol and the reassembly pipeline |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | flow settings and the Tcl library for floorplan, pins, macros, grid, scan, placement and clock |
| `scripts/` | approved-cell list, floorplan, clock, hold-buffer, scan shift and four-state checks, the whole sign-off script, hand-off views and their read-back, layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs, run records, layout pictures |

## Checks that the project writes

`signoff` makes every check of the block that it knows. The project's own scripts cover only what it does not measure: the approved-cell list on every netlist (`scripts/approved_cells.py`), the outline, utilization, pin sides, orientation, layers and scan chains (`scripts/check_floorplan.tcl`), the four-state reset simulation (`scripts/fourstate.sh`), clock insertion, skew and clock-path slew at every corner and mode (`scripts/clock_report.sh`), hold-buffer area (`scripts/hold_buffers.tcl`) and the scan shift simulation through every chain (`scripts/scan_shift.sh`). Each is shown failing on a bad input by `make check-cases`, its `--patch` option, or the cases under `tests/cases/` that `make signoff` runs.
