# Floorplan: outline, macros, pins, reserved M7 bands, taps, scan flops, grid

source flow/setup.tcl
source flow/checks.tcl
source flow/scan.tcl

read_verilog $build/1_synth.v
link_design fru
read_constraints
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# The functional netlist is checked before its scan inputs are left open
check_constraints floorplan
swap_scan_flops

# Outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
} else {
  set height [expr {sqrt($area / ($::env(CORE_UTILIZATION) / 100.0) / $::env(CORE_ASPECT))}]
  set width [expr {$height * $::env(CORE_ASPECT)}]
}
puts [format "floorplan: %.0f um2 of cells and macros in a core of %.1f x %.1f um" $area $width $height]
set margin $::env(CORE_MARGIN)
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $margin $margin $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/macros.tcl
source flow/pins.tcl
source flow/bands.tcl

# Rows stop at the macro halos, and every row gets taps and end caps
set tap TAPCELL_ASAP7_75t_L
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap

source flow/pdn.tcl

check_macros floorplan
check_supplies floorplan
report_design_area
write_stage 2_floorplan
