# ===========================================================================
# write_abstract.tcl
# Abstract LEF and one corner's timing model of a level
# ===========================================================================

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ABSTRACT_SPEF)

set name   $::env(ABSTRACT_NAME)
set corner [string tolower $::env(ABSTRACT_CORNER)]
write_timing_model -library_name ${name}_$corner -cell_name $name \
  $::env(ABSTRACT_DIR)/${name}_$corner.lib

# The outline and pins do not depend on the corner.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
