# Stage checks: the flow stops on any of these

# Unconstrained endpoints, unclocked registers, missing port delays, loops
proc check_constraints {name} {
  set report $::build/reports/$name.check_setup.txt
  file mkdir [file dirname $report]
  check_setup -verbose > $report
  set channel [open $report]
  set found [string trim [read $channel]]
  close $channel
  if {$found ne ""} {
    puts $found
    error "$name: check_setup is not clean, see $report"
  }
  puts "$name: check_setup clean"
}

# Every macro placed, fixed, inside the core, on the site grid, in a legal
# orientation and clear of the other macros' halos
proc check_macros {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set origin_x [$core xMin]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set label "[$inst getName] ([[$inst getMaster] getName])"
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$label is [$inst getPlacementStatus], not fixed"
      continue
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend faults "$label is turned [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$label lies outside the core"
    }
    if {([$box xMin] - $origin_x) % $site_width != 0} {
      lappend faults "$label is off the site grid"
    }
    lappend boxes [list $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "the design has no macro"
  }
  foreach first $boxes {
    lassign $first label x0 y0 x1 y1
    foreach second $boxes {
      lassign $second other u0 v0 u1 v1
      if {$label eq $other} continue
      if {$x0 < $u1 + $halo && $u0 < $x1 + $halo && $y0 < $v1 + $halo && $v0 < $y1 + $halo} {
        if {[string compare $label $other] < 0} {
          lappend faults "$label overlaps $other or its halo"
        }
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "$name: [llength $faults] illegal macro placements"
  }
  puts "$name: [llength $boxes] macros legal"
}

# Every supply pin on a supply net of its own kind. The grid as a whole is
# checked by check_power_grid in the detailed placement stage, which takes
# minutes.
proc check_supplies {name} {
  set block [ord::get_db_block]
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 20] \n]
    error "$name: [llength $faults] of $pins supply pins unconnected"
  }
  puts "$name: $pins supply pins connected"
}

proc check_grid {name} {
  foreach net {VDD VSS} {
    set report $::build/reports/$name.$net.grid.txt
    if {![check_power_grid -net $net -error_file $report]} {
      error "$name: supply net $net is not one connected grid, see $report"
    }
  }
  puts "$name: supply grid connected"
}
