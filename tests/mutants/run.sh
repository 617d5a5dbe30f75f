#!/bin/sh
# Own mutants, each built in a scratch copy of the RTL and run on the benches
#
# Usage: tests/mutants/run.sh [LIST ...], LIST as tests/mutants/mutants.txt (the default). The unmutated design runs
# first as "none" and must pass every bench. Exits 1 if it fails or if any mutant survives.
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
out=$root/build/mutants
source=.

# Same Verilator options as the sign-off bench build, with the project's clock gate model for the kit cell. The
# C++ is compiled at -O0, because four -O1 builds side by side take over five minutes and the runs are short.
top_flags="--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench --top-module fme_tb -o bench
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000"
unit_flags="--binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique
  --x-assign unique"
unit_tests="clamped w1c defaults"

one() {
  name=$1
  dir=$out/$name
  start=$(date +%s)
  failed=""

  # The unit benches run first, for "none" and for mutants of the files they cover. A mutant that one of them
  # kills skips the top-level bench, which takes two minutes to build and run, unless it changes a file whose
  # clock pins the activity checker watches.
  changed() {
    for file in "$@"; do
      [ "$name" = none ] || ! cmp -s "$dir/rtl/$file" "$source/rtl/$file" && return 0
    done
    return 1
  }

  # fme_cfg unit bench
  if changed fme_cfg.sv; then
    if verilator $unit_flags -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$dir/unit" \
         --top-module fme_cfg_tb -o fme_cfg_tb \
         "$dir/rtl/macros/ICGx1_ASAP7_75t_R.v" "$dir/rtl/fme_clock_gate.sv" "$dir/rtl/fme_sync.sv" \
         "$dir/rtl/fme_reset_sync.sv" "$dir/rtl/fme_cfg.sv" "$source/tests/unit/fme_cfg_tb.sv" \
         > "$dir/unit.build.log" 2>&1; then
      for test in $unit_tests; do
        log="$dir/unit.$test.log"
        if ! timeout 120 "$dir/unit/fme_cfg_tb" +verilator+seed+1 +verilator+rand+reset+2 +test=$test > "$log" 2>&1 \
           || ! grep -q "^PASS" "$log"; then
          failed="$failed unit:$test"
        fi
      done
    else
      failed="$failed unit:build"
    fi
  fi

  # fme_sram unit bench
  if changed fme_sram.sv fme_clock_gate.sv macros/ICGx1_ASAP7_75t_R.v macros/fakeregfile_64x64.v; then
    if verilator $unit_flags -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$dir/sram" \
         --top-module fme_sram_tb -o fme_sram_tb \
         "$dir/rtl/macros/ICGx1_ASAP7_75t_R.v" "$dir/rtl/macros/fakeregfile_64x64.v" "$dir/rtl/fme_clock_gate.sv" \
         "$dir/rtl/fme_sram.sv" "$source/tests/unit/fme_sram_tb.sv" > "$dir/sram.build.log" 2>&1; then
      for seed in 1 2; do
        log="$dir/sram.$seed.log"
        if ! timeout 120 "$dir/sram/fme_sram_tb" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 \
           || ! grep -q "^PASS" "$log"; then
          failed="$failed sram:$seed"
        fi
      done
    else
      failed="$failed sram:build"
    fi
  fi

  # Top-level bench with the gated clock activity checker bound in, every run of design.json. A run fails on
  # either verdict. A mutant stops at its first failing run.
  if [ -z "$failed" ] || changed fme.sv fme_sram.sv fme_decide.sv; then
    files=$(python3 -c "import json, os, sys; print(' '.join(os.path.basename(f) for f in json.load(open(sys.argv[1]))['files']))" \
      "$source/design.json" | sed "s|\([^ ]*\)|$dir/rtl/\1|g")
    if verilator $top_flags --Mdir "$dir/obj" -I"$root/tb" -I"$dir/rtl" -I"$root" \
         "$dir/rtl/macros/ICGx1_ASAP7_75t_R.v" "$dir/rtl/macros/fakeregfile_64x64.v" $files "$source/tb/fme_tb.sv" \
         "$source/tests/activity/fme_activity.sv" > "$dir/build.log" 2>&1 \
       && make -s -C "$dir/obj" -f Vbench.mk -j 1 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= >> "$dir/build.log" 2>&1; then
      python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
        "$source/design.json" > "$dir/runs"
      while read -r args; do
        run=$(echo "$args" | tr -d '+' | tr ' ' ',')
        log="$dir/run.$(echo "$args" | tr -d '+' | tr ' =' ',.').log"
        timeout 120 "$dir/obj/bench" +verilator+seed+1 $args +period_ns=1 > "$log" 2>&1
        if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
          failed="$failed $run"
        elif ! grep -q "^ACTIVITY PASS" "$log" || grep -q "ACTIVITY FAIL" "$log"; then
          failed="$failed $run:activity"
        fi
        if [ "$name" != none ] && [ -n "$failed" ]; then
          break
        fi
      done < "$dir/runs"
    else
      failed="$failed build"
    fi
  fi

  echo "$(( $(date +%s) - start ))|$failed" > "$dir/result"
}

if [ "${1:-}" = "--one" ]; then
  one "$2"
  exit 0
fi

[ $# -gt 0 ] || set -- tests/mutants/mutants.txt
rm -rf "$out"
mkdir -p "$out"
begin=$(date +%s)

# Scratch copies. Lines of one name are changes to one copy.
mkdir -p "$out/none"
cp -r "$source/rtl" "$out/none/rtl"
cat "$@" | grep -v '^#' | grep -v '^$' > "$out/list"
echo none > "$out/names"
: > "$out/broken"
status=0
while IFS="$(printf '\t')" read -r name file text replacement; do
  if [ ! -d "$out/$name" ]; then
    mkdir -p "$out/$name"
    cp -r "$source/rtl" "$out/$name/rtl"
    echo "$name" >> "$out/names"
  fi
  if ! python3 - "$out/$name/$file" "$text" "$replacement" <<'PYTHON'
import sys
path, text, replacement = sys.argv[1:]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"{path}: the text occurs {source.count(text)} times")
open(path, "w").write(source.replace(text, replacement))
PYTHON
  then
    echo "$name: not applied"
    echo "$name" >> "$out/broken"
    status=1
  fi
done < "$out/list"
grep -v -x -F -f "$out/broken" "$out/names" > "$out/runnable"

# four at a time, one thread each
xargs -P 4 -n 1 "$root/tests/mutants/run.sh" --one < "$out/runnable"

printf '%-20s %-9s %8s  %s\n' mutant verdict seconds "failing runs"
while read -r name; do
  result=$(cat "$out/$name/result" 2>/dev/null || echo "0| no result")
  seconds=${result%%|*}
  failed=${result#*|}
  if [ "$name" = none ]; then
    if [ -n "$failed" ]; then verdict=FAIL; status=1; else verdict=PASS; fi
  elif [ -n "$failed" ]; then
    verdict=KILLED
  else
    verdict=SURVIVED
    status=1
  fi
  printf '%-20s %-9s %8s %s\n' "$name" "$verdict" "$seconds" "$failed"
done < "$out/runnable"
echo "total $(( $(date +%s) - begin )) s"
exit $status
