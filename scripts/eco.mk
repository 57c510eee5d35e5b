# Metal-only ECO stage

FLOW_HOME ?= /opt/orfs/flow
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_WORK ?= $(ECO_ROOT)/build/metal_eco
ECO_CORES ?= 4
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_DRIVER = ECO_PYTHON=$(ECO_PYTHON) $(ECO_ROOT)/flow/eco/metal_eco.sh

# Routed bases and the slice layout that the top merges
ECO_SLICE_BASE ?= $(SLICE_RESULTS)
ECO_TOP_BASE ?= $(TOP_RESULTS)
ECO_SLICE ?= $(SLICE_WORK)
ECO_SLICE_VIEWS ?= $(ECO_SLICE)/views
ECO_SLICE_GDS ?= $(ECO_SLICE)/results/asap7/fsr_slice/base/6_final.gds

ECO_FLOW = OMP_NUM_THREADS=$(ECO_CORES) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  FLOW_VARIANT=metal_eco NUM_CORES=$(ECO_CORES) SKIP_REPORT_METRICS=1
ECO_SLICE_FLOW = $(ECO_FLOW) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(ECO_WORK)/fsr_slice \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"
ECO_TOP_FLOW = $(ECO_FLOW) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_WORK)/fsr_top \
  DONT_USE_CELLS="$(TOP_DONT_USE)" FSR_SLICE_VIEWS=$(ECO_SLICE_VIEWS) FSR_SLICE_GDS=$(ECO_SLICE_GDS)

.PHONY: slice-metal-eco top-metal-eco eco-cases

# Apply a change list to a routed level, in build/metal_eco/LEVEL
slice-metal-eco:
	@[ -n "$(ECO_CHANGES)" ] || { echo "metal_eco: give the change list as ECO_CHANGES=FILE"; exit 1; }
	$(ECO_DRIVER) fsr_slice $(abspath $(ECO_CHANGES)) $(ECO_SLICE_BASE) $(ECO_WORK)/fsr_slice $(ECO_SLICE_FLOW)

top-metal-eco:
	@[ -n "$(ECO_CHANGES)" ] || { echo "metal_eco: give the change list as ECO_CHANGES=FILE"; exit 1; }
	ECO_FROZEN_VARS="-D slice=$(abspath $(ECO_SLICE))" \
	  $(ECO_DRIVER) fsr_top $(abspath $(ECO_CHANGES)) $(ECO_TOP_BASE) $(ECO_WORK)/fsr_top $(ECO_TOP_FLOW)

# Change lists and the base identity check on small inputs
# Each case states the outcome that it expects and the one that it saw,
# and fails on another outcome or without its finding in the log.
ECO_CASES = $(ECO_ROOT)/tests/cases
ECO_CASES_WORK = $(ECO_WORK)/cases
ECO_IDENTITY = $(ECO_PYTHON) $(ECO_ROOT)/scripts/base_identity.py --def $(ECO_CASES)/top_floorplan.def \
  --digests $(ECO_CASES_WORK)/layout/base.sha256
eco_case = if $(2) > $(ECO_CASES_WORK)/$(3).log 2>&1; then seen=pass; else seen=fail; fi; \
  echo "$(3): expected $(1), saw $$seen"; \
  if [ $$seen != $(1) ]; then tail -n 6 $(ECO_CASES_WORK)/$(3).log; echo "$(3): FAIL"; exit 1; fi; \
  if ! grep -q -e '$(4)' $(ECO_CASES_WORK)/$(3).log; then \
    tail -n 6 $(ECO_CASES_WORK)/$(3).log; echo "$(3): FAIL, no line with '$(4)'"; exit 1; fi; \
  grep -e '$(4)' $(ECO_CASES_WORK)/$(3).log

ECO_RESIZE_FINDING = line 5 refused: verb resize would resize instance place4446

