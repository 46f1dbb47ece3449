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

# Master and location of every cell, to find what a repair changed
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Slew read from the extracted parasitics. repair_design estimates wires
# from placement, which put these nets at a third to four fifths of their
# routed slew, so it left them. Each net gets buffers at groups of at most
# 16 loads, or one buffer at its driver when it has fewer.
set slew_group 16
set slew_buffer BUFx4f_ASAP7_75t_R
proc slew_violators {} {
  set nets {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner -digits 1
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![string match "*VIOLATED*" $line]} continue
      if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        error "eco: unparsed slew line: $line"
      }
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $nets]
}

proc buffer_loads {net_name} {
  set net [get_nets $net_name]
  set loads {}
  set driver {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  if {$driver eq "" || [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    return 0
  }
  set placed {}
  foreach pin $loads {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    lappend placed [list $pin {*}$location]
  }
  set placed [lsort -integer -index 1 $placed]
  set groups [expr {([llength $placed] + $::slew_group - 1) / $::slew_group}]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  set count 0
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lsort -integer -index 2 [lrange $placed $first [expr {$first + $size - 1}]]]
    if {$groups == 1} {
      set location [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
    } else {
      set x 0
      set y 0
      foreach entry $group {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
      }
      set location [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    }
    set pins {}
    foreach entry $group {
      lappend pins [lindex $entry 0]
    }
    # Without a name for the buffer and its net this command crashes
    insert_buffer -buffer_cell $::slew_buffer -net $net -load_pins $pins \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name eco_slew -net_name eco_slew_net
    incr count
  }
  return $count
}

# Legalisation that moves only new and resized cells. The nets on a new,
# resized or moved cell lose their wires and get new global routes, and
# the cells and nets are returned.
proc legalise_changed {before} {
  set block [ord::get_db_block]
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
  return [dict create changed $changed nets [dict keys $nets]]
}

# Pins, cells or nets that a router message names, as nets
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

# Detailed route of the nets without wires. The router can stop early with
# DRT-1231, a pin without an access point, on nets that the repair did not
# touch. The error's own lines name the pin or net: their wires are
# destroyed too and the route is run again, at most three times. A stop
# that names nothing found in the block fails the stage.
proc route_changed {tag log} {
  set reports $::build/reports
  for {set round 1} {1} {incr round} {
    set tee $::build/logs/$log.route$round.log
    utl::teeFileBegin $tee
    set failed [catch {
      detailed_route -output_drc $reports/$tag.drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} break
    set handle [open $tee]
    set lines [lsearch -all -inline [split [read $handle] "\n"] {*DRT-1231*}]
    close $handle
    set named [nets_named_in $lines]
    puts "$tag: route round $round stopped with $message, [llength $lines] lines, [llength $named] nets named"
    if {$message ne "DRT-1231" || ![llength $named] || $round >= 3} {
      error "$tag: detailed route stopped with $message"
    }
    foreach net $named {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
