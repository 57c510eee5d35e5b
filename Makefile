# Alabaster-FSR build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CORES ?= 8

include flow/common.mk
include flow/top/top.mk
include scripts/checks.mk

.PHONY: all model bench mutants early-slice ci-slice-views early-top ci signoff handoff clean

all: bench

# Protocol models, outside CI
model:
	bash model/run.sh

# Testbench, design checks and mutants at both levels
bench:
	signoff run signoff/fsr_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/fsr_top.bench
	signoff run signoff/fsr_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/fsr_slice.bench

mutants:
	signoff run signoff/fsr_top.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/fsr_top.mutants

# Constraints and taps before routing
early-slice: slice-place
	signoff run signoff/fsr_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE_RESULTS)/3_place.odb --out build/signoff/fsr_slice.early

# The top is synthesized against views of the placed slice
ci-slice-views: slice-place
	$(MAKE) slice-views SLICE_VIEW_STAGE=3_place

early-top: top-synth
	signoff run signoff/fsr_top.toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/fsr_top.early

# The test command of CI
ci: bench slice-check-floorplan early-slice ci-slice-views reset-xcheck-rtl checks-cases
	$(MAKE) early-top

# Every level from a clean checkout to GDS, then sign-off and the own checks
# This takes hours and is not part of CI.
signoff:
	$(MAKE) slice-eco
	$(MAKE) slice-views
	$(MAKE) top-eco
	signoff run signoff/fsr_slice.toml -j $(SIGNOFF_CORES) --out build/signoff/fsr_slice
	signoff run signoff/fsr_top.toml -j $(SIGNOFF_CORES) --out build/signoff/fsr_top
	$(MAKE) own-checks
	$(MAKE) handoff

# Hand-off views for chip integration
HANDOFF = build/handoff
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/fsr_slice $(HANDOFF)/fsr_top $(HANDOFF)/constraints
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/fsr_slice/
	cp $(SLICE_WORK)/views/fsr_slice.lef $(SLICE_WORK)/views/fsr_slice_*.lib $(HANDOFF)/fsr_slice/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(HANDOFF)/fsr_top/
	cp constraints/*.sdc $(HANDOFF)/constraints/
	if [ -d $(CHECKS_WORK)/flat ]; then cp -r $(CHECKS_WORK)/flat $(HANDOFF)/flat_timing; fi
	ls -R $(HANDOFF)

clean:
	rm -rf build/*
