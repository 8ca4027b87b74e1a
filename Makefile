# indus-dfe build and checks; run from the repository root

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all ci model-test vectors bench-top bench-tile early-tile early-top signoff-function clean-vectors signoff

all: ci

include flow/stamps.mk
-include tools/tools.mk
-include tools/top.mk
-include flow/dfe_tile.mk
-include flow/dfe_top.mk
-include scripts/checks/proofs.mk

# reference model
model-test:
	python3 -m unittest discover -s model -v

# bench vectors from the reference model
vectors:
	python3 tests/generate_vectors.py $(BUILD)/vectors
	python3 tests/generate_tile_vectors.py $(BUILD)/vectors

clean-vectors:
	rm -rf $(BUILD)/vectors

# sign-off function group on both levels; the tile's coverage runs its own testbench beside the top's
bench-top: vectors
	signoff run signoff/dfe_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-top

bench-tile: vectors
	signoff run signoff/dfe_tile.toml -j $(THREADS) --only lock,design,bench,coverage --out $(BUILD)/signoff/ci-tile

ci:
	bash scripts/run_checks.sh

-include scripts/checks/checks.mk
-include tools/checks.mk
-include scripts/checks/gate_power.mk
-include scripts/power_split.mk

# constraints and taps before routing, every level
early-tile: tile-place
	signoff run signoff/dfe_tile.toml -j $(THREADS) --early $(TILE_PLACED_DEF) --out $(BUILD)/signoff/ci-tile-early

early-top: top-synth
	signoff run signoff/dfe_top.toml -j $(THREADS) --early $(TOP_NETLIST) --out $(BUILD)/signoff/ci-top-early

# Whole sign-off runs renew the figures in runs/signoff.csv. A release run compares with them instead, so it
# follows a recording run: make signoff SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?= --record

# Every level from a clean checkout to GDS, the whole sign-off of each level, every own check, and the hand-off
# views with their drop-in check. Each item runs even when one before it fails, and the last line counts them.
# The top reads the routed tile's views, so they are not rebuilt from the placed tile. Items run in stages of
# lanes side by side (scripts/signoff_lanes.sh): the tile's layout and views first; then the tile's sign-off
# beside the top's layout; then the top's sign-off, which reads the tile's sign-off report for power, IR drop and
# levels, and so can't run beside it (two sign-off runs side by side also took 45 of the machine's 47 GB); then
# the run-time Liberty copies that several checks read; then the power check beside the other checks and the
# drop-in check, which builds the abstract and the Liberty; last the hand-off, which reads the power check's logs.
OWN_CHECKS := check-reset-4state check-slvt check-floorplan-figures check-bitslice check-scan-shift \
	check-power-ratio check-clock-tree check-flat-timing check-bad-inputs
signoff: vectors
	@MAKE=$(MAKE) bash scripts/signoff_lanes.sh $(BUILD)/signoff-items -o $(TILE_VIEW_DIR)/dfe_tile_slow.lib \
	  -- tile-gds tile-views-final \
	  -- tile-signoff-built '|' top-gds \
	  -- top-signoff \
	  -- check-libraries \
	  -- check-power-ratio '|' $(filter-out check-power-ratio,$(OWN_CHECKS)) check-dropin check-dropin-wrong-view \
	  -- handoff
-include flow/handoff.mk
