# Liberty model of the block in the functional mode, at one corner

source flow/view_corner.tcl

# write_timing_model counts a clock port's driving cell into every arc (about
# 25 ps), so while the SDC is read the clock ports are left undriven. The chip
# drives them from its own tree.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set ports {}
  set data_inputs [all_inputs -no_clocks]
  foreach port [lindex $args end] {
    if {$port in $data_inputs} {
      lappend ports $port
    }
  }
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell

# The model keeps the tree's insertion delay and leaves the source latency to the chip
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fru_$corner -cell_name fru $handoff/fru_$corner.lib
puts "views: wrote $handoff/fru_$corner.lib"
