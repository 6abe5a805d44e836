FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PDK_ROOT    ?= /opt/pdk
export PDK_ROOT

export DESIGN_NAME     = csitx
export DESIGN_NICKNAME = csitx
export PLATFORM        = sky130hd
export FLOW_VARIANT   ?= base

# SOURCES
# The RTL file list is kept once, in design.json.
ifeq ($(origin VERILOG_FILES),undefined)
  VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
endif
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/csitx_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# SRAM VIEWS
SRAM       = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(SRAM_KIT)/gds/$(SRAM).gds

$(SRAM_VIEWS)/$(SRAM).lef $(SRAM_VIEWS)/$(SRAM)_TT_1p8V_25C.lib &: $(PROJECT_DIR)/scripts/flow_views.py
	python3 $< --pdk-root $(PDK_ROOT) --out $(SRAM_VIEWS)

# CORNERS
# The SRAM has a typical view only, so the same copy serves both corners.
SC_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SC_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
# Map for delay with the stock ABC area script and no adder map; at the slow corner a
# full adder or a mux4 costs about 1.2 ns. ABC is given the link clock period.
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 10666

# Enable flops have no cheap scan twin (sedfxtp costs about 0.4 ns a path)
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 0.48
export FLOORPLAN_ASPECT      = 1.5
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/die_area.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL           = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_DIR)/supply_pins.tcl
export MACRO_PLACE_HALO      = 10 10

# PLACEMENT
# The timing-driven placer's own repair stops making progress on this netlist (its
# parasitics are rebuilt for thousands of pins after each change), so placement is
# wirelength-driven and the resizer repairs after it
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 0
export BUFFER_PORTS_ARGS      = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/padding.tcl
# Repair and the tree added buffers in place, and run G reached 80 to 89% cell density in
# 50 um bins, where detailed routing found 40,000 met1 shorts and did not converge. Padding
# in global placement leaves room for them. With padding in detailed placement as well,
# cells against a macro edge or in the read capture fences failed its check (DPL-0033).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# CLOCK TREE
# Port budgets follow the built tree, so the SDC is read again before timing repair.
# core_clk gets a designed upper tree of inverters from the pin (root, two hubs for each
# strip, a near and a far rib for each tap column and side, taps on a 220 um grid, the
# SRAM clock pins on taps of their own, and every clock gate cloned for each share of
# at most 32 of its registers, on a gate tap, with leaf buffers of at most 16 below it),
# and the tree builder works below the register taps without sink clustering. The link
# and fabric clocks get the stock tree, with clustering. After the tree, early branches
# are padded with delay cells up to the latest branch. On run Z's placement the gearbox
# gates took the latest branch before padding to 4.006 ns, and the cloned gates with
# their leaves and the split ribs brought it to 3.210 ns (run AA).
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets
export CLOCK_TAP_PITCH        = 220
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_balance.tcl
export HOLD_SLACK_MARGIN      = 0.15
# Run N2's final database met setup by 0.06 ns in the flow's own extraction and missed it
# by 0.166 ns in the sign-off's (an AHB read path), so timing repair aims 0.2 ns above zero.
export SETUP_SLACK_MARGIN     = 0.2

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Antennas are repaired in the hook, with a ratio margin
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Overflow is reported, not fatal, so that the stage leaves its congestion map and
# database to read. Detailed routing starts only from a global route without overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -allow_congestion -verbose

# DETAILED ROUTING
# Detailed routing and the antenna rounds after it are bounded, so that a route that
# does not converge ends with its violations reported rather than running for hours.
# Run T's two antenna rounds went from 134 nets to 17 and then 4 (SRAM write data pins),
# and run Z's four went from 5 to 3, 3 and 1, the last an SRAM write data net with 13
# diodes (met4, ratio 5,764 against 5,573), so eight rounds are allowed. On run Z's
# global route the fifth round cleared that net with two more diodes (run R). The repair
# stops at the first round that finds no net over the rule, so a clean route pays nothing.
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 8

# STAGE INPUTS
# ORFS tracks its own files only: the hooks and the sourced constraints are inputs too.
FLOW_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(FLOW_RESULTS)/1_synth.odb: $(wildcard $(PROJECT_DIR)/constraints/*.sdc)
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/die_area.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_replace.tcl
$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/supply_pins.tcl
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/pre_global_place.tcl $(FLOW_DIR)/post_global_place.tcl \
    $(FLOW_DIR)/read_capture.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/gray_regions.tcl \
    $(FLOW_DIR)/fanout_tree.tcl $(FLOW_DIR)/reset_trees.tcl
$(FLOW_RESULTS)/3_5_place_dp.odb: $(FLOW_DIR)/padding.tcl
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/post_cts.tcl \
    $(FLOW_DIR)/padding.tcl $(FLOW_DIR)/reset_delays.tcl $(FLOW_DIR)/fanout_tree.tcl
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/pre_global_route.tcl $(FLOW_DIR)/post_global_route.tcl
