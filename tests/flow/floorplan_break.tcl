# A placed database with one floorplan or scan target broken, for check_floorplan

set case $::env(BREAK_CASE)
read_db $::env(FLOW_BUILD)/3_global_place.odb
set block [ord::get_db_block]

switch $case {
  bank_orientation {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  pin_side {
    set pin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set die [$block getDieArea]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create [$block findBTerm s_axis_tvalid]]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - 200}] [expr {$x + 24}] [$die yMax]
    $pin setPlacementStatus PLACED
  }
  m7_band {
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        break
      }
    }
  }
  scan_chain {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  m8_wire -
  band_wire {
    # A 2 um wire on the first signal net with a pin on a cell: on M8 beside
    # the pin, or on M7 over the first track of the first reserved band
    foreach net [$block getNets] {
      if {[$net isSpecial] || [llength [$net getITerms]] == 0} continue
      set box [[lindex [$net getITerms] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set layer M8
      if {$case eq "band_wire"} {
        set layer M7
        set x [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX] 0]
      }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
      $encoder addPoint $x $y
      $encoder addPoint $x [expr {$y + 2 * [$block getDbUnitsPerMicron]}]
      $encoder end
      break
    }
  }
  default {
    error "unknown case $case"
  }
}
write_db $::env(BREAK_DIR)/$case.odb
