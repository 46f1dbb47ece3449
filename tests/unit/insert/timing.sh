#!/bin/sh
# Unit-level timing of the insert engine at the slow corner, through the
# common unit synthesis. It also fails unless the netlist holds exactly the
# five level memories.
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/insert/timing}

BUILD_DIR=$build "$root/scripts/unit_timing" fru_insert_engine
status=$?

macros=$(awk '/^macros / {print $2}' "$build/sta.log" 2>/dev/null)
if [ "$macros" != 5 ]; then
  echo "FAIL: expected 5 level memories, found ${macros:-none}"
  exit 1
fi
exit $status
