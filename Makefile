# Alabaster-FSR build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CORES ?= 8

include flow/common.mk
include flow/top/top.mk
include scripts/checks.mk
include scripts/breakdown.mk
include scripts/ir.mk
include scripts/eco.mk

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
ci: bench slice-check-floorplan early-slice ci-slice-views reset-xcheck-rtl ready-rule ready-rule-cases budgets-check \
  checks-cases spare-check-cases eco-cases breakdown-cases ir-worst-point-cases
	$(MAKE) early-top

# Every level from a clean checkout to GDS, then sign-off and the own checks
# This takes hours and is not part of CI. The slice's sign-off run goes on
# beside the top flow, which needs only the slice's views; the thread
# counts are fixed, so that a run repeats exactly. Both levels are built
# from the tree's RTL, and no metal revision is applied.
SLICE_SIGNOFF_CORES ?= 6
SIGNOFF_LOGS = build/logs
SIGNOFF_MISSES = $(SIGNOFF_LOGS)/signoff-misses.txt
signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_MISSES)
	@date -u +'signoff: %F %T slice flow'
	$(MAKE) slice-eco
	$(MAKE) slice-views
	@date -u +'signoff: %F %T top flow, with the slice sign-off run beside it'
	signoff run signoff/fsr_slice.toml -j $(SLICE_SIGNOFF_CORES) --out build/signoff/fsr_slice \
	  > $(SIGNOFF_LOGS)/signoff-slice.log 2>&1 & slice=$$!; \
	$(MAKE) top-eco; top=$$?; \
	wait $$slice || echo "the slice sign-off run" >> $(SIGNOFF_MISSES); \
	cat $(SIGNOFF_LOGS)/signoff-slice.log; \
	[ $$top -eq 0 ] || { echo "signoff: the top flow failed"; exit 1; }
	@date -u +'signoff: %F %T top sign-off'
	signoff run signoff/fsr_top.toml -j $(SIGNOFF_CORES) --out build/signoff/fsr_top \
	  || echo "the top sign-off run" >> $(SIGNOFF_MISSES)
	@date -u +'signoff: %F %T own checks'
	$(MAKE) -k own-checks || echo "the own checks" >> $(SIGNOFF_MISSES)
	@date -u +'signoff: %F %T hand-off'
	$(MAKE) handoff || echo "the hand-off" >> $(SIGNOFF_MISSES)
	@date -u +'signoff: %F %T done'
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "signoff: not passed:"; cat $(SIGNOFF_MISSES); exit 1; fi
	@echo "signoff: every run and check passed"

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
  $(foreach sdc,fsr_slice_func fsr_slice_shift fsr_top_func fsr_top_shift scan_en_idle,constraints/$(sdc).sdc=constraints/$(sdc).sdc) \
  constraints/budget_table.rst=$(CHECKS_WORK)/flat/budget_table.rst \
  $(foreach level,fsr_slice fsr_top,$(level)/$(level)_spares.csv=$(CHECKS_WORK)/spares/$(level)_spares.csv) \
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
