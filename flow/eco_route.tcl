# The ECO's nets routed again, then extraction and timing at both corners

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/5_eco_placed.odb
set ::clock_tree_built 1
read_constraints
source flow/eco_common.tcl
set reports $build/reports

# The router can stop early with DRT-1231, a pin without an access point,
# on nets that the repair did not touch. The error's own lines name the pin
# or net: their wires are destroyed too and the route is run again, at most
# three times. A stop that names nothing found in the block fails the stage.
proc nets_named_in {lines} {
  set block [ord::get_db_block]
  set found {}
  foreach line $lines {
    foreach token [regexp -all -inline {[^\s()]+} $line] {
      set token [string trimright $token ".,:;"]
      set net [$block findNet $token]
      if {$net ne "NULL"} {
        dict set found $net 1
        continue
      }
      set inst [$block findInst $token]
      if {$inst eq "NULL" && [regexp {^(.*)/([^/]+)$} $token -> inst_name term_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm $term_name]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set found [$iterm getNet] 1
          }
          continue
        }
      }
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set found [$iterm getNet] 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

for {set round 1} {1} {incr round} {
  set tee $build/logs/5_eco.route$round.log
  utl::teeFileBegin $tee
  set failed [catch {
    detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  } message]
  utl::teeFileEnd
  if {!$failed} break
  set handle [open $tee]
  set lines [lsearch -all -inline [split [read $handle] "\n"] {*DRT-1231*}]
  close $handle
  set named [nets_named_in $lines]
  puts "eco: route round $round stopped with $message, [llength $lines] lines, [llength $named] nets named"
  if {$message ne "DRT-1231" || ![llength $named] || $round >= 3} {
    error "eco: detailed route stopped with $message"
  }
  foreach net $named {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set markers [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/eco.antenna.txt
puts "eco: $markers router markers, [ant::antenna_violation_count] antenna violations"

write_stage 5_eco

# Extraction drops the router's patches, so it comes after the database
define_process_corner -ext_model_index 0 rules
read_extraction 5_eco
report_corners eco_after
