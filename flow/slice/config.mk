# Sorter slice flow settings

FSR_HOME ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FSR_SCRIPTS = $(FSR_HOME)/flow/scripts

export DESIGN_NAME = fsr_slice
export DESIGN_NICKNAME = fsr_slice
export PLATFORM = asap7

# Sources
export VERILOG_FILES ?= $(addprefix $(FSR_HOME)/rtl/, \
  fsr_pkg.sv fsr_clock_gate.sv fsr_node_ram.sv fsr_table_ram.sv) \
  $(sort $(filter-out %/fsr_pkg.sv, $(wildcard $(FSR_HOME)/rtl/fsr_slice*.sv \
  $(FSR_HOME)/rtl/fsr_append*.sv $(FSR_HOME)/rtl/fsr_dispatch*.sv \
  $(FSR_HOME)/rtl/fsr_buffer*.sv $(FSR_HOME)/rtl/fsr_wave_queue.sv \
  $(FSR_HOME)/rtl/fsr_writeback.sv)))
export SDC_FILE = $(FSR_HOME)/constraints/fsr_slice_func.sdc
export FSR_SDC_FILE = $(SDC_FILE)

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The SRAM views are typical only and are read at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map is left out and ABC maps for delay. LVT comes first,
# so flops and clock buffers are LVT.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The outline is fixed from the first synthesis at 50% utilization.
export DIE_AREA ?= 0 0 128.736 156.6
export CORE_AREA ?= 1.08 1.08 127.656 155.52
export POST_FLOORPLAN_TCL = $(FSR_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FSR_SCRIPTS)/slice_macros.tcl
export POST_MACRO_PLACE_TCL = $(FSR_SCRIPTS)/slice_keepouts.tcl
export FSR_BANK_REGEXP ?= gen_bank.(0|1|2|3)
export FSR_BUFFER_REGEXP ?= gen_buffer.(0|1)
export FSR_MACRO_HALO = 2.0
export MACRO_PLACE_HALO = $(FSR_MACRO_HALO) $(FSR_MACRO_HALO)
export MACRO_ROWS_HALO_X = $(FSR_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(FSR_MACRO_HALO)
export PDN_TCL = $(FSR_SCRIPTS)/slice_pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FSR_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FSR_SCRIPTS)/spare_cells.tcl
export FSR_SCAN_CHAINS = 8
export FSR_SCAN_CHAIN_LIMIT = 500
export PRE_IO_PLACEMENT_TCL = $(FSR_SCRIPTS)/slice_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FSR_SCRIPTS)/slice_pre_place.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60

# Spare cells
# Groups go in before legalization, within FSR_SPARE_RADIUS um of every
# placed cell, which leaves 2 um of the 30 um spread limit for cells that
# later steps add. The final count is about a tenth above the placed one,
# so the shares here are of the placed cells.
export FSR_SPARE_RADIUS = 28
export FSR_SPARE_MIN_SHARE = 0.013
export FSR_SPARE_MAX_SHARE = 0.022
export FSR_SPARE_CLOCK = clk
export FSR_SPARE_MACRO_GAP = 3.0

# Clock tree
export PRE_CTS_TCL = $(FSR_SCRIPTS)/pre_cts.tcl
# Small sink clusters keep each leaf net short. With the tool's own search
# (20 sinks, 50 um) the leaves of one level differed by up to 90 ps. The
# obstruction-aware mode moved every branch buffer into the writeback band,
# 60 um from its leaves, so branch points are placed as the tree sets them
# and only legalized into the nearest channel.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 20 -sink_clustering_max_diameter 20 -no_obstruction_aware
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FSR_SCRIPTS)/post_cts.tcl
# Margins are in ps, the unit of the SDC.
export HOLD_SLACK_MARGIN = 10
# Setup slack that HB4xp67 may not take, and that the other hold cells
# keep before routing (flow/scripts/hold_cells.tcl): the routed setup
# rounds repair below 40 ps, and HB4xp67 keeps 10 ps more for the routes.
export FSR_HOLD_SETUP_MARGIN = 50
export FSR_HOLD_SETUP_KEEP = 40
# Hold chains beside their loads (flow/scripts/hold_cells.tcl): on the
# slice's global routes this took the setup TNS at SS from -759 to -17 ps
# with the same cells, and left 206 hold endpoints under 10 ps against 191.
export FSR_HOLD_CHAINS_AT_LOADS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FSR_SCRIPTS)/global_route_setup.tcl
