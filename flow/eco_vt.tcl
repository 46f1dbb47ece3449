# Threshold swap on the ECO's last database: cells on the last setup misses
# take their SLVT twin, which has the same footprint and pins, so no wire
# changes and the ECO's extraction still holds

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/5_eco_fix.odb
set ::clock_tree_built 1
read_constraints
source flow/eco_common.tcl
set reports $build/reports

define_process_corner -ext_model_index 0 rules
read_parasitics 5_eco_fix
report_corners vt_before

# The route from the guides moved a few egress endpoints behind
# m_axis_tready by up to 9 ps (runs/023). Each path that misses this
# margin at the slow corner gets its cells swapped, worst path first. A
# swap that takes a pin's hold slack at either corner below the hold
# margin (10 ps) is undone, so the rst_n stage, which misses both, keeps its cells.
set setup_margin 10
set hold_margin 10
set swapped {}
set undone 0

proc twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    return ""
  }
  set cell [get_lib_cells -quiet */${stem}SL]
  if {![llength $cell]} {
    return ""
  }
  return ${stem}SL
}

proc worst_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Cells of a path's data part, walked back from the endpoint to the first
# register, latch, clock gate, macro or port, so that no clock buffer is
# swapped. OpenSTA lists a path's pins from the endpoint back, and a port
# pin gives no cell or every cell on its net.
proc data_cells {path endpoint} {
  set pins [$path pins]
  if {[get_full_name [lindex $pins 0]] ne $endpoint} {
    set pins [lreverse $pins]
  }
  set cells {}
  foreach pin [lrange $pins 1 end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} {
      break
    }
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC|fakeram)} [get_property $cell ref_name]]} {
      break
    }
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_full_name $cell]
    }
  }
  return $cells
}

# Paths are read into names before any swap, since a swap rebuilds the
# timing graph under the path objects
for {set pass 1} {$pass <= 5} {incr pass} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $setup_margin] {
    set endpoint [get_full_name [$end pin]]
    lappend ends [list $endpoint [sta::time_sta_ui [$end slack]] [data_cells [$end path] $endpoint]]
  }
  set changed 0
  foreach end $ends {
    lassign $end endpoint slack cells
    foreach name $cells {
      if {[dict exists $swapped $name]} continue
      set master [get_property [get_cells $name] ref_name]
      set faster [twin $master]
      if {$faster eq ""} continue
      set hold_before [worst_hold $name]
      replace_cell $name $faster
      set hold_after [worst_hold $name]
      if {$hold_after < $hold_margin && $hold_after < $hold_before} {
        replace_cell $name $master
        incr undone
        dict set swapped $name kept
        puts "vt: pass $pass, $name kept as $master, hold $hold_before -> $hold_after"
        continue
      }
      dict set swapped $name $faster
      incr changed
      puts [format "vt: pass %d, %s %s -> %s, endpoint %s at %.1f ps, hold %s -> %s" $pass $name \
        $master $faster $endpoint $slack $hold_before $hold_after]
    }
  }
  puts "vt: pass $pass, [llength $ends] endpoints under $setup_margin ps, $changed cells swapped"
  if {!$changed} break
}
set count 0
dict for {name to} $swapped {
  if {$to ne "kept"} {
    incr count
  }
}
puts "vt: $count cells swapped to SLVT, $undone swaps undone for hold"

report_corners vt_after
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  -corner slow > $reports/vt.setup.slow.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  -corner fast > $reports/vt.hold.fast.txt
report_cells vt
write_stage 5_eco_vt
