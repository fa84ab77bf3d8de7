# ===========================================================================
# top_floorplan_keepout.tcl
# Placed top DEF with a clock gate in a partition channel
# ===========================================================================

# fails: keep-outs

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_IN)

# The regional gate of port 3 is moved into the channel east of u_port3.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set port [[$block findInst u_port3] getBBox]
set gate [$block findInst u_gate_port3.u_cg.u_icg]
$gate setPlacementStatus PLACED
$gate setLocation [expr {[$port xMax] + 4 * $micron}] [expr {([$port yMin] + [$port yMax]) / 2}]
write_def $::env(CASE_OUT)
