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

# No early SS Liberty view
missing=$(damaged missing)
rm "$missing/fme_ss_early.lib"
expect_fail "Liberty missing" "cannot read file" VIEWS="$missing"

# The FF views delivered as the SS views
swapped=$(damaged swapped)
for view in early late; do
    rm "$swapped/fme_ss_$view.lib"
    sed "s/^library (fme_ff_$view)/library (fme_ss_$view)/" "$views/fme_ff_$view.lib" > "$swapped/fme_ss_$view.lib"
done
expect_fail "FF views as SS" "setup slack .* in the block" VIEWS="$swapped"

# The late SS view delivered as the early one too, whose output delays then give optimistic hold
late=$(damaged late)
rm "$late/fme_ss_early.lib"
sed 's/^library (fme_ss_late)/library (fme_ss_early)/' "$views/fme_ss_late.lib" > "$late/fme_ss_early.lib"
expect_fail "late view as early" "results: hold slack .* in the block" VIEWS="$late"

# The early SS view delivered as the late one too, whose output delays then give optimistic setup
early=$(damaged early)
rm "$early/fme_ss_late.lib"
sed 's/^library (fme_ss_early)/library (fme_ss_late)/' "$views/fme_ss_early.lib" > "$early/fme_ss_late.lib"
expect_fail "early view as late" "results: setup slack .* in the block" VIEWS="$early"

# The second instance mirrored
expect_fail "mirrored instance" "pipe1 (MY): .* pins off their edge" VIEWS="$views" ORIENTATION=MY

exit $((failures > 0))
