# M7 use by track on the routed design, against the two-thirds left to the block

source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] m7_grid.tcl]
check_start m7_tracks
set block [read_database]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set grid [m7_grid $block]
lassign $grid first pitch track_count half_width

# Every M7 shape adds its length to the tracks under it, and its net to the
# tracks' lists
proc add_shape {net x0 y0 x1 y1} {
  foreach track [tracks_under $::grid $x0 $x1] {
    incr ::length($track) [expr {$y1 - $y0}]
    dict set ::nets($track) $net 1
  }
}

# M7 boxes of a via placed at x y. Each via's M7 boxes are looked up once,
# since most vias of a routed block have none.
proc via_shapes {net via x y} {
  if {![info exists ::via_boxes($via)]} {
    set ::via_boxes($via) {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $::m7} {
        lappend ::via_boxes($via) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $::via_boxes($via) {
    lassign $box x0 y0 x1 y1
    add_shape $net [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

# Signal routing, decoded path by path. A segment runs between two points on
# one layer, with the layer's width or its rule's and half of it past each end.
proc wire_shapes {net wire} {
  set name [$net getName]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set point {}
  set points {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set point {}
      } $odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set point [dict get $points [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        if {$rule ne "NULL"} {
          set width [$rule getWidth]
        }
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set next [lrange [$decoder getPoint] 0 1]
        if {[llength $point] && $layer eq $::m7} {
          lassign $point x0 y0
          lassign $next x1 y1
          set half [expr {$width / 2}]
          add_shape $name [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]
        }
        set point $next
        dict set points [$decoder getJunctionId] $point
      } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        via_shapes $name $via {*}$point
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        dict set points [$decoder getJunctionId] $point
      } $odb::dbWireDecoder_RECT {
        # The Tcl binding can't return a patch's offsets (getRect takes
        # output arguments), so an M7 patch counts as a wire-wide square on
        # the point that it is drawn at.
        if {$layer eq $::m7 && [llength $point]} {
          lassign $point x y
          set half [expr {$width / 2}]
          add_shape $name [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        }
      }
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          via_shapes [$net getName] $via {*}[$sbox getViaXY]
        } elseif {[$sbox getTechLayer] eq $m7} {
          add_shape [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  wire_shapes $net $wire
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        add_shape [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
if {$routed == 0} {
  give_up "no signal net is routed, so this is not a routed database"
}

# Tracks: used ones listed in the report, band intrusions as misses
set used 0
set intruding 0
set allocated 0
set metal 0.0
for {set track 0} {$track < $track_count} {incr track} {
  if {![in_band $track]} {
    incr allocated
  }
  if {![info exists length($track)]} continue
  set x [format %.3f [expr {($first + $track * $pitch) / double($dbu)}]]
  set microns [expr {$length($track) / double($dbu)}]
  set names [dict keys $nets($track)]
  if {[in_band $track]} {
    incr intruding
    if {$intruding <= 20} {
      miss [format "track %d at x %s um lies in a reserved band and carries %.2f um of %s" \
        $track $x $microns [join [lrange $names 0 3] {, }]]
    }
    continue
  }
  incr used
  set metal [expr {$metal + $microns}]
  puts $check_report [format "track %5d  x %9s um  %8.2f um  %d nets" $track $x $microns [llength $names]]
}
if {$intruding > 20} {
  miss "[expr {$intruding - 20}] more tracks in the reserved bands carry metal"
}

set reserved [expr {$track_count - $allocated}]
say "routed signal nets: $routed"
say "M7 tracks: $track_count, $reserved in the reserved bands ($band_tracks of every $band_period), $allocated left to the block"
say [format "M7 use: %d of the %d allocated tracks (%.1f%%), %.0f um of metal, %d tracks in the bands" \
  $used $allocated [expr {100.0 * $used / $allocated}] $metal $intruding]
check_finish
