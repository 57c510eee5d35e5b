# Top flow targets

FLOW_HOME ?= /opt/orfs/flow
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

TOP_CONFIG = $(TOP_ROOT)/flow/top/config.mk
TOP_WORK ?= $(TOP_ROOT)/build/fsr_top
TOP_CORES ?= 8
TOP_RESULTS = $(TOP_WORK)/results/asap7/fsr_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/fsr_top/base

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so
# only the command line wins.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_FLOW = OMP_NUM_THREADS=$(TOP_CORES) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-placed-report top-ir top-early top-cts top-route \
  top-final top-eco top-eco-recover top-eco-last top-routed-report top-clean

top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

# Stop after placement
top-place:
	$(TOP_FLOW) $(TOP_RESULTS)/3_place.odb

# Time the placed top at both corners and save a picture of it
top-placed-report: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/placed_report.tcl
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_PNG=$(TOP_WORK)/fsr_top_placed.png IMAGE_WIDTH=700 \
	  openroad -exit -no_init -threads 1 $(TOP_ROOT)/flow/top/top_image.tcl

# Static drop of the top grid from the bump pads
# Each slice draws the power of its own sign-off run.
TOP_SLICE_REPORT ?= $(TOP_ROOT)/build/signoff/fsr_slice/report.json
top-ir: top-place
	FSR_SLICE_MW=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(TOP_SLICE_REPORT)) $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/grid_drop.tcl RUN_LOG_NAME_STEM=3_grid_drop

# Check the constraints on the placed top
top-early: top-place
	cd $(TOP_ROOT) && signoff run signoff/fsr_top.toml -j $(TOP_CORES) --early $(TOP_RESULTS)/3_place.odb \
	  --out build/signoff/fsr_top.early

# Clock tree with setup repair, then hold repair at the fast corner alone
# The hold buffers are offered there though setup at SS can't be seen, and
# the rounds at SS give back those that setup can't take.
TOP_HOLD_DONE = $(TOP_RESULTS)/4_2_hold.done
top-cts:
	$(TOP_FLOW) $(TOP_RESULTS)/4_1_cts.odb
	if [ ! -e $(TOP_HOLD_DONE) ] || [ $(TOP_RESULTS)/4_1_cts.odb -nt $(TOP_HOLD_DONE) ]; then \
	  FSR_HOLD_CELLS_AT_FF=1 $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/hold_repair.tcl \
	    RUN_LOG_NAME_STEM=4_2_hold CORNERS=fast \
	  && touch $(TOP_HOLD_DONE); \
	else echo "top-cts: hold repair is up to date"; fi

# Global and detailed routing, then fill
top-route: top-cts
	$(TOP_FLOW) route

# Final report and the GDS merged with the slice layout
top-final: top-route
	$(TOP_FLOW) finish

# Repair rounds on the routed top
# The flow's filled database is kept as 6_1_fill_routed.odb and every run
# starts from it again. Each round loads one corner and one mode, times the
# routed wires as extracted in a session before it (FSR_ECO_SPEF), and is
# routed once; a round that changes nothing is not routed.
#   1. SS, functional: output ports over 280 ps of slew get a buffer half
#      way along their wire; the slice trunks are measured on the extracted
#      wires and padded; then slew, capacitance and fanout with a margin of
#      20% below the limits, and setup.
#   2. FF, functional with test_mode free: hold with a 10 ps margin.
#   3. FF and 4. SS, shift: hold and removal with a 10 and a 5 ps margin.
#      The shift mode times the reset ports into the synchronizers and the
#      AXI ports against clk, which the functional mode does not.
#   5. SS, functional: hold with a 5 ps margin, then slew, capacitance and
#      fanout once more, and setup, so that the slow limits are judged last.
#   The setup repairs of rounds 1 and 5 remove no buffer. Removing one on
#   the routed top stopped the resizer: in round 5 with a segmentation
#   fault, and in round 1 of the top with spare cells with GRT-0013 (a net
#   missing from the global router's structures when two were merged).
#   Then slack is recovered at SS, and functional hold at FF padded again
#   (top-eco-recover).
#   6. SS, shift: output ports over 280 ps as in round 1, slew,
#      capacitance and fanout on the extracted wires, then
#      hold and removal again with a 10 ps margin, since the setup repair of
#      round 5 can speed up a shift-mode hold path. A trial build missed one
#      AXI input by 0.25 ps after it, where this round's extraction read
#      +5.2 ps. The recovery round times the nets it changes on placement
#      estimates, and after the same round a development slice read 5 pins
#      over the slew limit on its routed wires.
# Output ports over 280 ps at SS on the extracted wires (limit 320) get a
# buffer half way along their wire, in the first round and in the last
# (flow/scripts/port_slews.tcl): repair_design left four scan_out ports of
# the release 1.5 run's top at up to 408 ps, each 180 um of M5 from its
# driver.
TOP_PORT_SLEW = FSR_ECO_PORT_SLEW=280 FSR_ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_R
TOP_ECO = $(TOP_ROOT)/flow/scripts/eco_round.sh $(TOP_WORK)/logs/asap7/fsr_top/base \
  $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco_timing.tcl
