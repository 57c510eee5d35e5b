# Own checks of both levels

FLOW_HOME ?= /opt/orfs/flow
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK ?= $(CHECKS_ROOT)/build/own_checks
CHECKS_THREADS ?= 3
CHECKS_PYTHON ?= python3
CHECKS_COMMA := ,

# Final views of the sign-off runs
SLICE_OUT ?= $(CHECKS_ROOT)/build/signoff/fsr_slice
TOP_OUT ?= $(CHECKS_ROOT)/build/signoff/fsr_top
SLICE_NETLIST ?= $(SLICE_OUT)/layout/final.v
TOP_NETLIST ?= $(TOP_OUT)/layout/final.v
SLICE_SPEF ?= $(SLICE_OUT)/parasitics/$(1).spef
TOP_SPEF ?= $(TOP_OUT)/parasitics/$(1).spef
FLAT_STAGE ?= final
FLAT_SOURCE ?= the final netlists with extracted parasitics and propagated clocks
TOP_PLACED_ODB ?= $(CHECKS_ROOT)/build/fsr_top/results/asap7/fsr_top/base/3_place.odb

# Kit and macro views
CHECKS_LIBERTY = $$($(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CHECKS_ROOT)/flow/slice/config.mk print-$(1)_NLDM_LIB_FILES | sed 's/^[^:]*: //')
CHECKS_MACRO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
CHECKS_MODELS = --model $(CHECKS_ROOT)/macros/fakeram_256x64.v --model $(CHECKS_ROOT)/macros/fakeregfile_64x64.v

# Chains of each level
SLICE_CHAINS = --chains 8 --group fsr_slice:0:8
TOP_CHAINS = --chains 40 --group fsr_slice:0:8 --group fsr_slice:8:8 --group fsr_slice:16:8 \
  --group fsr_slice:24:8 --group fsr_top:32:8

.PHONY: own-checks flat-timing budget-table budgets-check scan-shift scan-shift-slice scan-shift-top \
  reset-xcheck reset-xcheck-rtl reset-xcheck-netlist ready-rule ready-rule-cases vt-share check-top-floorplan \
  checks-placed-views checks-cases view-gap insertion-probe spare-check spare-check-cases spare-list

own-checks: flat-timing scan-shift reset-xcheck vt-share check-top-floorplan spare-check

