# ===========================================================================
# pdn.tcl
# Top power grid on M8 and M9 with straps down to the macros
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
# The write buses run on M6 over the north of the partition row. An M6
# keep-out there while the grid is built stops supply vias from landing in
# it, and pdn_band.tcl takes it away again once the grid stands. The strip
# itself keeps its vias: without them its cells hang on the M2 rails alone,
# which dropped 23% at the top's first sign-off.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M6] \
  {*}[lmap value [list $core_margin $band_bottom [expr {$die_width - $core_margin}] $strip_bottom] {
    expr {round($value * $micron)} }]

# ---------------------------------------------------------------------------
# Port strip
# ---------------------------------------------------------------------------
# The HDMI pins of a partition are on M5 at its south edge, and an M5 strap
# under one of them forced its net over M6 around the strap, where it
# shorted with its neighbour. No strap is drawn in the port strip under a
# partition, and the rows there take their supply from the straps in the
# channels between partitions.
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach x $partition_x {
  odb::dbObstruction_create $block $m5 \
    {*}[lmap value [list $x $core_margin [expr {$x + $partition_width}] $partition_y] {
      expr {round($value * $micron)} }]
}

# ---------------------------------------------------------------------------
# North pins of the partitions
# ---------------------------------------------------------------------------
# The same happened on M6 over the densest group of north pins, where a
# strap came down onto the partition's edge. Over each group of north pins
# the straps stop one row height short of the edge, so the pins are reached
# on M5 from the strip.
set north_reach 1.08
set groups {}
foreach mterm [$partition_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] == [$partition_master getHeight]} {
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
foreach x $partition_x {
  foreach group $merged {
    lassign $group low high
    odb::dbObstruction_create $block $m5 \
      [expr {round($x * $micron) + $low - round(0.3 * $micron)}] [expr {round($strip_bottom * $micron)}] \
      [expr {round($x * $micron) + $high + round(0.3 * $micron)}] [expr {round(($strip_bottom + $north_reach) * $micron)}]
  }
}

# ---------------------------------------------------------------------------
# Standard cells
# ---------------------------------------------------------------------------
# Rails on M1 and M2, M5 straps that also cross the SRAMs' M4 stripes, and
# the top straps on M8 and M9, which carry the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6  -spacing 1.2   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6  -spacing 1.2   -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# The partitions' M5 supply pins meet the M8 straps south of the bus band.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells hdmi_port -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.078 0.078}
