# Tunnel adapter switch

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
NUM_CORES ?= 8

ROOT := $(CURDIR)
FLOW_BUILD ?= $(ROOT)/build/flow
RESULTS := $(FLOW_BUILD)/results/sky130hd/tas/base
LOGS := $(FLOW_BUILD)/logs/sky130hd/tas/base
REPORTS := $(FLOW_BUILD)/reports/sky130hd/tas/base
STAMPS := $(FLOW_BUILD)/stamps

RTL_FILES ?= rtl/tas_pkg.sv $(filter-out rtl/tas_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
	TAS_ROOT=$(ROOT) TAS_BUILD=$(FLOW_BUILD) TAS_RTL="$(abspath $(RTL_FILES))" NUM_CORES=$(NUM_CORES)

.PHONY: all approved macros synth equiv floorplan gplace place cts grt route eco final \
	place-ci check-approved check-place check-floorplan check-floorplan-placed check-cases clean-flow FORCE

all: place

# Content stamps
# A stage reruns only when the hash of its inputs changes; file dates are not used.
# Each stage hashes flow/config.mk from its start up to the section named here.
settings = sed -n '1,/^\# $(1)$$/p' flow/config.mk

define stamp
	@mkdir -p $(STAMPS)
	@{ cat $(1); $(if $(3),$(3);) echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Approved cells and SRAM views
KIT_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
APPROVED := $(FLOW_BUILD)/approved/approved.txt
MACRO_VIEWS := $(FLOW_BUILD)/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib

$(STAMPS)/approved.hash: FORCE
	$(call stamp,scripts/approved_cells.py $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef)

$(APPROVED): $(STAMPS)/approved.hash
	$(PYTHON) scripts/approved_cells.py build --out $(FLOW_BUILD)/approved

$(STAMPS)/macros.hash: FORCE
	$(call stamp,flow/macro_views.py $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib \
		$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*.lef))

$(MACRO_VIEWS): $(STAMPS)/macros.hash
	$(PYTHON) flow/macro_views.py --out $(FLOW_BUILD)/macros

approved: $(APPROVED)
macros: $(MACRO_VIEWS)

# Synthesis
$(STAMPS)/synth.hash: FORCE | $(APPROVED) $(MACRO_VIEWS)
	$(call stamp,$(RTL_FILES) constraints/tas.sdc flow/synth_encoding.tcl $(FLOW_BUILD)/approved/dont_use.txt $(FLOW_BUILD)/macros/*.lib,$(RTL_FILES),$(call settings,Floorplan))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/approved_cells.py report --list $(FLOW_BUILD)/approved $(RESULTS)/1_2_yosys.v

synth: $(RESULTS)/1_synth.odb

# Floorplan, macros, taps and grid
FLOORPLAN_SCRIPTS = flow/setup.tcl flow/pins.tcl flow/floorplan.tcl flow/scan.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_pins.tcl

$(STAMPS)/floorplan.hash: FORCE | $(RESULTS)/1_synth.odb
	$(call stamp,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(FLOORPLAN_SCRIPTS),,$(call settings,Placement))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# Global placement and scan stitching
$(STAMPS)/gplace.hash: FORCE | $(RESULTS)/2_floorplan.odb
	$(call stamp,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/wire_rc.tcl flow/setup.tcl flow/place.tcl flow/lanes.tcl flow/sram_regs.tcl flow/scan.tcl flow/fanout.tcl,,$(call settings,Clock tree))

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/gplace.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

gplace: $(RESULTS)/3_3_place_gp.odb

# Repair and detailed placement
$(STAMPS)/place.hash: FORCE | $(RESULTS)/3_3_place_gp.odb
	$(call stamp,$(RESULTS)/3_3_place_gp.odb flow/wire_rc.tcl flow/padding.tcl flow/connect.tcl flow/setup.tcl flow/fanout.tcl flow/long_nets.tcl,,$(call settings,Clock tree))

# Placement repair (slew, capacitance and fanout) reads the slow corner only: the Liberty
# slew limits are the same at both corners, the slow corner's capacitance limits are the
# tighter ones (0.199 pF against 0.417 pF for buf_2) and its slews the larger, and with both
# corners loaded each repaired net's delay update costs twice (1 h 46 min on run 10).
$(RESULTS)/3_place.odb: $(STAMPS)/place.hash
	$(ORFS) do-3_4_place_resized CORNERS=slow
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	$(PYTHON) scripts/approved_cells.py report --list $(FLOW_BUILD)/approved $(RESULTS)/3_place.odb

place: $(RESULTS)/3_place.odb

# Clock tree
$(STAMPS)/cts.hash: FORCE | $(RESULTS)/3_place.odb
	$(call stamp,$(RESULTS)/3_place.odb flow/wire_rc.tcl flow/padding.tcl flow/clock_leaves.tcl flow/clock.tcl flow/clock_trunk.tcl constraints/tas.sdc,,$(call settings,Routing))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(ORFS) do-cts
	$(PYTHON) scripts/approved_cells.py report --list $(FLOW_BUILD)/approved $(RESULTS)/4_cts.odb

cts: $(RESULTS)/4_cts.odb

# Global routing, with antenna repair
$(STAMPS)/grt.hash: FORCE | $(RESULTS)/4_cts.odb
	$(call stamp,$(RESULTS)/4_cts.odb flow/setup.tcl flow/padding.tcl flow/macro_obstruct.tcl flow/route.tcl flow/route_layers.tcl flow/route_post.tcl flow/reroute.tcl flow/connect.tcl scripts/detours.tcl,,$(call settings,Detailed routing))

# The stage ends with a verdict line, kept in 5_1_grt.verdict once the stage is done: clean,
# overflow (the first route overflowed, and the repairs were left out), or overflow after
# repair, on which the database is routed again from the start (flow/reroute.tcl) and that
# route's verdict stands.
GRT_VERDICT := $(RESULTS)/5_1_grt.verdict
$(GRT_VERDICT): $(STAMPS)/grt.hash
	rm -f $@ $@.new $(LOGS)/5_1_reroute.log $(REPORTS)/congestion_reroute.rpt
	$(ORFS) do-5_1_grt
	@grep '^tas: global route stage: ' $(LOGS)/5_1_grt.log | tail -1 | sed 's/^tas: global route stage: //' > $@.new
	@if [ "$$(cat $@.new)" = "overflow after repair" ]; then \
		echo "grt: the incremental routes left overflow; routing the stage's database again"; \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/reroute.tcl RUN_LOG_NAME_STEM=5_1_reroute || exit 1; \
		grep '^tas: fresh global route: ' $(LOGS)/5_1_reroute.log | tail -1 | sed 's/^tas: fresh global route: //' > $@.new; \
	fi
	@case "$$(cat $@.new)" in clean|overflow) ;; *) echo "grt: no verdict in the stage's logs"; exit 1;; esac
	mv $@.new $@
	@echo "grt: $$(cat $@)"

grt: $(GRT_VERDICT)

# Detailed routing
$(STAMPS)/route.hash: FORCE | $(GRT_VERDICT)
	$(call stamp,$(RESULTS)/5_1_grt.odb flow/connect.tcl,,cat flow/config.mk)

# Start detailed routing only from a global route without overflow: the stage's verdict is
# clean, and the stage's log holds the router's final report.
$(RESULTS)/5_2_route.odb: $(STAMPS)/route.hash
	@grep -q "GRT-0096" $(LOGS)/5_1_grt.log || { echo "route: no final congestion report in $(LOGS)/5_1_grt.log"; exit 1; }
	@if [ "$$(cat $(GRT_VERDICT))" != clean ]; then \
		echo "route: global routing ended with overflow ($(GRT_VERDICT): $$(cat $(GRT_VERDICT)))"; exit 1; fi
	$(ORFS) do-5_2_route
	$(PYTHON) scripts/approved_cells.py report --list $(FLOW_BUILD)/approved $(RESULTS)/5_2_route.odb

route: $(RESULTS)/5_2_route.odb

# ECO on the detailed route
# The ECO's settings are given here and not in flow/config.mk, whose whole text the routing
# stamp hashes, so that a change to them reruns only the ECO and what follows.
# ECO_ROUTE_ITERATIONS caps the router's iterations (empty for the router's own end), and
# ECO_ROUTE_VIOLATIONS is the most router violations that the stage accepts.
# ECO_ANTENNA_ROUNDS caps the rounds of diodes and detailed routing after the route.
ECO_RESULTS := $(FLOW_BUILD)/eco
ECO_ROUTE_ITERATIONS ?=
ECO_ROUTE_VIOLATIONS ?= 0
ECO_ANTENNA_ROUNDS ?= 2
# ECO_REPAIR=0 passes the detailed route to fill unchanged, to read a route while its ECO
# runs elsewhere.
ECO_REPAIR ?= 1
ECO_SETTINGS = ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUTE_VIOLATIONS=$(ECO_ROUTE_VIOLATIONS) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_REPAIR=$(ECO_REPAIR)
ECO_SCRIPTS = flow/eco.tcl flow/eco_timing.tcl flow/eco_route.tcl flow/eco_measure.tcl flow/handoff_spef.tcl flow/padding.tcl flow/wire_rc.tcl constraints/tas.sdc

$(STAMPS)/eco.hash: FORCE | $(RESULTS)/5_2_route.odb
	$(call stamp,$(RESULTS)/5_2_route.odb $(RESULTS)/5_1_grt.sdc $(ECO_SCRIPTS),,cat flow/config.mk; echo '$(ECO_SETTINGS)')

# The ECO writes its database as 5_2_route.odb in a results folder of its own, beside the
# stage's constraints, because ORFS's fill step reads those names from its results folder.
# Repair and global route (flow/eco.tcl), detailed route (flow/eco_route.tcl) and the
# timing after it (flow/eco_measure.tcl) run in sessions of their own. The first copies
# its input to the output where nothing needs repair, and the others are then skipped.
ECO_STEM := $(ECO_RESULTS)/5_2_route

$(ECO_RESULTS)/5_2_route.odb: $(STAMPS)/eco.hash
	@mkdir -p $(ECO_RESULTS)
	rm -f $@ $(ECO_STEM)_global.odb $(ECO_STEM)_routed.odb $(ECO_STEM)_failed.odb $(ECO_STEM)_before.txt
	cp $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	@case "$(ECO_REPAIR)" in 0|1) ;; *) echo "eco: ECO_REPAIR takes 0 or 1, not '$(ECO_REPAIR)'"; exit 1;; esac
	if [ "$(ECO_REPAIR)" = 0 ]; then echo "eco: ECO_REPAIR=0, the detailed route passed on unchanged"; \
		cp $(RESULTS)/5_2_route.odb $@; fi
	[ -e $@ ] || $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco PDK_ROOT=$(PDK_ROOT) \
		ECO_INPUT=$(RESULTS)/5_2_route.odb ECO_OUTPUT=$@
	if [ ! -e $@ ]; then \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route \
			ECO_INPUT=$(ECO_STEM)_global.odb ECO_OUTPUT=$(ECO_STEM)_routed.odb $(ECO_SETTINGS) && \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_measure.tcl RUN_LOG_NAME_STEM=5_2_eco_measure PDK_ROOT=$(PDK_ROOT) \
			ECO_INPUT=$(ECO_STEM)_routed.odb ECO_BEFORE=$(ECO_STEM)_before.txt ECO_OUTPUT=$@; \
	fi
	@test -s $@ || { echo "eco: $@ was not written"; exit 1; }
	$(PYTHON) scripts/approved_cells.py report --list $(FLOW_BUILD)/approved $@

eco: $(ECO_RESULTS)/5_2_route.odb

# Fill cells, final report and GDS
# The final report's hook is given here and not in flow/config.mk, whose whole text the
# routing stamp hashes, so that a change to it reruns only this stage.
FINAL_HOOKS = PRE_FINAL_REPORT_TCL=$(ROOT)/flow/net_names.tcl

$(STAMPS)/final.hash: FORCE | $(ECO_RESULTS)/5_2_route.odb
	$(call stamp,$(ECO_RESULTS)/5_2_route.odb $(RESULTS)/5_1_grt.sdc flow/connect.tcl flow/net_names.tcl,,cat flow/config.mk; echo '$(FINAL_HOOKS)')

# Place the fill cells in the ECO's folder, and finish from the result as the routed database
$(RESULTS)/6_final.gds: $(STAMPS)/final.hash
	$(ORFS) do-5_3_fillcell RESULTS_DIR=$(ECO_RESULTS)
	cp $(ECO_RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	$(ORFS) do-5_route.sdc do-finish do-gds $(FINAL_HOOKS)
	$(PYTHON) scripts/approved_cells.py report --list $(FLOW_BUILD)/approved $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb

final: $(RESULTS)/6_final.gds

# Wire RC of placement estimates against the global route
WIRE_RC ?= $(ROOT)/flow/wire_rc.tcl
.PHONY: wire-rc
wire-rc: $(GRT_VERDICT)
	SIGNOFF_MODE=func WIRE_RC_ODB=$(RESULTS)/5_1_grt.odb WIRE_RC_OUT=$(FLOW_BUILD)/wire_rc WIRE_RC=$(WIRE_RC) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
		$(CHECK_ENV) openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/wire_rc.tcl > $(LOGS)/wire_rc.log 2>&1 \
		|| { tail -5 $(LOGS)/wire_rc.log; exit 1; }
	@grep -A2 "^wire_rc:" $(LOGS)/wire_rc.log
	$(PYTHON) scripts/wire_rc.py $(FLOW_BUILD)/wire_rc/placement.spef $(FLOW_BUILD)/wire_rc/global_route.spef \
		$(FLOW_BUILD)/wire_rc/clock_nets.txt

# Global-route probe of the global placement, to judge a placement before the tree
.PHONY: route-probe
route-probe: $(RESULTS)/3_3_place_gp.odb
	PROBE_ODB=$< PROBE_REPORT=$(REPORTS)/route_probe.rpt PROBE_ITERATIONS=5 TAS_FLOW=$(ROOT)/flow \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/grt_probe.tcl > $(LOGS)/route_probe.log 2>&1
	@grep -A9 "Final congestion report" $(LOGS)/route_probe.log
	$(PYTHON) scripts/congestion_map.py $(REPORTS)/route_probe.rpt

# Checks
CHECK_ENV = TAS_ROOT=$(ROOT) TAS_SDC=$(ROOT)/constraints/tas.sdc \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 SLOW_LIB="$(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
	SRAM_VIEWS=$(FLOW_BUILD)/macros

check-approved: $(APPROVED)
	$(PYTHON) scripts/approved_cells.py report --list $(FLOW_BUILD)/approved \
		$(wildcard $(RESULTS)/1_2_yosys.v $(RESULTS)/*.odb)

check-place: $(RESULTS)/3_3_place_gp.odb
	@for mode in flow func shift; do \
		SIGNOFF_MODE=$$mode CHECK_ODB=$(RESULTS)/3_3_place_gp.odb $(CHECK_ENV) \
			openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/check_place.tcl > $(LOGS)/check_place_$$mode.log 2>&1; \
		grep "^check_place:" $(LOGS)/check_place_$$mode.log; \
		grep -q "^check_place: PASS" $(LOGS)/check_place_$$mode.log || exit 1; \
	done

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb $(CHECK_ENV) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		2>&1 | tee $(LOGS)/check_floorplan.log
	@grep -q "^check_floorplan: PASS" $(LOGS)/check_floorplan.log

# The same on the legalized placement, with cells held to the halos
check-floorplan-placed: $(RESULTS)/3_place.odb
	LEGALIZED=1 CHECK_ODB=$(RESULTS)/3_place.odb $(CHECK_ENV) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		2>&1 | tee $(LOGS)/check_floorplan_placed.log
	@grep -q "^check_floorplan: PASS" $(LOGS)/check_floorplan_placed.log

# The flow through global placement, with its checks
place-ci: gplace
	$(PYTHON) scripts/approved_cells.py report --list $(FLOW_BUILD)/approved $(RESULTS)/1_2_yosys.v $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-place check-floorplan

# Each checker must fail on its bad input
check-cases: $(APPROVED)
	@if $(PYTHON) scripts/approved_cells.py report --list $(FLOW_BUILD)/approved tests/cases/approved_bad.v; then \
		echo "check-cases: FAIL approved_cells passed a bad netlist"; exit 1; fi
	@if $(PYTHON) scripts/congestion_map.py tests/cases/congestion_bad.rpt; then \
		echo "check-cases: FAIL congestion_map read a report with a line it cannot parse"; exit 1; fi
	@if $(PYTHON) scripts/sdc_without_drivers.py tests/cases/sdc_drivers_hidden.sdc --out /dev/null; then \
		echo "check-cases: FAIL sdc_without_drivers copied constraints with a driver that it could not remove"; exit 1; fi
	@mkdir -p $(FLOW_BUILD)/cases
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb BAD_ODB=$(FLOW_BUILD)/cases/floorplan_bad.odb \
		openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl
	@if CHECK_ODB=$(FLOW_BUILD)/cases/floorplan_bad.odb $(CHECK_ENV) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		2>&1 | tee $(FLOW_BUILD)/cases/check_floorplan.log | grep -q "^check_floorplan: PASS"; then \
		echo "check-cases: FAIL check_floorplan passed a bad floorplan"; exit 1; fi
	@grep "^check_floorplan: FAIL\|^  " $(FLOW_BUILD)/cases/check_floorplan.log
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb BAD_ODB=$(FLOW_BUILD)/cases/scan_unstitched.odb \
		openroad -no_init -no_splash -exit tests/cases/scan_unstitched.tcl
	@if CHECK_ODB=$(FLOW_BUILD)/cases/scan_unstitched.odb $(CHECK_ENV) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		2>&1 | tee $(FLOW_BUILD)/cases/check_scan_unstitched.log | grep -q "^check_floorplan: PASS"; then \
		echo "check-cases: FAIL check_floorplan passed a placement with no chain stitched"; exit 1; fi
	@grep "^check_floorplan: FAIL no scan chain is stitched" $(FLOW_BUILD)/cases/check_scan_unstitched.log
	@if CHECK_ODB=$(RESULTS)/2_floorplan.odb TAS_FLOW=$(ROOT)/flow openroad -no_init -no_splash -exit tests/cases/macro_obstruct_bad.tcl \
		> $(FLOW_BUILD)/cases/macro_obstruct.log 2>&1; then \
		echo "check-cases: FAIL macro_obstruct covered a supply strap"; exit 1; fi
	@grep "power grid shapes lie under" $(FLOW_BUILD)/cases/macro_obstruct.log
	@echo "check-cases: every checker failed on its bad input"

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(ECO_RESULTS) $(STAMPS)

FORCE:

# Simulation and sign-off groups for continuous integration
SIGNOFF_OUT := $(ROOT)/build/ci

.PHONY: ci function fourstate early model

function:
	signoff run signoff/tas.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(SIGNOFF_OUT)/function

fourstate:
	bash scripts/fourstate.sh

early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/tas.toml --early $(RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

model:
	bash model/run.sh

# Equivalence of the area restructuring with the RTL before it (same registers, eqy)
EQUIV_BASE ?= b55d00b
# The area restructuring as it stood before the later functional mends, which the bench
# tests
EQUIV_GATE ?= 223890f
EQUIV_MODULES ?= tas_ctx_engine tas_slot_mgr tas_link_rx

equiv:
	@for module in $(EQUIV_MODULES); do EQUIV_GATE=$(EQUIV_GATE) bash tests/equiv/equiv.sh $(EQUIV_BASE) $$module || exit 1; done

ci: function fourstate place-ci check-cases early

# Layout picture of a stage, for runs/
PICTURE_STAGE ?= 3_3_place_gp
PICTURE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(wildcard $(FLOW_BUILD)/macros/*.lef)

.PHONY: picture
picture: $(RESULTS)/$(PICTURE_STAGE).odb
	PICTURE_ODB=$< PICTURE_DEF=$(FLOW_BUILD)/$(PICTURE_STAGE).def openroad -no_init -no_splash -exit flow/write_def.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_png.py -rd def_path=$(FLOW_BUILD)/$(PICTURE_STAGE).def \
		-rd png=$(ROOT)/runs/$(PICTURE_STAGE).png -rd special=0 -rd lefs="$(PICTURE_LEFS)"

# Whole sign-off on the final layout: the project's own checks, then every group of signoff
.PHONY: signoff scan-shift clock-report hold-buffers

scan-shift: $(RESULTS)/6_final.gds
	bash scripts/scan_shift.sh $(RESULTS)/6_final.v $(FLOW_BUILD)/scan_shift

clock-report: $(RESULTS)/6_final.gds
	$(HANDOFF_ENV) HANDOFF_STEPS=spef bash scripts/handoff.sh
	bash scripts/clock_report.sh $(RESULTS)/6_final.odb $(HANDOFF)

signoff: $(RESULTS)/6_final.gds
	FLOW_BUILD=$(FLOW_BUILD) bash scripts/signoff_all.sh

# Hand-off views
# scripts/handoff.sh builds every view from the final database into build/handoff, which
# is never committed. It reads the flow's results without a make rule on them, so that a
# database from another folder (FLOW_BUILD=...) is never rebuilt or written.
HANDOFF := $(ROOT)/build/handoff
HANDOFF_ENV = FLOW_BUILD=$(FLOW_BUILD) HANDOFF_OUT=$(HANDOFF) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PYTHON=$(PYTHON)

.PHONY: handoff check-handoff check-handoff-case

handoff:
	$(HANDOFF_ENV) bash scripts/handoff.sh

# The read-back alone, on views already built
check-handoff:
	$(HANDOFF_ENV) HANDOFF_STEPS=check bash scripts/handoff.sh

# The hand-off checks must fail on damaged views
check-handoff-case:
	bash tests/cases/handoff_damaged.sh $(HANDOFF) $(ROOT)/build/handoff_case
