# Netlist and scan chain order of a placed database, for the shift simulation

set block_db $::env(SCAN_ODB)
set out $::env(SCAN_DIR)
read_db $block_db
set block [ord::get_db_block]

write_verilog $out/netlist.v

# Loads on a chain net that carry the shift path, each with the inversions
# found on the way: scan inputs, lock-up latch inputs and the scan_out gates,
# looking through buffers and inverters
proc chain_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inverted
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend loads [list $inst flop $inverted]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend loads [list $inst latch $inverted]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend loads [list $inst gate $inverted]
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $cell]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $loads
}

set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr total
  }
}

set handle [open $out/chains.txt w]
set stitched 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parity 0
  set members {}
  set ended 0
  while {[llength $members] <= $total} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain has [llength $loads] shift loads after [llength $members] flops"
    }
    lassign [lindex $loads 0] inst kind inverted
    set parity [expr {$parity ^ $inverted}]
    if {$kind eq "gate"} {
      set ended 1
      break
    }
    if {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
      continue
    }
    # QN inverts: the flop holds the complement of its scan input
    set parity [expr {!$parity}]
    lappend members [list [$inst getName] $parity]
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    error "chain $chain does not reach its scan_out gate"
  }
  incr stitched [llength $members]
  puts $handle "chain $chain [llength $members] $parity"
  foreach member $members {
    puts $handle "flop [lindex $member 0] [lindex $member 1]"
  }
  puts "scan: chain $chain has [llength $members] flops, output inverted $parity"
}
close $handle
if {$stitched != $total} {
  error "chains hold $stitched of $total scan flops"
}
