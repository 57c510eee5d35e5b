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

.PHONY: slice-synth slice-floorplan slice-place slice-check-floorplan slice-place-report \
  slice-redo-place slice-cts slice-redo-cts slice-grt slice-route slice-final slice-eco slice-eco-recover slice-views slice-images slice-routed-image slice-stage-report slice-clean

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

# Clock tree, with timing repair in the POST_CTS_TCL hook
slice-cts:
	$(SLICE_FLOW) cts

# Run one stage again from the saved database of the stage before it
slice-redo-place:
	$(SLICE_FLOW) clean_place
	$(SLICE_FLOW) place

slice-redo-cts:
	$(SLICE_FLOW) clean_cts
	$(SLICE_FLOW) cts

slice-grt:
	$(SLICE_FLOW) grt

# Detailed route, antenna repair and fill cells
slice-route:
	$(SLICE_FLOW) route

# Metal fill, final report and GDS
slice-final:
	$(SLICE_FLOW) finish

# Routing repair on the filled database
# The flow's filled database is kept as 6_1_fill_routed.odb. The repair
# writes 6_1_fill.odb again, and the final report and GDS follow from it.
# The routing repair keeps the gaps beside the macros' unused pins free
# (flow/scripts/eco_route.tcl) and fails with markers left. It and the two
# setup rounds that follow are each routed again where the router finds a
# pin without an access point (flow/scripts/eco_round.sh). The routed scan_en net came out about 14 ps
# slower than its global route, where the flow's last repair ran, and
# each round loses about as much again when its new wires are routed.
# A last round on the extracted wires, with both corners loaded, mends
# slew and hold: on the rebudgeted slice the second setup round had sped up
# the hold buffers behind scan_in (to SLVT), which then missed FF hold by
# 14.7 ps at sign-off, and one net of 83 loads read 0.333 ns of slew at FF
# (at most 0.32). Its hold repair keeps setup met at SS.
SLICE_ECO_MARKERS ?= $(SLICE_WORK)/reports/asap7/fsr_slice/base/5_route_drc.rpt
SLICE_ECO_ROUND = $(FSR_ROOT)/flow/scripts/eco_round.sh $(SLICE_WORK)/logs/asap7/fsr_slice/base \
  FSR_ECO_SDC=6_1_fill.sdc $(SLICE_FLOW) run RUN_SCRIPT=$(FSR_ROOT)/flow/scripts/eco_timing.tcl
