#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "ci: ---- $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

# Verdict lines of signoff: OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_step() {
    local out=$1
    shift
    signoff run signoff/leine_hsu.toml --out "$out" "$@" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$out.log" || return 1
    return "$status"
}

mkdir -p build/ci

step "signoff function" signoff_step build/ci/function --only lock,design,bench,mutants,coverage -j 8
step "flow to global placement" make ci-flow
step "signoff early" signoff_step build/ci/early --early build/leine_hsu/3_3_place_gp.odb
step "floorplan and scan targets" make check-floorplan

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
