# Repair on the routed database: slew, setup and hold at both corners on
# extracted parasitics, then the touched nets routed again

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/5_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $build/reports

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/$name.spef
  }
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

define_process_corner -ext_model_index 0 rules
read_extraction 5_eco_routed
report_corners eco_before

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# Only new and resized cells move in legalisation
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}

# Wires of every net on a new, resized or moved cell are drawn again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells new, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

filler_placement -prefix FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose

# The router can stop early with DRT-1231, a pin without an access point,
# on nets that the repair did not touch. The error's own lines name the pin
# or net: their wires are destroyed too and the route is run again, at most
# three times. A stop that names nothing found in the block fails the stage.
proc nets_named_in {lines} {
  set block [ord::get_db_block]
  set found {}
  foreach line $lines {
    foreach token [regexp -all -inline {[^\s()]+} $line] {
      set token [string trimright $token ".,:;"]
      set net [$block findNet $token]
      if {$net ne "NULL"} {
        dict set found $net 1
        continue
      }
      set inst [$block findInst $token]
      if {$inst eq "NULL" && [regexp {^(.*)/([^/]+)$} $token -> inst_name term_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm $term_name]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set found [$iterm getNet] 1
          }
          continue
        }
      }
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set found [$iterm getNet] 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

for {set round 1} {1} {incr round} {
  set tee $build/logs/5_eco.route$round.log
  utl::teeFileBegin $tee
  set failed [catch {
    detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  } message]
  utl::teeFileEnd
  if {!$failed} break
  set handle [open $tee]
  set lines [lsearch -all -inline [split [read $handle] "\n"] {*DRT-1231*}]
  close $handle
  set named [nets_named_in $lines]
  puts "eco: route round $round stopped with $message, [llength $lines] lines, [llength $named] nets named"
  if {$message ne "DRT-1231" || ![llength $named] || $round >= 3} {
    error "eco: detailed route stopped with $message"
  }
  foreach net $named {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set markers [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/eco.antenna.txt
puts "eco: $markers router markers, [ant::antenna_violation_count] antenna violations"

read_extraction 5_eco
report_corners eco_after
write_stage 5_eco
