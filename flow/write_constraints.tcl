# Constraints of one mode as read on the final layout, with the port delays
# referred to the registers nearest the mean clock arrival

source flow/view_corner.tcl
read_spef -corner $corner $build/6_final.spef
set mode $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $handoff/fru_$mode.sdc
puts "views: wrote $handoff/fru_$mode.sdc"
