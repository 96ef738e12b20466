# Tunnel adapter switch

The tunnel adapter switch (`tas`) is the tunnel switch of a quad-link automotive camera deserializer hub. It takes 64-byte containers from four 3 Gb/s camera links, reassembles their video, Ethernet and control-bus tunnels in a shared SRAM buffer, and sends the packets to two 64-bit AXI4-Stream video ports, a 32-bit AXI4-Stream MAC port and a 16-bit control-bus port. In the other direction it packs the MAC's and the bridge's traffic, with cumulative credit records, into containers for the four links. It is one flat block in sky130hd (sky130_fd_sc_hd on a yield-approved subset) at 75 MHz, with ten kit SRAMs (eight 512x32 for the buffer, two 256x32 for contexts and slot links).

![Routed layout of run 7](runs/run7_6_final.png)

The picture is the routed layout of run 7 (see `runs/runs.rst` and `runs/run7_fixed_outline.rst`) on the fixed outline: four bank-pair rows of buffer SRAMs on the left with the link ports west of them, the context and slot-link SRAMs in the east, and the context engine in the south-east. The wires drawn across the second and third SRAM rows are routes over macros, where detailed routing left shorts. The current floorplan, with the buffer field at the west edge and the link lanes east of it, is shown placed in `runs/run17_3_place.png` (run 17, not yet routed).

