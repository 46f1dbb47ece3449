# Abstract LEF with the reserved M7 bands left open, and the pin order

set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_BUILD)
file mkdir $handoff
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]

# The band blockages would be copied into the LEF as obstructions, and the
# chip's router could not use the bands, so they are taken out first.
set bands 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
    incr bands
  }
}
puts "abstract: $bands M7 band blockages taken out"

# Every layer that the block uses is obstructed whole. M7 is then narrowed
# to the wires of the tracks that the block keeps, so that each band track
# keeps its spacing to the obstruction.
write_abstract_lef -bloat_occupied_layers $handoff/fru.full.lef
set tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set period $::env(M7_BAND_PERIOD)
set width $::env(M7_BAND_TRACKS)
set kept {}
for {set first $width} {$first < [llength $tracks]} {incr first $period} {
  set last [expr {min($first + $period - $width, [llength $tracks]) - 1}]
  set x0 [expr {([lindex $tracks $first] - $half_width - [$die xMin]) / double($dbu)}]
  set x1 [expr {([lindex $tracks $last] + $half_width - [$die xMin]) / double($dbu)}]
  lappend kept [format "      RECT %.4f 0 %.4f %.4f ;" $x0 $x1 [expr {[$die dy] / double($dbu)}]]
}

# The M7 entry of the OBS section gets the kept strips in place of its shapes
set channel [open $handoff/fru.full.lef]
set lines [split [read $channel] \n]
close $channel
set output {}
set in_obstructions 0
set in_m7 0
set replaced 0
foreach line $lines {
  set word [lindex [string trim $line] 0]
  if {$word eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $word eq "LAYER"} {
    set in_m7 [expr {[lindex [string trim $line] 1] eq "M7"}]
    if {$in_m7} {
      lappend output $line {*}$kept
      incr replaced
      continue
    }
  } elseif {$in_obstructions && $word eq "END"} {
    set in_obstructions 0
    set in_m7 0
  }
  if {$in_m7} continue
  lappend output $line
}
if {$replaced != 1} {
  error "abstract: expected one M7 obstruction entry in the LEF, found $replaced"
}
set channel [open $handoff/fru.lef w]
puts -nonewline $channel [join $output \n]
close $channel
file delete $handoff/fru.full.lef
puts "abstract: M7 obstructed on [llength $kept] strips of [expr {$period - $width}] tracks"

# Pin order: each edge counterclockwise from the lower left corner
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        set edge top
        set position 0
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set position $x
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set position $y
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set position [expr {-$x}]
      } else {
        set edge west
        set position [expr {-$y}]
      }
      lappend pins [list [lsearch {south east north west top} $edge] $position \
        [$bterm getName] $edge $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      break
    }
    break
  }
}
set channel [open $handoff/fru.pins.txt w]
puts $channel [format "%-24s %-6s %-6s %10s %10s" pin edge layer x_um y_um]
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $pins]]] {
  lassign $pin rank position name edge layer x y
  puts $channel [format "%-24s %-6s %-6s %10.3f %10.3f" $name $edge $layer $x $y]
}
close $channel
puts "abstract: [llength $pins] pins in $handoff/fru.pins.txt"
