# ===========================================================================
# write_handoff_sdc.tcl
# Constraints of one mode as read behind the tree
# ===========================================================================

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The port budgets follow the built tree, so the written file holds them as
# numbers and needs no helper script.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
