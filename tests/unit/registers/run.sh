#!/usr/bin/env bash
# Register block unit test: builds with Verilator into build/regs/unit and runs
# it from a few random start states.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/regs/unit
mkdir -p "$build"

# Clock-gate cell model
cells=$root/sim/cells
if [ ! -f "$cells/ICGx1_ASAP7_75t_R.v" ]; then
  cells=$build/cells
  mkdir -p "$cells"
  cat > "$cells/ICGx1_ASAP7_75t_R.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
fi

verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-LATCH -Wno-UNUSEDPARAM \
  --top-module registers_tb --Mdir "$build/obj" -o registers_tb \
  "$root/rtl/fru_pkg.sv" "$root/rtl/fru_clock_gate.sv" "$root/rtl/fru_reset_pipe.sv" \
  "$root/rtl/fru_registers.sv" "$cells/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/unit/registers/registers_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "registers: build failed"
  exit 1
}

status=0
for seed in 1 2 3; do
  if ! "$build/obj/registers_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$build/run_$seed.log" 2>&1; then
    status=1
  fi
  grep -E "FAIL|passed|timeout|Error" "$build/run_$seed.log" | sed "s/^/seed $seed: /" | head -20
done
exit $status
