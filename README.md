# Tunnel adapter switch

The tunnel adapter switch (`tas`) is the tunnel switch of a quad-link automotive camera deserializer hub. It takes 64-byte containers from four 3 Gb/s camera links, reassembles their video, Ethernet and control-bus tunnels in a shared SRAM buffer, and sends the packets to two 64-bit AXI4-Stream video ports, a 32-bit AXI4-Stream MAC port and a 16-bit control-bus port. In the other direction it packs the MAC's and the bridge's traffic, with cumulative credit records, into containers for the four links. It is one flat block in sky130hd (sky130_fd_sc_hd on a yield-approved subset) at 75 MHz, with ten kit SRAMs (eight 512x32 for the buffer, two 256x32 for contexts and slot links).

![Final layout of run 31](runs/run31_6_final.png)

The picture is run 31's final layout with fill (route without ECO, `make signoff ECO_REPAIR=0` at 69eb4bb, see `runs/run31_pool_rule.rst`): four bank-pair rows of buffer SRAMs in the buffer field at the west edge, the link lanes east of them, the context and slot-link SRAMs at the south of the east region, and the context engine and the adapters above them. Run 30's final layout is in `runs/run30_6_final.png`, run 29b's detailed route in `runs/run29b_5_2_route.png`, and run 7's routed layout in `runs/run7_6_final.png`.

**Status: not signed off.** No layout has passed `signoff`. The RTL carries the mends of five faults found against the specification (design review, section "Faults found against the specification after the area restructuring": F1 a downstream frame right after an enable, F2 a disabled tunnel's slots in the sum rule, F3 a good container behind a cut one, F4 unused records, F5 a pool written lower while a disabled tunnel holds its slots), each with a directed bench case that fails on the RTL before it. Run 31 routed that RTL in detail with no violation (70 minutes at 14 threads), and `make signoff ECO_REPAIR=0` took its route without ECO through fill and GDS and read it with the whole sign-off script at 69eb4bb (`runs/run31_pool_rule.rst`). The verdict of `signoff` is SIGNOFF OPEN: every item that fails stands in `signoff/pending` (`runs/excerpts/run31_signoff_summary.txt`). It passes DRC, LVS, the routing check, gate simulation, equivalence with the synthesized netlist, structure, crossings, size, placement, grid, macros, power, IR drop, every port budget, the constraints and exception audits, the approved list, hold-buffer area, the scan shift, the hand-off read-back and the four-state check, and it wrote `runs/signoff.csv` with `--record`. It misses setup at ss (-1.248 ns at 385 endpoints, the worst a link port's write-grant path across the buffer through five long-net buffers), hold at tt and ff by up to 0.079 ns at 8 to 42 endpoints, the slew limit (22,382 pins at ss), the antenna rule (1,097 nets), clock-pin slew at tt (166.4 ps on 93 pins), the clock report's insertion at ss and skew at ss and tt, the floorplan check's utilization (48.5%), and signoff's `rtl` check. The `rtl` check fails because Yosys recoded nine state machines to one-hot. Synthesis keeps the RTL encodings since 6546834, and the check then passes on the synthesized netlist, but run 31 was synthesized before that change. Setup, hold, slew and antennas are the ECO's work. Run 31's ECO reached +0.002 ns of setup and met hold on the route's extraction, then stopped its route with the changed wires kept on DRT-1231 as in runs 24, 28 and 30, and routed again with every wire dropped in a new session, which ended with no violation after 14 iterations (76 minutes at 11 threads). Its first antenna round then routed again in the same session, whose router keeps its first copy of the design, and counted 116,014 violations in its first iteration. It was stopped, and because the stage writes its database only after the antenna rounds, the ECO has given no layout yet. Much of the slew and the longest nets come from the global-route stage's antenna rounds, which put up to 55 diodes on a net after the last timing repair. Every bench run passes (17 of 17 items), the mutant check catches 28 of 30 and 18 of 20 in control, and coverage is 98.98% of lines and 97.93% of branches (CI dry run at f256cba). Open besides: the congested region of the context engine, where the ECO's global route overflowed again; a data container behind a credit container can still be dropped while three or more commands or four or more statistics events stay queued (H8, reasoned, no case); the link port's fallback row for a container whose `sof` finds both records busy, which no case reaches (F3, reasoned); and the ss clock insertion (floor 4.14 ns from the Liberty tables).

