# Scan insertion: mux-scan flops, chains stitched by placement

# Synthesis maps every register to DFFHQNx*, whose scan twin SDFHx* has the
# same QN output, so each flop is rebuilt in place under its own name with SE
# on scan_en and SI left for the stitching.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
      if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} $cell]} {
        lappend kept "[$inst getName] ($cell)"
      }
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  if {[llength $kept]} {
    puts [join $kept \n]
    error "[llength $kept] registers have no scan twin"
  }
  puts "scan: $swapped flops swapped to SDFH"
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The port, or the first cell that is neither buffer, inverter nor clock gate,
# that a clock pin traces back to
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unclocked
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  error "clock trace too deep at [[$iterm getInst] getName]"
}

# Chains are cut from west to east in equal slices of the placed flops. Each
# chain runs through its core-clock flops first, then the register-clock flops
# behind a lock-up latch, in a serpentine over bands of the slice.
proc stitch_scan_chains {chains band_um} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set scan_enable [port_net scan_en]
  set band [expr {round($band_um * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni {clk s_axil_aclk}} {
      error "[$inst getName] is clocked from $source"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [expr {$source eq "clk" ? 0 : 1}]]
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "only $total scan flops for $chains chains"
  }
  set flops [lsort -integer -index 1 $flops]

  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  set and_master [$db findMaster AND2x2_ASAP7_75t_L]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set slice [lrange $flops $start [expr {$end - 1}]]
    set start $end

    set ordered {}
    foreach domain {0 1} {
      set members {}
      foreach flop $slice {
        if {[lindex $flop 3] != $domain} continue
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend members [list $inst $row $key]
      }
      foreach member [lsort -integer -index 1 [lsort -integer -index 2 $members]] {
        lappend ordered [list [lindex $member 0] $domain]
      }
    }

    set previous [port_net scan_in\[$chain\]]
    set previous_domain 0
    set previous_clock ""
    set count 0
    foreach item $ordered {
      lassign $item inst domain
      if {$domain != $previous_domain} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $previous_clock
        set bridge [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$latch findITerm Q] connect $bridge
        $latch setLocation {*}[$inst getLocation]
        $latch setPlacementStatus PLACED
        set previous $bridge
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain_${chain}_$count]
        [$inst findITerm QN] connect $previous
      }
      set previous_clock [[$inst findITerm CLK] getNet]
      set previous_domain $domain
      set last $inst
      incr count
    }

    # scan_out is gated by scan_en, so no functional register reaches the port
    set output [port_net scan_out\[$chain\]]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_if_unloaded $driver
      }
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $output
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    puts "scan: chain $chain has $count flops"
  }
  global_connect
}

# A tie or buffer left driving nothing once a port is taken over
proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}
