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
	$(MAKE) top-eco-hold
	signoff run signoff/fsr_slice.toml -j $(SIGNOFF_CORES) --out build/signoff/fsr_slice
	signoff run signoff/fsr_top.toml -j $(SIGNOFF_CORES) --out build/signoff/fsr_top
	$(MAKE) own-checks
	$(MAKE) handoff

# Hand-off views for chip integration
# The slice and top SPEF and netlists are the sign-off runs' own, since
# those were signed off. A missing file stops the hand-off by name and
# leaves no folder behind, so an old hand-off is never taken for a new one.
HANDOFF = build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_SESSIONS = SS_func SS_shift FF_func FF_shift
HANDOFF_FILES = \
  fsr_slice/fsr_slice.lef=$(SLICE_VIEWS)/fsr_slice.lef \
  $(foreach corner,slow typical fast,fsr_slice/fsr_slice_$(corner).lib=$(SLICE_VIEWS)/fsr_slice_$(corner).lib) \
  fsr_slice/fsr_slice.gds=$(SLICE_RESULTS)/6_final.gds \
  fsr_slice/fsr_slice.v=$(SLICE_NETLIST) \
  $(foreach corner,$(HANDOFF_CORNERS),fsr_slice/fsr_slice_$(corner).spef=$(call SLICE_SPEF,$(corner))) \
  fsr_top/fsr_top.gds=$(TOP_RESULTS)/6_final.gds \
  fsr_top/fsr_top.v=$(TOP_NETLIST) \
  $(foreach corner,$(HANDOFF_CORNERS),fsr_top/fsr_top_$(corner).spef=$(call TOP_SPEF,$(corner))) \
  $(foreach sdc,fsr_slice_func fsr_slice_shift fsr_top_func fsr_top_shift,constraints/$(sdc).sdc=constraints/$(sdc).sdc) \
  constraints/budget_table.rst=$(CHECKS_WORK)/flat/budget_table.rst \
  $(foreach session,$(HANDOFF_SESSIONS),flat_timing/$(session).rpt=$(CHECKS_WORK)/flat/$(session).rpt \
    flat_timing/$(session).ports=$(CHECKS_WORK)/flat/$(session).ports \
    flat_timing/$(session).log=$(CHECKS_WORK)/flat/$(subst _,-,$(session)).log)

handoff:
	@rm -rf $(HANDOFF)
	@echo "handoff: checking $(words $(HANDOFF_FILES)) files"
	@missing=0; \
	for pair in $(HANDOFF_FILES); do \
	  [ -f "$${pair#*=}" ] || { echo "handoff: missing $${pair#*=}"; missing=$$((missing + 1)); }; \
	done; \
	if [ $$missing -gt 0 ]; then echo "handoff: FAIL, $$missing of $(words $(HANDOFF_FILES)) files missing"; exit 1; fi
	@echo "handoff: copying into $(HANDOFF)"
	@for pair in $(HANDOFF_FILES); do \
	  mkdir -p $(HANDOFF)/$$(dirname $${pair%%=*}) && cp $${pair#*=} $(HANDOFF)/$${pair%%=*} || exit 1; \
	done
	@ls -lR $(HANDOFF)
	@echo "handoff: PASS"

clean:
	rm -rf build/*
