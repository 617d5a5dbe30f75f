#!/bin/sh
# Unit tests of fme_cfg, the gated SRAM wrapper and the other wrappers under Verilator
set -e
cd "$(dirname "$0")/../.."
out=build/unit/cfg
mkdir -p "$out"

# The kit's clock gate cell has no model under plain Verilator, so the project's own is compiled in.
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique"

verilator $flags --Mdir "$out/wrappers" --top-module fme_wrappers_tb -o fme_wrappers_tb \
  rtl/macros/ICGx1_ASAP7_75t_R.v rtl/macros/fakeregfile_64x64.v rtl/fme_clock_gate.sv rtl/fme_sync.sv \
  rtl/fme_reset_sync.sv rtl/fme_sram.sv tests/unit/fme_wrappers_tb.sv > "$out/wrappers.build.log" 2>&1

verilator $flags --Mdir "$out/sram" --top-module fme_sram_tb -o fme_sram_tb \
  rtl/macros/ICGx1_ASAP7_75t_R.v rtl/macros/fakeregfile_64x64.v rtl/fme_clock_gate.sv rtl/fme_sram.sv \
  tests/unit/fme_sram_tb.sv > "$out/sram.build.log" 2>&1

verilator $flags --Mdir "$out/cfg" --top-module fme_cfg_tb -o fme_cfg_tb \
  rtl/macros/ICGx1_ASAP7_75t_R.v rtl/fme_clock_gate.sv rtl/fme_sync.sv rtl/fme_reset_sync.sv rtl/fme_cfg.sv \
  tests/unit/fme_cfg_tb.sv > "$out/cfg.build.log" 2>&1

status=0

run() {
  log="$out/$1.log"
  shift
  if ! "$@" > "$log" 2>&1; then
    status=1
  fi
  grep -E "^(fme_|rst_n sweep|cfg_rst_n sweep)" "$log" || { echo "$log: no result line"; status=1; }
}

run wrappers "$out/wrappers/fme_wrappers_tb" +verilator+seed+1
for seed in 1 2; do
  run "sram.$seed" "$out/sram/fme_sram_tb" +verilator+seed+$seed +verilator+rand+reset+2
done
for test in defaults banks gap w1c switch same_cycle clamped rst_sweep cfg_rst_sweep both_sweep; do
  for seed in 1 2; do
    run "$test.$seed" "$out/cfg/fme_cfg_tb" +verilator+seed+$seed +verilator+rand+reset+2 +test=$test
  done
done

if [ $status -eq 0 ]; then
  echo "run_cfg: all passed"
else
  echo "run_cfg: FAILED"
fi
exit $status
