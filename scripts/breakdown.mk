# Cell, hold-fix and power breakdown of one level

BREAKDOWN_LEVEL ?= fsr_slice
BREAKDOWN_RUN ?= $(CHECKS_ROOT)/build/signoff/$(BREAKDOWN_LEVEL)
BREAKDOWN_SLICE_RUN ?= $(SLICE_OUT)
BREAKDOWN_SLICE_VIEWS ?= $(CHECKS_ROOT)/build/fsr_slice/views
BREAKDOWN_WORK ?= $(CHECKS_WORK)/breakdown/$(BREAKDOWN_LEVEL)
BREAKDOWN_OUTPUT ?= $(BREAKDOWN_WORK)/breakdown.rst
BREAKDOWN_LEFS = $$($(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CHECKS_ROOT)/flow/slice/config.mk \
  print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[^:]*: //')

# The slice counts the memories that sign-off raises to the specification's
# power, the top each slice at its own run's power.
ifeq ($(BREAKDOWN_LEVEL),fsr_top)
BREAKDOWN_MACROS = --lef $(BREAKDOWN_SLICE_VIEWS)/fsr_slice.lef --macro-report fsr_slice=$(BREAKDOWN_SLICE_RUN)/report.json
BREAKDOWN_MACRO_LIBERTY = $(BREAKDOWN_SLICE_VIEWS)/fsr_slice_$(1).lib
else
BREAKDOWN_MACROS = --limits $(CHECKS_ROOT)/signoff/fsr_slice.limits.toml
BREAKDOWN_MACRO_LIBERTY = $(CHECKS_MACRO_LIBERTY)
endif

BREAKDOWN = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/cell_breakdown.py --level $(BREAKDOWN_LEVEL) \
  --signoff $(BREAKDOWN_RUN) $(BREAKDOWN_MACROS)

.PHONY: cell-breakdown breakdown-power breakdown-cases

# Hold-fix chains at FF and SS, functional mode, one session a corner
breakdown-chains-%:
	@mkdir -p $(BREAKDOWN_WORK)
	@corner=$*; library=$$([ $$corner = SS ] && echo WC || echo BC); view=$$([ $$corner = SS ] && echo slow || echo fast); \
	BREAKDOWN_LEVEL=$(BREAKDOWN_LEVEL) BREAKDOWN_CORNER=$$corner BREAKDOWN_OUT=$(BREAKDOWN_WORK)/chains_$$corner.tsv \
	BREAKDOWN_LIBERTY="$(call CHECKS_LIBERTY,$${library})" BREAKDOWN_MACRO_LIBERTY="$(call BREAKDOWN_MACRO_LIBERTY,$${view})" \
	BREAKDOWN_NETLIST=$(BREAKDOWN_RUN)/layout/final.v BREAKDOWN_SPEF=$(BREAKDOWN_RUN)/parasitics/$$corner.spef \
	BREAKDOWN_SDC="$(CHECKS_ROOT)/constraints/scan_en_idle.sdc $(CHECKS_ROOT)/constraints/$(BREAKDOWN_LEVEL)_func.sdc" \
	timeout 1800 sta -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/cell_breakdown.tcl \
	  > $(BREAKDOWN_WORK)/chains_$$corner.log 2>&1 || { tail -n 3 $(BREAKDOWN_WORK)/chains_$$corner.log; exit 1; }; \
	grep '^cell_breakdown:' $(BREAKDOWN_WORK)/chains_$$corner.log

cell-breakdown: breakdown-chains-FF breakdown-chains-SS
	$(BREAKDOWN) --lef "$(BREAKDOWN_LEFS)" --chains-ff $(BREAKDOWN_WORK)/chains_FF.tsv \
	  --chains-ss $(BREAKDOWN_WORK)/chains_SS.tsv --output $(BREAKDOWN_OUTPUT)

# Power by class of another power run on the same layout
# BREAKDOWN_POWER_RUN is a sign-off run folder with power/instances.tsv.
breakdown-power:
	$(BREAKDOWN) --lef "$(BREAKDOWN_LEFS)" --only-power --power $(BREAKDOWN_POWER_RUN)/power/instances.tsv \
	  --power-report $(BREAKDOWN_POWER_RUN)/report.json --output $(BREAKDOWN_WORK)/power.rst

# The breakdown on a small hand-written level, and on three bad copies of it
BREAKDOWN_CASE = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/cell_breakdown.py --level case_block \
  --lef "$(BREAKDOWN_LEFS)" --chains-ff $(CASES)/breakdown/chains_FF.tsv --chains-ss $(CASES)/breakdown/chains_SS.tsv
breakdown-cases:
	@mkdir -p $(CHECKS_WORK)/cases
	$(BREAKDOWN_CASE) --signoff $(CASES)/breakdown --output $(CHECKS_WORK)/cases/breakdown.rst
	@$(call expect_failure,$(BREAKDOWN_CASE) --signoff $(CASES)/breakdown_unnamed \
	  --output $(CHECKS_WORK)/cases/breakdown_unnamed.rst,breakdown_unnamed,instance fix_1 (BUFx2_ASAP7_75t_R) fits no class)
	@$(call expect_failure,$(BREAKDOWN_CASE) --signoff $(CASES)/breakdown --power $(CASES)/breakdown/no_leakage.tsv \
	  --output $(CHECKS_WORK)/cases/breakdown_column.rst,breakdown_column,has no column leakage_w)
	@$(call expect_failure,$(BREAKDOWN_CASE) --signoff $(CASES)/breakdown --power-report $(CASES)/breakdown/other_power.json \
	  --output $(CHECKS_WORK)/cases/breakdown_power.rst,breakdown_power,power adds up to)
