# ===========================================================================
# pdn.tcl
# Top power grid from M5 to M9
# ===========================================================================

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Bus band
# ---------------------------------------------------------------------------
# The write buses run on M6 over the north of the partition row, and turn
# up to the strip on M7 at the partitions' north pins. M6 and M7 keep-outs
# there while the grid is built keep straps and supply vias out of it, and
# pdn_band.tcl takes them away again once the grid stands. Without M6 straps
# in the band, M7 straps there would join nothing, and they closed up to
# seven vertical tracks beside the north pin groups at global routing. The
# M7 keep-out reaches 1.08 um into the strip, so that the strip's M7 straps
# start above the gcells at the partitions' north edge, whose vertical
# tracks the north pins need. The strip itself keeps its straps: without
# them its cells hang on the M2 rails alone, which dropped 23% at the top's
# first sign-off.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
foreach {layer reach} {M6 0 M7 1.08} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    {*}[lmap value [list $core_margin $band_bottom [expr {$die_width - $core_margin}] [expr {$strip_bottom + $reach}]] {
      expr {round($value * $micron)} }]
}

# ---------------------------------------------------------------------------
# Partition pin edges
# ---------------------------------------------------------------------------
# The partitions' pins are on M5 at their south and north edges. An M5 strap
# of the top that met the edge over a group of pins forced their nets onto
# M6 around it, where neighbours shorted, at port 7's HDMI pins and over the
# north pins of ports 0 to 2. Over each group of pins the straps therefore
# stop short of the edge: below the partition across the port strip, above
# it by one row height. Elsewhere the straps reach the edge, so the rows
# there keep their feed.
set m5 [[[ord::get_db] getTech] findLayer M5]
set north_reach 1.08

# Groups of a master's pins on one edge, as x ranges in database units
proc pin_groups {master edge} {
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set groups {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {($edge eq "south" && [$box yMin] == 0) || ($edge eq "north" && [$box yMax] == [$master getHeight])} {
          lappend groups [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set merged {}
  foreach group [lsort -integer -index 0 $groups] {
    lassign $group low high
    if {[llength $merged] && $low - [lindex $merged end 1] < $micron} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

set margin [expr {round(0.3 * $micron)}]
foreach x $partition_x {
  set origin [expr {round($x * $micron)}]
  foreach {edge bottom top} [list south $core_margin $partition_y north $strip_bottom [expr {$strip_bottom + $north_reach}]] {
    foreach group [pin_groups $partition_master $edge] {
      lassign $group low high
      odb::dbObstruction_create $block $m5 [expr {$origin + $low - $margin}] [expr {round($bottom * $micron)}] \
        [expr {$origin + $high + $margin}] [expr {round($top * $micron)}]
    }
  }
}

# ---------------------------------------------------------------------------
# Standard cells
# ---------------------------------------------------------------------------
# Rails on M1 and M2, and straps on every layer from M5 to M9, so that each
# connection is between adjacent layers. A stack from M5 straight to M8
# leaves M6 and M7 pads as tall as the M8 strap and only one cut wide, which
# breaks the M6 width and V7 enclosure rules. The M6 and M7 straps sit under
# the M8 and M9 straps of the same net. With 0.288 um M6 straps the SRAMs
# sat 2.63% below the supply, because each crossing of an M5 and an M6
# strap held one or two cuts. The M6 straps are 0.544 um, the widest odd
# multiple of the minimum below the kit's 0.64 um, so every crossing holds
# twice the cuts. The M7 straps stay at 0.288 um, the length of the kit's
# bar cut, which the V6 rules want as wide as the M7 above it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.256 -pitch 10.8 -offset 2.528
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.512 -pitch 10.8 -offset 2.656
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.2   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.2   -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# The partitions' M5 supply pins meet the M6 straps south of the bus band.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells hdmi_port -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M5 M6} -cut_pitch {0.078 0.078}
