# Constraints of one mode as read on the final layout, with the port delays
# referred to one register near the mean clock arrival at every corner

set handoff $::env(HANDOFF_BUILD)
set mode $::env(VIEW_MODE)

# Arrival tables of every corner
set means {}
set arrivals {}
foreach table_corner $::env(VIEW_CORNERS) {
  set channel [open $handoff/clock_arrivals_${mode}_$table_corner.tsv]
  foreach line [split [read -nonewline $channel] \n] {
    lassign [split $line \t] clock pin time
    if {$pin eq "mean"} {
      dict set means $clock $table_corner $time
    } else {
      dict set arrivals $clock $pin $table_corner $time
    }
  }
  close $channel
}

proc offsets {clock pin} {
  set result {}
  dict for {table_corner mean} [dict get $::means $clock] {
    lappend result [expr {[dict get $::arrivals $clock $pin $table_corner] - $mean}]
  }
  return $result
}

proc describe {clock pin} {
  set words {}
  foreach table_corner [dict keys [dict get $::means $clock]] offset [offsets $clock $pin] {
    lappend words [format "%+.1f ps at %s" [expr {round($offset * 10) / 10.0}] $table_corner]
  }
  return "$pin, [join $words {, }]"
}

# The register whose largest offset from the mean over the corners is least
set corner_count [llength $::env(VIEW_CORNERS)]
set chosen {}
dict for {clock pins} $arrivals {
  set least ""
  foreach pin [lsort [dict keys $pins]] {
    if {[dict size [dict get $pins $pin]] != $corner_count} continue
    set worst 0.0
    foreach offset [offsets $clock $pin] {
      set worst [expr {max($worst, abs($offset))}]
    }
    if {$least eq "" || $worst < $least} {
      set least $worst
      dict set chosen $clock $pin
    }
  }
  if {$least eq ""} {
    error "views: no register of $clock has an arrival at every corner"
  }
}

source flow/view_corner.tcl
read_spef -corner $corner $build/6_final.spef
read_sdc $::env(VIEW_SDC)
set sdc $handoff/fru_$mode.sdc
write_sdc -no_timestamp $sdc.raw

# at_mean_arrival took the register nearest the mean at this session's one
# corner, which on run 018 sat 5.1 ps off the mean at the fast corner. Each
# delay's reference pin is replaced by the register chosen above.
set channel [open $sdc.raw]
set lines [split [read -nonewline $channel] \n]
close $channel
set output {}
set own {}
set delays {}
foreach line $lines {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    if {![dict exists $chosen $clock]} {
      error "views: $clock has no arrival table for $mode"
    }
    dict set own $clock $pin
    dict incr delays $clock
    set line [string map [list "-reference_pin \[get_pins \{$pin\}\]" \
      "-reference_pin \[get_pins \{[dict get $chosen $clock]\}\]"] $line]
  }
  lappend output $line
}
set channel [open $sdc w]
puts $channel [join $output \n]
close $channel
file delete $sdc.raw

dict for {clock pin} $chosen {
  if {![dict exists $delays $clock]} {
    puts "views: $mode $clock has no port delay"
    continue
  }
  puts "views: $mode $clock [dict get $delays $clock] delays against [describe $clock $pin]"
  set replaced [dict get $own $clock]
  if {[dict exists $arrivals $clock $replaced] && [dict size [dict get $arrivals $clock $replaced]] == $corner_count} {
    puts "views: $mode $clock replaced [describe $clock $replaced]"
  }
}
puts "views: wrote $sdc"
