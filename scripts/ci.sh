#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with the pass and fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name FAILED in $((SECONDS - start)) s"
    fi
}

# FUNCTION
step lock signoff lock
step function signoff run signoff/merope_rx.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# FLOW THROUGH PLACEMENT, EARLY SIGN-OFF AND FLOORPLAN CHECK
step flow make ci-flow

# FINAL REVISION: FUNCTION AND EARLY SIGN-OFF ON ITS SYNTHESIZED NETLIST
step final-function bash -c "make final-src && signoff run signoff/merope_rx_final.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-final"
step final-early bash -c "make final-synth && signoff run signoff/merope_rx_final.toml --early build/final_rev/flow/synth/merope_rx.v --out build/signoff-early-final"

# OWN CHECKS ON THEIR BAD CASES
step own-check-cases make test-own-checks

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
