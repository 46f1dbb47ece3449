# Clock trees for clk and axil_clk, SRAM clocks tapped ahead of the flops

source flow/setup.tcl
source flow/checks.tcl
source flow/scan.tcl
load_stage $build/3_place.odb

# The platform estimates clock wires at about 51 ohm/um. The trees are routed
# on M5 and up, so they are estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins leave the net before the tree is built. Otherwise the
# builder balances them with the flops, and every SRAM input would need hold
# buffers at the fast corner.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $inst [[$pin getNet] getName] [clock_source $pin]]
  $pin disconnect
}
puts "cts: [llength $srams] SRAM clock pins held back"

# Clock gates at their registers
# A gate whose registers spread over the die needed a tree of its own below
# it, up to four levels deep, and the builder then delayed the free registers
# to match (runs/015). Each gate is split instead into copies that each drive
# one compact group of its registers, so the gates become leaves of the one
# tree and no tree is built below them.
proc gate_groups {sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::env(CTS_GATE_SINKS) && $width + $height <= $::env(CTS_GATE_SPAN) * $dbu} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 $half-1]] [gate_groups [lrange $sorted $half end]]]
}

set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach inst $gates {
  $inst swapMaster $gate_master
  set output [$inst findITerm GCLK]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set index 0
  foreach group [gate_groups $sinks] {
    set gate $inst
    if {$index > 0} {
      set gate [odb::dbInst_create $block $gate_master [$inst getName]_copy_$index]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [[$output getNet] getName]_copy_$index]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
      incr copies
    }
    set x 0
    set y 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] u v
      incr x $u
      incr y $v
    }
    $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $gate setPlacementStatus PLACED
    incr index
  }
}
puts "cts: [llength $gates] clock gates, $copies copies added"
detailed_placement
estimate_parasitics -placement

# One tree per clock port, the gates among its sinks
set roots {}
foreach port {clk s_axil_aclk} {
  lappend roots [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -apply_ndr none -no_insertion_delay -clk_nets $roots
global_connect

# Clock arrivals from here on are propagated through the trees
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Long last-level nets
# The latest registers sat behind leaf buffers far out on the builder's
# last-level nets, which drive up to 20 leaves over 90 um. The wire to such a
# leaf took up to 27 ps at SS against 5 ps for most (runs/019). A net whose
# wire to a tree cell takes more than CTS_SPLIT_WIRE ps gets a copy of its
# driver at the far half of its loads, fed from the driver's own input.
proc split_net {driver net} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  set origin [lindex [$driver getLocation] $axis]
  set low [lrange $sorted 0 $half-1]
  set high [lrange $sorted $half end]
  set far $high
  if {abs([lindex [[[lindex $low 0] getInst] getLocation] $axis] - $origin) >
      abs([lindex [[[lindex $high end] getInst] getLocation] $axis] - $origin)} {
    set far $low
  }
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set output [odb::dbNet_create $block [$net getName]_split]
  $output setSigType CLOCK
  [$copy findITerm Y] connect $output
  set x 0
  set y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] u v
    incr x $u
    incr y $v
    $iterm disconnect
    $iterm connect $output
  }
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  return 1
}

sta::worst_slack_cmd max
set long {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set start [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match clkbuf_* [[$iterm getInst] getName]]} continue
    set wire [expr {[get_property [get_pins [[$iterm getInst] getName]/A] arrival_max_rise] - $start}]
    set worst [expr {max($worst, $wire)}]
  }
  if {$worst > $::env(CTS_SPLIT_WIRE)} {
    lappend long [list $inst $net $worst]
  }
}
set split 0
foreach entry $long {
  lassign $entry inst net worst
  incr split [split_net $inst $net]
}
global_connect
estimate_parasitics -placement
puts [format "cts: %d tree nets split, the slowest wire to a tree cell %.1f ps" $split \
  [tcl::mathfunc::max 0.0 {*}[lmap entry $long {lindex $entry 2}]]]

# The tree builder leaves the registers behind clock gates about 30 ps later
# than the free ones at SS, and their hold misses ran into the tens of
# thousands (runs/013). Each branch whose latest register is early by at
# least a step is delayed at its input by buffers, from the root down.
# Chains are rounded down from the measured delay of their buffer, so that
# no register is pushed past the target.
proc is_tree_cell {inst} {
  regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]
}

