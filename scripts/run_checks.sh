#!/usr/bin/env bash
# every landing: function group, tile flow through global placement, equivalence, early sign-off, floorplan
# checks, the four-state reset check, the mutant proofs, and each own check on the bad input that it must refuse
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# tools the checks need
need_tools() {
    local missing=0
    for tool in python3 make signoff verilator openroad yosys sby z3; do
        if ! command -v "$tool" >/dev/null; then
            echo "missing tool: $tool"
            missing=1
        fi
    done
    return $missing
}

step tools need_tools
step model make -s model-test
step vectors make -s vectors
step function-top make -s bench-top
step function-tile make -s bench-tile
step tile-place make -s tile-place
step tile-equivalence make -s tile-equivalence
step tile-floorplan make -s tile-check
step early-tile make -s early-tile
step early-top make -s early-top
step reset-4state make -s check-reset-4state
step mutant-proofs make -s check-mutant-proofs
step mutant-proofs-bad make -s check-mutant-proofs-bad
step bad-inputs make -s check-bad-inputs

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
