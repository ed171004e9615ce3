#!/bin/sh
# Build and run the slice unit bench with Verilator.
# Usage: tb/unit/run_slice.sh [MULTIPLIERS] [plusargs...]   (from the repository root)
set -e
multipliers=${1:-2}
[ $# -gt 0 ] && shift
out=build/slice_rtl/bench_$multipliers
mkdir -p "$out"
rtl="rtl/common/scu_pkg.sv rtl/slice/scu_slice_pkg.sv rtl/common/scu_modadd.sv rtl/common/scu_modsub.sv
  rtl/common/scu_modmul.sv rtl/common/scu_sram_256x128.sv rtl/common/scu_clock_gate.sv
  rtl/slice/scu_slice_ctrl.sv rtl/slice/scu_fold.sv rtl/slice/scu_extend.sv rtl/slice/scu_eval.sv
  rtl/slice/scu_accum.sv rtl/slice/scu_pack.sv rtl/slice/scu_slice.sv sim/fakeram_256x128.sv"
echo "building scu_slice_tb with $multipliers multipliers"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --timescale 1ns/1ps -GMULTIPLIERS="$multipliers" -Mdir "$out" --top-module scu_slice_tb \
  $rtl tb/unit/scu_slice_cells.sv tb/unit/scu_slice_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
echo "running scu_slice_tb $*"
"$out/Vscu_slice_tb" +verilator+rand+reset+2 "$@"
