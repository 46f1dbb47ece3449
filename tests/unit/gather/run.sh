#!/bin/sh
# Gather engine unit test, each mode and seed a run (RUNS="mode:seed ...");
# exits non-zero on any failure
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/gather/unit/gather}
jobs=${JOBS:-300}
mkdir -p "$build"
verilator --binary --timing -j ${THREADS:-2} -Wno-fatal -Wno-lint -Wno-style \
  --top-module gather_tb -Mdir "$build/obj" -o tb \
  "$rtl/fru_pkg.sv" "$rtl/fru_gather_fifo.sv" "$rtl/fru_gather_align.sv" \
  "$rtl/fru_gather_engine.sv" "$rtl/fru_crossbar.sv" "$rtl/fru_sram.sv" \
  "$rtl/fru_clock_gate.sv" "$root/sim/cells/ICGx1_ASAP7_75t_R.v" \
  "$root/sim/macros/fakeram7_256x256.v" \
  "$root/tests/unit/gather/gather_tb.sv" > "$build/build.log" 2>&1 ||
  { tail -30 "$build/build.log"; exit 1; }
status=0
runs=${RUNS:-"0:1 0:2 3:1 4:1 4:2 1:1 1:2 2:1 2:2 5:1 5:2"}
for run in $runs; do
  set -- $(echo "$run" | tr ':' ' ')
  "$build/obj/tb" "+MODE=$1" "+SEED=$2" "+JOBS=$jobs" > "$build/mode$1_seed$2.log" 2>&1 || true
  grep -v '^- ' "$build/mode$1_seed$2.log" | tail -12
  grep -q "gather mode $1 seed $2: 1 passed, 0 failed" "$build/mode$1_seed$2.log" || status=1
done
exit $status
