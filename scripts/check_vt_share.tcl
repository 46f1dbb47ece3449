# SLVT share of the standard cells

source [file join [file dirname [info script]] check_common.tcl]
check_start vt_share
set block [read_database]
set dbu [$block getDbUnitsPerMicron]
set limit 28.0

# Taps, fillers, decaps and diodes have no threshold to choose, so only logic
# cells count. The flavour is the suffix of the kit's cell name.
set count {L 0 R 0 SL 0}
set area {L 0.0 R 0.0 SL 0.0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set cell [$master getName]
  if {[string match DECAP* $cell]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
    lappend unknown $cell
    continue
  }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set unknown [lsort -unique $unknown]
if {[llength $unknown]} {
  miss "cells of no known flavour: [join [lrange $unknown 0 9] {, }]"
}

set cells [tcl::mathop::+ {*}[dict values $count]]
set cell_area [tcl::mathop::+ {*}[dict values $area]]
if {$cells == 0} {
  give_up "the database has no logic cells"
}
foreach {flavour name} {L LVT R RVT SL SLVT} {
  say [format "%-5s %7d cells %5.1f%%  %8.0f um2 %5.1f%% of the area" $name \
    [dict get $count $flavour] [expr {100.0 * [dict get $count $flavour] / $cells}] \
    [dict get $area $flavour] [expr {100.0 * [dict get $area $flavour] / $cell_area}]]
}
set share [expr {100.0 * [dict get $count SL] / $cells}]
say [format "SLVT share: %.2f%% of %d cells (at most %.0f%%)" $share $cells $limit]
if {$share > $limit} {
  miss [format "SLVT cells are %.2f%% of the cells, over %.0f%%" $share $limit]
}
check_finish
