#!/usr/bin/env bash
# Each back-end check must fail on a bad input (selftest.sh FINAL_DB UNTREED_DB)
set -euo pipefail
final_db=${1:?final database}
untreed_db=${2:?database before the clock tree}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
openroad=(openroad -no_init -no_splash -exit)
failures=0

expect_fail() {
    local name=$1 log=$2 marker=$3
    shift 3
    if "$@" > "$log" 2>&1; then
        echo "$name self-test: the check passed a bad input"
        failures=$((failures + 1))
    elif ! grep -q "$marker" "$log"; then
        tail -5 "$log"
        echo "$name self-test: the check stopped without its verdict"
        failures=$((failures + 1))
    else
        grep "$marker" "$log"
        echo "$name self-test: failed the bad input as it should"
    fi
}

# A third of the cells in SLVT
DB=$final_db BAD_DB=$work/slvt.odb "${openroad[@]}" tests/backend/damage.tcl > "$work/damage.log" 2>&1
expect_fail slvt "$work/slvt.log" "SLVT FAIL" env DB="$work/slvt.odb" "${openroad[@]}" tests/backend/slvt.tcl

# The block before its clock tree, one net of two thousand flops from the pin
expect_fail "clock tree" "$work/clock.log" "CLOCK TREE FAIL" \
    env DB="$untreed_db" CORNERS=ss "${openroad[@]}" tests/backend/clock_tree.tcl

exit $((failures > 0))
