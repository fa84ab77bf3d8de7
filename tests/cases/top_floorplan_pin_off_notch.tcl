# ===========================================================================
# top_floorplan_pin_off_notch.tcl
# Placed top DEF with dp_ready moved from the notch to the north edge
# ===========================================================================

# fails: pin-sides

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_IN)

# The pin stays on M4 in the west leg, only at its north edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {[ord::dbu_to_microns [$die xMin]] + 50.0}]
set y [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name dp_ready -layer M4 -location [list $x $y] -pin_size {0.084 0.024} \
  -force_to_die_boundary
write_def $::env(CASE_OUT)