## RTL freeze

The RTL was frozen at commit 79be69f, the RTL of run 6, and the outline is fixed from that run's placement (see the specification's floorplan section). Every RTL change since then names its reason from a report, a review or a failing test in its commit. The largest is the registered interfaces across the buffer field (run 8's global-route timing), with the fixes that the design review's cases R13 to R17 and R19 and the specification review's case S1/C3 asked for, and the two faults that the specification listed as open. The latest takes the slot manager's command receive queues out of the same-cycle paths into the scheduler and the video adapters, with a start pop for a queue that an append has just started and a one-cycle hold of a video abort that meets its tail's answer (run 17's tree-stage timing; its review is in the design review document, section "Review of the start pop"). Since then the timing changes of run 19's tree stage, the two-stage free-slot search of run 20's placement, the fixes of the faults that their reviews found (L1 to L5, N1 to N4, T1 to T6, D1 and D3), an area change of the context engine, the fixes of the second review round (T4 to T9, H1 to H6, D4), and an area restructuring of the context engine, slot manager and link port that keeps every register and its next state (proven by `make equiv`) have been made, each with its reason in its commit and, for the fixes, its case in the design review document. The latest are the mends of faults F1 to F5 (design review, section "Faults found against the specification after the area restructuring"), each with a directed bench case that fails on the RTL before it. F5 counts each link's pool in the sum rule at its size or at the slots that it has in use, whichever is larger.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, slowest link (`bench_container_cycles`) | at most 16.0 cycles a container | 16.000 | bench `test=workload` in the CI dry run at f256cba |
| Uncontended latency (`bench_max_latency_cycles`) | at most 12 cycles | 12 in the latency run's own measurement and in the directed cases L1, T1, T3 to T7 | bench in the CI dry run at f256cba |
| Bench runs on the RTL | all pass, 40 s in all | 12 of 12 runs pass (17 of 17 items), with the directed cases of faults F1 to F5; 60 s of simulation in all under `signoff` in the CI dry run, over the 40 s that signoff advises | CI dry run at f256cba |
| Mutants caught by the bench | 26 of 30 drawn, 14 of 20 in control | 28 of 30 and 18 of 20 in control. The survivors change no output with `scan_mode` at 0, by a reading of the RTL and by all 12 bench runs passing on a copy with each made by hand: 14 (a buffer SRAM wrapper's read flag stuck at 1) because the buffer reads a wrapper's word only in the cycle after its own read, when the flag is 1 anyway; 16 (the context SRAM's read select) because it only adds idle reads whose words every reader ignores; 90 (container 0's first flag of link 3 not reset) because the allocation that loads it also sets the container's reset busy flag, which every reader needs; 110 (link 3's write request not reset) because the reset synchronizer holds the port in reset over two clock edges, the first of which clears the request. A copy that holds the write request through reset fails `test=resets` (case R14). 5 and 30 of the draw at 0ce4443 are caught by cases added since. The draws with the mends of F1 to F4 and of F5 leave the same four | `signoff` mutants in the CI dry runs at 42910b9, 2447a26, e527e6e and f256cba; the hand-made copies outside the repository |
| Line and branch coverage of the RTL by the bench | at least 90% each | 98.98% of lines and 97.93% of branches | CI dry run at f256cba |
| Four-state reset check | no unknown control output | pass | `make fourstate` in the CI dry runs at e527e6e and f256cba |
| Cells (planned about 34,000; size check allows 102,000 without buffers and ties) | at most 102,000 | 101,660 without buffers and ties (109,828 synthesized instances, 26,195 registers) with the mends of faults F1 to F5 of the design review; 101,597 with F1 to F4 (run 30); 101,165 before them, after the area restructuring of the context engine, slot manager and link port, which keeps every register and its next state (`make equiv`); 102,180 at 18d673c before the restructuring. Whole-design counts move by a few hundred cells between syntheses of modules whose RTL did not change | `signoff run signoff/tas.toml --only size` on run 31's synthesis (343d9d6) |
| Approved list on every netlist written | no other cell | pass on every netlist of run 31 (synthesis to the final database and netlist) | `scripts/signoff_all.sh` on run 31 (69eb4bb) |
| Outline | 3:2 at 45% | fixed at 3,797.30 x 2,532.32 um core, 3,817.30 x 2,552.32 um die, from run 6's placed cells (1,667,820 um2) and macros. Run 31's final layout fills it to 48.5% (1,996,730 um2 of cells, taps, diodes and buffers included, fill and decap left out), over the floorplan check's 48% (open) | runs 6 and 7, 58a1d12; `scripts/check_floorplan.tcl` on run 31's final database (69eb4bb) |
| Setup at ss, 1.60 V, 100 C, 13.33 ns | WNS at least 0 | -1.248 ns in `func` (385 of 61,061 endpoints, TNS -87.16 ns), the worst from link 2's `wr_bank[0]` through the buffer's write grant and five long-net `buf_8` into link 3's `container_words[3]` (open). The ECO's repair on the same extraction reached +0.002 ns before its route. tt and ff met | `signoff` in `make signoff ECO_REPAIR=0` on run 31's route without ECO (69eb4bb), `runs/excerpts/run31_signoff_ss_setup.txt`; run 31's ECO log |
| Hold at every corner | at least 0 | met at ss; -0.079 ns at tt and -0.056 at ff in both modes (8 and 22 endpoints in `func`; worst `gen_link[2].u_link_rx/gen_stage[3].data[27]` into the scan input of `gen_stage[0].data[62]`) (open) | `signoff` in `make signoff ECO_REPAIR=0` on run 31's route without ECO (69eb4bb) |
| PCS port budgets 8.7 ns, video 5.3, Ethernet 6.7, control 6.0, register 20 | met | met: every input and output budget and port-register skew | `signoff` in `make signoff ECO_REPAIR=0` on run 31's route without ECO (69eb4bb) |
| Clock insertion and skew | at most 3.5 ns and 0.6 ns at every corner | core_clk 5.692/1.341 ns at ss, 3.204/0.772 at tt, 2.080/0.468 at ff on the hand-off's extraction of each corner; scan_clk in shift within 11 ps of it; reg_clk 1.947/0.511, 1.081/0.261, 0.703/0.164 (met). Open at ss, and for skew at tt; the Liberty tables put this outline's insertion floor at 4.14 ns at ss | `scripts/clock_report.sh` in `make signoff`'s script on run 31 (69eb4bb), `runs/excerpts/run31_clock_report.txt` |
| Static IR drop | at most 2% per rail | 0.76% on VDD (13.6 mV at the context SRAM) and 0.72% on VSS, fed over the 84 met5 pin shapes of each rail, `test=workload` activity; an estimate, since the SRAMs' power is what their views state | `signoff` in `make signoff ECO_REPAIR=0` on run 31's route without ECO (69eb4bb) |
| Power on `test=workload` | recorded | 277.6 mW at tt (macros 99.1, clock 72.0, internal 140.6, switching 76.9, leakage 0.16), without glitch power; recorded in `runs/signoff.csv` | `signoff` in `make signoff ECO_REPAIR=0` on run 31's route without ECO (69eb4bb) with `--record` |
| Hold buffers | under 8% of cell area | 1,579 buffers, 7,903 um2, 0.40% | `scripts/hold_buffers.tcl` on run 31's final database (69eb4bb) |
| LVS | clean | pass, with the SRAMs as the kit's black boxes (2,780 s) | `signoff` in `make signoff ECO_REPAIR=0` on run 31's route without ECO (69eb4bb) |
| Antenna | no violation | 1,097 nets over the limit (worst listed ratio 3,628.72 against 400 on met3), against 217 on the global route after five rounds of diodes (open) | `signoff` in `make signoff ECO_REPAIR=0` on run 31's route without ECO (69eb4bb) |
| DRC (kit deck) | no marker | pass, with fill, the SRAMs as the kit's black boxes (4,458 s; density not checked, as signoff notes) | `signoff` in `make signoff ECO_REPAIR=0` on run 31's route without ECO (69eb4bb) |
| Signals on met1 to met4, grid on met4 and met5 | as stated | held on run 31's final database | `scripts/check_floorplan.tcl` in `make signoff`'s script on run 31 (69eb4bb) |
| Routing | no router violation | pass: the detailed route ended with no violation after 17 iterations (70 minutes at 14 threads), and signoff's routing check finds no violation, open or short (5,468 s) | `signoff` in `make signoff ECO_REPAIR=0` on run 31's route without ECO (69eb4bb), `runs/run31_pool_rule.rst` |
| Register-port crossings | every crossing listed | `signoff` crossings, equivalence with the synthesized netlist, structure and gate simulation pass on run 31's final netlist. `signoff`'s `rtl` check fails on it: 735 of 26,199 registers have no partner in the RTL or another next state, and 56 of 586 SRAM inputs differ. The cause is Yosys's recoding of nine state machines to one-hot. Synthesis keeps the RTL encodings since 6546834, and the check then passes every item on the synthesized netlist (101,823 cells); no layout has been built from it yet (open) | `signoff` in `make signoff ECO_REPAIR=0` on run 31's route without ECO (69eb4bb); `signoff run --only rtl` on the synthesized netlist of 6546834 |
| Hand-off views | built and read back | built from run 31's final database (GDS, abstract, Liberty and SPEF at ss, tt and ff, netlists, mode SDCs), and the read-back passes; the damaged views fail it | `scripts/handoff.sh` in `make signoff`'s script on run 31 (69eb4bb) |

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
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `final` | flow stages; each reruns when the content of its inputs changes; synthesis keeps every state register in its RTL encoding (`flow/synth_encoding.tcl`), so that signoff's `rtl` check pairs the registers; `grt` routes its database again from the start (`flow/reroute.tcl`) when the first route was clean but the incremental routes after timing and antenna repair left overflow, and `route` refuses a global route whose verdict (`5_1_grt.verdict`) is not clean. The global-route stage repairs slew, capacitance and fanout, then setup and hold, on the global route's parasitics, and lists the nets whose guides run over three times their pin box plus 200 um after the first route and after the repairs (`scripts/detours.tcl`, which also runs alone on a database with `CHECK_ODB`) |
| `make eco` | the ECO stage between detailed routing and fill, in three sessions. `flow/eco.tcl` extracts at ss, tt and ff, repairs slew, capacitance and fanout, setup on every failing endpoint and hold on the extracted parasitics, legalizes only the changed cells and routes every net whose pins changed or moved globally. `flow/eco_route.tcl` routes in detail, with up to two rounds of diodes and detailed routing where routed nets break the antenna rule (`ECO_ANTENNA_ROUNDS`). When the router stops on a pin without an access point (DRT-1231), it starts a new session that drops every wire and routes from the guides, because the router keeps the routes of its first call within one session. `flow/eco_measure.tcl` extracts the result and prints the figures before and after. The stage fails on a missing input, a SPEF that it cannot read, or more router violations than `ECO_ROUTE_VIOLATIONS` (0), and `ECO_ROUTE_ITERATIONS` caps the router. `ECO_REPAIR=0` passes the detailed route to fill unchanged, so that a route can be read by sign-off while its ECO runs in another build folder. `make final` places the fill cells in its database |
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
