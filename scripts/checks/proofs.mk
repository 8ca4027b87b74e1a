# mutants that the sign-off check keeps, each proven to change no output of its scope once the scope has been reset
BUILD ?= build
PROOFS_BUILD := $(BUILD)/checks/proofs
PROOF_JOBS ?= 4
PROOF_TIMEOUT_S ?= 300
MUTANT_PROOFS := tests/cases/mutant_tile_10.toml tests/cases/mutant_tile_14.toml tests/cases/mutant_top_14.toml \
	tests/cases/mutant_top_94.toml tests/cases/mutant_top_109.toml

.PHONY: check-mutant-proofs check-mutant-proofs-bad

check-mutant-proofs:
	python3 scripts/checks/mutant_proofs.py --build $(PROOFS_BUILD) --jobs $(PROOF_JOBS) --timeout $(PROOF_TIMEOUT_S) $(MUTANT_PROOFS)

# a mutant that does change an output, which must be reported with its trace
check-mutant-proofs-bad:
	python3 scripts/checks/mutant_proofs.py --build $(PROOFS_BUILD) --timeout $(PROOF_TIMEOUT_S) tests/cases/mutant_bad_pair_zero.toml
