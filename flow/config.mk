# Flow settings for tas

export DESIGN_NAME = tas
export DESIGN_NICKNAME = tas
export PLATFORM = sky130hd

TAS_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
TAS_BUILD ?= $(TAS_ROOT)/build/flow
export TAS_ROOT
export TAS_BUILD
export TAS_FLOW = $(TAS_ROOT)/flow

KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEWS = $(TAS_BUILD)/macros
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Kit SRAMs, through run-time views
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(SRAM_VIEWS)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAMS),$(SRAM_VIEWS)/$(name).lib)
export ADDITIONAL_GDS = $(foreach name,$(SRAMS),$(SRAM_KIT)/gds/$(name).gds)

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Approved cells
TAS_DONT_USE = $(TAS_BUILD)/approved/dont_use.txt
ifeq ($(wildcard $(TAS_DONT_USE)),)
$(error $(TAS_DONT_USE) is missing: run make approved in $(TAS_ROOT))
endif
export DONT_USE_CELLS = $(file < $(TAS_DONT_USE))

# Synthesis
export VERILOG_FILES = $(TAS_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TAS_ROOT)/constraints/tas.sdc
export ABC_CLOCK_PERIOD_IN_PS = 13330
# Kogge-Stone adders instead of ripple chains of full-adder cells, which cost about 1 ns a
# bit at the slow corner
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
# State registers keep their RTL encoding (flow/synth_encoding.tcl). Recoded to one-hot by the
# fsm pass, the register port's core_state found no partner in the RTL, and signoff's rtl check
# left 735 registers unpaired or differing. SYNTH_ARGS would reach only the second of the two
# synth passes, so the attribute is set as the RTL is read.
export SYNTH_CANONICALIZE_TCL = $(TAS_FLOW)/synth_encoding.tcl

# Floorplan
# Outline fixed at RTL freeze: the 3:2 core that holds run 6's placed cells and the macros
# at 45% (scripts/outline.tcl), inset 10 um
export DIE_AREA = 0 0 3817.30 2552.32
export CORE_AREA = 10 10 3807.30 2542.32
# Let repair resize a cell to any footprint. Held to the footprint (the platform's
# setting, which 'override' outranks), repair left chains of buf_1 repeaters on long
# nets that it could not upsize.
override export MATCH_CELL_FOOTPRINT = 0
export FOOTPRINT_TCL = $(TAS_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TAS_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TAS_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(TAS_FLOW)/tapcell.tcl
export PDN_TCL = $(TAS_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TAS_FLOW)/pdn_pins.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement
# Placement, the tree and their repairs estimate wires with RC calibrated against the
# global route (make wire-rc)
export LAYER_PARASITICS_FILE = $(TAS_FLOW)/wire_rc.tcl
# Timing is read by signoff and the project's own reports, so skip the stock ones
export SKIP_REPORT_METRICS = 1
# Spread the logic over the free core: at 0.55 the context engine packed into one
# cluster that global routing could not clear
export PLACE_DENSITY = 0.32
# Link lanes are left where the placer puts them (TAS_PACK_LANES = 0), east of the buffer
# field. Packed into the band's boxes (flow/lanes.tcl), they overflowed the global route
# of the legalized placement by 13,401 in the band (run 16), against none left free (run
# 17), with setup before the tree at -5.874 and -5.795 ns (func at ss, placement
# parasitics).
export TAS_PACK_LANES = 0
# Timing-driven placement stays off. Its first repair_design pass, inside the placer,
# spent its time recomputing delays within each net's repair and had not passed 1,000
# nets after 3 to 5 minutes, also with the scan enable and the resets split beforehand
# and with the synthesis buffers kept. The resize step repairs the same netlist at about
# 1,000 nets in 18 seconds.
export GPL_TIMING_DRIVEN = 0
# Inflate cells where the routing estimate overflows. On run 7 the context engine packed
# past what met1 to met4 can wire, and the rest of the east region stayed half empty.
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TAS_FLOW)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(TAS_FLOW)/padding.tcl
# Nets of 500 um and more from a weak gate get a buf_8 at the gate before repair
# (flow/long_nets.tcl)
export TAS_LONG_NET_UM = 500
export PRE_RESIZE_TCL = $(TAS_FLOW)/long_nets.tcl
export POST_RESIZE_TCL = $(TAS_FLOW)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(TAS_FLOW)/connect.tcl

# Clock tree
# The leaves and a placed trunk are built before the tree (flow/clock_leaves.tcl), which
# adds -clk_nets with the trunk's taps, so the tree builder works only below the taps. Its
# clusters take up to 20 gates and leaves, the SDC's fanout limit, within 200 um.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 200 \
	-repair_clock_nets -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TAS_FLOW)/clock_leaves.tcl
export POST_CTS_TCL = $(TAS_FLOW)/clock.tcl
export TAS_SDC = $(TAS_ROOT)/constraints/tas.sdc
export HOLD_SLACK_MARGIN = 0.05
# Repair setup at the tree on the worst tenth of the failing endpoints. With every endpoint
# in play, the designed tree's stage on run 8's netlist was still in setup repair after an
# hour with 1,249 endpoints failing.
export TNS_END_PERCENT = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TAS_FLOW)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TAS_FLOW)/route_post.tcl
export POST_FILLCELL_TCL = $(TAS_FLOW)/connect.tcl
# Allow the overflow that the iterations leave, so that the stage ends with its report
# and database, and let the route target refuse to start detailed routing on it. On run
# 17's tree stage, 20 iterations left 53, and a route with 50 allowed was clean after 19.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -allow_congestion -verbose
# The stock repair at global route starts with repair_design, which took over 45 minutes
# at placement on this block, so only timing repair runs there, in the hook
export SKIP_INCREMENTAL_REPAIR = 1
# Antennas are repaired in the hook, after timing repair and with margin, so the stock
# repair without margin is turned off. On run 7's route, which overflowed by 37,296, its
# first round (2,746 diodes) had not ended after 14 minutes.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Both repairs reroute nets incrementally, so the hook runs them only on a global route
# without overflow (flow/route_post.tcl). On run 8's tree stage, with 27 left, timing
# repair took WNS from -3.727 ns to -3.296 ns in 100 moves, and then the router stopped
# the stage with GRT-0229 (an edge usage of 65,535).
export TAS_ROUTE_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 0

# Detailed routing
# Detailed routing starts only from a global route without overflow, and runs to the
# router's own end. Diodes go in at global routing once it is clean; the repair rounds after
# detailed routing, each another detailed route, are left out.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
