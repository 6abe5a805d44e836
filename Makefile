# PHYSICAL FLOW
# ORFS runs from the project root, so that the constraints' relative paths hold. It
# restarts from the first stage whose inputs changed.
FLOW_HOME ?= /opt/orfs/flow
# Placement and routing repeat exactly only at one thread count, so the counts are fixed.
# The stages to global route are mostly serial and ran twice as long at 12 threads as at
# 4 (run V's resize), while detailed routing scales with threads.
NUM_CORES   ?= 4
ROUTE_CORES ?= 12
FLOW_WORK   ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/csitx/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

# A new checkout is newer than any kept result, so ORFS alone would redo every stage.
# Each stage's result therefore carries a digest of its inputs' content, and results
# whose digest still matches are touched before ORFS runs and stamped after it.
STAMPS = python3 scripts/flow_stamps.py --work $(FLOW_WORK)
define orfs_stage
	$(STAMPS) restore
	$(ORFS) $(1); status=$$?; $(STAMPS) record; exit $$status
endef

.PHONY: synth floorplan place cts global-route route finish check-floorplan layout-image

synth:
	$(call orfs_stage,synth)

floorplan:
	$(call orfs_stage,floorplan)

place:
	$(call orfs_stage,place)

cts:
	$(call orfs_stage,cts)

global-route:
	$(call orfs_stage,$(FLOW_RESULTS)/5_1_grt.odb)

route: global-route
	$(call orfs_stage,route NUM_CORES=$(ROUTE_CORES))

finish: route
	$(call orfs_stage,finish NUM_CORES=$(ROUTE_CORES))

check-floorplan: place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_splash -threads $(NUM_CORES) \
	    scripts/check_floorplan.tcl

layout-image: place
	scripts/flow_image.sh $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/layout.png

# GLOBAL PLACEMENT ALONE
# CI stops here: the placed database is held to the floorplan and scan targets and
# to the early sign-off checks.
PLACED_GP = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: global-place check-floorplan-gp early bench latency gearbox-rate link-rate reset-xcheck ci

global-place:
	$(call orfs_stage,$(PLACED_GP))

check-floorplan-gp: global-place
	CHECK_DB=$(PLACED_GP) openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# SIGN-OFF AND OWN CHECKS
# Each signoff run gets its own folder, since a run empties its folder first.
bench:
	signoff run signoff/csitx.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

early: global-place
	signoff run signoff/csitx.toml --early $(PLACED_GP) --out build/signoff/early

latency:
	scripts/latency.sh build/latency

# A bonded pair at the full rate, RAW12 converted to RAW10 and passed unchanged
gearbox-rate:
	scripts/gearbox_rate.sh build/gearbox_rate

# The bench's rate run alone: packet mixes at the full link rate
link-rate:
	scripts/link_rate.sh build/link_rate

reset-xcheck: synth
	scripts/reset_xcheck.sh $(FLOW_RESULTS)/1_2_yosys.v build/reset_xcheck

ci: bench latency check-floorplan-gp early reset-xcheck

# OWN LAYOUT CHECKS
# Each check writes its report under build/checks and fails on a miss. LIMITS tightens
# a bound (name=value), and SPEF replaces the placement estimate ({corner} in the name
# for one file a corner).
CHECKS    = build/checks
SRAM_LIB  = $(FLOW_WORK)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
CTS_DB    = $(FLOW_RESULTS)/4_cts.odb
GRT_DB    = $(FLOW_RESULTS)/5_1_grt.odb
FINAL_DB  = $(ECO_RESULTS)/6_final.odb
GRAY_DB  ?= $(CTS_DB)
CLOCK_DB ?= $(CTS_DB)
OWN_CHECK = timeout 1800 openroad -exit -no_splash -threads 2

.PHONY: gray-paths clock-tree channel-budget utilization scan-shift

gray-paths:
	CHECK_SRAM_LIB=$(SRAM_LIB) scripts/corners.sh scripts/gray_paths.tcl $(CHECKS)/gray_paths $(GRAY_DB) \
	    $(if $(SPEF),spef=$(SPEF)) $(LIMITS)

clock-tree:
	CHECK_SRAM_LIB=$(SRAM_LIB) scripts/corners.sh scripts/clock_tree.tcl $(CHECKS)/clock_tree $(CLOCK_DB) \
	    $(if $(SPEF),spef=$(SPEF)) $(LIMITS)

