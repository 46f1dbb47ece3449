# Extraction and timing reports of the ECO sessions

proc read_parasitics {name} {
  set clashes [llength [clashing_nets]]
  if {$clashes} {
    error "$clashes nets bear an instance's name, and $name.spef would lose their wires"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/$name.spef
  }
}

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_parasitics $name
}

proc report_corners {name} {
  foreach corner {slow fast} {
    puts [format "%s: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $name $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  report_tns -digits 1
  report_electrical $name
}
