# Routed stand-ins for the M7 checks: a few real nets routed through M7 by
# hand on a copy of the placed database, on free tracks or in a band

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set tracks [[$block findTrackGrid $m7] getGridX]

# The first signal nets with two pins or more
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set picked {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} continue
  lappend picked $net
  if {[llength $picked] == 4} break
}

# One net in each of the given tracks, M6 to M7 and back
proc route {net track} {
  set iterms [$net getITerms]
  lassign [pin_point [lindex $iterms 0]] x0 y0
  lassign [pin_point [lindex $iterms 1]] x1 y1
  if {$y0 == $y1} {
    incr y1 2000
  }
  set x [lindex $::tracks $track]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $::m6 ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x $y0
  $encoder addTechVia $::via67
  $encoder addPoint $x $y1
  $encoder addTechVia $::via67
  $encoder addPoint $x1 $y1
  $encoder end
  puts "[$net getName] on M7 track $track"
}

# Tracks 40, 136 and 232 are free, and 970 is in the band of tracks 960 to 991
set case $::env(M7_CASE)
foreach net $picked track {40 136 232 970} {
  if {$track == 970 && $case ne "band"} continue
  route $net $track
}
write_db $::env(M7_OUT)
