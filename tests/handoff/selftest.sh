#!/usr/bin/env bash
# The two-instance read-back must fail on bad views (selftest.sh VIEWS BLOCK_FIGURES_SS)
set -euo pipefail
views=$(realpath "${1:?hand-off views}")
figures=$(realpath "${2:?port slack of the block at SS}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# A copy of the views with one file replaced or taken away
damaged() {
    local name=$1
    mkdir -p "$work/$name"
    ln -s "$views"/* "$work/$name/"
    echo "$work/$name"
}

expect_fail() {
    local name=$1 marker=$2
    shift 2
    if env "$@" WORK="$work" FIGURES="$figures" CORNER=ss openroad -no_init -no_splash -exit tests/handoff/top.tcl \
        > "$work/$name.log" 2>&1; then
        echo "handoff self-test, $name: the check passed"
        failures=$((failures + 1))
    elif ! grep -q "$marker" "$work/$name.log"; then
        tail -5 "$work/$name.log"
        echo "handoff self-test, $name: the check stopped without naming the fault"
        failures=$((failures + 1))
    else
        grep -m 3 "$marker" "$work/$name.log"
        echo "handoff self-test, $name: failed as it should"
    fi
}

# A signal pin taken out of the abstract
lef=$(damaged lef)
rm "$lef/fme.lef"
sed '/^  PIN smp_data\[5\]$/,/^  END smp_data\[5\]$/d' "$views/fme.lef" > "$lef/fme.lef"
expect_fail "pin removed" "smp_data\[5\] is in the Liberty view but not in the LEF" VIEWS="$lef"

# No SS Liberty view
missing=$(damaged missing)
rm "$missing/fme_ss.lib"
expect_fail "Liberty missing" "cannot read file" VIEWS="$missing"

# The FF view delivered as the SS view
swapped=$(damaged swapped)
rm "$swapped/fme_ss.lib"
sed 's/^library (fme_ff)/library (fme_ss)/' "$views/fme_ff.lib" > "$swapped/fme_ss.lib"
expect_fail "FF view as SS" "setup slack .* in the block" VIEWS="$swapped"

# The second instance mirrored
expect_fail "mirrored instance" "pipe1 (MY): .* pins off their edge" VIEWS="$views" ORIENTATION=MY

exit $((failures > 0))
