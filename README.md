# Tunnel adapter switch

The tunnel adapter switch (`tas`) is the tunnel switch of a quad-link automotive camera deserializer hub. It takes 64-byte containers from four 3 Gb/s camera links, reassembles their video, Ethernet and control-bus tunnels in a shared SRAM buffer, and sends the packets to two 64-bit AXI4-Stream video ports, a 32-bit AXI4-Stream MAC port and a 16-bit control-bus port. In the other direction it packs the MAC's and the bridge's traffic, with cumulative credit records, into containers for the four links. It is one flat block in sky130hd (sky130_fd_sc_hd on a yield-approved subset) at 75 MHz, with ten kit SRAMs (eight 512x32 for the buffer, two 256x32 for contexts and slot links).

![Routed layout of run 28](runs/run28_5_2_route.png)

The picture is the detailed route of run 28 (main at 428b026, see `runs/run28_route_and_eco.rst`), which the router finished with no violation, before any ECO and fill: four bank-pair rows of buffer SRAMs in the buffer field at the west edge, the link lanes east of them, the context and slot-link SRAMs at the south of the east region, and the context engine and the adapters above them. Run 7's routed layout is in `runs/run7_6_final.png`, run 24's detailed route in `runs/run24_5_2_route.png`, and run 27's placement (the same as run 28's) in `runs/run27_3_place.png`.

