# Global placement with scan chains stitched by location

source flow/setup.tcl
source flow/checks.tcl
source flow/scan.tcl
load_stage $build/2_floorplan.odb

# The target density sits a fixed step above the cells' share of the rows,
# which keeps the filler count, and the run time, low in a core that the
# macros size.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$inst isFixed]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {min(0.9, $cell_area / $row_area + $::env(PLACE_DENSITY_ADDON))}]
puts [format "global_place: cells take %.1f%% of the rows, target density %.2f" \
  [expr {100 * $cell_area / $row_area}] $density]

# A first quadratic pass without pins gives the flops their places for the chains
global_placement -skip_io -skip_nesterov_place -density $density
stitch_scan_chains $::env(SCAN_CHAINS) 10.0
source flow/pins.tcl

set modes {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend modes -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend modes -routability_driven
}
global_placement {*}$modes -density $density

# Timing-driven placement keeps the buffers of its trial repairs
global_connect

check_macros global_place
check_supplies global_place
check_constraints global_place
estimate_parasitics -placement
report_stage global_place
write_stage 3_global_place
