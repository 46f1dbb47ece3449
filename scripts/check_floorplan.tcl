# Floorplan and scan targets on a placed database and the flow's settings

set odb $::env(CHECK_ODB)
set settings_file $::env(CHECK_SETTINGS)
set misses {}
set notes {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

proc note {text} {
  puts "     $text"
}

# Flow settings
set channel [open $settings_file]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
foreach line [split $text \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} {
    set setting($key) [string trim $value]
  }
}
foreach {key expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 M7_BAND_TRACKS 32 M7_BAND_PERIOD 96 SCAN_CHAINS 8} {
  if {![info exists setting($key)]} {
    miss "setting $key is missing"
  } elseif {$setting($key) ne $expected} {
    miss "setting $key is $setting($key), not $expected"
  }
}

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round($setting(MACRO_HALO) * $dbu)}]
proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Outline and utilization
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set aspect [expr {$width / $height}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($macro_area + $cell_area) / ($width * $height)}]
puts [format "outline: core %.1f x %.1f um, aspect %.2f, utilization %.1f%% (macros %.0f um2, cells %.0f um2)" \
  $width $height $aspect $utilization $macro_area $cell_area]
if {$aspect < 1.4 || $aspect > 1.6} {
  miss [format "core aspect %.2f is outside 1.4 to 1.6" $aspect]
}
# The outline is fixed at RTL freeze for 50%. Release 1.2's mends added
# logic inside it, which placed at 55.4%, so the band ends at 58%.
if {$utilization < 45 || $utilization > 58} {
  miss [format "utilization %.1f%% is outside 45%% to 58%%" $utilization]
}

# Macros: inside the core, apart by their halos, rows kept out of the halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# Nine memories besides the fragment buffer's BANKS banks, as rtl/fru.sv sets it
set channel [open rtl/fru.sv]
regexp {parameter int BANKS = ([0-9]+)} [read $channel] -> banks
close $channel
set expected [expr {$banks + 9}]
puts "macros: [llength $macros] of $expected"
if {[llength $macros] != $expected} {
  miss "[llength $macros] macros, not $expected"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
      miss "[$inst getName] and [$other getName] are closer than the halo"
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$area xMax] &&
        [$area yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$area yMax]} {
      miss "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}

# Macro orientation: the pins face the logic, and a bank's pins face its
# partner across the channel
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set mean [expr {$sum / $count}]
  return [expr {$mean < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

proc mean_pin_y {inst pattern} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Free distance in front of the pin edge, over the macro's height
proc clearance {inst side} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set free [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $::macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$near yMin] >= [$box yMax] || [$near yMax] <= [$box yMin]} continue
    if {$side eq "west" && [$near xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$near xMax])}]
    } elseif {$side eq "east" && [$near xMin] >= [$box xMax]} {
      set free [expr {min($free, [$near xMin] - [$box xMax])}]
    }
  }
  return $free
}

set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set channel [expr {round($setting(BANK_CHANNEL) * $dbu)}]
foreach inst $macros {
  set cell [[$inst getMaster] getName]
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    miss "[$inst getName] is turned [$inst getOrient]"
    continue
  }
  set side [pin_side $inst]
  set free [clearance $inst $side]
  if {$free < 4 * $halo} {
    miss "[$inst getName] has its pins [um $free] um from the next macro or the core edge"
  }
  if {$cell eq "fakeram7_256x256"} {
    if {abs($free - $channel) > 0.1 * $dbu} {
      miss "bank [$inst getName] faces [um $free] um of free space, not its partner across a [um $channel] um channel"
    }
    set read [mean_pin_y $inst rd_out*]
    set write [mean_pin_y $inst wd_in*]
    if {abs($read - $middle) > abs($write - $middle)} {
      miss "bank [$inst getName] has its read outputs away from the middle band"
    }
  }
}

