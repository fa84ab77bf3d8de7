# ===========================================================================
# pdn_band.tcl
# Reopen the bus band to signal routing
# ===========================================================================

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

set band_top [expr {round($south_core_top * $micron)}]
set band_low [expr {round($band_bottom * $micron)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] == $band_low && [$box yMax] == $band_top} {
    odb::dbObstruction_destroy $obstruction
  }
}
