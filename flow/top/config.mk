# Sorter top flow settings

FSR_HOME ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FSR_SCRIPTS = $(FSR_HOME)/flow/scripts
FSR_TOP = $(FSR_HOME)/flow/top

export DESIGN_NAME = fsr_top
export DESIGN_NICKNAME = fsr_top
export PLATFORM = asap7

# Sources
# The slice is a black box: its Liberty view gives the ports, so its RTL
# stays out of the list.
export VERILOG_FILES ?= $(addprefix $(FSR_HOME)/rtl/, \
  fsr_pkg.sv fsr_clock_gate.sv fsr_reset_sync.sv) \
  $(sort $(filter-out %/fsr_reset_sync.sv, $(wildcard $(FSR_HOME)/rtl/fsr_top.sv \
  $(FSR_HOME)/rtl/fsr_splitter.sv $(FSR_HOME)/rtl/fsr_quad_fifo.sv \
  $(FSR_HOME)/rtl/fsr_axi_*.sv $(FSR_HOME)/rtl/fsr_counters.sv \
  $(FSR_HOME)/rtl/fsr_reset_*.sv)))
export SDC_FILE = $(FSR_HOME)/constraints/fsr_top_func.sdc
export FSR_SDC_FILE = $(SDC_FILE)

# Slice abstract
FSR_SLICE_VIEWS ?= $(FSR_HOME)/build/fsr_slice/views
export FSR_SLICE_LEF = $(FSR_SLICE_VIEWS)/fsr_slice.lef
export ADDITIONAL_LEFS = $(FSR_SLICE_LEF)
export ADDITIONAL_LIBS = $(FSR_SLICE_VIEWS)/fsr_slice_slow.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FSR_SLICE_VIEWS)/fsr_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FSR_SLICE_VIEWS)/fsr_slice_fast.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# Floorplan
# From west to east: edge strip, west column, spine, east column, edge
# strip. From south to north: edge strip, south slice, channel, north
# slice, edge strip. The edge strips hold the port buffers.
export FSR_SPINE = 30.24
export FSR_CHANNEL = 5.4
export FSR_EDGE = 5.4
FSR_SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(FSR_SLICE_LEF) 2>/dev/null)
FSR_DIE := $(shell echo $(FSR_SLICE_SIZE) | awk '{ \
  printf "%.3f %.3f", 2 * $(FSR_EDGE) + 2 * $$1 + $(FSR_SPINE), 2 * $(FSR_EDGE) + 2 * $$2 + $(FSR_CHANNEL) }')
export DIE_AREA = 0 0 $(FSR_DIE)
export CORE_AREA = 1.08 1.08 $(shell echo $(FSR_DIE) | awk '{ printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08 }')
export POST_FLOORPLAN_TCL = $(FSR_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FSR_TOP)/slices.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FSR_TOP)/pdn.tcl
export POST_PDN_TCL = $(FSR_TOP)/bumps.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL ?= $(FSR_SCRIPTS)/scan_stitch.tcl
export FSR_SCAN_CHAINS = 8
export FSR_SCAN_FIRST_PORT = 32
export FSR_SCAN_CHAIN_LIMIT = 500
export PRE_IO_PLACEMENT_TCL = $(FSR_TOP)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.55
export POST_RESIZE_TCL = $(FSR_TOP)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FSR_SCRIPTS)/spare_cells.tcl

# Spare cells
# As at the slice, and points along the spine's centre line are served
# too, where the south slices' inputs run. The port buffers along the die's
# edges are left out: groups beside them took the register tree around the
# die (average sink wire 234 um against 84), and global routing overflowed.
# A gap of 4 um beside each slice keeps the lanes of the slice clock trunks
# free. The spare flops are left unclocked here and hung on those trunks
# after the tree (flow/top/spare_clocks.tcl): on the register tree, spare
# flops along the whole spine stretched it (average sink wire 185 um against
# 84) and the hold repair after it put in 4,292 buffers against 1,577.
# A group more than FSR_SPARE_CLOCK_REACH um from every trunk or leaf pin
# is reached through clock buffers at that pitch: a 92 um branch gave 99 ps
# of clock slew at the typical corner, and branches up to 69 um stayed
# inside the limit of 60.
export FSR_SPARE_RADIUS = 28
export FSR_SPARE_MIN_SHARE = 0.013
export FSR_SPARE_MAX_SHARE = 0.022
export FSR_SPARE_CLOCK =
export FSR_SPARE_MACRO_GAP = 4.0
export FSR_SPARE_SPINE = 1
export FSR_SPARE_SKIP_PORT_BUFFERS = 1
export FSR_SPARE_CLOCK_REACH = 30
export FSR_SPARE_CLOCK_SPUR_CELL = BUFx4f_ASAP7_75t_L

# Repair slew to 20% inside the limit
# Estimated wires at the top ran short of the routed ones, and the first
# routed top had 46 pins over 320 ps at the slow corner.
export SLEW_MARGIN = 20

# Clock tree
# Margins are in ps, the unit of the SDC.
export PRE_CTS_TCL = $(FSR_TOP)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FSR_TOP)/post_cts.tcl
# A register farther than this from its leaf buffer moves to the nearest
# leaf (flow/top/clock_sinks.tcl), in um. A leaf's own cluster spans about
# 10 um in the spine.
export FSR_CLOCK_SINK_REACH = 30
export HOLD_SLACK_MARGIN = 15
# Setup slack that HB4xp67 may not take (flow/scripts/hold_cells.tcl)
# The top's hold repair times the fast corner alone, so the other hold
# cells keep no setup slack there.
export FSR_HOLD_SETUP_MARGIN = 40
export FSR_HOLD_SETUP_KEEP = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FSR_TOP)/global_route_setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_DETAIL_ROUTE_TCL = $(FSR_TOP)/route_rules.tcl
export DETAILED_ROUTE_END_ITERATION = 24

# Layout
# The slice GDS holds the SRAMs only as empty cells, as the kit has no
# layout for them.
FSR_SLICE_GDS ?= $(FSR_HOME)/build/fsr_slice/results/asap7/fsr_slice/base/6_final.gds
export ADDITIONAL_GDS = $(FSR_SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Reports
export PRE_FINAL_REPORT_TCL = $(FSR_TOP)/layer_rc.tcl
