# Abstract LEFs of a routed stand-in: the kit's writer as it stands, which
# publishes the band blockages, and one written with the blockages taken off

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set case $::env(LEF_CASE)
if {$case eq "clear"} {
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
write_abstract_lef $::env(LEF_OUT)
