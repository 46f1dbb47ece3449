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

# The tree builder leaves the registers behind clock gates about 90 ps later
# than the free ones at SS (runs/013), and their hold misses ran into the
# tens of thousands. Each branch whose latest register is early by more than
# a step is delayed at its input by buffers, from the root down, so that no
# register is pushed past the target.
set buffer_cell $::env(CTS_DELAY_BUFFER)
set step $::env(CTS_BALANCE_STEP)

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

# Plan top-down: the delay that a branch needs beyond what its parents got
proc plan {net added} {
  global children registers late target step plans
  if {[llength $registers($net)]} {
    set latest_here -1e9
    foreach pin $registers($net) {
      set latest_here [expr {max($latest_here, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    set need [expr {$target - $latest_here - $added}]
    if {$need >= $step} {
      lappend plans [list $registers($net) $need]
    }
  }
  foreach kid $children($net) {
    lassign $kid pin out
    set need [expr {$target - $late($out) - $added}]
    if {$need >= $step} {
      lappend plans [list [list $pin] $need]
      plan $out [expr {$added + $need}]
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

set root [[$block findBTerm clk] getNet]
branch_walk $root
set arrivals [register_arrivals]
set count [llength $arrivals]
set target [lindex $arrivals [expr {int($count * $::env(CTS_BALANCE_PERCENTILE) / 100.0)}]]
puts [format "cts_balance: %d registers, %.1f / %.1f / %.1f ps (min / median / max), target %.1f ps" \
  $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end] $target]

# Chains are rounded down, so the second round tops up what the first one
# left short
set inserted 0
foreach round {1 2} {
  latest $root
  set plans {}
  plan $root 0.0
  set buffers 0
  foreach entry $plans {
    lassign $entry pins need
    set chain [expr {int($need / $step)}]
    for {set index 0} {$index < $chain} {incr index} {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
      incr inserted
      incr buffers
    }
  }
  puts "cts_balance: round $round, [llength $plans] branches, $buffers buffers"
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set count [llength $arrivals]
  puts [format "cts_balance: %.1f / %.1f / %.1f ps (min / median / max)" \
    [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end]]
  unset -nocomplain children registers late
  branch_walk $root
}


# Midway between the early and late arrival of a rise
proc arrival {pin {corner slow}} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  dict for {clock corners} $times {
    return [sta::time_sta_ui [dict get $corners $corner]]
  }
  error "no clock arrives at $pin"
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
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Axil_clk rises with every other clk edge, and both trees start at the chip's
# core root, so the much smaller axil_clk tree is delayed at its root until
# both mean arrivals agree. Paths between the domains then see only the skew.
set core_mean [mean_clock_arrival clk slow]
set root_net [[[$block findBTerm s_axil_aclk] getNet] getName]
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
      -buffer_name axil_clk_delay_$index -net_name axil_clk_delay_$index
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

# Taps
# Each SRAM clock leads the flops' mean arrival at FF by SRAM_CLOCK_LEAD,
# since the macros' input hold binds there, and each register at a port sits
# at the mean at SS, which its budget counts from. Each gets a tap: a chain
# of buffers, one every CTS_TAP_SPACING um, from the nearest cell of a tree
# net to its pins, so that no tree net carries a long branch and the tap's
# delay follows its length. A tap that comes out late is built again from an
# earlier net, and one that comes out early gets delay buffers beside its
# pins.
set means [dict create clk $core_mean axil_clk $register_mean]
set fast_means [dict create clk [mean_clock_arrival clk fast] axil_clk [mean_clock_arrival axil_clk fast]]
set roots [dict create clk [[[$block findBTerm clk] getNet] getName] axil_clk $root_net]
set points {}
dict for {clock net_name} $roots {
  foreach driver [lindex [walk_tree $net_name] 0] {
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set places [lmap iterm [[$driver getNet] getITerms] {[$iterm getInst] getLocation}]
    dict lappend points $clock,slow [list $driver [arrival $name] $places]
    dict lappend points $clock,fast [list $driver [arrival $name fast] $places]
  }
}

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

proc stages {distance} {
  return [expr {max(1, int(ceil($distance / $::env(CTS_TAP_SPACING))))}]
}

# The tree net, no later than the limit, whose arrival plus the tap's stages
# comes nearest the target
proc choose_net {candidates target limit stage x y} {
  set best ""
  set best_cost 1e9
  foreach point $candidates {
    lassign $point driver time places
    if {$time > $limit} continue
    set distance [lindex [nearest $places $x $y] 0]
    set cost [expr {abs($time + $stage * [stages $distance] - $target) + 0.01 * $distance}]
    if {$cost < $best_cost} {
      set best $point
      set best_cost $cost
    }
  }
  return $best
}

proc build_tap {name point pins x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_TAP_BUFFER)]
  lassign $point driver time places
  lassign [nearest $places $x $y] distance u v
  set count [stages $distance]
  set net [$driver getNet]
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
    set share [expr {($index + 1.0) / $count}]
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

# SRAM taps
set dbu [$block getDbUnitsPerMicron]
set taps {}
set tolerance 8.0
foreach sram $srams {
  lassign $sram inst net_name port
  set clock [expr {$port eq "s_axil_aclk" ? "axil_clk" : "clk"}]
  set target [expr {[dict get $fast_means $clock] - $::env(SRAM_CLOCK_LEAD)}]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  lappend taps [dict create name clock_tap_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _] \
    clock $clock corner fast target $target pins [list $pin] \
    x [expr {[$box xMin] - 2 * $dbu}] y [$box yMin] stage $::env(CTS_TAP_STAGE_FAST)]
}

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

sta::worst_slack_cmd max
set index 0
dict for {net_name pins} $groups {
  set clock [expr {[string match *axil* [clock_source [lindex $pins 0]]] ? "axil_clk" : "clk"}]
  set target [dict get $means $clock]
  set offsets [lmap pin $pins {expr {[tap_arrival [list $pin] slow] - $target}}]
  if {[tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] <= $::env(PORT_CLOCK_TOLERANCE)} continue
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] u v
    incr x $u
    incr y $v
  }
  lappend taps [dict create name port_tap_$index clock $clock corner slow target $target pins $pins \
    x [expr {$x / [llength $pins]}] y [expr {$y / [llength $pins]}] stage $::env(CTS_TAP_STAGE_SLOW)]
  incr index
}

# Build, then rebuild late taps from earlier nets
set built {}
foreach tap $taps {
  dict with tap {
    set point [choose_net [dict get $points $clock,$corner] $target $target $stage $x $y]
    lassign [build_tap $name $point $pins $x $y] cells nets
  }
  lappend built [dict create {*}$tap point $point cells $cells nets $nets]
}
set taps $built
global_connect
estimate_parasitics -placement
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd max
  set rebuilt 0
  set updated {}
  foreach tap $taps {
    dict with tap {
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

# Delay buffers beside the pins of early taps: one each first, to measure a
# buffer's delay there, then the rest in one step
proc pad_tap {pins count index} {
  set names [lmap pin $pins {expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"}}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $names \
      -buffer_name clock_pad_$index -net_name clock_pad_net_$index
    incr index
  }
  return $index
}
sta::worst_slack_cmd max
set pads 0
set before {}
foreach tap $taps {
  dict with tap {
    set early [expr {$target - [tap_arrival $pins $corner]}]
    if {$early > $tolerance} {
      set pads [pad_tap $pins 1 $pads]
    }
  }
  lappend before $early
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach tap $taps first $before {
  if {$first <= $tolerance} continue
  dict with tap {
    set early [expr {$target - [tap_arrival $pins $corner]}]
    set step [expr {max(3.0, $first - $early)}]
    set pads [pad_tap $pins [expr {int(round($early / $step))}] $pads]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts "cts: [llength $taps] taps, $pads delay buffers on them"
set worst 0.0
foreach tap $taps {
  dict with tap {
    set offset [expr {[tap_arrival $pins $corner] - $target}]
    if {[string match port_* $name]} {
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      continue
    }
    puts [format "cts: %s clock at %.1f ps, %s flops at %.1f ps (fast corner)" \
      [[[lindex $pins 0] getInst] getName] [expr {$target + $offset}] $clock [dict get $fast_means $clock]]
  }
}
set moved [llength [lsearch -all $taps *port_tap_*]]
puts [format "cts: port registers on %d taps, the worst of those tapped %.1f ps from the mean" $moved $worst]

report_clock_skew -digits 1 > $build/reports/cts_tree.skew.txt
report_stage cts_tree
write_stage 4_1_cts_tree
