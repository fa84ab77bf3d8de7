# ===========================================================================
# write_handoff_sdc.tcl
# Constraints of one mode as read behind the tree
# ===========================================================================

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The SPEF is read ahead of the constraints, as sign-off reads it, because
# each budget against the mean clock arrival takes its register while the
# SDC is read. Read after them, it left that choice to a timing without wire
# delay, and the top's core_clk register lay 6.6 ps of arrival from
# sign-off's.
read_spef $::env(HANDOFF_SPEF)

# The port budgets follow the built tree, so the written file holds them as
# numbers and needs no helper script.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
