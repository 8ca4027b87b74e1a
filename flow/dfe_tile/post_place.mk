# corners from the clock tree on: setup at SS, hold at SS and FF
# Placement keeps the slow corner alone, so its repair, and the checks on every landing, stay as they were.
ifeq ($(TILE_STAGE),late)
export NUM_CORES = 8
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
endif

# clock tree: the root gates at the clock pin, LVT buffers, the clock wires estimated on M5
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/clock_roots.tcl
export TILE_CLOCK_GATES = u_gate_*
export TILE_CLOCK_WIRE_LAYER = M5
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# The tile's share of skew is 50 ps, of which 10 ps are left for routing. The slew aim at SS keeps the clock
# pins within 60 ps at the typical corner.
export TILE_TREE_SKEW = 40
export TILE_TREE_SLEW = 70
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(TILE_TREE_OPTIONS)

# timing repair after the tree, against the port budgets that the tree sets
# Hold is repaired with 6 ps to spare. The block's flat timing reads hold inside a tile as the tile alone does,
# on all but 11 of its ends near the margin, and sign-off's extraction has read hold up to 5.4 ps worse than the
# flow's. Ends that already meet the margin get no hold cells (the router's option in tools/tools.mk).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/clock_repair.tcl
export TILE_CONSTRAINTS = $(TILE_ROOT)/constraints/dfe_tile.sdc
export HOLD_SLACK_MARGIN = 6
export TILE_HOLD_REPAIR_OPTIONS
export SETUP_SLACK_MARGIN = 0
