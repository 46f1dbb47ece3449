# One deliberately broken input for a flow check; the check must stop the run

set case $::env(BREAK_CASE)
set build $::env(BREAK_DIR)
source flow/checks.tcl

switch $case {
  unmatched_name -
  unconstrained_endpoint {
    source flow/setup.tcl
    set build $::env(BREAK_DIR)
    read_db $::env(FLOW_BUILD)/3_global_place.odb
    read_constraints
    check_constraints broken
  }
  illegal_macro {
    read_db $::env(FLOW_BUILD)/2_floorplan.odb
    set block [ord::get_db_block]
    set banks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend banks $inst
      }
    }
    lassign $banks first second
    $first setPlacementStatus PLACED
    $first setLocation {*}[$second getLocation]
    $first setPlacementStatus FIRM
    check_macros broken
  }
  unconnected_supply {
    read_db $::env(FLOW_BUILD)/3_global_place.odb
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    check_supplies broken
  }
  default {
    error "unknown case $case"
  }
}
puts "BROKEN INPUT PASSED"
