#!/bin/sh
# Gather read latency of every bank. With "broken" it measures a copy of the
# crossbar with five extra stages on the last channel, and with "unmeasured"
# the design while the cells of the last pair are left out; both must fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/gather/latency}
mode=${1:-rtl}

# The design's bank count
banks=${BANKS:-$(sed -n 's/^ *parameter int BANKS = \([0-9][0-9]*\).*/\1/p' "$root/rtl/fru.sv")}
[ -n "$banks" ] || { echo "FAIL: no BANKS parameter found in rtl/fru.sv"; exit 2; }

crossbar=$root/rtl/fru_crossbar.sv
arguments=
case "$mode" in
  rtl)
    build=$build/rtl
    mkdir -p "$build"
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
  unmeasured)
    build=$build/unmeasured
    mkdir -p "$build"
    arguments="+skip_pair=$((banks / 2 - 1))"
    echo "leaving two banks unread: this run must fail"
    ;;
  *)
    echo "usage: $0 [rtl|broken|unmeasured]"
    exit 2
    ;;
esac

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module gather_latency_tb -GBANKS=$banks -Mdir "$build/obj" -o tb \
  "$root/rtl/fru_pkg.sv" "$crossbar" "$root/rtl/fru_sram.sv" \
  "$root/rtl/fru_clock_gate.sv" "$root/sim/cells/ICGx1_ASAP7_75t_R.v" \
  "$root/sim/macros/fakeram7_256x256.v" \
  "$root/tests/latency/gather_latency_tb.sv" > "$build/build.log" 2>&1 ||
  { tail -20 "$build/build.log"; echo "FAIL: latency testbench did not build"; exit 2; }

timeout 120 "$build/obj/tb" $arguments > "$build/run.log" 2>&1 || true
grep -v '^- ' "$build/run.log"
grep -q "^gather latency: $banks banks measured" "$build/run.log"
