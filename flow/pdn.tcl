# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# M5 straps repeat with the M7 bands and sit in the free part of each period,
# so the M5 to M8 via stacks never land in a reserved band.
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
set band_period [expr {$m7_pitch * $::env(M7_BAND_PERIOD)}]
set band_start [expr {[lindex $tracks 0] / double($dbu) - $m7_pitch / 4}]
set band_end [expr {$band_start + $m7_pitch * $::env(M7_BAND_TRACKS)}]
set m5_width 0.216
set m5_spacing 0.072
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set m5_start [expr {($band_end + $band_start + $band_period) / 2 - $m5_pair / 2}]
set m5_offset [expr {fmod($m5_start - $core_x0 + 10 * $band_period, $band_period)}]

# M8 straps of each net repeat every two M6 periods and run between the M6
# pairs, so a stack from M5 to M8 never crosses an M6 strap of the other net.
# M9 straps of each net repeat every two band periods and are the block's
# pins over their whole length.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $band_period -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$band_period - 1.6}] \
  -pitch [expr {2 * $band_period}] -offset $m5_offset
add_pdn_connect -grid core -layers {M1 M2}

# Rail stacks keep two cuts across, so their M3 and M4 pieces stay as narrow
# as under the former 0.12 um straps. The M5 to M8 stacks are at most eight
# cuts tall, which keeps their M6 pieces within the 0.64 um width limit and
# cuts fewer M6 tracks, and their cuts stand 78 nm apart for V6 spacing.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro supply pins on M4 are reached by the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
