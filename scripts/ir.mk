# Worst static drop points of a sign-off run

IR_RUN ?= $(SLICE_OUT)
IR_ODB ?= $(IR_RUN)/layout/final.odb
IR_WORK ?= $(CHECKS_WORK)/ir
IR_RADIUS ?= 3.0
IR_DEAD_END ?= 2.0
IR_WORST_POINT = IR_RADIUS=$(IR_RADIUS) IR_DEAD_END=$(IR_DEAD_END) \
  timeout 900 openroad -no_splash -no_init -threads 1 -exit $(CHECKS_ROOT)/scripts/ir_worst_point.tcl

.PHONY: ir-worst-point ir-worst-point-cases

# Rails, loads and feeds at the worst VSS and VDD points
# IR_RUN is a sign-off run folder, and IR_ODB the database that its ir check
# read, which is the run's own layout copy unless given.
ir-worst-point:
	@mkdir -p $(IR_WORK)
	@IR_RUN=$(IR_RUN) IR_ODB=$(IR_ODB) IR_OUT=$(IR_WORK)/worst_point.txt $(IR_WORST_POINT) \
	  > $(IR_WORK)/worst_point.log 2>&1; status=$$?; \
	grep '^ir_worst_point:' $(IR_WORK)/worst_point.log; exit $$status

# A voltage file with a line in other units
ir-worst-point-cases:
	@mkdir -p $(CHECKS_WORK)/cases
	@$(call expect_failure,IR_RUN=$(CASES)/ir_worst_point_bad IR_ODB=$(CASES)/ir_worst_point_bad/none.odb \
	  $(IR_WORST_POINT),ir_worst_point,VSS.voltage.csv line 4 not parsed)
