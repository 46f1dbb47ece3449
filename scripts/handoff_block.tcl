# The block's own port timing and clock latency at one corner, from the final
# database with the SPEF view, for comparison with the Liberty view

set views $::env(HANDOFF_BUILD)
set out $::env(CHECK_OUT)
set ::env(VIEW_CORNER) $::env(CHECK_CORNER)
file mkdir $out
source [file join [file dirname [info script]] handoff_common.tcl]

source flow/view_corner.tcl
puts "read: $build/6_final.odb"

# Instances that the netlist view must hold: all but taps and fillers
set physical {CORE_SPACER CORE_WELLTAP}
set logical 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ni $physical} {
    incr logical
  }
}

# The block as the models see it: the functional SDC without drivers or port
# delays, loads set before the parasitics, nominal delays, propagated clocks
set ::clock_tree_built 1
set kept {set_driving_cell set_input_delay set_output_delay}
foreach command $kept {
  rename $command kept_$command
  proc $command {args} {}
}
read_sdc constraints/fru_func.sdc
foreach command $kept {
  rename $command {}
  rename kept_$command $command
}
set spef $views/fru_$corner.spef
read_spef -corner $corner $spef
puts "read: $spef"
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Every driver with a load has parasitics. The writer leaves out nets that
# reach nothing (the tree's dummy loads, unused macro outputs, unread ports).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
  differ "report_parasitic_annotation not understood: [lindex $annotation 0]"
}
set loaded {}
set block [ord::get_db_block]
foreach name [lrange $annotation 1 end] {
  set name [string trim $name]
  if {[regexp {^Found (\d+) partially unannotated} $name -> partial] && $partial > 0} {
    differ "$partial drivers with partial parasitics from $spef"
  }
  if {$name eq "" || [string match Found* $name]} continue
  set slash [string last / $name]
  if {$slash < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  differ "[llength $loaded] drivers with loads have no parasitics in $spef, the first [lindex $loaded 0]"
}
puts "read: $unannotated drivers without parasitics, [llength $loaded] of them with loads"

# Clock of each port, from the SDC view of the functional mode
set clock_of {}
set channel [open $views/fru_func.sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line \
      -> direction clock port]} {
    dict set clock_of $port $clock
  }
}
close $channel
dict for {port clock} $clock_of {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

proc path_values {methods args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set values {}
  foreach method $methods {
    lappend values [sta::time_sta_ui [[lindex $ends 0] $method]]
  }
  return $values
}

# Inputs as the timing model counts them: the late data delay less the early
# capture clock plus setup, and the early clock less the early data plus hold.
# Outputs give their late arrival, which the model holds, and their early one.
# The demo times no port (CHECK_PORTS empty), because it only wants the
# reference registers and the ports take ten minutes
set timed_ports [expr {[info exists ::env(CHECK_PORTS)] ? $::env(CHECK_PORTS) : "*"}]
set timed 0
set started [clock seconds]
set channel [open $out/block_$corner.tsv w]
dict for {port clock} $clock_of {
  if {![string match $timed_ports $port]} continue
  incr timed
  foreach transition {rise fall} {
    if {[get_property [get_ports $port] direction] eq "input"} {
      foreach {side check sign} {max setup 1 min hold -1} {
        set path [path_values {data_arrival_time target_clk_delay margin} \
          -${transition}_from [get_ports $port] -path_delay $side]
        if {$path ne ""} {
          lassign $path arrival clock_delay margin
          puts $channel [format "%s\t%s\t%s_%s\t%.2f" $port $clock $check $transition \
            [expr {$sign * ($arrival - $clock_delay) + $margin}]]
        }
      }
    } else {
      foreach {side kind} {max output min early} {
        set path [path_values data_arrival_time -${transition}_to [get_ports $port] -path_delay $side]
        if {$path ne ""} {
          puts $channel [format "%s\t%s\t%s_%s\t%.2f" $port $clock $kind $transition $path]
        }
      }
    }
  }
}
puts "read: port timing of $timed ports in [expr {[clock seconds] - $started}] s"

# Clock latency: the earliest and latest sink
foreach clock {clk axil_clk} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 2
  set report [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $report -> early late]} {
    differ "report_clock_latency of $clock not understood"
    continue
  }
  puts $channel [format "%s\t%s\tlatency_min\t%.2f" $clock $clock $early]
  puts $channel [format "%s\t%s\tlatency_max\t%.2f" $clock $clock $late]
}

# Each SDC view's reference registers against the mean arrival over the
# registers that the port budgets count from, at every corner and not only at
# the one that chose them. The view's own case analysis is applied first,
# because scan_en changes which registers count.
set reference_ps 5.0
foreach mode {func shift} {
  set sdc fru_$mode.sdc
  set references {}
  set view [open $views/$sdc]
  foreach line [split [read $view] \n] {
    if {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
      set_case_analysis $value [get_ports $port]
    }
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $view
  foreach clock {clk axil_clk} {
    set mean [mean_clock_arrival $clock]
    puts $channel [format "%s\t%s\tlatency_mean\t%.2f" $clock $mode $mean]
    if {![dict exists $references $clock]} {
      differ "$sdc gives no reference register for $clock"
      continue
    }
    if {[dict size [dict get $references $clock]] > 1} {
      differ "$sdc refers the delays of $clock to [dict size [dict get $references $clock]] registers"
    }
    foreach reference [dict keys [dict get $references $clock]] {
      set vertex [lindex [[get_pins $reference] vertices] 0]
      set times {}
      foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
            lappend times [sta::time_sta_ui [$path arrival]]
          }
        }
        $paths finish
      }
      if {![llength $times]} {
        differ "no $clock arrival at $reference, the reference register in $sdc"
        continue
      }
      set arrival [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
      puts $channel [format "%s\t%s\treference\t%.2f" $clock $mode $arrival]
      puts [format "read: %s %s mean arrival %.1f ps, reference register %s at %.1f ps" \
        $mode $clock $mean $reference $arrival]
      if {abs($arrival - $mean) > $reference_ps} {
        differ [format "%s: %s in %s is referred to %s at %.1f ps, %+.1f ps from the mean arrival" \
          $corner $clock $sdc $reference $arrival [expr {$arrival - $mean}]]
      }
    }
  }
}
puts $channel "netlist\t-\tinstances\t$logical"
close $channel

puts "handoff_block: $differences differences"