**Status: not signed off.** No layout has passed `signoff`. The RTL now carries the mends of four faults found against the specification (design review, section "Faults found against the specification after the area restructuring": F1 a downstream frame right after an enable, F2 a disabled tunnel's slots in the sum rule, F3 a good container behind a cut one, F4 unused records), each with a directed bench case that fails on the RTL before it, and no layout of that RTL is routed yet: run 30 (73a96e7) reaches a clean global route with setup at ss -0.099 ns in the flow's view after repair and 101,597 cells against the size check's 102,000 (`runs/run30_mends_global_route.rst`). The flow now keeps the trunk's double-width rule through routing, builds clusters of up to 20 sinks, repairs slew, capacitance and fanout at the global route, reports the nets that the global route takes far round congestion, and its ECO repairs setup on every failing endpoint. Run 29 (a83fc8f, the RTL before the mends) showed that the detours round the context engine come from the first global route's overflow iterations, north-west of the context engine, and not from the repairs' reroutes; its repair at the global route (29b) left 24 detoured nets against 52 and routed in detail with no violation in 98 minutes at 9 threads, but its extraction still reads -2.22 ns at ss on register paths, set by a detoured long net of 1.065 pF (`runs/run29_global_route.rst`). Run 28 (428b026), the last layout read by `signoff`, passed DRC, LVS, gate simulation, equivalence, structure, size and placement without its ECO, with antenna (1,144 nets), electrical, ss timing and the ss clock open (`runs/run28_route_and_eco.rst`). The ECO stage has not yet given a layout. Every bench run passes (17 of 17 items), the mutant check catches 28 of 30 and 18 of 20 in control, and coverage is 98.98% of lines and 97.92% of branches (CI dry run at e527e6e). Open besides: the congested region north-west of the context engine, which no flow setting has removed; drivers over the fanout limit of 20 on the global route, every one of them because of antenna diodes (766 on run 29, none without the diodes), which only the ECO's repair sees; a data container behind a credit container can still be dropped while three or more commands or four or more statistics events stay queued (H8, reasoned, no case); the link port's fallback row for a container whose `sof` finds both records busy, which no case reaches (F3, reasoned); and the ss clock insertion (floor 4.14 ns from the Liberty tables).

## RTL freeze

The RTL was frozen at commit 79be69f, the RTL of run 6, and the outline is fixed from that run's placement (see the specification's floorplan section). Every RTL change since then names its reason from a report, a review or a failing test in its commit. The largest is the registered interfaces across the buffer field (run 8's global-route timing), with the fixes that the design review's cases R13 to R17 and R19 and the specification review's case S1/C3 asked for, and the two faults that the specification listed as open. The latest takes the slot manager's command receive queues out of the same-cycle paths into the scheduler and the video adapters, with a start pop for a queue that an append has just started and a one-cycle hold of a video abort that meets its tail's answer (run 17's tree-stage timing; its review is in the design review document, section "Review of the start pop"). Since then the timing changes of run 19's tree stage, the two-stage free-slot search of run 20's placement, the fixes of the faults that their reviews found (L1 to L5, N1 to N4, T1 to T6, D1 and D3), an area change of the context engine, the fixes of the second review round (T4 to T9, H1 to H6, D4), and an area restructuring of the context engine, slot manager and link port that keeps every register and its next state (proven by `make equiv`) have been made, each with its reason in its commit and, for the fixes, its case in the design review document. The latest are the mends of faults F1 to F4 (design review, section "Faults found against the specification after the area restructuring"), each with a directed bench case that fails on the RTL before it.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, slowest link (`bench_container_cycles`) | at most 16.0 cycles a container | 16.000 | bench `test=workload` in the CI dry run at 42910b9 |
| Uncontended latency (`bench_max_latency_cycles`) | at most 12 cycles | 12 in the latency run's own measurement and in the directed cases L1, T1, T3 to T7 | bench in the CI dry run at 42910b9 |
| Bench runs on the RTL | all pass, 40 s in all | 12 of 12 runs pass (17 of 17 items), with the directed cases of faults F1 to F4; 45 s of simulation in all under `signoff`, over the 40 s that signoff advises | CI dry run at e527e6e |
| Mutants caught by the bench | 26 of 30 drawn, 14 of 20 in control | 28 of 30 and 18 of 20 in control. The survivors change no output with `scan_mode` at 0, by a reading of the RTL and by all 12 bench runs passing on a copy with each made by hand: 14 (a buffer SRAM wrapper's read flag stuck at 1) because the buffer reads a wrapper's word only in the cycle after its own read, when the flag is 1 anyway; 16 (the context SRAM's read select) because it only adds idle reads whose words every reader ignores; 90 (container 0's first flag of link 3 not reset) because the allocation that loads it also sets the container's reset busy flag, which every reader needs; 110 (link 3's write request not reset) because the reset synchronizer holds the port in reset over two clock edges, the first of which clears the request. A copy that holds the write request through reset fails `test=resets` (case R14). 5 and 30 of the draw at 0ce4443 are caught by cases added since. The draw with the mends of F1 to F4 leaves the same four | `signoff` mutants in the CI dry runs at 42910b9, 2447a26 and e527e6e; the hand-made copies outside the repository |
| Line and branch coverage of the RTL by the bench | at least 90% each | 98.98% of lines and 97.92% of branches | CI dry run at e527e6e |
| Four-state reset check | no unknown control output | pass | `make fourstate` in the CI dry runs at 42910b9 and e527e6e |
| Cells (planned about 34,000; size check allows 102,000 without buffers and ties) | at most 102,000 | 101,597 without buffers and ties (109,878 synthesized instances, 26,195 registers) with the mends of faults F1 to F4 of the design review; 101,165 before them, after the area restructuring of the context engine, slot manager and link port, which keeps every register and its next state (`make equiv`); 102,180 at 18d673c before the restructuring. Whole-design counts move by a few hundred cells between syntheses of modules whose RTL did not change | `signoff run signoff/tas.toml --only size` on run 30's synthesis (73a96e7) |
| Approved list on every netlist written | no other cell | pass (synthesis, placement, tree stage, detailed route, and the final database of run 28's route without ECO) | run 28, 428b026 and 906eb22 |
| Outline | 3:2 at 45% | fixed at 3,797.30 x 2,532.32 um core, 3,817.30 x 2,552.32 um die, from run 6's placed cells (1,667,820 um2) and macros; run 7 placed at 45.5% of it | runs 6 and 7, 58a1d12 |
| Setup at ss, 1.60 V, 100 C, 13.33 ns | WNS at least 0 | Run 30 (73a96e7, the mends of F1 to F4): -1.174 ns (TNS -35.0 ns) on its global route before repair and -0.099 ns (TNS -0.4 ns) after it, in the flow's view; not routed in detail. Run 29b (run 28's RTL, repair at the global route): -2.219 ns (TNS -66.9 ns) on the extraction of its detailed route in the flow's mode, -2.22 ns on register paths in `func` by OpenSTA outside signoff, the worst through a detoured long net of 1.065 pF. Run 28 (main at 428b026, run 27's RTL and flow): -1.728 ns (TNS -93.1 ns) on the extraction of its detailed route before the ECO, in the flow's mode; +6.964 ns at tt in `func` by signoff on the route without ECO; the slow corner not yet read by signoff. run 7 final layout: -3.362 ns (open). Run 27 (main at 2447a26, RTL after the area restructuring, with drivers for long nets): -2.121 ns (TNS -68.8 ns) before the tree, +0.275 ns after the tree's repair on placement parasitics, -0.402 ns (TNS -5.2 ns) on its global route before repair and -0.226 ns (TNS -0.4 ns) after it, in the flow's view. Run 24 (RTL of 5646a01), routed in detail from a fresh global route: -4.692 ns (TNS -321.3 ns) on its extraction, from nets that the global router took far round the context engine (175 nets over 0.2 pF and three times their estimate); run 26 (RTL of 18d673c) -4.945 ns before the tree, from a 35-repeater chain that repair builds behind a weak gate | runs 30 and 29b (`runs/run30_mends_global_route.rst`, `runs/run29_global_route.rst`); run 28 (`runs/run28_route_and_eco.rst`); `make signoff` on run 7 (3693e22); runs 24, 26 and 27 (`runs/run24_27_route_and_long_nets.rst`, `runs/excerpts/run24_fresh_grt.txt`) |
| Hold at every corner | at least 0 | Run 28's route without ECO, by signoff: +0.198 ns at tt in `func`, -0.030 ns at ff in `shift` (a scan shift path in the context engine); -0.064, -0.116 and -0.086 ns at ss, tt and ff on the ECO stage's extraction in the flow's mode. run 7 final layout: -0.157 ns at ff, -0.254 at tt, -0.321 at ss (209, 102 and 26 endpoints); output hold in shift mode -2.494 ns at ss (open). Run 24's extraction in the flow's mode, before its ECO: -2.708, -1.710 and -0.978 ns at ss, tt and ff. Run 27: +0.064 ns at ss after the tree (1,120 hold buffers), -0.017 ns on its global route after repair in the flow's view, both corners (6 more buffers) | run 28 (906eb22); `make signoff` on run 7 (3693e22), signoff at 48a4d00; run 24's ECO log; run 27 (2447a26) |
| PCS port budgets 8.7 ns, video 5.3, Ethernet 6.7, control 6.0, register 20 | met | run 7 final layout: `pcs3_tx_valid` 0.272 ns late at ss; port-register skew 0.692 ns on core_clk against 0.5 (open) | `make signoff` on run 7 (3693e22), signoff at 48a4d00 |
| Clock insertion and skew | at most 3.5 ns and 0.6 ns at every corner | Run 30's tree stage (placement parasitics, clusters of up to 20): core_clk 5.372/0.825 ns at ss, 3.114/0.460 at tt, 2.161/0.323 at ff, clock-pin slew up to 0.901 ns at ss; reg_clk 1.852/0.465 at ss. Run 28's routed tree (route without ECO, the final report's one SPEF): core_clk 5.710/1.251 ns at ss, 3.295/0.707 at tt (skew over), 2.297/0.511 at ff; clock-pin slew up to 1.261 ns at ss. run 27's tree stage (placement parasitics): core_clk ss 5.520 and 0.899 ns, tt 3.224 and 0.534, ff 2.238 and 0.375; scan_clk in shift the same within 12 ps; reg_clk 1.790/0.476 at ss, 1.000/0.242, 0.681/0.156 (met). Run 24: core_clk 5.338/0.827 at ss, the lowest so far. Open at ss for core_clk and scan_clk; the Liberty tables put this outline's insertion floor at 4.14 ns at ss | `scripts/clock_report.sh` on run 30's tree database (73a96e7); `runs/excerpts/run28_clock_report.txt`; `scripts/clock_report.sh` on runs 27 (2447a26) and 24 (5646a01), `runs/excerpts/run27_clock_report.txt`, `runs/excerpts/run24_clock_report.txt` |
| Static IR drop | at most 2% per rail | 0.69% (12.4 mV), fed at the met5 strap ends, `test=workload` activity, each SRAM at 6 mW | `make signoff` on run 7 (3693e22), signoff at 48a4d00 |
| Power on `test=workload` | recorded | 216.6 mW (macros 99.2, clock 45.2, leakage 0.16) | `make signoff` on run 7 (3693e22), signoff at 48a4d00 |
| Hold buffers | under 8% of cell area | 5,334 buffers, 27,021 um2, 1.46% | `scripts/hold_buffers.tcl` in `make signoff` on run 7 (3693e22) |
| LVS | clean | pass on run 28's route without ECO, with the SRAMs as the kit's black boxes (signoff `lvs`, 2,565 s); run 7: 62,072 and 5,052 wires into the SRAMs' inner met1 and 1,497 shorts | `signoff run --only lvs` on run 28's final database (906eb22) |
| Antenna | no violation | run 28's route without ECO: 1,144 nets (worst ratio 1,599.72 against 400 on met2), against 86 on its global route after five rounds of diodes; the ECO's antenna rounds have not yet run to their end | `signoff run --only antenna` on run 28 (906eb22) |
| DRC (kit deck) | no marker | pass on run 28's route without ECO, with fill, with the SRAMs as the kit's black boxes (73 minutes; density not checked, as signoff notes); run 7: 32,454 markers | `signoff run --only drc` on run 28's final database (906eb22) |
| Signals on met1 to met4, grid on met4 and met5 | as stated | held: no signal wire on met5 in run 7's final database | `scripts/check_floorplan.tcl` on run 7's `6_final.odb`, 7bcd9ba |
| Routing | no router violation | run 29b (run 28's RTL, repair at the global route): detailed route with no violation after 98 minutes at 9 threads (215,828 violations after the first iteration). run 28 (main at 428b026): detailed route with no violation after 64.5 minutes at 14 threads (215,159 violations after the first iteration, 54 after the eleventh), from a global route with no overflow at 51.88%; signoff's routing check was started on it and had not ended at this commit. Its ECO has not given a layout (DRT-1231 twice, 2,079 gcells over in its route of the changed nets). Run 7: 35,503 shorts and 46,022 rule violations | run 29b (`runs/run29_global_route.rst`); run 28 (`runs/run28_route_and_eco.rst`); run 7 (3693e22) |
| Register-port crossings | every crossing listed | `signoff` crossings, equiv, rtl, structure and gatesim pass on run 7's final netlist | `make signoff` on run 7 (3693e22), signoff at 48a4d00 |
| Hand-off views | built and read back | `make handoff` on run 7's final database: GDS, LEF abstract, Liberty and SPEF at ss, tt and ff, netlists, mode SDCs; read-back and approved list on both netlists pass; damaged views fail the read-back | `make handoff`, 8b5e99e (`runs/excerpts/handoff_*.txt`) |

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured by `signoff/tas.toml` with the locked limits in `signoff/tas.limits.toml`. Only its verdict SIGNOFF PASS signs the block off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout.
- The sky130A PDK in `$PDK_ROOT`: sky130_fd_sc_hd and sky130_sram_macros only.
- `rumur` (Debian package) for `make model`, which runs outside CI.
- `eqy` (Yosys's equivalence front end) for `make equiv`, which runs outside CI.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: lock, design, bench, mutants and coverage through `signoff`, the four-state check, synthesis through global placement with its checks, the checkers' bad-input cases, and `signoff --early` on the placed database |
| `make function` | `signoff run signoff/tas.toml --only lock,design,bench,mutants,coverage` |
| `make fourstate` | Icarus simulation from unknown state; fails if a control output is unknown after reset |
| `bash tb/run_slot_monitor.sh [RUN ...]` | the bench's `stall` and `workload` runs (or those named) with a monitor bound to the slot manager's free map, which fails when a slot is handed out while not free or twice (design review, G2); about 5 minutes, outside `signoff` and CI, because the bench of `signoff` may not reach inside the design |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `final` | flow stages; each reruns when the content of its inputs changes; `grt` routes its database again from the start (`flow/reroute.tcl`) when the first route was clean but the incremental routes after timing and antenna repair left overflow, and `route` refuses a global route whose verdict (`5_1_grt.verdict`) is not clean. The global-route stage repairs slew, capacitance and fanout, then setup and hold, on the global route's parasitics, and lists the nets whose guides run over three times their pin box plus 200 um after the first route and after the repairs (`scripts/detours.tcl`, which also runs alone on a database with `CHECK_ODB`) |
| `make eco` | the ECO stage between detailed routing and fill (`flow/eco.tcl`): extraction at ss, tt and ff, repair of slew, capacitance and fanout, of setup on every failing endpoint and of hold on the extracted parasitics, legalization of the changed cells only and a new route of every net whose pins changed or moved, up to two rounds of diodes and detailed routing where routed nets break the antenna rule (`ECO_ANTENNA_ROUNDS`), with a table of the figures before and after. It fails on a missing input, a SPEF that it cannot read, or more router violations than `ECO_ROUTE_VIOLATIONS` (0). `ECO_ROUTE_ITERATIONS` caps the router, and `make final` places the fill cells in its database. When the router stops on a pin without an access point (DRT-1231), the stage drops every wire and routes again from the guides, once. Its runs on run 28 stopped so twice while it dropped only the named cell's nets (`runs/run28_route_and_eco.rst`); the present form had not ended at this commit's records, so the stage has not yet given a final layout |
| `make place-ci` | the flow through global placement with the approved-list, placement and floorplan checks |
| `make check-cases` | shows each project checker failing on its bad input |
| `make model` | both Murphi models (about 5 minutes) |
| `make equiv` | eqy proofs that the context engine, slot manager and link port after the area restructuring (their RTL at 223890f, `EQUIV_GATE`) equal their RTL at b55d00b, before it (same registers; about 20 minutes). The functional mends after 223890f are tested by the bench |
| `make wire-rc` | placement and global-route parasitics of the global route compared net by net (`scripts/wire_rc.py`), with setup on each and on the calibrated wire RC of `flow/wire_rc.tcl` |
| `make route-probe` | a global route of the global placement with five overflow iterations, and its congestion map by region (`scripts/congestion_map.py`) |
| `make picture` | the layout picture of a stage into `runs/` (`PICTURE_STAGE=3_place`) |
| `make handoff` | the hand-off views from the final database into `build/handoff` (GDS, LEF abstract, a Liberty model and a SPEF for each corner, netlists with and without supplies, an SDC for each mode), the approved list on both netlists and a read-back of every view; `FLOW_BUILD=...` reads another flow folder without writing to it |
| `make check-handoff-case` | shows the hand-off read-back failing on a damaged abstract and timing model |
| `make signoff` | the flow to GDS, then `scripts/signoff_all.sh`: the approved list on every netlist, the floorplan check on the final database, hold-buffer area, the scan shift simulation, the hand-off views with their read-back, clock insertion and skew at every corner and mode on the hand-off's extraction of each corner (maximum RC at ss, minimum at ff), each of these checkers on its bad input, the four-state check, and, beside them, `signoff run signoff/tas.toml` (every group; `SIGNOFF_RECORD=1` adds `--record`, which writes `runs/signoff.csv`); runs outside CI |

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

`signoff` makes every check of the block that it knows. The project's own scripts cover only what it does not measure: the approved-cell list on every netlist (`scripts/approved_cells.py`), the outline, utilization, pin sides, orientation, layers and scan chains (`scripts/check_floorplan.tcl`), the four-state reset simulation (`scripts/fourstate.sh`), clock insertion, skew and clock-path slew at every corner and mode (`scripts/clock_report.sh`), hold-buffer area (`scripts/hold_buffers.tcl`) and the scan shift simulation through every chain (`scripts/scan_shift.sh`). The equivalence proofs of the area restructuring (`make equiv`, `tests/equiv/equiv.sh`) failed on 4 of 4,322 partitions of a copy of the slot manager whose slot decode was shifted by one; the copy is not kept. Each is shown failing on a bad input by `make check-cases`, its `--patch` option, or the cases under `tests/cases/` that `make signoff` runs.
