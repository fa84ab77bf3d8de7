# ===========================================================================
# pdn_band.tcl
# Reopen the bus band and the partitions' pin edges to routing
# ===========================================================================

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

set band_top [expr {round($strip_bottom * $micron)}]
set band_low [expr {round($band_bottom * $micron)}]
set strip_low [expr {round($core_margin * $micron)}]
set strip_top [expr {round($partition_y * $micron)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer eq "M6" && [$box yMin] == $band_low && [$box yMax] == $band_top} {
    odb::dbObstruction_destroy $obstruction
  } elseif {$layer eq "M5" && [$box yMin] == $strip_low && [$box yMax] == $strip_top} {
    odb::dbObstruction_destroy $obstruction
  } elseif {$layer eq "M5" && [$box yMin] == $band_top} {
    odb::dbObstruction_destroy $obstruction
  }
}
