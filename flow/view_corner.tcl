# One corner in the session. With several loaded, a view written at the fast
# corner takes the slow corner's clock-to-output, which hides hold at the top.

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_BUILD)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
file mkdir $handoff

define_corners $corner
foreach vt $::env(VT_FLAVOURS) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*]] {
    read_liberty -corner $corner $lib
  }
}
foreach macro $::env(MACROS) {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
