# Small clock-tree runs for the clock-tree check: a placed design with no
# tree, the tree as CTS balances it, and the same tree with the SRAM clock
# moved to an early tap

source flow/setup.tcl
set out $::env(TREE_DIR)
file mkdir $out

# Netlist: core flops in a chain through one level-3 macro, register flops
# after its read port
set core_flops 400
set register_flops 24
set flop DFFHQNx1_ASAP7_75t_L
set netlist [open $out/clock_tree.v w]
puts $netlist "module fru (clk, s_axil_aclk, d, q);"
puts $netlist "  input clk, s_axil_aclk, d;"
puts $netlist "  output q;"
puts $netlist "  wire \[$core_flops:0\] core;"
puts $netlist "  wire \[$register_flops:0\] register;"
puts $netlist "  wire \[27:0\] read;"
puts $netlist "  assign core\[0\] = d;"
for {set index 0} {$index < $core_flops} {incr index} {
  puts $netlist "  $flop core_$index (.CLK(clk), .D(core\[$index\]), .QN(core\[[expr {$index + 1}]\]));"
}
set ports {}
for {set bit 0} {$bit < 28} {incr bit} {
  lappend ports ".wd_in\[$bit\](core\[[expr {$bit * 7 + 1}]\])" ".rd_out\[$bit\](read\[$bit\])"
}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend ports ".addr_in\[$bit\](core\[[expr {$bit * 31 + 3}]\])"
}
lappend ports ".ce_in(core\[200\])" ".we_in(core\[300\])" ".clk(clk)"
puts $netlist "  fakeram7_64x28 u_macro ([join $ports {, }]);"
puts $netlist "  assign register\[0\] = read\[0\];"
for {set index 0} {$index < $register_flops} {incr index} {
  puts $netlist "  $flop register_$index (.CLK(s_axil_aclk), .D(register\[$index\]), .QN(register\[[expr {$index + 1}]\]));"
}
puts $netlist "  assign q = register\[$register_flops\];"
puts $netlist "endmodule"
close $netlist

set sdc [open $out/clock_tree.sdc w]
puts $sdc "create_clock -name clk -period 1000 \[get_ports clk\]"
puts $sdc "create_clock -name axil_clk -period 2000 -waveform {0 1000} \[get_ports s_axil_aclk\]"
close $sdc
set ::env(FLOW_SDC) $out/clock_tree.sdc

read_verilog $out/clock_tree.v
link_design fru
read_constraints
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# Floorplan and placement
initialize_floorplan -site asap7sc7p5t -die_area {0 0 100 80} -core_area {2.16 2.16 97.84 77.84}
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set macro [$block findInst u_macro]
$macro setOrigin 10000 36000
$macro setPlacementStatus FIRM
cut_rows -halo_width_x 2 -halo_width_y 2
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.3
detailed_placement
write_db $out/placed.odb

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
detailed_placement
write_db $out/balanced.odb

# Early tap: the tree net whose driver sees the clock closest to 60 ps ahead
# of the flops' mean, at the fast corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sum 0.0
set flops [get_pins core_*/CLK]
foreach pin $flops {
  set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
}
set target [expr {$sum / [llength $flops] - 60.0}]
set best ""
set best_error 1e9
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set time [get_property $pin arrival_min_rise]
    if {abs($time - $target) < $best_error} {
      set best_error [expr {abs($time - $target)}]
      set best [$iterm getNet]
    }
  }
}
set clock_pin [$macro findITerm clk]
$clock_pin disconnect
$clock_pin connect $best
puts "early tap: [$best getName], [format %.1f $best_error] ps from the target"
write_db $out/early.odb

# Skewed: a few flops taken off their leaves onto the clock port's net
set root [[$block findBTerm clk] getNet]
for {set index 0} {$index < 8} {incr index} {
  set clock_pin [[$block findInst core_$index] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $root
}
write_db $out/skewed.odb
