# ===========================================================================
# floorplan_pin_wrong_side.tcl
# Placed DEF with rb_wr_valid moved to the south edge
# ===========================================================================

# fails: pin-sides

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_IN)

place_pin -pin_name rb_wr_valid -layer M5 -location {20.0 0.1} -pin_size {0.024 0.2} \
  -force_to_die_boundary
write_def $::env(CASE_OUT)
