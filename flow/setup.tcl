# Kit views, corners and shared procedures for every OpenROAD stage

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVOURS) {
  set tag [string map {VT ""} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Corners: SS at 0.63 V and 100 C for setup, FF for hold
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $::env(VT_FLAVOURS) {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*]] {
      read_liberty -corner $corner $lib
    }
  }
  # The macros have one typical view, used at both corners with a 10% derate
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

proc load_stage {odb} {
  read_db $odb
  read_constraints
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Constraints are read with strict queries, so a name that matches nothing
# stops the stage instead of leaving a warning behind.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint query matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach sdc $::env(FLOW_SDC) {
      read_sdc $sdc
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

proc macro_size {cell} {
  set master [[ord::get_db] findMaster $cell]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# A net that bears an instance's name breaks the netlist and the SPEF. In a
# SPEF such a net's inner nodes read as pins of the instance, so their
# resistors and capacitors are dropped with a warning (STA-1652) and the net
# times as if it had almost no wire. Every database is written without them.
proc clashing_nets {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes $net
    }
  }
  return $clashes
}

proc separate_net_names {} {
  set block [ord::get_db_block]
  set clashes [clashing_nets]
  foreach net $clashes {
    set new [$net getName]_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
  }
  return [llength $clashes]
}

proc write_stage {name} {
  set renamed [separate_net_names]
  if {$renamed} {
    puts "$name: $renamed nets renamed apart from instances of the same name"
  }
  write_db $::build/$name.odb
  puts "wrote $::build/$name.odb"
}

proc report_stage {name} {
  set reports $::build/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 -corner slow > $reports/$name.setup.txt
  report_tns -digits 1 > $reports/$name.tns.txt
  report_wns -digits 1 >> $reports/$name.tns.txt
  report_worst_slack -max -digits 1 >> $reports/$name.tns.txt
  report_design_area > $reports/$name.area.txt
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%s: worst setup slack %.1f ps, total %.0f ps, %d failing endpoints" \
    $name $worst $total [sta::endpoint_violation_count max]]
  report_cells $name
  report_design_area
}

# Standard cells by kind, as the size check counts them, and the SLVT share
proc report_cells {name} {
  set cells 0
  set buffers 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[regexp {^(BUF|HB)} $master]} {
      incr buffers
    }
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  puts [format "%s: %d cells, %d of them buffers, %.1f%% SLVT" \
    $name $cells $buffers [expr {100.0 * $slvt / max(1, $cells)}]]
}

# The fanout count is left out: sta::max_fanout_violation_count crashed
# OpenROAD 26Q2 on the placed 12-bank netlist, and no fanout limit is set.
proc report_electrical {name} {
  puts [format "%s: %d slew and %d capacitance violations" $name \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
