#!/bin/sh
# Builds and runs the free list testbench; exits non-zero on any failure
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/writer/free_list}
rtl=${RTL_FREE_LIST:-$root/rtl/fru_free_list.sv}
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_free_list -Mdir "$build" -o tb \
  "$root/rtl/fru_pkg.sv" "$root/rtl/fru_sram.sv" "$root/sim/macros/fakeram7_2048x39.v" \
  "$root/sim/cells/ICGx1_ASAP7_75t_R.v" "$root/rtl/fru_clock_gate.sv" \
  "$rtl" "$root/tests/unit/free_list/tb_free_list.sv" > "$build/build.log"
"$build/tb" | tee "$build/run.log"
grep -q "1 passed, 0 failed" "$build/run.log"
