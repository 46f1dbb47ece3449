#!/bin/sh
# Crossbar unit test at every accepted bank count; exits non-zero on any failure
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/gather/unit/crossbar}
status=0
for banks in 8 10 12 14; do
  mkdir -p "$build/banks$banks"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module crossbar_tb -GBANKS=$banks -Mdir "$build/banks$banks" -o tb \
    "$root/rtl/fru_pkg.sv" "$root/rtl/fru_crossbar.sv" "$root/rtl/fru_sram.sv" \
    "$root/rtl/fru_clock_gate.sv" "$root/sim/cells/ICGx1_ASAP7_75t_R.v" \
    "$root/sim/macros/fakeram7_256x256.v" \
    "$root/tests/unit/crossbar/crossbar_tb.sv" > "$build/banks$banks/build.log" 2>&1 ||
    { tail -20 "$build/banks$banks/build.log"; exit 1; }
  "$build/banks$banks/tb" | tee "$build/banks$banks/run.log"
  grep -q "BANKS=$banks: 1 passed, 0 failed" "$build/banks$banks/run.log" || status=1
done
exit $status
