# Read-back of the netlist view with the SDC view of one mode, against the
# LEF's pins and the plan's clocks and budgets

set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_BUILD)
set out $::env(CHECK_OUT)
set mode $::env(CHECK_MODE)
file mkdir $out
source [file join [file dirname [info script]] handoff_common.tcl]

# Kit and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVOURS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*]] {
    read_liberty $lib
  }
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views/fru.v
link_design fru
puts "read: $views/fru.v"
set block [ord::get_db_block]

# Ports against the LEF's signal pins
set lef_pins {}
set channel [open $views/fru.lef]
foreach line [split [read $channel] \n] {
  regexp {^\s*PIN (\S+)} $line -> pin
  if {[regexp {^\s*DIRECTION (\S+) ;} $line -> direction]} {
    dict set lef_pins $pin [string tolower $direction]
  }
  if {[regexp {^\s*USE (POWER|GROUND) ;} $line]} {
    dict unset lef_pins $pin
  }
}
close $channel
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
compare_pins LEF $lef_pins netlist $ports
set cells [llength [$block getInsts]]
puts "read: [dict size $ports] ports, $cells instances"
set channel [open $out/netlist_$mode.tsv w]
puts $channel "netlist\t-\tinstances\t$cells"
close $channel

# The SDC view, with every query that matches nothing stopped
set sdc $views/fru_$mode.sdc
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::loose_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::loose_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      differ "$::sdc: QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $sdc
foreach query $queries {
  rename ::$query {}
  rename ::loose_$query ::$query
}
puts "read: $sdc"

# Clocks, case analysis and budgets of the plan
set plan [dict get {
  func {clk 1000 axil_clk 2000 scan_en 0
        s_axis 400 m_axis 500 s_axil 900 scan 900 rst_n 500}
  shift {clk 10000 axil_clk 10000 scan_en free
         s_axis 900 m_axis 900 s_axil 900 scan 900 rst_n 900}
} $mode]
foreach {clock port} {clk clk axil_clk s_axil_aclk} {
  set found [sta::find_clock $clock]
  if {$found eq "NULL"} {
    differ "$sdc has no clock $clock"
    continue
  }
  set period [sta::time_sta_ui [$found period]]
  if {abs($period - [dict get $plan $clock]) > 0.01} {
    differ "$clock has a period of $period ps in $sdc, the plan gives [dict get $plan $clock]"
  }
  set sources [get_full_name [get_property $found sources]]
  if {$sources ne $port} {
    differ "$clock comes in on $sources, the plan gives $port"
  }
}

# The written SDC holds each delay on one line per port and side
set budgets {}
set cases {}
set channel [open $sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay ([0-9.]+) .*-(min|max) .*\[get_ports \{(\S+)\}\]$} $line \
      -> direction value side port]} {
    dict set budgets $port $side $value
  }
  if {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
    dict set cases $port $value
  }
}
close $channel
# scan_en is held at 0 in func and left free in shift, where its own paths are timed
if {[dict get $plan scan_en] eq "free"} {
  if {[dict exists $cases scan_en]} {
    differ "scan_en is held at [dict get $cases scan_en] in $sdc, the plan leaves it free"
  }
} elseif {![dict exists $cases scan_en] || [dict get $cases scan_en] != [dict get $plan scan_en]} {
  differ "scan_en is not held at [dict get $plan scan_en] in $sdc"
}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {$port in {clk s_axil_aclk}} continue
  set group [lindex [split $port _] 0]
  if {$group in {s m}} {
    set group [join [lrange [split $port _] 0 1] _]
  } elseif {$port eq "rst_n"} {
    set group rst_n
  }
  if {![dict exists $plan $group]} {
    differ "port $port has no budget in the plan"
    continue
  }
  foreach {side expected} [list max [dict get $plan $group] min 0] {
    if {![dict exists $budgets $port $side]} {
      differ "port $port has no -$side delay in $sdc"
    } elseif {abs([dict get $budgets $port $side] - $expected) > 0.01} {
      differ "port $port has a -$side delay of [dict get $budgets $port $side] ps in $sdc, the plan gives $expected"
    }
  }
}

puts "read: [dict size $budgets] ports with delays"

puts "handoff_netlist: $differences differences"
