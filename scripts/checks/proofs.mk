# mutants that the sign-off check keeps, each proven to change no output of its scope once the scope has been reset
BUILD ?= build
PROOFS_BUILD := $(BUILD)/checks/proofs
PROOF_JOBS ?= 4
PROOF_TIMEOUT_S ?= 300
MUTANT_PROOFS := tests/cases/mutant_tile_11.toml tests/cases/mutant_tile_97.toml tests/cases/mutant_tile_109.toml \
	tests/cases/mutant_top_95.toml tests/cases/mutant_top_109.toml

.PHONY: check-mutant-proofs check-mutant-proofs-bad check-mutant-proofs-open

check-mutant-proofs:
	python3 scripts/checks/mutant_proofs.py --build $(PROOFS_BUILD) --jobs $(PROOF_JOBS) --timeout $(PROOF_TIMEOUT_S) $(MUTANT_PROOFS)

# a mutant that does change an output, which must be reported with its trace
check-mutant-proofs-bad:
	python3 scripts/checks/mutant_proofs.py --build $(PROOFS_BUILD) --timeout $(PROOF_TIMEOUT_S) tests/cases/mutant_bad_pair_zero.toml

# tile 102 does not close: its induction over the whole tile runs past the time limit, so it stays open
check-mutant-proofs-open:
	python3 scripts/checks/mutant_proofs.py --build $(PROOFS_BUILD) --timeout $(PROOF_TIMEOUT_S) tests/cases/mutant_tile_102.toml
