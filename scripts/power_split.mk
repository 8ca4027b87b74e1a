# full-load power and area of the tile and the top by unit and by kind: from the sign-off's own per-instance
# tables, and from the power check's workload activity on the flat block
SPLIT_BUILD ?= $(BUILD)/power-split
SPLIT_ACTIVITY ?= $(POWER_BUILD)/workload.saif
SPLIT_TILE_NETLIST ?= $(CHECKS_TILE_SIGNOFF)/layout/final.v
SPLIT_TOP_NETLIST ?= $(CHECKS_TOP_SIGNOFF)/layout/final.v
SPLIT_TILE_SPEF ?= $(CHECKS_TILE_SIGNOFF)/parasitics/TT.spef
SPLIT_TOP_SPEF ?= $(CHECKS_TOP_SIGNOFF)/parasitics/TT.spef
SPLIT_TILE_TABLE ?= $(CHECKS_TILE_SIGNOFF)/power/instances.tsv
SPLIT_TOP_TABLE ?= $(CHECKS_TOP_SIGNOFF)/power/instances.tsv
SPLIT_TILE_SYNTH ?= build/tile/synth/dfe_tile.v
SPLIT_TOP_SYNTH ?= build/top/synth/dfe_top.v
SPLIT_TILES := 'g_lane\[[0-9]+\]\.u_tile/'
POWER_SPLIT := python3 scripts/power_split.py --lef $(FLOW_HOME)/platforms/asap7/lef --groups 12

.PHONY: power-split

# every leaf cell of the block at TT, with each level's typical parasitics
$(SPLIT_BUILD)/workload.tsv: $(SPLIT_ACTIVITY) $(SPLIT_TILE_NETLIST) $(SPLIT_TOP_NETLIST) scripts/checks/power_instances.tcl | $(SEQ_COPIES)
	mkdir -p $(@D)
	CHECK_CORNER=TT CHECK_MODE=func CHECK_SDC=$(MODE_SDC_func) CHECK_TOP_NETLIST=$(SPLIT_TOP_NETLIST) \
	  CHECK_TILE_NETLIST=$(SPLIT_TILE_NETLIST) CHECK_TOP_SPEF=$(SPLIT_TOP_SPEF) CHECK_TILE_SPEF=$(SPLIT_TILE_SPEF) \
	  CHECK_ACTIVITY=$(SPLIT_ACTIVITY) CHECK_ACTIVITY_SCOPE=$(POWER_SCOPE) CHECK_REPORT=$@.part \
	  CHECK_SEQ_LIBRARIES=$(CHECKS_SEQ_LIBRARIES) FLOW_HOME=$(FLOW_HOME) $(FLAT_TIMER) scripts/checks/power_instances.tcl \
	  > $(@D)/workload.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|FAIL|Error)' $(@D)/workload.log; [ $$status -eq 0 ] && grep -qx pass $(@D)/workload.log
	mv $@.part $@

# the tile as the mean of the eight lanes; the top without its tiles, and with its SRAMs at their typical model
power-split: $(SPLIT_BUILD)/workload.tsv
	$(POWER_SPLIT) --label tile --synthesized $(SPLIT_TILE_SYNTH) $(SPLIT_TILE_TABLE) $(SPLIT_TILE_NETLIST) \
	  > $(SPLIT_BUILD)/tile-signoff.txt
	$(POWER_SPLIT) --label tile --synthesized $(SPLIT_TILE_SYNTH) --scope $(SPLIT_TILES) $< $(SPLIT_TILE_NETLIST) \
	  > $(SPLIT_BUILD)/tile-workload.txt
	$(POWER_SPLIT) --label top --depth 2 --synthesized $(SPLIT_TOP_SYNTH) $(SPLIT_TOP_TABLE) $(SPLIT_TOP_NETLIST) \
	  > $(SPLIT_BUILD)/top-signoff.txt
	$(POWER_SPLIT) --label top --depth 2 --synthesized $(SPLIT_TOP_SYNTH) $< $(SPLIT_TOP_NETLIST) \
	  > $(SPLIT_BUILD)/top-workload.txt
	cat $(addprefix $(SPLIT_BUILD)/,tile-signoff.txt tile-workload.txt top-signoff.txt top-workload.txt)
