# Repair on the routed database: slew, setup and hold at both corners on
# extracted parasitics, then every signal net unrouted, to be routed again
# from its guide

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/5_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $build/reports

source flow/eco_common.tcl

define_process_corner -ext_model_index 0 rules
read_parasitics 5_eco_routed
report_corners eco_before

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Tie cells, one beside each load. A shared tie net spans the die and
# breaks the slew limit on the constant outputs.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1 $port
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

# The route redraws every wire after the repair. In run 020 that moved the
# egress enables from m_axis_tready by up to 24 ps of setup, and the nine
# clock-gate enables of one net 1 ps past the 320 ps slew limit, so the
# repair works to 30 ps of setup and 90% of the slew limit.
set setup_margin 30
set_max_transition 288 [current_design]

set slew_nets [slew_violators]
set slew_buffers 0
foreach net $slew_nets {
  incr slew_buffers [buffer_loads $net]
}
puts "eco: [llength $slew_nets] nets over the slew limit on extracted parasitics, $slew_buffers buffers"

repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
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

# Nets on a new, resized or moved cell get new global routes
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
puts "eco: [llength $changed] cells new, resized or moved, [dict size $nets] nets with new global routes"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

# Every signal wire is then destroyed and the router draws all nets again
# from their guides. Routing only the touched nets stalled at 1,164 router
# violations, most of them shorts on M2 beside the new cells, which the
# router did not clear by moving the wires of untouched nets (runs/018).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $destroyed further nets unrouted, to be routed from their guides"

# The route session reads its guides from the database
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    incr unguided
  }
}
puts "eco: $unguided nets to route without a guide"
if {$unguided} {
  error "eco: $unguided nets to route have no global-route guide"
}

filler_placement -prefix FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose

# The route runs in a session of its own: this one's timing data and
# parasitics beside the router's took the machine's memory
write_stage 5_eco_placed
