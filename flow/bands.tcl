# Reserved M7 bands for the chip's buses

# Out of every M7_BAND_PERIOD tracks of the M7 grid, counted from the die
# origin, the first M7_BAND_TRACKS are blocked. Each blockage covers exactly
# the wires of its tracks, so the free tracks next to it keep their spacing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set period $::env(M7_BAND_PERIOD)
set width $::env(M7_BAND_TRACKS)
set bands 0
for {set first 0} {$first < [llength $tracks]} {incr first $period} {
  set last [expr {min($first + $width, [llength $tracks]) - 1}]
  set x0 [expr {[lindex $tracks $first] - $half_width}]
  set x1 [expr {[lindex $tracks $last] + $half_width}]
  odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
  incr bands
}
puts "M7: $bands reserved bands of $width tracks in every $period"
