# Read-back of the abstract, the Liberty models and the pin order in a small
# top floorplan, as the chip reads them

set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_BUILD)
set out $::env(CHECK_OUT)
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views/fru.lef"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
file mkdir $out
source [file join [file dirname [info script]] handoff_common.tcl]

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $lef
puts "read: $lef"
set master [[ord::get_db] findMaster fru]
if {$master eq "NULL" || ![$master isBlock]} {
  error "$lef has no block macro fru"
}
if {$corner ne ""} {
  read_liberty $views/fru_$corner.lib
  puts "read: $views/fru_$corner.lib"
}

# Top netlist: every signal pin of the block on a port of the same name
set directions {}
set bits {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set base $name
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend bits $base $bit
  }
  dict set directions $base [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {base direction} $directions {
  set range ""
  if {[dict exists $bits $base]} {
    set indices [lsort -integer [dict get $bits $base]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend declarations "  $direction $range$base"
  lappend connections "    .$base\($base\)"
}
set netlist $out/handoff_top.v
set channel [open $netlist w]
puts $channel "module handoff_top (\n[join $declarations ,\n]\n);\n  fru u_fru (\n[join $connections ,\n]\n  );\nendmodule"
close $channel
read_verilog $netlist
link_design handoff_top

# The block goes in with its origin on a common multiple of every layer's
# track pitch, so that its tracks and pins fall on the top's tracks
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set origin_x 28.8
set origin_y 21.6
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $origin_x}] [expr {$height + 2 * $origin_y}]] \
  -core_area [list 2.16 2.16 [expr {$width + 2 * $origin_x - 2.16}] [expr {$height + 2 * $origin_y - 2.16}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_fru -location [list $origin_x $origin_y] -orientation R0
set block [ord::get_db_block]
set inst [$block findInst u_fru]
lassign [$inst getOrigin] x0 y0
set x1 [expr {$x0 + [$master getWidth]}]
set y1 [expr {$y0 + [$master getHeight]}]
puts [format "read: block placed at %.3f %.3f um, %.3f x %.3f um" [um $x0] [um $y0] $width $height]

# Physical checks in the session without a model, timing in the others
if {$corner eq ""} {
  source [file join [file dirname [info script]] handoff_abstract.tcl]
  puts "handoff_top: $differences differences"
  exit
}

# The model's pins against the abstract's, supplies as pg_pins
set lib_pins {}
set iterator [[get_lib_cells fru_$corner/fru] liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set lib_pins [get_name $member] [sta::liberty_port_direction $member]
    }
    $members finish
  } else {
    dict set lib_pins [get_name $port] [sta::liberty_port_direction $port]
  }
}
$iterator finish
set lef_pins {}
foreach mterm [$master getMTerms] {
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  set direction [dict get [list POWER power GROUND ground SIGNAL $direction CLOCK $direction] [$mterm getSigType]]
  dict set lef_pins [$mterm getName] $direction
}
compare_pins LEF $lef_pins fru_$corner.lib $lib_pins
puts "read: [dict size $lib_pins] pins in fru_$corner.lib against [dict size $lef_pins] in the LEF"

# Timing as the top sees it through the model: clocks at the block's pins,
# each port delay 0 against the clock of its arcs, the block's SDC loads
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axil_clk -period 2000 -waveform {0 1000} [get_ports s_axil_aclk]
set clock_of {}
foreach {clock_pin clock} {clk clk s_axil_aclk axil_clk} {
  set vertex [lindex [[get_pins u_fru/$clock_pin] vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set to [get_full_name [$edge to_pin]]
    if {$to ne "u_fru/$clock_pin"} {
      dict set clock_of [string range $to [string length u_fru/] end] $clock
    }
  }
  $edges finish
}
set loads {}
set channel [open $views/fru_func.sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(.*)\}\]$} $line -> load port]} {
    dict set loads $port $load
  }
}
close $channel
dict for {port clock} $clock_of {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } elseif {![dict exists $loads $port]} {
    differ "output $port has no load in fru_func.sdc"
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load [dict get $loads $port] [get_ports $port]
  }
}

proc path_value {method args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] $method]]
}

# With propagated clocks the checks and output arcs read as written. With
# ideal clocks OpenSTA moves the block's clock pin early by the model's clock
# tree arcs, as the chip's tree will, which gives the insertion delay.
set_propagated_clock [all_clocks]
set channel [open $out/liberty_$corner.tsv w]
set first {}
dict for {port clock} $clock_of {
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  foreach transition {rise fall} {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set slack [path_value slack -${transition}_from [get_ports $port] -path_delay max]
      if {$slack ne ""} {
        puts $channel [format "%s\t%s\tsetup_%s\t%.2f" $port $clock $transition [expr {$period - $slack}]]
      }
      set slack [path_value slack -${transition}_from [get_ports $port] -path_delay min]
      if {$slack ne ""} {
        puts $channel [format "%s\t%s\thold_%s\t%.2f" $port $clock $transition [expr {-$slack}]]
      }
      if {$transition eq "rise" && ![dict exists $first $clock]} {
        dict set first $clock $port
      }
    } else {
      set arrival [path_value data_arrival_time -${transition}_to [get_ports $port] -path_delay max]
      if {$arrival ne ""} {
        puts $channel [format "%s\t%s\toutput_%s\t%.2f" $port $clock $transition $arrival]
      }
    }
  }
}
dict for {clock port} $first {
  set setup [path_value slack -rise_from [get_ports $port] -path_delay max]
  set hold [path_value slack -rise_from [get_ports $port] -path_delay min]
  unset_propagated_clock [get_clocks $clock]
  set early [expr {$setup - [path_value slack -rise_from [get_ports $port] -path_delay max]}]
  set late [expr {[path_value slack -rise_from [get_ports $port] -path_delay min] - $hold}]
  set_propagated_clock [get_clocks $clock]
  puts $channel [format "%s\t%s\tlatency_min\t%.2f" $clock $clock $early]
  puts $channel [format "%s\t%s\tlatency_max\t%.2f" $clock $clock $late]
}
close $channel
puts "read: $corner timing of [dict size $clock_of] ports through fru_$corner.lib"

puts "handoff_top: $differences differences"
