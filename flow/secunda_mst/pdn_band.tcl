# ===========================================================================
# pdn_band.tcl
# Bus band and pin edges reopened, supply pins on M9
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
  if {$layer in {M6 M7} && [$box yMin] == $band_low} {
    odb::dbObstruction_destroy $obstruction
  } elseif {$layer eq "M5" && [$box yMin] == $strip_low && [$box yMax] == $strip_top} {
    odb::dbObstruction_destroy $obstruction
  } elseif {$layer eq "M5" && [$box yMin] == $band_top} {
    odb::dbObstruction_destroy $obstruction
  }
}

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
# The grid makes pins only on the M9 straps of the south leg. Each M9 strap
# of the west leg is a pin too, since bumps feed it.
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      $bpin setPlacementStatus FIRM
    }
  }
  puts "supply pins: [llength [$bterm getBPins]] on $name"
}
