# PHYSICAL FLOW
# ORFS runs from the project root, so that the constraints' relative paths hold. It
# restarts from the first stage whose inputs changed.
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
FLOW_WORK    = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/csitx/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place check-floorplan layout-image

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

check-floorplan: place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_splash -threads $(NUM_CORES) \
	    scripts/check_floorplan.tcl

layout-image: place
	scripts/flow_image.sh $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/layout.png

# GLOBAL PLACEMENT ALONE
# CI stops here: the placed database is held to the floorplan and scan targets and
# to the early sign-off checks.
PLACED_GP = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: global-place check-floorplan-gp early bench latency reset-xcheck ci

global-place:
	$(ORFS) $(PLACED_GP)

check-floorplan-gp: global-place
	CHECK_DB=$(PLACED_GP) openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# SIGN-OFF AND OWN CHECKS
# Each signoff run gets its own folder, since a run empties its folder first.
bench:
	signoff run signoff/csitx.toml --only lock,design,bench --out build/signoff/function

early: global-place
	signoff run signoff/csitx.toml --early $(PLACED_GP) --out build/signoff/early

latency:
	scripts/latency.sh build/latency

reset-xcheck: synth
	scripts/reset_xcheck.sh $(FLOW_RESULTS)/1_2_yosys.v build/reset_xcheck

ci: bench latency check-floorplan-gp early reset-xcheck
