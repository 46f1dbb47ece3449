# Macro placement from the data flow

# Every fakeram has its pins on its left edge, so its orientation decides
# which way it faces.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set gap [expr {2 * $::env(MACRO_HALO)}]

proc macros_of {cell} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# A macro's pins are put on the M4 tracks by moving it down by part of a track,
# or up where that would leave the core. x goes onto the site grid.
proc put {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSpacing]
  set x [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / $site) * $site}]
  set y [expr {round($y * $dbu)}]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y

  set m4 [[ord::get_db_tech] findLayer M4]
  set tracks [[$block findTrackGrid $m4] getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set box [$iterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift [expr {($pin_y - [lindex $tracks 0]) % $pitch}]
  if {$y - $shift >= [$core yMin]} {
    set y [expr {$y - $shift}]
  } elseif {$shift} {
    set y [expr {$y + $pitch - $shift}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro %-48s %8.3f %8.3f %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
}

# Context memories: A and B face each other at the north-west corner, C sits
# at the south-west corner facing east. Read outputs, in the lower half of
# each macro, face the middle band.
set contexts [macros_of fakeram_256x128]
if {[llength $contexts] != 3} {
  error "expected 3 context memories, found [llength $contexts]"
}
lassign [macro_size fakeram_256x128] context_width context_height
lassign $contexts context_a context_b context_c
put $context_a $core_x0 [expr {$core_y1 - $context_height}] MY
put $context_b [expr {$core_x0 + $context_width + $::env(CONTEXT_CHANNEL)}] [expr {$core_y1 - $context_height}] R0
put $context_c $core_x0 $core_y0 R180

# Link memory at the south-east, facing the gather logic west of it. A strip
# along the east edge stays free for the egress registers and pins.
set link [macros_of fakeram7_2048x39]
if {[llength $link] != 1} {
  error "expected 1 link memory, found [llength $link]"
}
lassign [macro_size fakeram7_2048x39] link_width link_height
set east_x1 [expr {$core_x1 - $::env(EGRESS_STRIP)}]
put [lindex $link 0] [expr {$east_x1 - $link_width}] $core_y0 R0

# Level memories at the north-east: level 0 stacked against the egress strip,
# levels 1 to 3 stacked opposite, mirrored, so both columns face the channel
# of the search stages.
set level0 [macros_of fakeram_256x64]
lassign [macro_size fakeram_256x64] level0_width level0_height
set level0_x [expr {$east_x1 - $level0_width}]
set y $core_y1
foreach memory $level0 {
  set y [expr {$y - $level0_height}]
  put $memory $level0_x $y R0
  set y [expr {$y - $gap}]
}
if {$y - $gap < $core_y0 + $link_height} {
  error "level 0 memories run into the link memory: core too low"
}
set column_x1 [expr {$level0_x - $::env(LEVEL_CHANNEL)}]
set east_x0 $column_x1
set y $core_y1
foreach cell {fakeram7_256x32 fakeram7_128x64 fakeram7_64x28} {
  lassign [macro_size $cell] width height
  foreach memory [macros_of $cell] {
    set y [expr {$y - $height}]
    put $memory [expr {$column_x1 - $width}] $y MY
    set y [expr {$y - $gap}]
    set east_x0 [expr {min($east_x0, $column_x1 - $width)}]
  }
}

# Buffer banks: the crossbar names each bank by channel, pair slot and row
# (row 0 north, holding word 0 of a cell). Pair 2c + s sits left of channel c
# for slot 0 and right of it for slot 1. The left bank of each pair is
# mirrored so both face the channel, and the south row is flipped so its read
# outputs also face the middle band.
set banks [macros_of fakeram7_256x256]
set per_row [expr {[llength $banks] / 2}]
if {$per_row < 1 || [llength $banks] % 2} {
  error "expected an even number of banks, found [llength $banks]"
}
lassign [macro_size fakeram7_256x256] bank_width bank_height
set bank_x0 [expr {$core_x0 + 2 * $context_width + $::env(CONTEXT_CHANNEL) + $::env(WEST_LOGIC)}]
set pair_pitch [expr {2 * $bank_width + $::env(BANK_CHANNEL) + $::env(BANK_PAIR_GAP)}]
# Width that the zones leave over is shared out evenly between the pairs
set pairs [expr {($per_row + 1) / 2}]
set east_edge [expr {min($east_x0, $east_x1 - $link_width) - $gap}]
set spare [expr {$east_edge - $bank_x0 - $pairs * $pair_pitch + $::env(BANK_PAIR_GAP)}]
if {$spare < 0} {
  error "banks run [format %.1f [expr {-$spare}]] um into the east zone: core too narrow"
}
set pair_pitch [expr {$pair_pitch + $spare / ($pairs + 1)}]
set bank_x0 [expr {$bank_x0 + $spare / ($pairs + 1)}]
foreach bank $banks {
  set indices [regexp -all -inline {\[(\d+)\\?\]} $bank]
  set numbers {}
  foreach {match number} $indices {
    lappend numbers $number
  }
  if {[llength $numbers] < 3} {
    error "bank $bank does not name its channel, pair slot and row"
  }
  lassign [lrange $numbers end-2 end] channel slot row
  set left [expr {$slot == 0}]
  set x [expr {$bank_x0 + $channel * $pair_pitch + ($left ? 0 : $bank_width + $::env(BANK_CHANNEL))}]
  if {$row == 0} {
    put $bank $x [expr {$core_y1 - $bank_height}] [expr {$left ? "MY" : "R0"}]
  } else {
    put $bank $x $core_y0 [expr {$left ? "R180" : "MX"}]
  }
}

# Every macro is now fixed in place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "[$inst getName] was not placed"
  }
}
