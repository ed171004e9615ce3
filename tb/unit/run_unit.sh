#!/bin/sh
# Build and run one clock, reset and link unit bench.
# Usage, from the repository root: tb/unit/run_unit.sh BENCH [plusargs...]
# SIM=icarus runs the bench four-state in Icarus instead of Verilator; REBUILD=1 forces a new build.
set -e
bench=$1
shift
rtl="rtl/common/scu_sync.sv rtl/common/scu_clock_gate.sv rtl/common/scu_clock_mux.sv
  rtl/top/scu_async_fifo.sv rtl/top/scu_link_flush.sv rtl/top/scu_link_load.sv rtl/top/scu_link_transcript.sv
  rtl/top/scu_link_result.sv rtl/top/scu_link.sv rtl/top/scu_core_reset_sync.sv rtl/top/scu_reset_ctrl.sv
  rtl/top/scu_reg_if.sv rtl/top/scu_revision_bit.sv sim/scu_pll_sim_pkg.sv sim/scu_pll_model.sv"

# The clock gate bench uses the kit's own cell models. The others use tb/unit/scu_unit_cells.sv, whose reason
# is given in that file.
if [ "$bench" = scu_clock_gate_tb ]; then
  rtl="$rtl $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
else
  rtl="$rtl tb/unit/scu_unit_cells.sv"
fi

if [ "$SIM" = icarus ]; then
  out=build/infra/icarus
  mkdir -p "$out"
  echo "building $bench with Icarus"
  iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" $rtl "tb/unit/$bench.sv" > "$out/$bench.log" 2>&1 || { cat "$out/$bench.log"; exit 1; }
  echo "running $bench $*"
  vvp -n "$out/$bench.vvp" "$@"
  exit 0
fi

out=build/infra/$bench
mkdir -p "$out"
if [ ! -x "$out/V$bench" ] || [ -n "$REBUILD" ]; then
  echo "building $bench with Verilator"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique --timescale 1ns/1ps \
    -Mdir "$out" --top-module "$bench" $rtl "tb/unit/$bench.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
fi
echo "running $bench $*"
"$out/V$bench" +verilator+rand+reset+2 "$@"