# Flat timing, one corner and mode a session
# A session always ends with its status in a file, so that the budget
# table is written even when slack is negative.
flat-timing-%:
	@mkdir -p $(CHECKS_WORK)/flat
	@rm -f $(CHECKS_WORK)/flat/$*.status $(CHECKS_WORK)/flat/$(subst -,_,$*).ports
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	library=$$([ $$corner = SS ] && echo WC || echo BC); \
	FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_STAGE=$(FLAT_STAGE) FLAT_ROOT=$(CHECKS_ROOT) \
	FLAT_OUT=$(CHECKS_WORK)/flat FLAT_AFTER_SDC=$(FLAT_AFTER_SDC) FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_BLOCK_NETLIST=$(SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(call TOP_SPEF,$$corner) FLAT_BLOCK_SPEF=$(call SLICE_SPEF,$$corner) \
	FLAT_LIBERTY="$(call CHECKS_LIBERTY,$${library})" FLAT_MACRO_LIBERTY="$(CHECKS_MACRO_LIBERTY)" \
	timeout 3600 sta -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl \
	  > $(CHECKS_WORK)/flat/$*.log 2>&1; \
	echo $$? > $(CHECKS_WORK)/flat/$*.status; \
	grep '^flat_timing:' $(CHECKS_WORK)/flat/$*.log || true

# The slice alone at each port against its budgets, for the budget table
# The slice's final netlist and parasitics and its sign-off constraints.
slice-port-slack-%:
	@mkdir -p $(CHECKS_WORK)/slice_ports
	@rm -f $(CHECKS_WORK)/slice_ports/$(subst -,_,$*).ports
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	library=$$([ $$corner = SS ] && echo WC || echo BC); \
	sdc="$$([ $$mode = func ] && echo $(CHECKS_ROOT)/constraints/scan_en_idle.sdc) $(CHECKS_ROOT)/constraints/fsr_slice_$$mode.sdc"; \
	PORT_CORNER=$$corner PORT_MODE=$$mode PORT_BLOCK=fsr_slice PORT_OUT=$(CHECKS_WORK)/slice_ports PORT_SDC="$$sdc" \
	PORT_NETLIST=$(SLICE_NETLIST) PORT_SPEF=$(call SLICE_SPEF,$$corner) \
	PORT_LIBERTY="$(call CHECKS_LIBERTY,$${library}) $(CHECKS_MACRO_LIBERTY)" \
	timeout 1800 sta -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/port_slack.tcl \
	  > $(CHECKS_WORK)/slice_ports/$*.log 2>&1; \
	grep '^port_slack:' $(CHECKS_WORK)/slice_ports/$*.log || true

FLAT_SESSIONS = SS-func SS-shift FF-func FF-shift
BUDGET_TABLE = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/budget_table.py --ports $(CHECKS_WORK)/flat \
  --slice-ports $(CHECKS_WORK)/slice_ports --budgets $(CHECKS_ROOT)/runs/budget_port_times.csv \
  --output $(CHECKS_WORK)/flat/budget_table.rst --source "$(FLAT_SOURCE)"

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS)) $(addprefix slice-port-slack-,$(FLAT_SESSIONS))
	@$(BUDGET_TABLE) || failed=1; \
	for session in $(FLAT_SESSIONS); do \
	  if [ "$$(cat $(CHECKS_WORK)/flat/$$session.status 2>/dev/null)" != 0 ] \
	     || ! grep -q '^flat_timing: PASS' $(CHECKS_WORK)/flat/$$session.log; then \
	    echo "flat_timing: FAIL in session $$session"; failed=1; \
	  fi; \
	done; exit $${failed:-0}

# Table from the sessions that already ran
budget-table:
	$(BUDGET_TABLE)

# The slice's budgets against the rule
# scripts/budget_derive.py applies the rule to the committed port times and
# fails when the slice constraints, its sign-off port entries or the
# Design specification's budget table differ from what it gives.
budgets-check:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/budget_derive.py --from runs/budget_port_times.csv --check

# Hold at the slices' inputs, read through the views and flat
# A measurement beside the checks, not one of them: scripts/view_gap.tcl
# times both sides from the same port reference pins, and view_gap.py
# writes the table. One corner and mode a session, as in sign-off.
SLICE_VIEW_LIBERTY ?= $(CHECKS_ROOT)/build/fsr_slice/views/fsr_slice_$(1).lib
VIEW_GAP_SESSION ?= FF-func
VIEW_GAP_SOURCE ?= $(FLAT_SOURCE)
view-gap:
	@corner=$(word 1,$(subst -, ,$(VIEW_GAP_SESSION))); mode=$(word 2,$(subst -, ,$(VIEW_GAP_SESSION))); \
	library=$$([ $$corner = SS ] && echo WC || echo BC); view=$$([ $$corner = SS ] && echo slow || echo fast); \
	out=$(CHECKS_WORK)/view_gap/$(VIEW_GAP_SESSION); rm -rf $$out; mkdir -p $$out; \
	sdc="$$([ $$mode = func ] && echo $(CHECKS_ROOT)/constraints/scan_en_idle.sdc) $(CHECKS_ROOT)/constraints/fsr_top_$$mode.sdc"; \
	for side in view flat; do \
	  GAP_SIDE=$$side GAP_OUT=$$out GAP_REFERENCE=$$out/reference_pins GAP_SDC="$$sdc" \
	  GAP_LIBERTY="$(call CHECKS_LIBERTY,$${library}) $(CHECKS_MACRO_LIBERTY)" \
	  GAP_VIEW_LIBERTY=$(call SLICE_VIEW_LIBERTY,$${view}) \
	  GAP_TOP_NETLIST=$(TOP_NETLIST) GAP_BLOCK_NETLIST=$(SLICE_NETLIST) \
	  GAP_TOP_SPEF=$(call TOP_SPEF,$$corner) GAP_BLOCK_SPEF=$(call SLICE_SPEF,$$corner) \
	  timeout 3600 sta -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/view_gap.tcl > $$out/$$side.log 2>&1 \
	    || { tail -n 3 $$out/$$side.log; exit 1; }; \
	  grep '^view_gap:' $$out/$$side.log; \
	done; \
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/view_gap.py --view $$out/view.pins --flat $$out/flat.pins \
	  --session "$$corner $$mode" --source "$(VIEW_GAP_SOURCE)" --output $$out/view_gap.rst

