# Copies of the floorplan or placed database with one target missed

read_db $::env(BREAK_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# The flop at a given place in a chain, counted from its scan input, through
# the buffers of timing-driven placement
proc chain_flop {chain place} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step <= $place} {incr step} {
    set flop ""
    set queue [list $net]
    while {$flop eq "" && [llength $queue]} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set flop $inst
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$flop eq ""} {
      error "chain $chain ends before flop $place"
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

switch $::env(BREAK_CASE) {
  utilization {
    # A core sized for 45% instead of 50%
    set core [$block getCoreArea]
    set scale [expr {sqrt(50.0 / 45.0)}]
    $core set_xhi [expr {[$core xMin] + round([$core dx] * $scale)}]
    $core set_yhi [expr {[$core yMin] + round([$core dy] * $scale)}]
    $block setCoreArea $core
  }
  slvt {
    # Every third LVT or RVT cell moved to its SLVT twin. The flops and most
    # of the logic are LVT, so RVT cells alone are too few to break the bar.
    set count 0
    foreach inst [$block getInsts] {
      set cell [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell -> stem]} continue
      if {[incr count] % 3} continue
      $inst swapMaster [$db findMaster ${stem}SL]
    }
  }
  scan_enable {
    # One flop of chain 3 takes its scan enable from the data input of the
    # flop behind it instead of scan_en
    set flop [chain_flop 3 20]
    set other [[[chain_flop 3 21] findITerm D] getNet]
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $other
    puts "moved the SE pin of [$flop getName]"
  }
  scan_balance {
    # Two flops near the head of chain 0 moved into chain 7, where both chains
    # are still in the core clock domain
    set first [chain_flop 0 10]
    set second [chain_flop 0 11]
    set next [chain_flop 0 12]
    set east [chain_flop 7 10]
    set after [chain_flop 7 11]
    set west_net [[$first findITerm SI] getNet]
    set east_net [[$east findITerm QN] getNet]
    foreach {flop net} [list $next $west_net $first $east_net $after [[$second findITerm QN] getNet]] {
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $net
    }
    puts "moved [$first getName] and [$second getName] behind [$east getName]"
  }
  default {
    error "unknown case $::env(BREAK_CASE)"
  }
}
write_db $::env(BREAK_OUT)
