# M7 track grid of a database and the reserved bands on it

# The chip takes the first 32 tracks of every 96 on the M7 grid, counted from
# the die origin. The block keeps the other two thirds.
set band_tracks 32
set band_period 96

proc m7_grid {block} {
  set m7 [[ord::get_db_tech] findLayer M7]
  if {$m7 eq "NULL"} {
    give_up "the technology has no M7"
  }
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} {
    give_up "the database has no M7 track grid"
  }
  set tracks [$grid getGridX]
  if {[llength $tracks] < 2} {
    give_up "the M7 grid has [llength $tracks] vertical tracks"
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set index 0
  foreach x $tracks {
    if {$x != $first + $index * $pitch} {
      give_up "the M7 grid is not regular at track $index"
    }
    incr index
  }
  set die [$block getDieArea]
  if {$first - [$die xMin] >= $pitch} {
    miss "the M7 grid starts [expr {$first - [$die xMin]}] units from the die origin, not within one pitch"
  }
  return [list $first $pitch [llength $tracks] [expr {[$m7 getWidth] / 2}]]
}

proc in_band {track} {
  return [expr {$track % $::band_period < $::band_tracks}]
}

# Tracks whose wire footprint a shape from x0 to x1 overlaps
proc tracks_under {grid x0 x1} {
  lassign $grid first pitch count half_width
  set low [expr {int(floor(double($x0 - $half_width - $first) / $pitch)) + 1}]
  set high [expr {int(ceil(double($x1 + $half_width - $first) / $pitch)) - 1}]
  set found {}
  for {set track [expr {max($low, 0)}]} {$track <= min($high, $count - 1)} {incr track} {
    lappend found $track
  }
  return $found
}
