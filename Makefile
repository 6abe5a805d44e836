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
