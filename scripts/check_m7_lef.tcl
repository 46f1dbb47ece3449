# Reserved M7 bands in the block's LEF: no obstruction or pin may cover them

source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] m7_grid.tcl]
check_start m7_lef
set block [read_database]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set grid [m7_grid $block]
lassign $grid first pitch track_count half_width

# The abstract, read into the same database as a library
set lef [input_file CHECK_LEF]
say "LEF: $lef"
if {[catch {read_lef $lef} message]} {
  give_up "read_lef failed: $message"
}
set master NULL
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster [$block getName]]
  if {$found ne "NULL" && [$found isBlock]} {
    set master $found
  }
}
if {$master eq "NULL"} {
  give_up "$lef has no block macro [$block getName]"
}

# The LEF origin is the die's lower left corner, so band positions carry over
# only when the sizes agree.
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  miss [format "LEF size %.3f x %.3f um differs from the die, %.3f x %.3f um" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

# Tracks under the M7 obstructions and pins
set boxes {}
set covered {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $m7} {
    lappend boxes [list obstruction [$box xMin] [$box xMax]]
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m7} {
        lappend boxes [list "pin [$mterm getName]" [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach entry $boxes {
  lassign $entry kind x0 x1
  foreach track [tracks_under $grid [expr {$x0 + [$die xMin]}] [expr {$x1 + [$die xMin]}]] {
    dict set covered $track $kind
  }
}

# Misses by band, since one wide obstruction covers many tracks
set covered_allocated 0
set covered_reserved 0
set bands_hit {}
dict for {track kind} $covered {
  if {[in_band $track]} {
    incr covered_reserved
    dict lappend bands_hit [expr {$track / $band_period}] $kind
  } else {
    incr covered_allocated
  }
}
set listed 0
foreach band [lsort -integer [dict keys $bands_hit]] {
  if {[incr listed] > 20} {
    miss "[expr {[dict size $bands_hit] - 20}] more bands are covered"
    break
  }
  set kinds [dict get $bands_hit $band]
  set low [expr {$band * $band_period}]
  set high [expr {min($low + $band_tracks, $track_count) - 1}]
  miss [format "band of tracks %d to %d (x %.3f um) is covered on %d tracks by %s" $low $high \
    [expr {($first + $low * $pitch - [$die xMin]) / double($dbu)}] [llength $kinds] \
    [join [lrange [lsort -unique $kinds] 0 2] {, }]]
}

set reserved 0
for {set track 0} {$track < $track_count} {incr track} {
  incr reserved [in_band $track]
}
set allocated [expr {$track_count - $reserved}]
say "M7 shapes in the LEF: [llength $boxes]"
say "M7 tracks: $track_count, $reserved in the reserved bands ($band_tracks of every $band_period)"
say "covered by the LEF: $covered_allocated of the $allocated allocated tracks, $covered_reserved of the $reserved reserved"
say "reserved tracks left clear: [expr {$reserved - $covered_reserved}] of $reserved"
check_finish