**Status: not signed off.** The last sign-off run is still that of run 7's routed layout (`runs/run7_fixed_outline.rst`): SIGNOFF FAIL with routing, antenna, drc, lvs, slack, clocks and electrical open, from 35,503 shorts drawn over the SRAMs, setup 3.36 ns short at the slow corner and a clock tree of 9.2 ns insertion. Since then the RTL registers every interface between the link lanes (link ports and framers) and the slot manager, context engine and downstream ingress at both ends, with a slot prefetched into each link port, credit queues, a record queue in each framer and a credit for each framer buffer, and it fixes the two faults that the specification listed as open and a race between an enable clear and a packet's open found by a review of the specification. The bench keeps the 12-cycle latency and 16 cycles a container, every run passes, and the bench catches 28 of 30 mutants (19 of 20 in control logic) and covers 99.2% of the RTL's lines and 98.7% of its branches. The clock tree is designed to a stage budget from the Liberty tables (`runs/run8_designed_tree.rst`), each SRAM gets a routing obstruction over its area at global routing (`runs/run8_route_settings.rst`), and `make handoff` builds and reads back the hand-off views. Runs 9 to 15 placed the link lanes in a band west of the buffer field, where about 1,100 of their nets had to cross the field: packed behind their pins they overflowed the field's channels (23,548 in run 15), and left to the placer they spread over the die with setup 10.6 ns short after the tree (`runs/run12_lanes_free_and_packed.rst`, `runs/run14_sram_registers.rst`). The floorplan now puts the buffer field 100 um from the west edge and the lanes east of it, with each PCS port's buffer and register moved beside its pin, so that only the PCS wires cross the field, each between two registers (`runs/run16_field_west.rst`). On run 17 (lanes left to the placer) the legalized placement routes globally without overflow, setup before the tree improves from -13.8 to -5.8 ns, the tree meets the 3.5 ns and 0.6 ns clock limits at tt and ff for `core_clk` (5.50 and 1.00 ns at ss), and the tree stage's global route is clean after 21 iterations, with setup at ss -1.052 ns on its parasitics after timing repair and 8 antenna nets left after diode repair. Its worst paths ran from the slot manager's command queues into the scheduler and the video adapters, and the RTL now pops a queue that an append has just started from registers (run 19 on the current RTL: setup -1.159 ns after the tree stage against run 17's -1.917 ns, with every clock limit met at tt and ff and only `core_clk` and `scan_clk` open at ss, 5.22 ns and 1.17 ns). Neither run was routed in detail, because setup on the global route is not yet within the 0.1 ns that detailed routing waits for (run 17: 1.05 ns short after repair; run 19's global route, clean after 19 iterations, 1.83 ns short before a repair that was not finished), so no routed layout of the current RTL exists and no sign-off run has been made on it.

## RTL freeze

The RTL was frozen at commit 79be69f, the RTL of run 6, and the outline is fixed from that run's placement (see the specification's floorplan section). Every RTL change since then names its reason from a report, a review or a failing test in its commit. The largest is the registered interfaces across the buffer field (run 8's global-route timing), with the fixes that the design review's cases R13 to R17 and R19 and the specification review's case S1/C3 asked for, and the two faults that the specification listed as open. The latest takes the slot manager's command receive queues out of the same-cycle paths into the scheduler and the video adapters, with a start pop for a queue that an append has just started and a one-cycle hold of a video abort that meets its tail's answer (run 17's tree-stage timing; its review is in the design review document, section "Review of the start pop").

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, slowest link (`bench_container_cycles`) | at most 16.0 cycles a container | 16.000 | bench `test=workload` in the CI dry run at 1438e7a |
| Uncontended latency (`bench_max_latency_cycles`) | at most 12 cycles | 12 | bench `test=latency` in the CI dry run at 1438e7a |
| Bench runs on the RTL | all pass, 40 s in all | 12 of 12 pass, 34.1 s of simulation in all | `make ci` in the CI dry run on a clean clone at 1438e7a (30 minutes in all) |
| Mutants caught by the bench | 26 of 30 drawn, 14 of 20 in control | 28 of 30 and 19 of 20 in control. By a reading of the RTL, not a proof (`signoff`'s proof of 13 ran out of time and those of 16 and 90 gave no result), the survivors 13, 16 and 90 change no output: an SRAM wrapper that captures or reads in every cycle gives other words only in cycles whose data nothing takes, and a container's first flag kept through a reset is read only after the next header has loaded it | `make ci` in the CI dry run at 1438e7a (same survivors); first at af58a98 |
| Line and branch coverage of the RTL by the bench | at least 90% each | 99.24% of lines and 98.73% of branches | `make ci` in the CI dry run at 1438e7a |
| Four-state reset check | no unknown control output | pass | `make fourstate` at 58efa7c |
| Cells (planned about 34,000; size check allows 102,000 without buffers and ties) | at most 102,000 | 106,716 instances in the synthesised netlist of the registered interfaces (88,571 without buffers and ties at run 6): `signoff` size passes | `signoff --only size`, run 9 netlist, 74bc1f8 |
| Approved list on every netlist written | no other cell | pass (synthesis, detailed placement, tree stage, routed and final databases) | run 7, 58a1d12 and 3693e22 |
| Outline | 3:2 at 45% | fixed at 3,797.30 x 2,532.32 um core, 3,817.30 x 2,552.32 um die, from run 6's placed cells (1,667,820 um2) and macros; run 7 placed at 45.5% of it | runs 6 and 7, 58a1d12 |
| Setup at ss, 1.60 V, 100 C, 13.33 ns | WNS at least 0 | run 7 final layout: -3.362 ns, 1,582 endpoints, -890.1 ns in all (open); +1.683 ns at tt, +2.510 ns at ff. Current RTL (run 19, not routed), func: -1.159 ns, TNS -1,301.3 ns after the tree stage's repair (placement parasitics), -1.834 ns on the global route's parasitics before its repair (repair not finished). Run 17 (RTL before the start pop): -1.917 ns after the tree, -2.477 ns on the global route's parasitics and -1.052 ns (TNS -504.7 ns) after its repair | `make signoff` on run 7 (3693e22), signoff at 48a4d00; run 19 (main at 1438e7a, `runs/excerpts/run19_cts_ss_setup.txt`); run 17 (e6f38ce, 68ca41d); `runs/run16_field_west.rst` |
| Hold at every corner | at least 0 | run 7 final layout: -0.157 ns at ff, -0.254 at tt, -0.321 at ss (209, 102 and 26 endpoints); output hold in shift mode -2.494 ns at ss (open) | `make signoff` on run 7 (3693e22), signoff at 48a4d00 |
| PCS port budgets 8.7 ns, video 5.3, Ethernet 6.7, control 6.0, register 20 | met | run 7 final layout: `pcs3_tx_valid` 0.272 ns late at ss; port-register skew 0.692 ns on core_clk against 0.5 (open) | `make signoff` on run 7 (3693e22), signoff at 48a4d00 |
| Clock insertion and skew | at most 3.5 ns and 0.6 ns at every corner | run 19's tree stage (placement parasitics): core_clk ss 5.219 and 1.171 ns, tt 2.966 and 0.578, ff 2.027 and 0.375; scan_clk in shift 5.231/1.171, 2.973/0.578, 2.031/0.375; reg_clk 1.558/0.454, 0.859/0.233, 0.581/0.152 (open for core_clk and scan_clk at ss only); the Liberty tables put this outline's floor at 4.14 ns at ss; run 7 routed tree: ss 9.161 and 3.698 | `scripts/clock_report.sh` on run 19 (main at 1438e7a, `runs/excerpts/run19_clock_report.txt`) and run 17 (e6f38ce, `runs/excerpts/run17_clock_report.txt`); run 7 at 3693e22 |
| Static IR drop | at most 2% per rail | 0.69% (12.4 mV), fed at the met5 strap ends, `test=workload` activity, each SRAM at 6 mW | `make signoff` on run 7 (3693e22), signoff at 48a4d00 |
| Power on `test=workload` | recorded | 216.6 mW (macros 99.2, clock 45.2, leakage 0.16) | `make signoff` on run 7 (3693e22), signoff at 48a4d00 |
| Hold buffers | under 8% of cell area | 5,334 buffers, 27,021 um2, 1.46% | `scripts/hold_buffers.tcl` in `make signoff` on run 7 (3693e22) |
| Signals on met1 to met4, grid on met4 and met5 | as stated | held: no signal wire on met5 in run 7's final database | `scripts/check_floorplan.tcl` on run 7's `6_final.odb`, 7bcd9ba |
| Routing | no router violation | run 7: 35,503 shorts and 46,022 rule violations, 2,109 antenna nets, LVS faults at the SRAM edges from routes over the macros, 32,454 DRC markers (open). Current RTL not routed in detail: run 17's global route is clean on the legalized placement (20 iterations) and on the tree stage (21 of 50), with 38 overflow after timing repair's incremental route and 8 antenna nets after diode repair | `make signoff` on run 7 (3693e22), signoff at 48a4d00; run 17 (9416419, e6f38ce, 68ca41d), `runs/run16_field_west.rst` |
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