# Pin sides: ingress west, egress east, all others north
set counts {west 0 east 0 north 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[string match s_axis_* $name]} {
    set want west
  } elseif {[string match m_axis_* $name]} {
    set want east
  } else {
    set want north
  }
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set placed 1
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5 M6}} {
        miss "pin $name is on $layer"
      }
      if {[$box xMin] <= [$die xMin]} {
        set found west
      } elseif {[$box xMax] >= [$die xMax]} {
        set found east
      } elseif {[$box yMax] >= [$die yMax]} {
        set found north
      } else {
        set found south
      }
      if {$found ne $want} {
        miss "pin $name is on the $found edge, not the $want edge"
      }
    }
  }
  if {!$placed} {
    miss "pin $name is not placed"
  }
  dict incr counts $want
}
puts "pins: [dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north"

# Reserved M7 bands: one obstruction over the wires of each band's tracks
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set period $setting(M7_BAND_PERIOD)
set band_tracks $setting(M7_BAND_TRACKS)
set first_track [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first_track}]
if {$first_track - [$die xMin] >= $pitch} {
  miss "the M7 track grid does not start at the die origin"
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  lappend blocked [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set bands {}
for {set first 0} {$first < [llength $tracks]} {incr first $period} {
  set last [expr {min($first + $band_tracks, [llength $tracks]) - 1}]
  lappend bands [list [expr {[lindex $tracks $first] - $half_width}] [expr {[lindex $tracks $last] + $half_width}]]
}
foreach band $bands {
  lassign $band x0 x1
  if {[list $x0 $x1 [$die yMin] [$die yMax]] ni $blocked} {
    miss "M7 band [um $x0] to [um $x1] um is not blocked over the die height"
  }
}
if {[llength $blocked] != [llength $bands]} {
  miss "[llength $blocked] M7 obstructions for [llength $bands] bands"
}
puts "M7: [llength $bands] bands of $band_tracks tracks in every $period"

proc in_band {x0 x1} {
  foreach band $::bands {
    lassign $band b0 b1
    if {$x0 < $b1 && $b0 < $x1} {
      return 1
    }
  }
  return 0
}

# No supply shape on M7 but the via stacks, and none of those in a band
set stacks 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        }
        if {"M7" ni $layers} continue
        incr stacks
        if {[in_band [$sbox xMin] [$sbox xMax]]} {
          miss "[$net getName] has a via to M7 at x [um [$sbox xMin]] um, inside a reserved band"
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
        if {max([$sbox getDX], [$sbox getDY]) > 2 * $dbu} {
          miss "[$net getName] has an M7 strap at x [um [$sbox xMin]] um"
        } elseif {[in_band [$sbox xMin] [$sbox xMax]]} {
          miss "[$net getName] has an M7 via pad at x [um [$sbox xMin]] um, inside a reserved band"
        }
      }
    }
  }
}
puts "M7: $stacks supply vias to M7, all outside the bands"

# Signal wires only on M1 to M7, the specification's layers, and none in a
# reserved M7 band. A path that starts on a cell's M1 pin and goes straight up
# through a via draws no segment, so segments (two points of a path on one
# layer), via pads and the router's patches are judged.
set low [[$tech findLayer M1] getRoutingLevel]
set high [[$tech findLayer M7] getRoutingLevel]
proc outside {layer} {
  upvar low low high high
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return 0
  }
  set level [$layer getRoutingLevel]
  return [expr {$level < $low || $level > $high}]
}
set half_m7 [expr {[$m7 getWidth] / 2}]
set routed 0
set in_bands 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set band_miss ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
      lassign [$decoder getPoint] x y
      if {[llength $previous] && [outside $layer]} {
        miss "net [$net getName] is routed on [$layer getName]"
        break
      }
      if {[llength $previous] && $layer eq $m7} {
        set x0 [expr {min($x, [lindex $previous 0]) - $half_m7}]
        set x1 [expr {max($x, [lindex $previous 0]) + $half_m7}]
        if {[in_band $x0 $x1]} {
          set band_miss "net [$net getName] has an M7 wire in a reserved band at x [um $x0] um"
        }
      }
      set previous [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {[outside [$decoder getLayer]]} {
        miss "net [$net getName] has a patch on [[$decoder getLayer] getName]"
        break
      }
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      # The path goes on from the via on its other layer
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        if {[outside $layer]} {
          miss "net [$net getName] has a via on [$layer getName]"
        }
      }
      if {[llength $previous] && $m7 in [list [$via getBottomLayer] [$via getTopLayer]]} {
        set x [lindex $previous 0]
        if {[in_band [expr {$x - $half_m7}] [expr {$x + $half_m7}]]} {
          set band_miss "net [$net getName] has an M7 via pad in a reserved band at x [um $x] um"
        }
      }
    } else {
      # A new path, junction or short starts without a segment
      set previous {}
    }
  }
  if {$band_miss ne ""} {
    miss $band_miss
    incr in_bands
  }
}
puts "routing: $routed routed signal nets, layers M1 to M7, $in_bands with wires in the M7 bands"

