# Pin sides: ingress west, egress east, register port, scan, clock and reset north

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [macro_size fakeram7_256x256] bank_width bank_height

# The stream pins face the middle band, between the macro rows
set band_y0 [expr {[$core yMin] / double($dbu) + $bank_height + $::env(MACRO_HALO)}]
set band_y1 [expr {[$core yMax] / double($dbu) - $bank_height - $::env(MACRO_HALO)}]

set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[string match s_axis_* $name]} {
    lappend west $name
  } elseif {[string match m_axis_* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"

set_io_pin_constraint -pin_names $west -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names $east -region right:$band_y0-$band_y1
# The clock pins sit at the middle of the north edge, right above the trees'
# roots, since a root wire from a corner cost about 200 ps of insertion
# (runs/018). No macro stands there.
set clocks {clk s_axil_aclk}
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach name $clocks offset {0 2.592} {
  place_pin -pin_name $name -layer M5 -location [list [expr {$middle + $offset}] $top] \
    -pin_size {0.024 0.084} -force_to_die_boundary
}
set others [lmap name $north {if {$name in $clocks} continue; set name}]
set_io_pin_constraint -pin_names $others -region top:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks
