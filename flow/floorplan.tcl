# Floorplan: outline, macros, pins, reserved M7 bands, taps, scan flops, grid

source flow/setup.tcl
source flow/checks.tcl
source flow/scan.tcl

read_verilog $build/1_synth.v
link_design fru
read_constraints
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# Outline
set margin $::env(CORE_MARGIN)
set core_x1 [expr {$margin + $::env(CORE_WIDTH)}]
set core_y1 [expr {$margin + $::env(CORE_HEIGHT)}]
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

# The functional netlist is checked before its scan inputs are left open
check_constraints floorplan
swap_scan_flops
source flow/pdn.tcl

check_macros floorplan
check_supplies floorplan
report_design_area
write_stage 2_floorplan
