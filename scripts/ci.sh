#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -n 3 "build/ci/$name.log"
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -n 40 "build/ci/$name.log"
        echo "--- $name FAILED"
    fi
}

# Reference model
step model python3 model/selftest.py

# Unit benches and the four-state check
step unit_front bash tests/unit/run_front.sh
step unit_back bash tests/unit/run_back.sh
step unit_top bash tests/unit/run_top.sh
step fourstate bash scripts/fourstate.sh

# Sign-off command on the sources: lock, design, bench, coverage and mutants
step signoff_top signoff run signoff/largs_idwt.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top -j 8

# Partition coverage, counted on plane 0 alone
step coverage_partition signoff run signoff/idwt_plane.toml --only coverage --out build/ci/coverage_partition -j 4

# Partition flow through placement, with its flow and floorplan checks
step flow_partition make ci-partition

# Constraints and taps before routing, every level
step early_partition signoff run signoff/idwt_plane.toml --early build/partition/5_detail_place.odb --out build/ci/early_partition -j 4
step early_top bash -c "make synth-top && signoff run signoff/largs_idwt.toml --early build/synth/largs_idwt/largs_idwt.v --out build/ci/early_top -j 4"

echo
echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
