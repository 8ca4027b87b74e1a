# synthesis, place and route, equivalence
SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck

# tile synthesis: output folder, constraints, sources
TILE_SYNTHESIS_SCRIPT := tools/synth_tile.tcl
tile_synthesis = $(SYNTHESIS) --run-record $(1)/run.json $(TILE_SYNTHESIS_SCRIPT) $(1) $(2) $(3) > $(1)/log.txt 2>&1 \
	|| { tail -30 $(1)/log.txt; exit 1; }
