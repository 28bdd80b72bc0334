#!/usr/bin/env bash
# Every level from its sources to GDS, then the sign-off command and the
# project's own checks; prints one line a step and a closing count
set -u

# The release bars compare figures with the record, so a release run cannot
# also write it.
if [ -n "${RECORD:-}" ] && [ -n "${RELEASE:-}" ]; then
    echo "signoff: RECORD=1 and RELEASE=1 need runs of their own, record first"
    exit 2
fi

out=${BUILD:-build}/signoff_steps
threads=${THREADS:-4}
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        printf '%-24s PASS  %6d s\n' "$name" $((SECONDS - start))
        passed=$((passed + 1))
    else
        printf '%-24s FAIL  %6d s  (see %s)\n' "$name" $((SECONDS - start)) "$out/$name.log"
        tail -5 "$out/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# Layout of both levels; nothing after it can run without them
step partition-layout make bank-finish bank-views bank-fill THREADS="$threads"
step top-layout make top-finish top-fill THREADS="$threads"
step feed-points make feed-check THREADS="$threads"
if [ "$failed" -ne 0 ]; then
    echo "signoff: $passed passed, $failed failed, layout incomplete or off its feed points, nothing else run"
    exit 1
fi

# The sign-off command, partition first, since the top reads its whole run
# and is timed with the partition's views that bound its routed netlist.
# RECORD=1 renews runs/signoff.csv from this run, after a change that moves
# its figures, and RELEASE=1 applies the release bars.
record=${RECORD:+--record}
release=${RELEASE:+--release}
step signoff-lsm_bank signoff run signoff/lsm_bank.toml $record $release
step partition-views make bank-bound-views THREADS="$threads"
step signoff-lsm_top signoff run signoff/lsm_top.toml $record $release

# Supply current: the partition fed as placed MX, the steady phases at the
# fast corner and the bound of each level, then electromigration of every
# run with the sign-off feed
step supply-bank make -j 3 bank-supply THREADS="$threads"
step supply-top make -j 3 top-supply THREADS="$threads"
step bound-bank make bank-bound-check
step bound-top make top-bound-check
step em-bank make bank-em THREADS="$threads"
step em-top make top-em THREADS="$threads"

# The project's own checks
# Flat timing keeps the release's own setup target, as both sign-off
# configurations do.
setup_target=0.10
step flat-timing python3 scripts/flat_timing.py --threads "$threads" --liberty "${BUILD:-build}/views" \
    --setup-target "$setup_target" --top build/signoff/lsm_top --out "${BUILD:-build}/flat"

# Sign-off's extraction passes over fill objects, so both levels and flat
# timing are read again on an extraction of the filled layout, with the fill
# grounded.
step fill-timing make fill-timing THREADS="$threads" FILL_SETUP_TARGET="$setup_target"

step bank-floorplan make bank-check
step top-floorplan make top-check
step fill-keepout make fill-check
step fill-repeat make fill-repeat THREADS="$threads"
step spares-bank make bank-spares
step spares-top make top-spares
step queue-copies python3 scripts/check_queue_copies.py build/signoff/lsm_bank/layout/final.v --bits 470
# Chains traced and shifted on the final netlists and DEFs, which are handed
# over, with the top linked to the final partition netlist
step bank-chains make bank-chains
step top-chains make top-chains
step scan-shift make bank-scan-shift top-scan-shift SCAN_STAGE=final
step four-state make xcheck

# Stricter antenna deck on both final GDS, which sign-off does not run
step strict-antenna-bank scripts/strict_antenna.sh build/lsm_bank/fill/lsm_bank.gds lsm_bank build/strict_antenna/lsm_bank
step strict-antenna-top scripts/strict_antenna.sh build/lsm_top/fill/lsm_top.gds lsm_top build/strict_antenna/lsm_top

echo "signoff: $passed passed, $failed failed"
test "$failed" -eq 0
