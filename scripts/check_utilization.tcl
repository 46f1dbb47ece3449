# Starting utilization on the floorplan database

source [file join [file dirname [info script]] check_common.tcl]
check_start utilization
set block [read_database]
set dbu [$block getDbUnitsPerMicron]

# The outline was sized for 50% of the frozen netlist and rounded to the site
# and row grid, and the taps come after it, so one point below is allowed.
# Later RTL changes keep the outline, so the start may rise up to 58%, where
# the placed design's band in check_floorplan ends.
set target 50.0
set lowest 49.0
set highest 58.0

# Areas by kind
set areas {macros 0.0 logic 0.0 physical 0.0}
set counts {macros 0 logic 0 physical 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set kind logic
  } else {
    set kind physical
  }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $kind
}
if {[dict get $counts logic] == 0} {
  give_up "the database has no standard cells"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {[dict get $areas macros] + [dict get $areas logic] + [dict get $areas physical]}]
set utilization [expr {100.0 * $used / $core_area}]

say [format "core: %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
foreach kind {macros logic physical} {
  say [format "%-9s %7d instances %9.0f um2" $kind: [dict get $counts $kind] [dict get $areas $kind]]
}
say [format "utilization: %.2f%% (target %.0f%% at RTL freeze, %.0f to %.0f%% accepted)" $utilization $target \
  $lowest $highest]
if {$utilization < $lowest || $utilization > $highest} {
  miss [format "starting utilization %.2f%% is outside %.0f%% to %.0f%%" $utilization $lowest $highest]
}
check_finish
