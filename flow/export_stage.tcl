# ===========================================================================
# export_stage.tcl
# DEF and netlists of a stage's database
# ===========================================================================

read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)

if {[info exists ::env(EXPORT_NETLIST)]} {
  write_verilog -remove_cells $::env(EXPORT_REMOVE_CELLS) $::env(EXPORT_NETLIST)
}

# Netlist for the equivalence check, without the scan outputs that the
# reference lacks.
if {[info exists ::env(EXPORT_CHECK_NETLIST)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match "$::env(EXPORT_DROP_PORT)\\\[*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells $::env(EXPORT_REMOVE_CELLS) $::env(EXPORT_CHECK_NETLIST)
}
