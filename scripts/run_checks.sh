#!/usr/bin/env bash
# Project test command: model, unit tests, sign-off's function checks, the flow through placement and its checks.
set -u
cd "$(dirname "$0")/.."
logs=build/check
mkdir -p "$logs"
passed=0
failed=0
failures=""

run() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name"
        tail -n 30 "$logs/$name.log"
    fi
}

# FUNCTION CHECKS
# Sign-off's bench, coverage and mutants need only the sources, so they run beside the flow.
signoff run signoff/mmse_solver.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/function > "$logs/function.log" 2>&1 &
function_job=$!

# BENCH ON THE RTL
# The RTL-only bench runs also need only the sources. They run beside the flow, one after another.
bench_targets="gate-enables gate-enables-faults reset-idle-faults"
for target in $bench_targets; do
    rm -f "$logs/$target.status"
done
(
    for target in $bench_targets; do
        make --no-print-directory $target > "$logs/$target.log" 2>&1
        echo $? > "$logs/$target.status"
    done
) &
bench_job=$!

# MODEL
run schedule python3 model/check_schedule.py
run accuracy python3 model/accuracy.py
run rsqrt-accuracy python3 model/rsqrt.py accuracy
rm -rf "$logs/cases"
# Other test inputs share tests/cases, so only the generator's files are compared, and no stale frame may remain.
run vectors sh -c "python3 model/make_vectors.py --out $logs/cases && for f in $logs/cases/*; do cmp \$f tests/cases/\$(basename \$f) || exit 1; done && test \$(ls tests/cases/frame* | wc -l) -eq \$(ls $logs/cases/frame* | wc -l)"

# UNIT TESTS
run lane-unit bash tests/unit/lane_test.sh
run rsqrt-unit bash tests/unit/rsqrt_test.sh
run sequencer-unit bash tests/unit/sequencer_test.sh

# FOUR-STATE RESET
run reset-xcheck scripts/reset_xcheck rtl

# FORMAL PROOFS
run proofs make --no-print-directory proofs
run proofs-faults make --no-print-directory proofs-faults

# FLOW THROUGH PLACEMENT
run placed-timing make placed-timing
run aged-timing make aged-timing
run floorplan make check-floorplan
run floorplan-faults make check-floorplan-faults
run early signoff run signoff/mmse_solver.toml --early build/flow/8_placed.odb -j 4 --out build/signoff/early
run scan-shift env DATABASE=build/flow/8_placed.odb scripts/scan_shift
run vt-share env DATABASE=build/flow/8_placed.odb scripts/vt_share

# BENCH RESULTS
wait $bench_job || true
for target in $bench_targets; do
    echo "== $target"
    if [[ "$(cat "$logs/$target.status" 2>/dev/null)" == 0 ]]; then
        passed=$((passed + 1))
        echo "PASS $target"
    else
        failed=$((failed + 1))
        failures="$failures $target"
        echo "FAIL $target"
        tail -n 30 "$logs/$target.log"
    fi
done

# FUNCTION RESULT
echo "== function"
if wait $function_job; then
    passed=$((passed + 1))
    echo "PASS function"
    grep -E "^(PASS|FAIL|SIGNOFF)|note: survivor|figures" "$logs/function.log"
else
    failed=$((failed + 1))
    failures="$failures function"
    echo "FAIL function"
    tail -n 40 "$logs/function.log"
fi

echo "failed:${failures:- none}"
echo "checks: $passed passed, $failed failed"
test $failed -eq 0