channel-budget:
	CHECK_DB=$(GRT_DB) CHECK_OUT=$(CHECKS)/channel_budget CHECK_LIMITS="$(LIMITS)" \
	    $(OWN_CHECK) scripts/channel_budget.tcl

utilization:
	CHECK_DB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_OUT=$(CHECKS)/utilization CHECK_LIMITS="$(LIMITS)" \
	    $(OWN_CHECK) scripts/utilization.tcl

scan-shift:
	scripts/scan_shift.sh $(ECO_RESULTS)/6_final.v $(CHECKS)/scan_shift

# ROUTED-DATABASE ECO
# Repairs the slew, capacitance, timing and antenna misses that routing leaves, on the
# final database with the sign-off's own extraction of it, and writes 6_eco.odb beside
# it. The eco variant then takes that database as its filled one and writes its final
# database, netlist and GDS, which the sign-off and the hand-off views read. Where the
# ECO's final report is worse than its input's, the input's final files take its place.
ECO_PARASITICS = build/signoff/eco_parasitics
ECO_RESULTS    = $(FLOW_WORK)/results/sky130hd/csitx/eco

.PHONY: eco

eco: finish
	if $(STAMPS) fresh --stage eco; then echo "eco: current"; exit 0; fi; \
	signoff run signoff/csitx.toml -D variant=base --only parasitics --out $(ECO_PARASITICS) && \
	ECO_SPEF_DIR=$(CURDIR)/$(ECO_PARASITICS)/parasitics $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl && \
	mkdir -p $(ECO_RESULTS) && \
	cp $(FLOW_RESULTS)/6_eco.odb $(ECO_RESULTS)/6_1_fill.odb && \
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/ && \
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds && \
	python3 scripts/eco_choice.py --logs $(FLOW_WORK)/logs/sky130hd/csitx --results $(FLOW_WORK)/results/sky130hd/csitx \
	    --drc $(FLOW_WORK)/reports/sky130hd/csitx/base/eco_drc.rpt && \
	$(STAMPS) record

# HAND-OFF VIEWS
# Each corner gets an openroad session of its own, since with both corners loaded the
# fast model takes the slow clock-to-output. The views are written from the repaired
# database, or from the one that FINAL_DB names with its GDS beside it, with the Gray
# bus report of the last gray-paths run.
VIEWS_DIR = build/views
HANDOFF   = VIEWS_DB=$(FINAL_DB) VIEWS_OUT=$(VIEWS_DIR) \
            openroad -exit -no_splash -threads $(NUM_CORES) scripts/handoff_views.tcl

.PHONY: views signoff

views:
	rm -rf $(VIEWS_DIR)
	VIEWS=layout $(HANDOFF)
	VIEWS=slow $(HANDOFF)
	VIEWS=fast $(HANDOFF)
	cp $(FINAL_DB:.odb=.gds) $(VIEWS_DIR)/csitx.gds
	mkdir -p $(VIEWS_DIR)/constraints
	cp constraints/csitx_common.sdc constraints/csitx_func.sdc constraints/csitx_shift.sdc $(VIEWS_DIR)/constraints/
	cp $(CHECKS)/gray_paths/gray_paths.rpt $(VIEWS_DIR)/csitx_gray_paths.rpt

# WHOLE SIGN-OFF
# Rebuilds the block to GDS, runs the sign-off command and then the project's own
# checks on the final database with its extracted parasitics. Every step runs, and the
# target fails at the end if any of them failed.
SIGNOFF_OUT = build/signoff/csitx
FINAL_SPEF  = $(SIGNOFF_OUT)/parasitics/{corner}.spef

signoff: eco
	status=0; \
	signoff run signoff/csitx.toml --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory gray-paths GRAY_DB=$(FINAL_DB) SPEF='$(FINAL_SPEF)' || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory clock-tree CLOCK_DB=$(FINAL_DB) SPEF='$(FINAL_SPEF)' || status=1; \
	$(MAKE) --no-print-directory channel-budget utilization || status=1; \
	$(MAKE) --no-print-directory scan-shift latency reset-xcheck || status=1; \
	$(MAKE) --no-print-directory gearbox-rate || status=1; \
	$(MAKE) --no-print-directory link-rate || status=1; \
	exit $$status
