# Liberty model of the block in the functional mode, at one corner

source flow/view_corner.tcl

# The SDC is read without its driving cells. write_timing_model counts a
# port's driver into every arc of that port (50 ps on clk at SS), and the chip
# drives the pins with its own cells. The loads are set before the parasitics
# are read, because OpenSTA times a load set afterwards wrongly until the SPEF
# is read again.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell
read_spef -corner $corner $build/6_final.spef

# The model is nominal, so the chip's derates apply to it as to any cell. It
# keeps the trees' insertion delay and leaves the source latency to the chip.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The writer runs before anything else is timed. After a full timing update
# its output arcs came out 28.6 ps late on m_axis_tvalid at SS on run 015,
# the gap between the latest clock sink and that output's own register.
set loads {}
foreach port [all_outputs] {
  dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}
set model $handoff/fru_$corner.lib
write_timing_model -library_name fru_$corner -cell_name fru $model.raw

# The writer's output tables came out 0.4 to 1.2 ps early at SS, without the
# wire from each output's driver to its pin. Each table is moved so that at
# the SDC's load, to which a reader adds the pin's own capacitance, it gives
# the arrival that the block times there. The writer leaves its own loads on
# the outputs, and OpenSTA times a net whose load changed after the SPEF as
# if it had no wire, so the loads are set and the SPEF is read again first.
# Supply pins become pg_pins, which the writer gives as signal inputs.
dict for {port load} $loads {
  set_load $load [get_ports $port]
}
read_spef -corner $corner $build/6_final.spef
sta::worst_slack_cmd max
set arrivals {}
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock]} continue
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      set key [list [get_full_name $port] $transition]
      if {![dict exists $arrivals $key] || $time > [dict get $arrivals $key]} {
        dict set arrivals $key $time
      }
    }
    $paths finish
  }
}

proc interpolate {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && [lindex $index [expr {$i + 1}]] < $load} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

set channel [open $model.raw]
set lines [split [read -nonewline $channel] \n]
close $channel
set output {}
set pin ""
set supplies 0
set output_tables 0
set tables 0
set worst 0.0
foreach line $lines {
  if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{} $line -> indent supply]} {
    set type [dict get {VDD primary_power VSS primary_ground} $supply]
    lappend output "${indent}pg_pin(\"$supply\") \{" "$indent  voltage_name : $supply ;" \
      "$indent  pg_type : $type ;"
    set pin $supply
    incr supplies
    continue
  }
  if {$pin in {VDD VSS} && [regexp {^\s*(direction|capacitance)} $line]} continue
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*cell_(rise|fall)\((\w+)\)} $line -> transition template] && $template ne "scalar"} {
    incr output_tables
  }
  regexp {^\s*capacitance : ([0-9.]+)} $line -> pin_load
  regexp {^\s*index_1\("([^"]+)"\)} $line -> index
  if {[regexp {^(\s*)values\("([^"]+)"\)} $line -> indent table] && [info exists transition] &&
      [dict exists $arrivals [list $pin $transition]]} {
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $table] ,]
    set load [expr {[dict get $loads $pin] + $pin_load}]
    set offset [expr {[dict get $arrivals [list $pin $transition]] - [interpolate $index $values $load]}]
    set moved {}
    foreach value $values {
      lappend moved [format %.5f [expr {$value + $offset}]]
    }
    lappend output "${indent}values(\"[join $moved ,]\");"
    set worst [expr {max($worst, abs($offset))}]
    incr tables
    unset transition
    continue
  }
  if {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    unset -nocomplain transition
  }
  if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)} $line -> indent voltage]} {
    lappend output $line "${indent}voltage_map (VDD, $voltage);" "${indent}voltage_map (VSS, 0.0);"
    continue
  }
  lappend output $line
}
set channel [open $model w]
puts $channel [join $output \n]
close $channel
file delete $model.raw
if {$tables != $output_tables} {
  error "views: $output_tables output tables in the model, the arrival of $tables timed"
}
if {$supplies != 2} {
  error "views: $supplies supply pins in the model, not VDD and VSS"
}
puts [format "views: wrote %s, %d output tables moved to the timed arrival, by %.2f ps at most" \
  $model $tables $worst]
