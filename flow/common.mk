# Slice flow targets

FLOW_HOME ?= /opt/orfs/flow
FSR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

SLICE_CONFIG ?= $(FSR_ROOT)/flow/slice/config.mk
SLICE_WORK ?= $(FSR_ROOT)/build/fsr_slice
SLICE_CORES ?= 8
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/fsr_slice/base

# DFFHQx4 has no scan twin, so it joins the platform's list here. The
# platform sets DONT_USE_CELLS itself, so only the command line wins.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(SLICE_CORES) DONT_USE_CELLS="$(SLICE_DONT_USE)"

.PHONY: slice-synth slice-floorplan slice-place slice-check-floorplan slice-place-report slice-clean

slice-synth:
	$(SLICE_FLOW) synth

slice-floorplan:
	$(SLICE_FLOW) floorplan

# Global placement, then resizing and legalization
slice-place:
	$(SLICE_FLOW) place

slice-check-floorplan: slice-place
	$(FSR_ROOT)/scripts/check_floorplan.sh $(SLICE_RESULTS)/3_place.odb $(SLICE_CONFIG)

# Placed timing at both corners, and a picture of the placed slice
slice-place-report: slice-place
	$(SLICE_FLOW) vars
	cd $(FLOW_HOME) && FLOW_HOME=$(FLOW_HOME) TIMING_VARS=$(SLICE_WORK)/objects/asap7/fsr_slice/base/vars.tcl \
	  TIMING_ODB=$(SLICE_RESULTS)/3_place.odb TIMING_PATHS=10 \
	  openroad -exit -no_init -threads $(SLICE_CORES) $(FSR_ROOT)/flow/scripts/placed_timing.tcl \
	  > $(SLICE_WORK)/placed_timing.txt
	IMAGE_ODB=$(SLICE_RESULTS)/3_place.odb IMAGE_PNG=$(SLICE_WORK)/fsr_slice_placed.png IMAGE_WIDTH=600 \
	  openroad -exit -no_init -threads 1 $(FSR_ROOT)/flow/scripts/slice_image.tcl

slice-clean:
	rm -rf $(SLICE_WORK)
