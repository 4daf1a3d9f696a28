#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

# Judge the verdict line of a sign-off run
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" --out "$out" "$@" 2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log"
}

mkdir -p build/signoff
step "sign-off of lock, design, bench, coverage and mutants" signoff_step signoff/rrm.toml build/signoff/ci --only lock,design,bench,coverage,mutants
step "release 2.4 patches and their bench" eval 'make ready-sources && signoff_step signoff/rrm_ready.toml build/signoff/ci_ready --only lock,design,bench'
step "release 2.5 patches and their bench" eval 'make load-sources && signoff_step signoff/rrm_load.toml build/signoff/ci_load --only lock,design,bench'
step "flow through global placement" make ci-flow
step "equivalence of the placed netlist" make equiv
step "equivalence of the RTL with release 1.1" make equiv-rtl
step "the same on an RTL with a clock gate enable cut short" make equiv-rtl-bad
step "early sign-off of the placed design" signoff_step signoff/rrm.toml build/signoff/early --early build/rrm/5_gpl.def
step "threshold-voltage share" make check-vt

echo "ci: $passed passed, $failed failed"
for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
[ "$failed" -eq 0 ]
