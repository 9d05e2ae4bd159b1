#!/bin/bash
# Continuous integration checks

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Count a finished step: name, exit status, seconds
count_step() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $seconds s; last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log"
    fi
}

# Run one named step, keeping its log
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS status=0
    "$@" > "build/ci/$name.log" 2>&1 || status=$?
    count_step "$name" "$status" $((SECONDS - start))
}

# Start a named step in the background; finish_steps collects it. The
# bench builds compile one large C++ file on one core for up to ten
# minutes, so they run beside the other steps.
declare -A background
background_step() {
    local name=$1
    shift
    echo "ci: $name started in the background"
    rm -f "build/ci/$name.status"
    ( start=$SECONDS; status=0; "$@" > "build/ci/$name.log" 2>&1 || status=$?
      echo "$status $((SECONDS - start))" > "build/ci/$name.status" ) &
    background[$name]=$!
}

# Wait for every background step; one that left no status failed
finish_steps() {
    local name status seconds
    for name in "${!background[@]}"; do
        wait "${background[$name]}"
        status=1 seconds=unknown
        [ -f "build/ci/$name.status" ] && read status seconds < "build/ci/$name.status"
        count_step "$name" "$status" "$seconds"
    done
}

# Check that a sign-off run ended with an accepted verdict
signoff_step() {
    local log=$1
    shift
    signoff run "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" && [ "$status" -eq 0 ]
}

# Model, generated files and their own tests
step model_tests python3 -m pytest -q tests/model
step cases_current python3 scripts/gen_cases.py --check
step trig_rom_current python3 scripts/gen_trig_rom.py --check
step bump_sources_current python3 scripts/bump_sources.py --check

# Release 1.1: the patches applied to a copy, the patched model's tests and,
# beside the next steps, the patched bench
step eco_sources make eco-designs
step eco_model_tests bash -c "cd build/eco/src && python3 -m pytest -q tests/model"
background_step eco_bench signoff_step build/ci/eco_bench.txt signoff/anadyr_eq_eco.toml \
    --only lock,design,bench --out build/ci/eco_bench

# Sign-off function checks on the RTL and the bench
background_step partition_coverage signoff_step build/ci/partition_coverage.txt signoff/anadyr_chan.toml \
    --only design,coverage --out build/ci/partition_coverage
step signoff_bench signoff_step build/ci/signoff_bench.txt signoff/anadyr_eq.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/signoff_bench

# Four-state reset check of both levels' RTL, and its test on damaged inputs
step reset_unknowns make xreset
step reset_unknowns_test make test-xreset

# Partition through global placement, its checks, and equivalence with the RTL
step partition_flow make ci-flow
step partition_equivalence make ci-equivalence

# Scan shift through the stitched chains of the placed partition, and the
# check's test on damaged copies
step partition_scan_shift make chan-scan-shift CHAN_SCAN_NETLIST=build/anadyr_chan/rev_a/results/3_3_place_gp.v
step partition_scan_shift_test make test-scan-shift CHAN_SCAN_NETLIST=build/anadyr_chan/rev_a/results/3_3_place_gp.v

# Early sign-off of both levels
step early_partition signoff_step build/ci/early_partition.txt signoff/anadyr_chan.toml \
    --early build/anadyr_chan/rev_a/results/3_3_place_gp.def --out build/ci/early_partition
step top_synthesis make eq-synth
step early_top signoff_step build/ci/early_top.txt signoff/anadyr_eq.toml \
    --early build/anadyr_eq/synth/anadyr_eq.v --out build/ci/early_top

finish_steps

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