eco-cases:
	@rm -rf $(ECO_CASES_WORK) && mkdir -p $(ECO_CASES_WORK)
	@$(call eco_case,fail,tclsh $(ECO_ROOT)/flow/eco/check_changes.tcl $(ECO_CASES)/eco_resize.changes,eco_resize,$(ECO_RESIZE_FINDING))
	@$(call eco_case,pass,tclsh $(ECO_ROOT)/flow/eco/check_changes.tcl $(ECO_CASES)/eco_rewire.changes,eco_rewire,2 changes accepted)
	@$(call eco_case,pass,tclsh $(ECO_ROOT)/flow/eco/check_changes.tcl $(ECO_CASES)/eco_release_1_4.changes,release_1_4,204 changes accepted)
	@$(ECO_PYTHON) $(ECO_ROOT)/scripts/make_base_case.py --out $(ECO_CASES_WORK)/layout
	@$(ECO_IDENTITY) --gds $(ECO_CASES_WORK)/layout/base.gds --write > $(ECO_CASES_WORK)/layout/base.sha256
	@$(call eco_case,pass,$(ECO_IDENTITY) --gds $(ECO_CASES_WORK)/layout/base_undated.gds,identity_dates,^base_identity: PASS)
	@$(call eco_case,fail,$(ECO_IDENTITY) --gds $(ECO_CASES_WORK)/layout/metal.gds,identity_metal,gds .* differs from the released base)
	@$(call eco_case,fail,$(ECO_IDENTITY) --gds $(ECO_CASES_WORK)/layout/none.gds,identity_missing,^base_identity: FAIL)
	@echo "eco-cases: PASS"

# Metal revision of a released top
# The tree's RTL and scripts stay those of the release, so the top flow
# rebuilds its routed database, and that base must equal the released one
# by the digests in METAL_DIGESTS. The revision's RTL and testbench change
# is the patch METAL_PATCH on a copy of rtl/ and tb/, resynthesised for the
# equivalence checks, and its change list METAL_CHANGES is applied to the
# base.
METAL_SRC = $(ECO_ROOT)/build/metal/src
METAL_SYNTH_WORK = $(ECO_ROOT)/build/metal/synth
METAL_RTL = $(patsubst $(ECO_ROOT)/rtl/%,$(METAL_SRC)/rtl/%, \
  $(addprefix $(ECO_ROOT)/rtl/, fsr_pkg.sv fsr_clock_gate.sv fsr_reset_sync.sv) \
  $(sort $(filter-out %/fsr_reset_sync.sv, $(wildcard $(ECO_ROOT)/rtl/fsr_top.sv \
  $(ECO_ROOT)/rtl/fsr_splitter.sv $(ECO_ROOT)/rtl/fsr_quad_fifo.sv \
  $(ECO_ROOT)/rtl/fsr_axi_*.sv $(ECO_ROOT)/rtl/fsr_counters.sv \
  $(ECO_ROOT)/rtl/fsr_reset_*.sv))))

.PHONY: metal-sources metal-base-check metal-synth metal-eco

# Copy the RTL and testbench and apply the revision's patch
metal-sources:
	@[ -n "$(METAL_PATCH)" ] || { echo "metal_eco: give the revision's patch as METAL_PATCH=FILE"; exit 1; }
	rm -rf $(METAL_SRC).new
	mkdir -p $(METAL_SRC).new
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(METAL_SRC).new/
	cd $(METAL_SRC).new && patch -p1 --forward --no-backup-if-mismatch < $(abspath $(METAL_PATCH))
	rm -rf $(METAL_SRC)
	mv $(METAL_SRC).new $(METAL_SRC)

# Hold the rebuilt top to the released routed database and GDS
metal-base-check:
	@[ -n "$(METAL_DIGESTS)" ] || { echo "metal_eco: give the released base's digests as METAL_DIGESTS=FILE"; exit 1; }
	$(ECO_PYTHON) $(ECO_ROOT)/scripts/base_identity.py --def $(ECO_TOP_BASE)/6_final.def \
	  --gds $(ECO_TOP_BASE)/6_final.gds --digests $(abspath $(METAL_DIGESTS))

# Synthesise the revised RTL for the equivalence checks
metal-synth: metal-sources
	rm -rf $(METAL_SYNTH_WORK)
	OMP_NUM_THREADS=$(ECO_CORES) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	  WORK_HOME=$(METAL_SYNTH_WORK) NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  FSR_SLICE_VIEWS=$(ECO_SLICE_VIEWS) VERILOG_FILES="$(METAL_RTL)" synth

# Apply the change list to the checked base
metal-eco: metal-base-check metal-synth
	$(MAKE) --no-print-directory top-metal-eco ECO_CHANGES=$(METAL_CHANGES)
