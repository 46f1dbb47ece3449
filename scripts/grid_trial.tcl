# Power grid trial: rebuild the grid of a routed database and estimate its drop

read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(GRID_OUT)
file mkdir $out

# Old grid out, new grid in. Signal wires are left as they are, so the new
# straps and stacks can short them; the drop is still that of the new grid.
if {$::env(GRID_REBUILD)} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  source [expr {[info exists ::env(GRID_PDN)] ? $::env(GRID_PDN) : "flow/pdn.tcl"}]
  write_db $out/6_final.odb
}

# Grid metal on the signal layers, one box a line (layer, corners in dbu);
# a via counts on its bottom and top layers with its outline
set shapes [open $out/grid_shapes.txt w]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {![$box isVia]} {
        puts $shapes "[[$box getTechLayer] getName] $corners"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      puts $shapes "[[$via getBottomLayer] getName] $corners"
      puts $shapes "[[$via getTopLayer] getName] $corners"
    }
  }
}
close $shapes
if {$::env(GRID_POWER) eq ""} {
  exit
}

# Sheet and cut resistances from the kit's RC table (kOhm per um at minimum
# width, kOhm per cut). The table has no M8 and M9, which are taken at M7's
# 0.4 ohm a square, as sign-off takes them.
set rc {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02
  M6 1.18619E-02 M7 1.25311E-02 M8 1.25311E-02 M9 1.25311E-02}
dict for {name kohm} $rc {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {$kohm * 1000 * [$layer getWidth] / double($dbu)}]
}
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {name ohms} $cuts {
  [$tech findLayer $name] setResistance $ohms
}

# Instance power from a power table (instance, cell, ..., total in W), with the
# specification's power added to each macro
set macro_mw {}
set limits [open $::env(GRID_LIMITS)]
foreach line [split [read $limits] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> cell mw]} {
    dict set macro_mw $cell $mw
  }
}
close $limits
set table [open $::env(GRID_POWER)]
gets $table
set watts {}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $table
set total 0.0
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} continue
  set power [dict get $watts $name]
  set cell [[$inst getMaster] getName]
  if {[dict exists $macro_mw $cell]} {
    set power [expr {$power + [dict get $macro_mw $cell] / 1000.0}]
  }
  psm::set_inst_power $inst $scene $power
  set total [expr {$total + $power}]
}
puts [format "grid trial: %.1f mW on %d instances" [expr {$total * 1000}] [dict size $watts]]

# Drop per rail, fed over the pins on M9
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv
}