TOP_EXTRACT = $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/extract_spef.tcl
top-eco: top-final
	[ $(TOP_RESULTS)/6_1_fill_routed.odb -nt $(TOP_RESULTS)/5_route.odb ] || \
	  cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_routed.odb
	cp $(TOP_RESULTS)/6_1_fill_routed.odb $(TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_ROOT)/constraints/fsr_top_shift.sdc $(TOP_RESULTS)/6_eco_shift.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/trunk_measure.tcl RUN_LOG_NAME_STEM=6_trunks CORNERS=slow
	FSR_ECO_REPAIR="ports trunks design setup" FSR_ECO_SDC=6_1_fill.sdc FSR_ECO_SPEF=6_trunks.spef FSR_ECO_SLEW_MARGIN=20 \
	  $(TOP_PORT_SLEW) FSR_ECO_SETUP_MARGIN=20 FSR_ECO_TRUNKS_TCL=$(TOP_ROOT)/flow/top/trunk_balance.tcl \
	  FSR_ECO_SETUP_ARGS=-skip_buffer_removal $(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_1 CORNERS=slow
	FSR_EXTRACT_SPEF=6_eco_2.spef $(TOP_EXTRACT) RUN_LOG_NAME_STEM=6_eco_2_extract CORNERS=fast
	FSR_ECO_REPAIR=hold FSR_ECO_SDC=6_1_fill.sdc FSR_ECO_SPEF=6_eco_2.spef FSR_ECO_HOLD_MARGIN=10 \
	  FSR_ECO_FREE_PORTS=test_mode $(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_2 CORNERS=fast
	FSR_EXTRACT_SPEF=6_eco_3.spef $(TOP_EXTRACT) RUN_LOG_NAME_STEM=6_eco_3_extract CORNERS=fast
	FSR_ECO_REPAIR=hold FSR_ECO_SDC=6_eco_shift.sdc FSR_ECO_SPEF=6_eco_3.spef FSR_ECO_HOLD_MARGIN=10 \
	  $(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_3 CORNERS=fast
	FSR_EXTRACT_SPEF=6_eco_4.spef $(TOP_EXTRACT) RUN_LOG_NAME_STEM=6_eco_4_extract CORNERS=slow
	FSR_ECO_REPAIR=hold FSR_ECO_SDC=6_eco_shift.sdc FSR_ECO_SPEF=6_eco_4.spef FSR_ECO_HOLD_MARGIN=5 \
	  $(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_4 CORNERS=slow
	FSR_EXTRACT_SPEF=6_eco_5.spef $(TOP_EXTRACT) RUN_LOG_NAME_STEM=6_eco_5_extract CORNERS=slow
	FSR_ECO_REPAIR="hold design setup" FSR_ECO_SDC=6_1_fill.sdc FSR_ECO_SPEF=6_eco_5.spef FSR_ECO_HOLD_MARGIN=5 \
	  FSR_ECO_SLEW_MARGIN=20 FSR_ECO_SETUP_MARGIN=20 FSR_ECO_FREE_PORTS=test_mode \
	  FSR_ECO_SETUP_ARGS=-skip_buffer_removal $(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_5 CORNERS=slow
	$(MAKE) --no-print-directory top-eco-recover
	$(MAKE) --no-print-directory top-eco-last

# Slack recovery at SS, then functional hold at FF once more
# Recovery keeps TOP_RECOVER_GUARD ps of setup slack on each path that it
# slows (flow/scripts/recover_slack.tcl), 5 ps above the floor of the top's
# sign-off setup slack at SS. The resizer's recovery does not keep the slew
# limit (a trial slice had 980 pins over it after it), and the slew repair
# after it added 79 buffers and 13 um2 at the release 1.5 run's top, so the
# drivers of pins over the limit, and the drivers ahead of them, get their
# masters from before the recovery back (FSR_RECOVER_SLEW_UNDO; on a copy of
# the routed top, 10 cells took 235 pins back under the limit). Slew,
# capacitance and fanout are then mended, and setup to the guard band. It slows
# cells, which can also speed up a hold path where a smaller cell loads its
# driver less, so functional hold at FF is padded again before the last
# round.
TOP_RECOVER_GUARD ?= 25
top-eco-recover:
	FSR_EXTRACT_SPEF=6_eco_recover.spef $(TOP_EXTRACT) RUN_LOG_NAME_STEM=6_eco_recover_extract CORNERS=slow
	FSR_ECO_REPAIR="recover design setup" FSR_ECO_SDC=6_1_fill.sdc FSR_ECO_SPEF=6_eco_recover.spef FSR_RECOVER_SLEW_UNDO=1 \
	  FSR_ECO_RECOVER_GUARD=$(TOP_RECOVER_GUARD) FSR_ECO_SLEW_MARGIN=20 FSR_ECO_SETUP_MARGIN=$(TOP_RECOVER_GUARD) \
	  FSR_ECO_SETUP_ARGS=-skip_buffer_removal FSR_ECO_FREE_PORTS=test_mode \
	  $(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_recover CORNERS=slow
	FSR_EXTRACT_SPEF=6_eco_recover_hold.spef $(TOP_EXTRACT) RUN_LOG_NAME_STEM=6_eco_recover_hold_extract CORNERS=fast
	FSR_ECO_REPAIR=hold FSR_ECO_SDC=6_1_fill.sdc FSR_ECO_SPEF=6_eco_recover_hold.spef FSR_ECO_HOLD_MARGIN=10 \
	  FSR_ECO_FREE_PORTS=test_mode $(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_recover_hold CORNERS=fast

# The last round, then the final report and GDS
top-eco-last:
	cp $(TOP_ROOT)/constraints/fsr_top_shift.sdc $(TOP_RESULTS)/6_eco_shift.sdc
	FSR_EXTRACT_SPEF=6_eco_6.spef $(TOP_EXTRACT) RUN_LOG_NAME_STEM=6_eco_6_extract CORNERS=slow
	FSR_ECO_REPAIR="ports design hold" FSR_ECO_SDC=6_eco_shift.sdc FSR_ECO_SPEF=6_eco_6.spef FSR_ECO_SLEW_MARGIN=20 \
	  $(TOP_PORT_SLEW) FSR_ECO_HOLD_MARGIN=10 $(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_6 CORNERS=slow
	$(TOP_FLOW) do-6_report do-gds

# Time the routed top and save a picture of it
top-routed-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/routed_report.tcl
	IMAGE_ODB=$(TOP_RESULTS)/6_final.odb IMAGE_PNG=$(TOP_WORK)/fsr_top_routed.png IMAGE_WIDTH=700 \
	  openroad -exit -no_init -threads 1 $(TOP_ROOT)/flow/top/top_image.tcl

# Run any other flow target, such as top-flow-clean_cts
top-flow-%:
	$(TOP_FLOW) $*

top-clean:
	rm -rf $(TOP_WORK)
