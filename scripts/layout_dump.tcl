# Writes the die, macros, cells, reserved M7 bands and pins of a database as boxes in um, for layout_picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PICTURE_BOXES) w]

proc box {out kind rect dbu} {
  puts $out "$kind [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]"
}

box $out die [$block getDieArea] $dbu
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box $out macro [$inst getBBox] $dbu
  } elseif {[$master isCore] && [$inst isPlaced]} {
    # Fill, decaps and taps cover the whole core once routed
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      box $out cell [$inst getBBox] $dbu
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    box $out band [$obstruction getBBox] $dbu
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    box $out pin [$pin getBBox] $dbu
  }
}
close $out
