export DESIGN_NAME = dfe_top
export DESIGN_NICKNAME = dfe_top
export PLATFORM = asap7

export TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# netlist, constraints and views of the tile, set by the make include
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export VERILOG_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(TOP_TILE_LEF) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(TOP_TILE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# tile row between a south strip of 52 rows and a north strip of 30
export TOP_SOUTH_STRIP = 14.04
export TOP_NORTH_STRIP = 8.1
export TOP_MACRO_CHANNEL = 16
export TOP_PLAIN_CHANNEL = 4
export TOP_SRAM_ESCAPE = 5
TOP_TILE_HEIGHT := $(shell awk '$$1 == "SIZE" { print $$4; exit }' $(TOP_TILE_LEF))
TOP_DIE_HEIGHT := $(shell echo $(TOP_SOUTH_STRIP) $(TOP_TILE_HEIGHT) $(TOP_NORTH_STRIP) | awk '{ printf "%.3f", $$1 + $$2 + $$3 }')
export DIE_AREA = 0 0 840 $(TOP_DIE_HEIGHT)
export CORE_AREA = 0 0 840 $(TOP_DIE_HEIGHT)
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/grid_check.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/grid_check.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/placed_report.tcl
export SKIP_REPORT_METRICS = 1

# clock tree: own trunk, taps balanced to the tile's insertion, ring clock by the tree builder
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_FAST_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_TAP_CELL = BUFx4_ASAP7_75t_L
export TOP_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export TOP_CLOCK_DELAY_STEP = 18
export TOP_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export TOP_CLOCK_REPEATER_DISTANCE = 120
export TOP_CLOCK_MAX_SKEW = 20
# The placement estimate reads the top's clock below the taps slower than extraction does. Against the tile's
# registers, flat timing of the extracted top and tiles at SS (own clock tree check on the sign-off layout of
# commit 0e9df14) put the south taps' registers 26 to 34 ps earlier than the balance's estimate had them, and
# the output feeders' registers behind the north spurs 49 to 55 ps earlier, in every lane. The balance aims
# each group that much later than the tile's registers.
export TOP_CLOCK_SOUTH_LEAD = 28
export TOP_CLOCK_NORTH_LEAD = 50
# an SRAM's clock buffer drives a wire of up to 85 um into the SRAM's clock pin
export TOP_CLOCK_SRAM_CELL = BUFx16f_ASAP7_75t_L
# Slew bound at the register clock pins below the taps, which also bounds each leaf's fanout: the builder aims
# at four fifths of it at the slow corner. Sign-off's limit is 60 ps at TT, where slews are shorter.
export TOP_CLOCK_SINK_SLEW = 70
export TOP_TILE_INSERTION_BUDGET = 330
export HOLD_SLACK_MARGIN = 5

# routing
# The flow's own repair on global routes is skipped and run in the hook, so that its hold repair adds no cells
# at ends that already meet the margin, as after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_routed.tcl

# final layout
# The platform has no layout of the SRAM, which stays a black box in the GDS.
export ADDITIONAL_GDS = $(TOP_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram7_.*
