#!/usr/bin/env bash
# Short excerpts of a release run's sign-off reports and steps for runs/signoff/
# Usage: scripts/release_excerpts.sh CHECKOUT COMMIT RELEASE
set -euo pipefail

checkout=$1
commit=$2
release=$3
build=$checkout/build
steps=$build/signoff_steps
out=runs/signoff
run="make signoff RECORD=1 in a clean checkout of commit $commit (release $release)"
by="written by scripts/release_excerpts.sh"

# Results only: command echoes, make's folder lines and view links are left out
results() {
    grep -v -E '^(make\[[0-9]+\]|python3 |/opt/|mkdir |rm |cd |cmp |touch |if |[A-Z_]+=|  --|  >|views: |generated-by|read )' "$@" \
        | grep -v -E '(-threads |\\$)' || true
}

for level in lsm_bank lsm_top; do
    { echo "# Excerpt of the sign-off report of $level, $run; $by"
      cat "$steps/signoff-$level.log"; } > "$out/${level}_report_excerpt.txt"
    { echo "# Sign-off release bars on $level: signoff run --release -j 4 --out build/bars/$level signoff/$level.toml, after the $run had ended, on its build; $by"
      cat "$checkout/../bars_${level#lsm_}.log"; } > "$out/${level}_release_excerpt.txt"
done

{
    echo "# Fill steps of $run: the fill stage and density of both levels, the keep-out check, the repeat, and the summary of timing on the filled layout; $by"
    for level in lsm_bank lsm_top; do
        echo
        echo "## build/$level/fill/fill.log"
        cat "$build/$level/fill/fill.log"
        echo
        echo "## build/$level/fill/density.log (before, then after fill)"
        cat "$build/$level/fill/density.log"
    done
    for step in fill-keepout fill-repeat; do
        echo
        echo "## step $step"
        results "$steps/$step.log"
    done
    echo
    echo "## step fill-timing (build/fill_timing/summary.txt, first lines)"
    head -n 30 "$build/fill_timing/summary.txt"
} > "$out/fill_excerpt.txt"

{
    echo "# Supply current steps of $run: bound checks, then the current density check of every run (scale 1.25 on the bounds); $by"
    for step in bound-bank bound-top em-bank em-top; do
        echo
        echo "## step $step"
        results "$steps/$step.log"
    done
} > "$out/supply_excerpt.txt"

{
    echo "# Scan chain steps of $run: the chains traced on the final DEFs and shifted through the final netlists; $by"
    for step in bank-chains top-chains scan-shift; do
        echo
        echo "## step $step"
        results "$steps/$step.log"
    done
} > "$out/scan_excerpt.txt"

cp "$build/flat/flat_timing.csv" "$out/flat_timing.csv"
echo "release_excerpts: $(ls $out | wc -l) files in $out"
