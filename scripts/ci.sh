#!/usr/bin/env bash
# Checks of every landing; prints one line a check and a closing count
set -u

out=${BUILD:-build}/ci
threads=${THREADS:-4}
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        printf '%-28s PASS  %5d s\n' "$name" $((SECONDS - start))
        passed=$((passed + 1))
    else
        printf '%-28s FAIL  %5d s  (see %s)\n' "$name" $((SECONDS - start)) "$out/$name.log"
        tail -20 "$out/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# Specification side: reference model and floorplan check
step pytest python3 -m pytest -q tests

# Cell and SRAM timing views of the kit, which sign-off and the flow name
step views make views

# Function checks of the sign-off command at both levels
step signoff-top-function signoff run signoff/lsm_top.toml --only lock,design,bench,coverage,mutants --out "$out/top_function"
step signoff-bank-function signoff run signoff/lsm_bank.toml --only lock,design,bench,coverage,mutants --out "$out/bank_function"

# The metal-only trial's patched copy and expected streams, then its
# configuration against its locked limits, its design files and its bench
step metal-trial-source make eco-source eco-cases
step signoff-metal-function signoff run signoff/lsm_top_metal.toml -j "$threads" --only lock,design,bench --out "$out/metal_function"

# Partition through global placement, then its floorplan and equivalence
step bank-place make bank-place THREADS="$threads"
step bank-check make bank-check
# Six entries of 77 bits and two 4-bit pointers in every copy
step bank-queue-copies python3 scripts/check_queue_copies.py build/lsm_bank/place/lsm_bank.v --bits 470
step bank-equivalence make bank-equivalence THREADS="$threads"
step bank-scan-shift make bank-scan-shift SCAN_STAGE=place
step four-state make xcheck

# Constraints of both levels before routing
step top-synth make top-synth THREADS="$threads"
step signoff-bank-early signoff run signoff/lsm_bank.toml --early build/lsm_bank/place/lsm_bank.def --out "$out/bank_early"
step signoff-top-early signoff run signoff/lsm_top.toml --early build/lsm_top/synth/lsm_top.v --out "$out/top_early"

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
