#!/bin/sh
# Builds and runs the cell writer testbench; exits non-zero on any failure
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/writer/writer}
rtl=${RTL_WRITER:-$root/rtl/fru_cell_writer.sv}
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_cell_writer -Mdir "$build" -o tb \
  "$root/rtl/fru_pkg.sv" "$root/sim/cells/ICGx1_ASAP7_75t_R.v" "$root/rtl/fru_clock_gate.sv" \
  "$root/rtl/fru_writer_beat_buffer.sv" "$rtl" "$root/tests/unit/writer/tb_cell_writer.sv" > "$build/build.log"
"$build/tb" | tee "$build/run.log"
grep -q "1 passed, 0 failed" "$build/run.log"
