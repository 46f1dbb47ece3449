# Abstract LEF with the reserved M7 bands left open

set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_BUILD)
file mkdir $handoff
read_db $build/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
write_abstract_lef -bloat_occupied_layers $handoff/fru.full.lef

# Routing layers up to the supply pins' layer are obstructed over the whole
# outline. The writer obstructs what the block's shapes span, which on run
# 015 stopped 2 um above the south edge, and on M7 it covers the bands.
set top_level 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set width_um [expr {[$die dx] / double($dbu)}]
set height_um [expr {[$die dy] / double($dbu)}]
set outline [format "      RECT 0 0 %.4f %.4f ;" $width_um $height_um]
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend routing [$layer getName]
  }
}

# On M7 only the wires of the tracks that the block keeps are obstructed, so
# that each band track keeps its spacing to the obstruction next to it
set tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set period $::env(M7_BAND_PERIOD)
set width $::env(M7_BAND_TRACKS)
set kept {}
for {set first $width} {$first < [llength $tracks]} {incr first $period} {
  set last [expr {min($first + $period - $width, [llength $tracks]) - 1}]
  set x0 [expr {([lindex $tracks $first] - $half_width - [$die xMin]) / double($dbu)}]
  set x1 [expr {([lindex $tracks $last] + $half_width - [$die xMin]) / double($dbu)}]
  if {$last == [llength $tracks] - 1} {
    set x1 $width_um
  }
  lappend kept [format "      RECT %.4f 0 %.4f %.4f ;" $x0 $x1 $height_um]
}

# The writer's OBS section keeps its other layers, and the routing layers
# are written anew at its end
set channel [open $handoff/fru.full.lef]
set lines [split [read -nonewline $channel] \n]
close $channel
set output {}
set in_obstructions 0
set skipping 0
foreach line $lines {
  set words [string trim $line]
  set word [lindex $words 0]
  if {$word eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $word eq "LAYER"} {
    set skipping [expr {[string trimright [lindex $words 1] ";"] in $routing}]
  } elseif {$in_obstructions && $word eq "END"} {
    foreach name $routing {
      lappend output "    LAYER $name ;"
      if {$name eq "M7"} {
        lappend output {*}$kept
      } else {
        lappend output $outline
      }
    }
    set in_obstructions 0
    set skipping 0
  }
  if {$skipping} continue
  lappend output $line
}
set channel [open $handoff/fru.lef w]
puts $channel [join $output \n]
close $channel
file delete $handoff/fru.full.lef
puts "abstract: [join $routing {, }] obstructed over the outline, M7 on [llength $kept] strips of [expr {$period - $width}] tracks"
puts "abstract: [llength [$block getBTerms]] pins in $handoff/fru.lef"
