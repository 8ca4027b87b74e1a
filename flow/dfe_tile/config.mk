TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)
export TILE_FLOW_DIR

export DESIGN_NAME = dfe_tile
export DESIGN_NICKNAME = dfe_tile
export PLATFORM = asap7
export NUM_CORES = 4

# timing at the slow corner, with all three thresholds
export SDC_FILE = $(TILE_ROOT)/constraints/dfe_tile.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# outline
# The width holds 48 symbol columns over the core. The height is set at the floorplan, from the netlist.
export TILE_WIDTH = 92
export TILE_CORE_SITES = 1684
export TILE_MARGIN_X = 0.54
export TILE_MARGIN_Y = 1.08
export TILE_UTILIZATION = 0.58
export TILE_COLUMNS = 48

# floorplan: pins by edge, scan flops, grid
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/floorplan_view.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export TILE_PIN_LAYER = M5
export TILE_SUPPLY_LAYER = M6

# placement: registers by column and band, then the chains, then the rest
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/columns.tcl
export TILE_SEAM_REGISTERS ?= u_seam.*
export TILE_SOUTH_REGISTERS ?= u_config.* u_sampler.*
export TILE_REESTIMATOR_REGISTERS ?= u_reestimation.g_reestimator*
export TILE_SOUTH_BAND_ROW = 8
export TILE_REESTIMATOR_BAND_ROWS_FROM_TOP = 16
# A datapath register sits at least this many rows above the one before it in its column, where the column
# has the rows, so that the late stages can't fill every row under the outputs.
export TILE_COLUMN_ROW_PITCH = 2
export TILE_SCAN_CHAINS = 4
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(TILE_FLOW_DIR)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/placed.tcl
export SKIP_REPORT_METRICS = 1
include $(TILE_FLOW_DIR)/post_place.mk
include $(TILE_FLOW_DIR)/route.mk
