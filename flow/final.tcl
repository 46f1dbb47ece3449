# Final database, extraction and timing at each corner

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/$::env(FINAL_SOURCE).odb
set ::clock_tree_built 1
read_constraints

# Verilog can't hold a wire and an instance of one name, and a SPEF loses
# such a net's wires
set renamed [separate_net_names]
puts "final: $renamed nets renamed apart from instances of the same name"

# Decaps and fillers were placed before detailed routing
global_connect
check_placement -verbose
check_supplies final
write_stage 6_final

# DEF for the stream-out, and the netlist without taps and fillers. Both are
# written before extraction, which drops the router's patches.
set block [ord::get_db_block]
write_def $build/6_final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# The kit has one set of extraction rules, so both corners read the same SPEF
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# Setup and hold at both corners
set reports $build/reports
foreach corner {slow fast} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    -corner $corner > $reports/final.setup.$corner.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    -corner $corner > $reports/final.hold.$corner.txt
  puts [format "final: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
report_tns -digits 1 > $reports/final.tns.txt
report_wns -digits 1 >> $reports/final.tns.txt
report_clock_skew -digits 1 > $reports/final.skew.txt
report_design_area
report_electrical final