slice-eco: slice-final
	[ $(SLICE_RESULTS)/6_1_fill_routed.odb -nt $(SLICE_RESULTS)/5_route.odb ] || \
	  cp $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_RESULTS)/6_1_fill_routed.odb
	$(FSR_ROOT)/flow/scripts/eco_round.sh $(SLICE_WORK)/logs/asap7/fsr_slice/base \
	  FSR_ECO_MARKERS=$(SLICE_ECO_MARKERS) $(SLICE_FLOW) run \
	  RUN_SCRIPT=$(FSR_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	FSR_ECO_REPAIR=setup FSR_ECO_SETUP_MARGIN=20 $(SLICE_ECO_ROUND) RUN_LOG_NAME_STEM=6_eco_setup
	FSR_ECO_REPAIR=setup FSR_ECO_SETUP_MARGIN=40 $(SLICE_ECO_ROUND) RUN_LOG_NAME_STEM=6_eco_setup2
	FSR_EXTRACT_SPEF=6_eco_hold.spef $(SLICE_FLOW) run RUN_SCRIPT=$(FSR_ROOT)/flow/scripts/extract_spef.tcl \
	  RUN_LOG_NAME_STEM=6_eco_hold_extract
	FSR_ECO_REPAIR="design hold" FSR_ECO_SPEF=6_eco_hold.spef FSR_ECO_SLEW_MARGIN=10 FSR_ECO_HOLD_MARGIN=5 \
	  FSR_ECO_HOLD_SETUP_KEEP=$(SLICE_ECO_SETUP_KEEP) $(SLICE_ECO_ROUND) RUN_LOG_NAME_STEM=6_eco_hold
	$(MAKE) --no-print-directory slice-eco-recover

# Slack recovery on the extracted wires, then slew, setup and hold
# Recovery keeps SLICE_RECOVER_GUARD ps of setup slack on each path that
# it slows (flow/scripts/recover_slack.tcl), 5 ps above the floor of the
# slice's sign-off setup slack at SS, for the nets that are routed again.
# The resizer's recovery does not keep the slew limit: on a trial slice it
# left 980 pins over it (worst 651 ps at SS), and the slew repair after it
# put 20.1 um2 of buffers back in the release 1.5 run. The drivers of pins
# over the limit, and the drivers ahead of them, therefore get their masters
# from before the recovery back (FSR_RECOVER_SLEW_UNDO), and slew is then
# mended, then setup to the guard band, then hold. The hold cells of the routed
# rounds keep SLICE_ECO_SETUP_KEEP ps of setup slack where they can.
# The nets that the recovery round changes are timed on placement
# estimates, and a development slice then read 5 pins over the slew limit
# at sign-off (355 ps at most, against 320). A last round on the extracted
# wires mends slew and hold once more. A guard round on the wires extracted
# after it repairs setup to the guard band: the recovery and the last round
# route again the nets that they change, and the second release 1.5 run's
# slice came out at +16.6 ps at SS, under the +20 ps floor, where this
# round, tried on a copy of that slice, took it to +26.7 ps with 7 cells
# resized.
SLICE_RECOVER_GUARD ?= 25
SLICE_ECO_SETUP_KEEP ?= 25
slice-eco-recover:
	FSR_EXTRACT_SPEF=6_eco_recover.spef $(SLICE_FLOW) run RUN_SCRIPT=$(FSR_ROOT)/flow/scripts/extract_spef.tcl \
	  RUN_LOG_NAME_STEM=6_eco_recover_extract
	FSR_ECO_REPAIR="recover design setup hold" FSR_ECO_SPEF=6_eco_recover.spef FSR_RECOVER_SLEW_UNDO=1 \
	  FSR_ECO_RECOVER_GUARD=$(SLICE_RECOVER_GUARD) FSR_ECO_SLEW_MARGIN=10 FSR_ECO_SETUP_MARGIN=$(SLICE_RECOVER_GUARD) \
	  FSR_ECO_HOLD_MARGIN=5 FSR_ECO_HOLD_SETUP_KEEP=$(SLICE_ECO_SETUP_KEEP) $(SLICE_ECO_ROUND) RUN_LOG_NAME_STEM=6_eco_recover
	FSR_EXTRACT_SPEF=6_eco_last.spef $(SLICE_FLOW) run RUN_SCRIPT=$(FSR_ROOT)/flow/scripts/extract_spef.tcl \
	  RUN_LOG_NAME_STEM=6_eco_last_extract
	FSR_ECO_REPAIR="design hold" FSR_ECO_SPEF=6_eco_last.spef FSR_ECO_SLEW_MARGIN=10 FSR_ECO_HOLD_MARGIN=5 \
	  FSR_ECO_HOLD_SETUP_KEEP=$(SLICE_ECO_SETUP_KEEP) $(SLICE_ECO_ROUND) RUN_LOG_NAME_STEM=6_eco_last
	FSR_EXTRACT_SPEF=6_eco_guard.spef $(SLICE_FLOW) run RUN_SCRIPT=$(FSR_ROOT)/flow/scripts/extract_spef.tcl \
	  RUN_LOG_NAME_STEM=6_eco_guard_extract
	FSR_ECO_REPAIR="design setup hold" FSR_ECO_SPEF=6_eco_guard.spef FSR_ECO_SLEW_MARGIN=10 \
	  FSR_ECO_SETUP_MARGIN=$(SLICE_RECOVER_GUARD) FSR_ECO_HOLD_MARGIN=5 FSR_ECO_HOLD_SETUP_KEEP=$(SLICE_ECO_SETUP_KEEP) \
	  $(SLICE_ECO_ROUND) RUN_LOG_NAME_STEM=6_eco_guard
	$(SLICE_FLOW) do-6_report do-gds

# Timing views and abstract for the top
# The views are written from a copy of the functional SDC without port
# drivers and without the loads on inputs: write_timing_model folds an
# input's set_load into its pin capacitance (5.7 fF on quad_data[1], whose
# own load is 0.7 fF), and the top, whose wires are extracted, would then
# see its drivers slower than they are and hold met where flat timing
# misses it. The loads on outputs are kept: the views' output arcs are
# tables over the load.
# Each corner has a session of its own. SLICE_VIEW_STAGE picks the database,
# 3_place for the early views and 6_final for the hand-off.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEWS = $(SLICE_WORK)/views

# Clock slew at the slices' clk pins, in ps, that each view takes
# A view otherwise takes an ideal edge at clk. These are the worst slews
# at the four slice clk pins of the top, whose last trunk buffer is the
# same BUFx4 pad at every build: SS and FF as the release 1.0 run's routed
# top gave them on its extracted wires (48.8 to 49.3 ps and about 26 ps),
# TT on the placement estimate after the tree (33.2 to 33.7 ps).
SLICE_VIEW_CLOCK_SLEW_slow = 49
SLICE_VIEW_CLOCK_SLEW_typical = 34
SLICE_VIEW_CLOCK_SLEW_fast = 26
slice-views:
	rm -rf $(SLICE_VIEWS).new
	mkdir -p $(SLICE_VIEWS).new $(SLICE_VIEWS)
	sed -e '/set_driving_cell/d' -e '/^set_load .*all_inputs/d' -e '/^set_load .*wb_in/s/wb_in\[\*\] //' \
	  $(FSR_ROOT)/constraints/fsr_slice_func.sdc > $(SLICE_VIEWS).new/fsr_slice_views.sdc
	! grep -n 'set_driving_cell\|set_load.*\(all_inputs\|wb_in\)' $(SLICE_VIEWS).new/fsr_slice_views.sdc
	for corner in slow typical fast; do \
	  FSR_VIEW_CORNER=$$corner FSR_VIEW_ODB=$(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb \
	  FSR_VIEW_SDC=$(SLICE_VIEWS).new/fsr_slice_views.sdc FSR_VIEW_DIR=$(SLICE_VIEWS).new \
	  FSR_VIEW_CLOCK_SLEW=$$(case $$corner in slow) echo $(SLICE_VIEW_CLOCK_SLEW_slow);; \
	    typical) echo $(SLICE_VIEW_CLOCK_SLEW_typical);; fast) echo $(SLICE_VIEW_CLOCK_SLEW_fast);; esac) \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(FSR_ROOT)/flow/scripts/slice_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	mv -f $(SLICE_VIEWS).new/* $(SLICE_VIEWS)/
	rmdir $(SLICE_VIEWS).new

# Pictures of the placed and the routed slice
slice-images:
	IMAGE_ODB=$(SLICE_RESULTS)/3_place.odb IMAGE_PNG=$(SLICE_WORK)/fsr_slice_placed.png IMAGE_WIDTH=600 \
	  openroad -exit -no_init -threads 1 $(FSR_ROOT)/flow/scripts/slice_image.tcl
	$(PYTHON_EXE) $(FSR_ROOT)/flow/scripts/slice_gds_image.py $(SLICE_RESULTS)/6_final.gds \
	  $(SLICE_WORK)/fsr_slice_routed.png 600

# Routed slice with its memories, cells, writeback band and upper wires
slice-routed-image:
	IMAGE_ODB=$(SLICE_RESULTS)/6_final.odb IMAGE_PNG=$(SLICE_WORK)/fsr_slice_routed.png IMAGE_WIDTH=700 \
	  openroad -exit -no_init -threads 1 $(FSR_ROOT)/flow/scripts/slice_routed_image.tcl

# Timing, clock arrival and area of one stage's database
SLICE_REPORT_STAGE ?= 4_cts
slice-stage-report:
	$(SLICE_FLOW) vars
	cd $(FLOW_HOME) && FLOW_HOME=$(FLOW_HOME) TIMING_VARS=$(SLICE_WORK)/objects/asap7/fsr_slice/base/vars.tcl \
	  TIMING_ODB=$(SLICE_RESULTS)/$(SLICE_REPORT_STAGE).odb TIMING_PATHS=10 \
	  openroad -exit -no_init -threads $(SLICE_CORES) $(FSR_ROOT)/flow/scripts/stage_timing.tcl \
	  > $(SLICE_WORK)/$(SLICE_REPORT_STAGE)_timing.txt

slice-clean:
	rm -rf $(SLICE_WORK)
