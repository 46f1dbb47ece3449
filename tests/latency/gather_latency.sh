#!/bin/sh
# Gather read latency of every bank. With "broken" it measures a copy of the
# crossbar with one extra stage on the last channel, which must fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/gather/latency}
mode=${1:-rtl}
banks=${BANKS:-8}

case "$mode" in
  rtl)
    build=$build/rtl
    mkdir -p "$build"
    crossbar=$root/rtl/fru_crossbar.sv
    ;;
  broken)
    build=$build/broken
    mkdir -p "$build"
    cp "$root/rtl/fru_crossbar.sv" "$build/fru_crossbar.sv"
    patch -s -d "$build" -p0 < "$root/tests/latency/gather_extra_stage.patch" ||
      { echo "FAIL: the extra-stage patch no longer applies to rtl/fru_crossbar.sv"; exit 2; }
    crossbar=$build/fru_crossbar.sv
    echo "measuring the broken copy: this run must fail"
    ;;
  *)
    echo "usage: $0 [rtl|broken]"
    exit 2
    ;;
esac

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module gather_latency_tb -GBANKS=$banks -Mdir "$build/obj" -o tb \
  "$root/rtl/fru_pkg.sv" "$crossbar" "$root/rtl/fru_sram.sv" \
  "$root/rtl/fru_clock_gate.sv" "$root/sim/cells/ICGx1_ASAP7_75t_R.v" \
  "$root/sim/macros/fakeram7_256x256.v" \
  "$root/tests/latency/gather_latency_tb.sv" > "$build/build.log" 2>&1 ||
  { tail -20 "$build/build.log"; echo "FAIL: latency testbench did not build"; exit 2; }

"$build/obj/tb" > "$build/run.log" 2>&1 || true
grep -v '^- ' "$build/run.log"
grep -q "^gather latency: $banks banks within 8 cycles and equal" "$build/run.log"
