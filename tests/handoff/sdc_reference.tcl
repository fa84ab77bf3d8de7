# ===========================================================================
# sdc_reference.tcl
# A mode's committed constraints as sign-off reads them
# ===========================================================================

# Sign-off reads the committed SDC in openroad, after the parasitics, on the
# layout with its macros by their Liberty. The session below does the same
# on the hand-off netlist and SPEF, so the helper's mean clock arrivals leave
# out the same macros and see the same wires.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_REFERENCE)
