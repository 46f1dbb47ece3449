#!/bin/sh
# Unit-level timing of the insert engine at the slow corner: Yosys maps to the
# ASAP7 LVT and RVT cells through abc with a delay target, and OpenSTA reports
# the worst paths at 1,000 ps. It fails when the worst slack is under the
# margin (MARGIN, ps) or when any step can't run.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/insert/timing}
margin=${MARGIN:-150}
flow=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow/platforms/asap7/lib/NLDM
mkdir -p "$build/lib"

for tool in yosys sta; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 2; }
done

# Slow-corner cell libraries, unpacked once
libraries=""
for flavour in LVT RVT; do
  for group in SIMPLE AO OA INVBUF; do
    source=$(ls "$platform"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz)
    target=$build/lib/${group}_${flavour}_SS.lib
    [ -s "$target" ] || gzip -dc "$source" > "$target"
    libraries="$libraries $target"
  done
  libraries="$libraries $(ls "$platform"/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib)"
done
macros=""
for macro in fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28; do
  macros="$macros $platform/$macro.lib"
done

sources="$root/rtl/fru_pkg.sv $root/rtl/fru_sram.sv $root/rtl/fru_clock_gate.sv"
for file in "$root"/rtl/fru_insert_*.sv; do
  sources="$sources $file"
done

# Mapping for delay, with buffering and sizing against the clock period
cat > "$build/abc.script" <<EOF
&get -n
&st
&dch
&nf
&st
&syn2
&if -g -K 6
&synch2
&nf
&put
buffer -c
topo
stime -c
upsize -c
dnsize -c
EOF
cat > "$build/abc.constr" <<EOF
set_driving_cell BUFx2_ASAP7_75t_R
set_load 2.0
EOF

# Synthesis
{
  for library in $libraries $macros; do
    echo "read_liberty -lib $library"
  done
  echo "read_slang $sources --top fru_insert_engine"
  echo "hierarchy -top fru_insert_engine"
  echo "chformal -remove"
  echo "synth -flatten -top fru_insert_engine -noabc"
  echo "rename -wire t:\$*DFF*"
  dff_libraries=""
  abc_libraries=""
  for library in $libraries; do
    case "$library" in
      *SEQ_LVT*) dff_libraries="$dff_libraries -liberty $library" ;;
    esac
    abc_libraries="$abc_libraries -liberty $library"
  done
  echo "dfflibmap $dff_libraries -dont_use *DFFHQx4* -dont_use *ASYNC* -dont_use SDF*"
  echo "opt_clean"
  echo "abc -D 1000 -script $build/abc.script -constr $build/abc.constr $abc_libraries -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
  echo "setundef -zero"
  echo "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L"
  echo "opt_clean -purge"
  echo "stat $abc_libraries"
  echo "write_verilog -noattr $build/fru_insert_engine.v"
} > "$build/synth.ys"

timeout 1800 yosys -q -l "$build/synth.log" -s "$build/synth.ys" > /dev/null 2>&1 ||
  { tail -20 "$build/synth.log"; echo "FAIL: synthesis"; exit 2; }

# Timing: 1,000 ps with 30 ps uncertainty and 5% OCV, the macros' clock to
# read data derated by another 10% because their views are typical only.
# Other units drive and take the ports from their own flops, so ports get
# 250 ps each way.
{
  for library in $libraries $macros; do
    echo "read_liberty $library"
  done
  cat <<EOF
read_verilog $build/fru_insert_engine.v
link_design fru_insert_engine
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength \$macro_cells] != 5} {
  puts "FAIL: expected 5 level memories, found [llength \$macro_cells]"
  exit 1
}
set_timing_derate -late -cell_delay 1.155 \$macro_cells
set_case_analysis 0 [get_ports scan_en]
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 250 -clock clk \$inputs
set_output_delay 250 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \$inputs
set_load 2 [all_outputs]
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout} -digits 1 > $build/paths.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 200 -endpoint_path_count 1 -digits 1 > $build/register_paths.txt
report_tns
report_wns
puts "worst slack [format %.1f [sta::worst_slack -max]]"
report_check_types -max_slew -max_capacitance -violators
exit
EOF
} > "$build/sta.tcl"

timeout 900 sta -no_splash "$build/sta.tcl" > "$build/sta.log" 2>&1 ||
  { tail -20 "$build/sta.log"; echo "FAIL: timing"; exit 2; }

cells=$(awk '/^ +[0-9]+ +[0-9.E+]+ +cells$/ {count = $1} END {print count}' "$build/synth.log")
flops=$(awk '/^ +[0-9]+ +[0-9.E+-]+ +DFF/ {sum += $1} END {print sum + 0}' "$build/synth.log")
slack=$(awk '/^worst slack/ {print $3}' "$build/sta.log")
[ -n "$slack" ] || { echo "FAIL: no slack in the timing report"; exit 2; }
echo "cells $cells, flip-flops $flops"
echo "worst slack $slack ps (margin $margin ps)"
sed -n '1,/slack/p' "$build/paths.txt" | grep -E "Startpoint|Endpoint|slack" | head -3
awk -v slack="$slack" -v margin="$margin" 'BEGIN { exit !(slack >= margin) }' ||
  { echo "FAIL: worst slack $slack ps is under $margin ps"; exit 1; }
echo "timing: met with $slack ps"