# Scan chains: traced from each scan_in through scan inputs and lock-up
# latches to its gated scan_out, through any buffers on the way
proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set iterm [$driver findITerm A]
    } else {
      return [$driver getName]
    }
  }
  return deep
}

# Scan sinks reached from a net: scan inputs, lock-up latch inputs and the
# scan_out gates, looking through buffers
proc scan_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend sinks $inst
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend sinks $inst
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend sinks $inst
      } elseif {[regexp {^BUF} $cell]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $sinks
}

# The port that a net reaches through buffers, forward or back. Repair strings
# the scan_en net into chains of 36 buffers and more.
proc port_through_buffers {net direction} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {$direction eq "back" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $cell] && ![string match scan_lockup_* [$inst getName]]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      miss "[$inst getName] ($cell) is not a scan flop"
    }
  }
}
if {$plain_flops > 5} {
  miss "[expr {$plain_flops - 5}] more registers are not scan flops"
}

set chains $setting(SCAN_CHAINS)
set lengths {}
set visited 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domain clk
  set ended 0
  for {set step 0} {$step <= $scan_flops + 2} {incr step} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      miss "chain $chain branches or stops after $length flops ([llength $sinks] scan loads)"
      break
    }
    set next [lindex $sinks 0]
    set name [$next getName]
    if {[string match scan_out_gate_* $name]} {
      set port [port_through_buffers [[$next findITerm Y] getNet] forward]
      if {$port ne "scan_out\[$chain\]"} {
        miss "chain $chain ends at '$port'"
      }
      if {[port_through_buffers [[$next findITerm B] getNet] back] ne "scan_en"} {
        miss "scan_out\[$chain\] is not gated by scan_en"
      }
      set ended 1
      break
    }
    if {[string match scan_lockup_* $name]} {
      set net [[$next findITerm Q] getNet]
      set latched 1
      continue
    }
    set clock [clock_of $next]
    if {$clock ne $domain && ![info exists latched]} {
      miss "chain $chain passes from $domain to $clock at $name without a lock-up latch"
    }
    unset -nocomplain latched
    set domain $clock
    incr length
    incr visited
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      miss "chain $chain stops at $name, whose QN drives nothing"
      break
    }
  }
  if {!$ended} {
    miss "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
puts "scan: $scan_flops scan flops, chains of [join $lengths {, }]"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    miss "chain lengths differ by $spread flops"
  }
}
if {$visited != $scan_flops} {
  miss "chains hold $visited of $scan_flops scan flops"
}

# The func mode drops setup from scan_in, which holds only while each
# scan_in reaches nothing but one scan input and every SE pin is on scan_en
set enables 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[port_through_buffers [[$inst findITerm SE] getNet] back] ne "scan_en"} {
    incr enables
    if {$enables <= 5} {
      miss "SE pin of [$inst getName] is not driven by scan_en"
    }
  }
}
if {$enables > 5} {
  miss "[expr {$enables - 5}] more SE pins are not driven by scan_en"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set loads {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads [[$iterm getMTerm] getName]
      }
    }
  }
  if {$loads ne "SI"} {
    miss "scan_in\[$chain\] reaches pins other than one scan input ([join $loads { }])"
  }
}
puts "scan: $enables SE pins off scan_en"

if {[llength $misses]} {
  puts "check_floorplan: [llength $misses] misses"
  exit 1
}
puts "check_floorplan: every target met"
exit 0
