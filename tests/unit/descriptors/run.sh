#!/bin/sh
# Builds and runs the descriptor pool testbench; exits non-zero on any failure
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/writer/descriptors}
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_descriptor_pool -Mdir "$build" -o tb \
  "$root/rtl/fru_pkg.sv" "$root/rtl/fru_descriptor_pool.sv" \
  "$root/tests/unit/descriptors/tb_descriptor_pool.sv" > "$build/build.log"
"$build/tb" | tee "$build/run.log"
grep -q "1 passed, 0 failed" "$build/run.log"
