# Clock-tree figures after clock-tree synthesis: insertion delay, skew and the
# early SRAM clock tap, per clock, at the slow and the fast corner

source [file join [file dirname [info script]] check_common.tcl]
check_start clock_tree
set db_path [input_file CHECK_DB]
say "database: $db_path"
if {[catch {
  source flow/setup.tcl
  load_stage $db_path
} message]} {
  give_up "the database or its constraints can't be loaded: $message"
}
set block [ord::get_db_block]

# Limits. The SRAM clocks are tapped about 60 ps ahead of the flip-flops to
# cover the macros' 50 ps hold, which is checked at the fast corner, so the
# offset is judged there and only reported at the slow one. Skew is held to 5%
# of the clock's period.
set offset_low 40.0
set offset_high 80.0
set skew_share 0.05

# A tree must exist: buffers or inverters between each clock port and its sinks
proc tree_buffers {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return -1
  }
  set buffers 0
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $cell]} continue
      if {![string match ICG* $cell]} {
        incr buffers
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $buffers
}

foreach clock [all_clocks] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  set tree([get_name $clock]) [tree_buffers $port]
  if {$tree([get_name $clock]) <= 0} {
    give_up "clock [get_name $clock] has no tree from port $port"
  }
}
set_propagated_clock [all_clocks]

# The trees are routed on M5 and up, and the clock-tree stage estimates them
# there too; the platform's own clock estimate is 2.7 times as resistive.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Macro clock pins, found by the Liberty's register clock flag
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set found 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_register_clock]} {
      dict set macro_pins [get_full_name $pin] 0
      incr found
    }
  }
  if {!$found} {
    miss "macro [$inst getName] has no clock pin in its Liberty"
  }
}

# Late arrivals give the slow corner and early ones the fast corner, since the
# two corners are SS and FF.
proc arrival {pin corner} {
  return [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set port [get_name [lindex [get_property $clock sources] 0]]
  set buffers $tree($name)

  set flops {}
  set macros {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[dict exists $macro_pins [get_full_name $pin]]} {
      dict set macro_pins [get_full_name $pin] 1
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  if {![llength $flops]} {
    give_up "clock $name reaches no flip-flop"
  }
  say [format "clock %s: port %s, period %.0f ps, %d tree buffers, %d flip-flops, %d macros" \
    $name $port $period $buffers [llength $flops] [llength $macros]]

  foreach corner {slow fast} {
    set latencies [lmap pin $flops {arrival $pin $corner}]
    lassign [stats $latencies] low mean high
    set skew [expr {$high - $low}]
    set mean_latency($name,$corner) $mean
    say [format "  %s: insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
      $corner $low $mean $high $skew]
    if {$skew > $skew_share * $period} {
      miss [format "clock %s skew at the %s corner is %.1f ps, over %.0f ps" \
        $name $corner $skew [expr {$skew_share * $period}]]
    }
    foreach pin $macros {
      set offset [expr {$mean - [arrival $pin $corner]}]
      if {$corner eq "fast" && ($offset < $offset_low || $offset > $offset_high)} {
        miss [format "%s at the fast corner leads the flip-flops by %.1f ps, not %.0f to %.0f ps" \
          [get_full_name $pin] $offset $offset_low $offset_high]
      } else {
        say [format "    %s leads the flip-flops by %.1f ps" [get_full_name $pin] $offset]
      }
    }
  }
}

dict for {pin reached} $macro_pins {
  if {!$reached} {
    miss "macro clock pin $pin is reached by no clock"
  }
}

# The trees' difference in mean insertion delay comes out of the margin of
# the paths between the clocks, which sign-off times.
set names [lmap clock [all_clocks] {get_name $clock}]
if {[llength $names] == 2} {
  lassign $names first second
  foreach corner {slow fast} {
    say [format "%s and %s at the %s corner: mean insertion differs by %.1f ps" $first $second $corner \
      [expr {abs($mean_latency($first,$corner) - $mean_latency($second,$corner))}]]
  }
}
check_finish