# Children of a tree net: tree cells with their input pins and output nets,
# and the register clock pins on the net itself. SRAM taps keep their lead.
proc branch_walk {net} {
  global children registers
  set kids {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clock_tap_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[is_tree_cell $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend kids [list $pin [$out getNet]]
          branch_walk [$out getNet]
        }
      }
    } else {
      lappend pins $pin
    }
  }
  set children($net) $kids
  set registers($net) $pins
}

proc latest {net} {
  global children registers late
  set value -1e9
  foreach pin $registers($net) {
    set value [expr {max($value, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  foreach kid $children($net) {
    set value [expr {max($value, [latest [lindex $kid 1]])}]
  }
  set late($net) $value
  return $value
}

# Plan top-down: the delay that a branch needs beyond what its parents got.
# Registers that share a net with clock gates or buffers get a driver of
# their own first, so that the chain ahead of it drives a single pin.
proc plan {net added} {
  global children registers late target step plans
  if {[llength $registers($net)]} {
    set latest_here -1e9
    foreach pin $registers($net) {
      set latest_here [expr {max($latest_here, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    set need [expr {$target - $latest_here - $added}]
    if {$need >= $::env(CTS_BALANCE_DRIVER_DELAY)} {
      lappend plans [list $registers($net) $need registers]
    }
  }
  foreach kid $children($net) {
    lassign $kid pin out
    set need [expr {$target - $late($out) - $added}]
    if {$need >= $step} {
      lappend plans [list [list $pin] $need cell]
      plan $out [expr {$added + int($need / $step) * $step}]
    } else {
      plan $out $added
    }
  }
}

proc register_arrivals {} {
  set values {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    # SRAM clock pins are named clk, the cells' CLK
    if {[string match */clk [get_full_name $pin]]} continue
    lappend values [get_property $pin arrival_max_rise]
  }
  return [lsort -real $values]
}

# A chain of buffers between a net and some of its loads, placed at the
# loads. The chains are built in the database, since the resizer's
# insert_buffer updated the clock network after each buffer, which took more
# than 15 minutes for a round.
proc delay_pins {pins cell count} {
  global inserted
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set iterms {}
  set x 0
  set y 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    lappend iterms [$inst findITerm [string range $pin $slash+1 end]]
    lassign [$inst getLocation] u v
    incr x $u
    incr y $v
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set net [[lindex $iterms 0] getNet]
  set buffer ""
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_balance_$inserted]
    set output [odb::dbNet_create $block clock_balance_net_$inserted]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr inserted
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

# Balances the clk tree to the percentile of its registers' arrivals. The
# first round of the pass before the taps places coarse buffers, and the
# later rounds top up with finer ones what the rounding left.
proc balance {rounds} {
  global root target step plans children registers late inserted balance_rounds
  unset -nocomplain children registers late
  branch_walk $root
  set arrivals [register_arrivals]
  set count [llength $arrivals]
  set target [lindex $arrivals [expr {int($count * $::env(CTS_BALANCE_PERCENTILE) / 100.0)}]]
  puts [format "cts_balance: %d registers, %.1f / %.1f / %.1f ps (min / median / max), target %.1f ps" \
    $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end] $target]
  foreach {buffer_cell step} $rounds {
    latest $root
    set plans {}
    plan $root 0.0
    set buffers 0
    foreach entry $plans {
      lassign $entry pins need kind
      if {$kind eq "registers"} {
        set driver [delay_pins $pins $::env(CTS_BALANCE_DRIVER) 1]
        set pins [list [$driver getName]/A]
        set need [expr {$need - $::env(CTS_BALANCE_DRIVER_DELAY)}]
        incr buffers
      }
      set chain [expr {int($need / $step)}]
      if {$chain > 0} {
        delay_pins $pins $buffer_cell $chain
        incr buffers $chain
      }
    }
    global_connect
    incr balance_rounds
    puts "cts_balance: round $balance_rounds, [llength $plans] branches, $buffers buffers"
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set count [llength $arrivals]
    puts [format "cts_balance: %.1f / %.1f / %.1f ps (min / median / max)" \
      [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end]]
    unset children registers late
    branch_walk $root
  }
}

set root [[$block findBTerm clk] getNet]
set inserted 0
set balance_rounds 0
set coarse [list $::env(CTS_DELAY_BUFFER) $::env(CTS_BALANCE_STEP)]
set fine [list $::env(CTS_FINE_BUFFER) $::env(CTS_FINE_STEP)]
balance [concat $coarse $fine $fine]

# A tap's arrival as its judge measures it. Port budgets count from the
# mean of the registers' arrivals midway between early and late at SS, as
# sign-off takes them. The SRAM clocks are held to the flops by the
# clock-tree check, which reads early arrivals at FF.
proc arrival {pin corner} {
  if {$corner eq "fast"} {
    return [get_property [get_pins $pin] arrival_min_rise]
  }
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  dict for {clock corners} $times {
    return [sta::time_sta_ui [dict get $corners slow]]
  }
  error "no clock arrives at $pin"
}

proc flop_mean {clock corner} {
  if {$corner eq "slow"} {
    return [mean_clock_arrival $clock slow]
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match */clk [get_full_name $pin]]} continue
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    incr count
  }
  return [expr {$sum / max(1, $count)}]
}

# Walks a tree from its root net. Gives the output pins of its buffers,
# inverters and clock gates, and the clock pins of the registers it reaches.
proc walk_tree {net_name} {
  set block [ord::get_db_block]
  set drivers {}
  set sinks {}
  set nets [list [$block findNet $net_name]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend drivers $output
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $drivers $sinks]
}

proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin slow]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Tree points for the taps: each tree net, with the places of its cells and
# its arrival. The port net counts too, at the root buffer alone. The lookup
# SRAMs in the west corners lie 340 to 360 um from the root, and from the
# root buffer's output their taps led the flops by 35 to 39 ps at best.
proc tree_points {roots} {
  set block [ord::get_db_block]
  set points {}
  sta::worst_slack_cmd max
  dict for {clock net_name} $roots {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clock_* [[$iterm getInst] getName]]} {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set places [list [[$iterm getInst] getLocation]]
        dict lappend points $clock,slow [list $net [arrival $name slow] $places]
        dict lappend points $clock,fast [list $net [arrival $name fast] $places]
      }
    }
    foreach driver [lindex [walk_tree $net_name] 0] {
      if {[regexp {^clock_(tap|pad)} [[$driver getInst] getName]]} continue
      set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
      set places [lmap iterm [[$driver getNet] getITerms] {[$iterm getInst] getLocation}]
      dict lappend points $clock,slow [list [$driver getNet] [arrival $name slow] $places]
      dict lappend points $clock,fast [list [$driver getNet] [arrival $name fast] $places]
    }
  }
  return $points
}
set root_net [[[$block findBTerm s_axil_aclk] getNet] getName]
set roots [dict create clk [[[$block findBTerm clk] getNet] getName] axil_clk $root_net]

proc nearest {places x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  set best_distance 1e9
  foreach place $places {
    lassign $place u v
    set distance [expr {(abs($u - $x) + abs($v - $y)) / double($dbu)}]
    if {$distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return [list $best_distance {*}$best]
}

# Buffers in a tap: one at the tree point, one beside the pins, and enough
# between them that no wire is longer than CTS_TAP_SPACING
proc tap_cells {distance} {
  return [expr {max(1, int(ceil($distance / $::env(CTS_TAP_SPACING)))) + 1}]
}

# The tree net, no later than the limit, whose arrival plus the tap's stages
# comes nearest the target
proc choose_net {candidates target limit stage x y} {
  set best ""
  set best_cost 1e9
  foreach point $candidates {
    lassign $point net time places
    if {$time > $limit} continue
    set distance [lindex [nearest $places $x $y] 0]
    set cost [expr {abs($time + $stage * [tap_cells $distance] - $target) + 0.01 * $distance}]
    if {$cost < $best_cost} {
      set best $point
      set best_cost $cost
    }
  }
  return $best
}

# A tap is a chain of buffers from the nearest cell of a tree net to its
# pins. The first buffer sits beside that cell, so the tree net gains a pin
# and no wire. Run 018's first buffers sat up to 50 um out, and eight such
# wires on the root net made every flop 50 ps late. The last buffer sits at
# the pins, since an SRAM clock pin takes 25 fF and a 50 um wire into it
# took 30 to 35 ps at FF.
proc build_tap {name point pins x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_TAP_BUFFER)]
  lassign $point net time places
  lassign [nearest $places $x $y] distance u v
  set count [tap_cells $distance]
  set cells {}
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    # A net named like an instance makes the SPEF reader take the net's
    # inner nodes for that instance's pins, and their parasitics are lost
    set output [odb::dbNet_create $block ${name}_clock_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set share [expr {double($index) / ($count - 1)}]
    $buffer setLocation [expr {int($u + ($x - $u) * $share)}] [expr {int($v + ($y - $v) * $share)}]
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    lappend nets $output
    set net $output
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return [list $cells $nets]
}

proc destroy_tap {cells nets} {
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

proc tap_arrival {pins corner} {
  set pin [lindex $pins 0]
  return [arrival [[$pin getInst] getName]/[[$pin getMTerm] getName] $corner]
}

# Where each kind of tap aims, from the arrivals as they stand. The taps load
# the tree nets they hang on, so this is taken again after every change.
proc tap_targets {} {
  sta::worst_slack_cmd max
  set targets {}
  foreach clock {clk axil_clk} {
    dict set targets $clock,fast [expr {[flop_mean $clock fast] - $::env(SRAM_CLOCK_LEAD)}]
    dict set targets $clock,slow [flop_mean $clock slow]
  }
  return $targets
}

# Delay buffers beside a tap's pins
proc pad_tap {pins count index} {
  set names [lmap pin $pins {expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"}}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $names \
      -buffer_name clock_pad_$index -net_name clock_pad_net_$index
    incr index
  }
  return $index
}

# Builds the taps, then builds late taps again from earlier nets and pads
# the early ones
proc place_taps {taps points} {
  if {![llength $taps]} {
    return {}
  }
  set tolerance 8.0
  set targets [tap_targets]
  set built {}
  foreach tap $taps {
    dict with tap {
      set target [dict get $targets $clock,$corner]
      set point [choose_net [dict get $points $clock,$corner] $target $target $stage $x $y]
      lassign [build_tap $name $point $pins $x $y] cells nets
    }
    lappend built [dict create {*}$tap point $point cells $cells nets $nets]
  }
  set taps $built
  global_connect
  estimate_parasitics -placement
  for {set round 1} {$round <= 3} {incr round} {
    set targets [tap_targets]
    set rebuilt 0
    set updated {}
    foreach tap $taps {
      dict with tap {
        set target [dict get $targets $clock,$corner]
        set late [expr {[tap_arrival $pins $corner] - $target}]
        if {$late > $tolerance} {
          set stage [expr {($late + $target - [lindex $point 1]) / [llength $cells]}]
          set earlier [choose_net [dict get $points $clock,$corner] $target \
            [expr {[lindex $point 1] - $late}] $stage $x $y]
          if {$earlier ne ""} {
            destroy_tap $cells $nets
            set point $earlier
            lassign [build_tap $name $point $pins $x $y] cells nets
            incr rebuilt
          }
        }
      }
      lappend updated $tap
    }
    set taps $updated
    global_connect
    estimate_parasitics -placement
    puts "cts: tap round $round, $rebuilt late taps built again"
    if {!$rebuilt} break
  }
  return [pad_taps $taps]
}

# Early taps get one delay buffer each first, to measure a buffer's delay
# there, then the rest in one step
proc pad_taps {taps} {
  global pads
  set tolerance 8.0
  set targets [tap_targets]
  set before {}
  foreach tap $taps {
    dict with tap {
      set early [expr {[dict get $targets $clock,$corner] - [tap_arrival $pins $corner]}]
      if {$early > $tolerance} {
        set pads [pad_tap $pins 1 $pads]
      }
    }
    lappend before $early
  }
  estimate_parasitics -placement
  set targets [tap_targets]
  foreach tap $taps first $before {
    if {$first <= $tolerance} continue
    dict with tap {
      set early [expr {[dict get $targets $clock,$corner] - [tap_arrival $pins $corner]}]
      set step [expr {max(3.0, $first - $early)}]
      set pads [pad_tap $pins [expr {int(round($early / $step))}] $pads]
    }
  }
  estimate_parasitics -placement
  return $taps
}

# SRAM taps
# Each SRAM clock leads the flops' mean early arrival at FF by
# SRAM_CLOCK_LEAD, since the macros' input hold binds there.
set dbu [$block getDbUnitsPerMicron]
set pads 0
set taps {}
foreach sram $srams {
  lassign $sram inst net_name port
  set clock [expr {$port eq "s_axil_aclk" ? "axil_clk" : "clk"}]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  lappend taps [dict create name clock_tap_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _] \
    clock $clock corner fast pins [list $pin] \
    x [expr {[$box xMin] - 2 * $dbu}] y [$box yMin] stage $::env(CTS_TAP_STAGE_FAST)]
}
set sram_taps [place_taps $taps [tree_points $roots]]

# The taps' first buffers load the tree nets they hang on, which left the
# east half of the flops 8 to 10 ps behind the west in a trial (runs/019).
# Two fine rounds balance that out, and the taps are padded again for the
# later flops.
balance [concat $fine $fine]
pad_taps $sram_taps
set flops_fast [dict create clk [flop_mean clk fast] axil_clk [flop_mean axil_clk fast]]
foreach tap $sram_taps {
  dict with tap {
    set lead [expr {[dict get $flops_fast $clock] - [tap_arrival $pins fast]}]
    puts [format "cts: %s clock leads the %s flops by %.1f ps (early arrivals at FF)" \
      [[[lindex $pins 0] getInst] getName] $clock $lead]
  }
}
puts "cts: [llength $sram_taps] SRAM taps, $pads delay buffers on them"

# Axil_clk rises with every other clk edge, and both trees start at the chip's
# core root, so the much smaller axil_clk tree is delayed at its root until
# both mean arrivals agree. Paths between the domains then see only the skew.
set core_mean [mean_clock_arrival clk slow]
set register_sinks [lindex [walk_tree $root_net] 1]
set register_mean [mean_arrival $register_sinks]
proc delay_root {root_net count first} {
  set block [ord::get_db_block]
  for {set index $first} {$index < $first + $count} {incr index} {
    set loads {}
    foreach iterm [[$block findNet $root_net] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $loads \
      -buffer_name axil_clk_delay_$index -net_name axil_clk_delay_net_$index
  }
  estimate_parasitics -placement
}

# Each timing update takes about two minutes at this size, so the first
# buffer gives the delay of one, the chain is then built in one step, and
# later rounds only trim what is left.
set delays 0
set step 0.0
while {$core_mean - $register_mean > $::env(CTS_ROOT_STEP)} {
  set count 1
  if {$step > 0} {
    set count [expr {max(1, int(($core_mean - $register_mean) / $step))}]
  }
  set before $register_mean
  delay_root $root_net $count $delays
  incr delays $count
  set register_mean [mean_arrival $register_sinks]
  set step [expr {max(1.0, ($register_mean - $before) / $count)}]
}
set register_mean [mean_clock_arrival axil_clk slow]
puts [format "cts: clk mean arrival %.1f ps, axil_clk %.1f ps after %d root buffers" \
  $core_mean $register_mean $delays]

# Port registers at the mean arrival
# Registers that a port reaches or that reach a port are tapped a clock net
# at a time. Scan ports are left out, since scan_en reaches every flop.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend pins [get_property $path startpoint]
  }
  set names {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} continue
    dict set names [string range $name 0 [string last / $name]-1] 1
  }
  return [dict keys $names]
}
set groups {}
foreach name [port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  dict lappend groups [[$pin getNet] getName] $pin
}
set found 0
dict for {net_name pins} $groups {
  incr found [llength $pins]
}
puts "cts: $found port registers on [dict size $groups] clock nets"

set targets [tap_targets]
set taps {}
set index 0
dict for {net_name pins} $groups {
  set clock [expr {[string match *axil* [clock_source [lindex $pins 0]]] ? "axil_clk" : "clk"}]
  set target [dict get $targets $clock,slow]
  set offsets [lmap pin $pins {expr {[tap_arrival [list $pin] slow] - $target}}]
  if {[tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] <= $::env(PORT_CLOCK_TOLERANCE)} continue
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] u v
    incr x $u
    incr y $v
  }
  lappend taps [dict create name port_tap_$index clock $clock corner slow pins $pins \
    x [expr {$x / [llength $pins]}] y [expr {$y / [llength $pins]}] stage $::env(CTS_TAP_STAGE_SLOW)]
  incr index
}

set port_taps [place_taps $taps [tree_points $roots]]
set targets [tap_targets]
set worst 0.0
foreach tap $port_taps {
  dict with tap {
    set offset [expr {[tap_arrival $pins slow] - [dict get $targets $clock,slow]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
}
puts [format "cts: port registers on %d taps, the worst of those tapped %.1f ps from the mean" \
  [llength $port_taps] $worst]
set arrivals [register_arrivals]
puts [format "cts: clk flops %.1f / %.1f ps (min / max late arrival at SS), mean early arrival at FF %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] [flop_mean clk fast]]

report_clock_skew -digits 1 > $build/reports/cts_tree.skew.txt
report_stage cts_tree
write_stage 4_1_cts_tree
