# Clock arrival at every register of one mode and corner, for the choice of
# the SDC view's reference register

source flow/view_corner.tcl
read_spef -corner $corner $build/6_final.spef
set mode $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)

# The figures are those that at_mean_arrival ranks by: the mean over the
# active edges of the clock's registers, and each register's upright rising
# edge, both midway between early and late
set table $handoff/clock_arrivals_${mode}_$corner.tsv
set channel [open $table w]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  if {![dict exists $means $corner]} {
    error "views: no register of $name has a propagated arrival at $corner"
  }
  set mean [sta::time_sta_ui [dict get $means $corner]]
  puts $channel [format "%s\tmean\t%.3f" $name $mean]
  set upright 0
  dict for {pin times} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name $corner]} {
      puts $channel [format "%s\t%s\t%.3f" $name [get_full_name $pin] \
        [sta::time_sta_ui [dict get $rising $name $corner]]]
      incr upright
    }
  }
  puts [format "views: %s %s at %s, mean arrival %.1f ps over %d registers, %d of them upright" \
    $mode $name $corner $mean [dict size $pins] $upright]
}
close $channel
