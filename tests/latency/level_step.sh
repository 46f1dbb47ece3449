#!/bin/sh
# Level step of the insert engine's searches. With "broken" it measures a copy
# of the search lane with one extra stage on the read data, which must fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/insert/latency}
mode=${1:-rtl}

case "$mode" in
  rtl)
    build=$build/rtl
    mkdir -p "$build"
    lane=$root/rtl/fru_insert_lane.sv
    ;;
  broken)
    build=$build/broken
    mkdir -p "$build"
    cp "$root/rtl/fru_insert_lane.sv" "$build/fru_insert_lane.sv"
    patch -s -d "$build" -p0 < "$root/tests/latency/level_step_extra_stage.patch" ||
      { echo "FAIL: the extra-stage patch no longer applies to rtl/fru_insert_lane.sv"; exit 2; }
    lane=$build/fru_insert_lane.sv
    echo "measuring the broken copy: this run must fail"
    ;;
  *)
    echo "usage: $0 [rtl|broken]"
    exit 2
    ;;
esac

sources="$root/rtl/fru_pkg.sv $root/rtl/fru_sram.sv $root/rtl/fru_clock_gate.sv $root/sim/cells/ICGx1_ASAP7_75t_R.v $lane"
for file in "$root"/rtl/fru_insert_*.sv; do
  case "$file" in
    */fru_insert_lane.sv) ;;
    *) sources="$sources $file" ;;
  esac
done

verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --timing \
  --top-module fru_insert_engine -Mdir "$build/obj" -o tb -CFLAGS "-O1 -std=c++17" \
  $sources "$root"/sim/macros/fakeram*.v "$root/tests/latency/level_step_monitor.sv" \
  "$root/tests/unit/insert/tb_insert.cpp" > "$build/build.log" 2>&1 ||
  { tail -20 "$build/build.log"; echo "FAIL: level step testbench did not build"; exit 2; }

: > "$build/run.log"
for case in shuffled interleaved overlap_v4; do
  timeout 300 "$build/obj/tb" $case 1 >> "$build/run.log" 2>&1 || true
done

awk '
  /^level restart:/ { restarts += $3; if ($5 > restart_worst) restart_worst = $5 }
  /^level step:/ {
    level = $4; steps[level] += $6; if ($8 > worst[level]) worst[level] = $8
    down[level] += $10; if ($12 > down_worst[level]) down_worst[level] = $12
  }
  END {
    status = 0
    for (level = 0; level < 4; level++) {
      printf "level %d: %d steps, at most %d cycles from read address to next address", level, steps[level], worst[level]
      if (level > 0) printf " (%d moves down, at most %d cycles)", down[level], down_worst[level]
      printf "\n"
      if (steps[level] == 0) { print "FAIL: no search step measured on level " level; status = 1 }
      else if (worst[level] > 2) { print "FAIL: a level " level " step takes " worst[level] " cycles, over the 2-cycle bound"; status = 1 }
    }
    printf "searches started again for the same piece: %d, at most %d cycles after the last read of the search before\n", restarts, restart_worst
    if (status == 0) print "level step: every level within 2 cycles"
    exit status
  }' "$build/run.log"