# Probe: flat timing without the delay ahead of the top's register tree
# Not a check: it shows whether the top's registers need the insertion
# delay that balancing them to the slices gives them. The sessions run as
# flat-timing's do, in a folder of their own.
insertion-probe:
	$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk flat-timing-SS-func flat-timing-FF-func \
	  CHECKS_WORK=$(CHECKS_WORK)/insertion_probe FLAT_AFTER_SDC=$(CHECKS_ROOT)/scripts/insertion_probe.tcl
	@grep -h '^flat_timing: \(PASS\|FAIL\|worst\)\|insertion_probe' $(CHECKS_WORK)/insertion_probe/flat/*.log

# Scan shift through every chain
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py --netlist $(SLICE_NETLIST) $(CHECKS_MODELS) \
	  --top fsr_slice $(SLICE_CHAINS) --liberty "$(call CHECKS_LIBERTY,WC)" \
	  --threads $(CHECKS_THREADS) --work $(CHECKS_WORK)/scan/slice

scan-shift-top:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST) \
	  $(CHECKS_MODELS) --top fsr_top $(TOP_CHAINS) --liberty "$(call CHECKS_LIBERTY,WC)" \
	  --threads $(CHECKS_THREADS) --work $(CHECKS_WORK)/scan/top

# Unknown control outputs after each reset
reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/reset_xcheck.py --design $(CHECKS_ROOT)/designs/fsr_top.json \
	  $(CHECKS_MODELS) --work $(CHECKS_WORK)/reset/rtl

reset-xcheck-netlist:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/reset_xcheck.py --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST) \
	  $(CHECKS_MODELS) --liberty "$(call CHECKS_LIBERTY,WC)" --work $(CHECKS_WORK)/reset/netlist

# Rasterizer ready rule, cycle by cycle on the RTL
ready-rule:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/ready_rule.py --design $(CHECKS_ROOT)/designs/fsr_top.json \
	  $(CHECKS_MODELS) --work $(CHECKS_WORK)/ready/rtl

# Run it on a copy of the RTL with a ready fault, where it must fail
ready-rule-cases:
	@rm -rf $(CHECKS_WORK)/cases/ready_rule && mkdir -p $(CHECKS_WORK)/cases/ready_rule
	@cp -r $(CHECKS_ROOT)/rtl $(CHECKS_WORK)/cases/ready_rule/
	@cd $(CHECKS_WORK)/cases/ready_rule && patch -s -p1 < $(CASES)/ready_rule_fault.patch
	@$(call expect_failure,$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/ready_rule.py --design $(CHECKS_ROOT)/designs/fsr_top.json \
	  --rtl $(CHECKS_WORK)/cases/ready_rule/rtl $(CHECKS_MODELS) --work $(CHECKS_WORK)/cases/ready_rule/run --seed 1,ready_rule,ready_rule: FAIL cycle)

# SLVT share and the top floorplan
vt-share:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/vt_share.py --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST)

check-top-floorplan:
	CHECK_ODB=$(TOP_PLACED_ODB) timeout 600 openroad -exit -no_init -threads 1 \
	  $(CHECKS_ROOT)/scripts/check_top_floorplan.tcl

# Spare cells of each level, on the final databases
# Each run also writes the level's spare list for the hand-off.
SLICE_FINAL_ODB ?= $(CHECKS_ROOT)/build/fsr_slice/results/asap7/fsr_slice/base/6_final.odb
TOP_FINAL_ODB ?= $(CHECKS_ROOT)/build/fsr_top/results/asap7/fsr_top/base/6_final.odb
SPARE_RUN = SPARE_MIX=$(CHECKS_ROOT)/flow/scripts/spare_mix.tcl timeout 900 openroad -exit -no_init -threads 1 \
  $(CHECKS_ROOT)/scripts/spare_check.tcl

spare-check:
	@mkdir -p $(CHECKS_WORK)/spares
	SPARE_LEVEL=fsr_slice SPARE_ODB=$(SLICE_FINAL_ODB) SPARE_LIST=$(CHECKS_WORK)/spares/fsr_slice_spares.csv $(SPARE_RUN)
	SPARE_LEVEL=fsr_top SPARE_ODB=$(TOP_FINAL_ODB) SPARE_LIST=$(CHECKS_WORK)/spares/fsr_top_spares.csv $(SPARE_RUN)

# The spare list of the integration notes, from the last spare check
SPARE_SOURCE ?= the last build
spare-list:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/spare_list.py --mix $(CHECKS_ROOT)/flow/scripts/spare_mix.tcl \
	  --level fsr_slice=$(CHECKS_WORK)/spares/fsr_slice_spares.csv --level fsr_top=$(CHECKS_WORK)/spares/fsr_top_spares.csv \
	  --source "$(SPARE_SOURCE)" --output $(CHECKS_ROOT)/doc/spare_cells.rst

# The spare check on the placed slice, and on a copy with half its groups gone
spare-check-cases:
	@mkdir -p $(CHECKS_WORK)/cases
	SPARE_LEVEL=fsr_slice SPARE_ODB=$(PLACED_SLICE_ODB) $(SPARE_RUN)
	CASE_ODB=$(PLACED_SLICE_ODB) CASE_OUT=$(CHECKS_WORK)/cases/spare_case.odb \
	  timeout 600 openroad -exit -no_init -threads 1 $(CHECKS_ROOT)/scripts/spare_case.tcl
	@$(call expect_failure,SPARE_LEVEL=fsr_slice SPARE_ODB=$(CHECKS_WORK)/cases/spare_case.odb $(SPARE_RUN),spare_check,FAIL fsr_slice: share)

# Netlists and estimated parasitics from placed databases
# These let the checks run before the final views exist. Use them with
# FLAT_STAGE=placed, since the clocks are not built yet, and give the same
# SPEF for both corners.
PLACED_SLICE_ODB ?= $(CHECKS_ROOT)/build/fsr_slice/results/asap7/fsr_slice/base/3_place.odb
PLACED_SLICE_LIBERTY ?= $(CHECKS_MACRO_LIBERTY)
PLACED_TOP_LIBERTY ?= $(CHECKS_ROOT)/build/fsr_slice/views/fsr_slice_slow.lib

checks-placed-views:
	@mkdir -p $(CHECKS_WORK)/placed
	printf '%s\n' 'foreach path $$::env(EXPORT_LIBERTY) { read_liberty $$path }' 'read_db $$::env(EXPORT_ODB)' \
	  'source $$::env(FLOW_HOME)/platforms/asap7/setRC.tcl' \
	  'estimate_parasitics -placement -spef_file $$::env(EXPORT_SPEF)' 'write_verilog $$::env(EXPORT_NETLIST)' \
	  > $(CHECKS_WORK)/placed/export.tcl
	for level in slice top; do \
	  if [ $$level = slice ]; then odb=$(PLACED_SLICE_ODB); extra="$(PLACED_SLICE_LIBERTY)"; name=fsr_slice; \
	  else odb=$(TOP_PLACED_ODB); extra="$(PLACED_TOP_LIBERTY)"; name=fsr_top; fi; \
	  FLOW_HOME=$(FLOW_HOME) EXPORT_LIBERTY="$(call CHECKS_LIBERTY,WC) $$extra" EXPORT_ODB=$$odb \
	  EXPORT_SPEF=$(CHECKS_WORK)/placed/$$name.spef EXPORT_NETLIST=$(CHECKS_WORK)/placed/$$name.v \
	  timeout 1200 openroad -exit -no_init -threads 1 $(CHECKS_WORK)/placed/export.tcl \
	    > $(CHECKS_WORK)/placed/export_$$level.log 2>&1 || exit 1; \
	done

# Each check on its bad input, where it must fail with the finding named
# A failure for any other reason, such as a missing tool, fails the case.
CASES = $(CHECKS_ROOT)/tests/cases
expect_failure = if $(1) > $(CHECKS_WORK)/cases/$(2).log 2>&1; then \
  echo "$(2): passed on a bad input"; exit 1; \
  elif ! grep -q -e '$(3)' $(CHECKS_WORK)/cases/$(2).log; then \
  tail -n 4 $(CHECKS_WORK)/cases/$(2).log; echo "$(2): failed without the finding '$(3)'"; exit 1; \
  else grep -e '$(3)' $(CHECKS_WORK)/cases/$(2).log; echo "$(2): failed as expected"; fi

checks-cases:
	@mkdir -p $(CHECKS_WORK)/cases
	@$(call expect_failure,FLAT_CORNER=SS FLAT_MODE=func FLAT_STAGE=final FLAT_ROOT=$(CHECKS_ROOT) \
	  FLAT_TOP=case_top FLAT_BLOCK=case_slice FLAT_COPIES=2 FLAT_SDC=$(CASES)/flat_timing_case.sdc FLAT_OUT=$(CHECKS_WORK)/cases/flat \
	  FLAT_TOP_NETLIST=$(CASES)/flat_timing_top.v FLAT_BLOCK_NETLIST=$(CASES)/flat_timing_slice.v \
	  FLAT_TOP_SPEF=$(CASES)/flat_timing_top.spef FLAT_BLOCK_SPEF=$(CASES)/flat_timing_slice.spef \
	  FLAT_LIBERTY="$(call CHECKS_LIBERTY,WC)" FLAT_MACRO_LIBERTY="$(CHECKS_MACRO_LIBERTY)" \
	  timeout 600 sta -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl,flat_timing,FAIL SS func: setup -)
	@$(call expect_failure,$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/budget_table.py \
	  --ports $(CASES)/budget_table --slice-ports $(CASES)/budget_table/slice \
	  --budgets $(CHECKS_ROOT)/runs/budget_port_times.csv \
	  --output $(CHECKS_WORK)/cases/budget_table.rst --source "a bad input",budget_table,miss: func setup u_slice_sw/wb_in)
	@$(call expect_failure,cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/budget_derive.py --from runs/budget_port_times.csv \
	  --check --func-sdc $(CASES)/budget_stale_func.sdc,budget_derive,not what the rule gives: $(CASES)/budget_stale_func.sdc)
	@$(call expect_failure,$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py \
	  --netlist $(CASES)/scan_shift_slice.v --top fsr_slice $(SLICE_CHAINS) \
	  --liberty "$(call CHECKS_LIBERTY,WC)" --threads $(CHECKS_THREADS) --work $(CHECKS_WORK)/cases/scan,scan_shift,chain  5: FAIL pattern seen after 2 shifts with inversion)
	@$(call expect_failure,$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/reset_xcheck.py \
	  --design $(CASES)/reset_xcheck_design.json --work $(CHECKS_WORK)/cases/reset,reset_xcheck,wave_valid unknown in)
	@$(call expect_failure,$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/vt_share.py \
	  --netlist $(CASES)/vt_share_top.v,vt_share,fsr_slice .* 75.0% FAIL)
	@$(call expect_failure,CHECK_DEF=$(CASES)/top_floorplan.def \
	  CHECK_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(CASES)/top_floorplan_slice.lef" \
	  timeout 600 openroad -exit -no_init -threads 1 $(CHECKS_ROOT)/scripts/check_top_floorplan.tcl,check_top_floorplan,u_slice_nw at .* MX$(CHECKS_COMMA) MY expected)
