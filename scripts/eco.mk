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
ECO_SLICE_VIEWS ?= $(SLICE_WORK)/views
ECO_SLICE_GDS ?= $(SLICE_RESULTS)/6_final.gds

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
	$(ECO_DRIVER) fsr_top $(abspath $(ECO_CHANGES)) $(ECO_TOP_BASE) $(ECO_WORK)/fsr_top $(ECO_TOP_FLOW)

# Change lists and the base-layer check on small inputs
# Each case states the outcome that it expects and the one that it saw,
# and fails on another outcome or without its finding in the log.
ECO_CASES = $(ECO_ROOT)/tests/cases
ECO_CASES_WORK = $(ECO_WORK)/cases
ECO_LAYERS = --layer-properties $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
  --stream-tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ECO_BASE_CHECK = $(ECO_PYTHON) $(ECO_ROOT)/scripts/base_check.py $(ECO_LAYERS) \
  --base-gds $(ECO_CASES_WORK)/layout/base.gds --base-instances $(ECO_CASES_WORK)/layout/base_instances.txt
eco_case = if $(2) > $(ECO_CASES_WORK)/$(3).log 2>&1; then seen=pass; else seen=fail; fi; \
  echo "$(3): expected $(1), saw $$seen"; \
  if [ $$seen != $(1) ]; then tail -n 6 $(ECO_CASES_WORK)/$(3).log; echo "$(3): FAIL"; exit 1; fi; \
  if ! grep -q -e '$(4)' $(ECO_CASES_WORK)/$(3).log; then \
    tail -n 6 $(ECO_CASES_WORK)/$(3).log; echo "$(3): FAIL, no line with '$(4)'"; exit 1; fi; \
  grep -e '$(4)' $(ECO_CASES_WORK)/$(3).log

ECO_RESIZE_FINDING = line 5 refused: verb resize would resize instance place4446
ECO_MOVED_FINDINGS = 'instance u_nand_0 (case_nand) moved from' 'cell case_nand moved from' \
  'layer 11/0 (Active drawing) differs' '^base_check: FAIL'

eco-cases:
	@rm -rf $(ECO_CASES_WORK) && mkdir -p $(ECO_CASES_WORK)
	@$(call eco_case,fail,tclsh $(ECO_ROOT)/flow/eco/check_changes.tcl $(ECO_CASES)/eco_resize.changes,eco_resize,$(ECO_RESIZE_FINDING))
	@$(call eco_case,pass,tclsh $(ECO_ROOT)/flow/eco/check_changes.tcl $(ECO_CASES)/eco_rewire.changes,eco_rewire,2 changes accepted)
	@$(ECO_PYTHON) $(ECO_ROOT)/scripts/make_base_case.py --out $(ECO_CASES_WORK)/layout
	@$(call eco_case,pass,$(ECO_BASE_CHECK) --eco-gds $(ECO_CASES_WORK)/layout/metal.gds \
	  --eco-instances $(ECO_CASES_WORK)/layout/metal_instances.txt,base_check_metal,^base_check: PASS)
	@$(call eco_case,fail,$(ECO_BASE_CHECK) --eco-gds $(ECO_CASES_WORK)/layout/moved.gds \
	  --eco-instances $(ECO_CASES_WORK)/layout/moved_instances.txt,base_check_moved,^base_check: FAIL)
	@for finding in $(ECO_MOVED_FINDINGS); do \
	  grep -e "$$finding" $(ECO_CASES_WORK)/base_check_moved.log \
	    || { echo "base_check_moved: FAIL, no line with '$$finding'"; exit 1; }; \
	done
	@echo "eco-cases: PASS"
