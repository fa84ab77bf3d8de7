# ===========================================================================
# geometry.tcl
# Top outline, regions and macro sites
# ===========================================================================

set db     [ord::get_db]
set micron [[$db getTech] getDbUnitsPerMicron]
set row    0.270
set site   0.054

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# ---------------------------------------------------------------------------
# Masters
# ---------------------------------------------------------------------------
set partition_master [$db findMaster hdmi_port]
set sram_master      [$db findMaster fakeram_256x64]
set partition_width  [expr {double([$partition_master getWidth])  / $micron}]
set partition_height [expr {double([$partition_master getHeight]) / $micron}]
set sram_width       [expr {double([$sram_master getWidth])  / $micron}]
set sram_height      [expr {double([$sram_master getHeight]) / $micron}]

# ---------------------------------------------------------------------------
# Planned margins
# ---------------------------------------------------------------------------
set core_margin      1.08
set side_margin      7.02
set channel          10.0
set port_strip       4.32
set bus_strip        12.15
set bus_band         35.0
set sram_lift        2.16
set sram_channel     14.0
set sram_band        40.0
set leg_width_plan   100.0
set leg_height_ratio 2.5

# ---------------------------------------------------------------------------
# South leg
# ---------------------------------------------------------------------------
set partition_y    [expr {$core_margin + $port_strip}]
set partition_x    {}
for {set index 0} {$index < 8} {incr index} {
  lappend partition_x [expr {$core_margin + $side_margin + $index * ($partition_width + $channel)}]
}
set strip_bottom   [expr {$partition_y + $partition_height}]
set south_core_top [expr {$core_margin + [snap_up [expr {$port_strip + $partition_height + $bus_strip}] $row]}]
set strip_middle   [expr {0.5 * ($strip_bottom + $south_core_top)}]
set band_bottom    [expr {$strip_bottom - $bus_band}]
set south_height   [expr {$south_core_top + $core_margin}]
set row_width      [expr {2 * $side_margin + 8 * $partition_width + 7 * $channel}]
set die_width      [expr {2 * $core_margin + [snap_up $row_width $site]}]

# ---------------------------------------------------------------------------
# West leg
# ---------------------------------------------------------------------------
# Two pairs of SRAMs facing each other across their channel, back to back
# in the middle of the leg.
set pair_width     [expr {2 * $sram_width + $sram_channel}]
set leg_core       [expr {max($leg_width_plan - 2 * $core_margin, 2 * $pair_width + 2.0)}]
set leg_width      [expr {2 * $core_margin + [snap_up $leg_core $site]}]
set die_height     [expr {2 * $core_margin + [snap_up [expr {$leg_height_ratio * $south_height - 2 * $core_margin}] $row]}]

set row_a_y        [expr {$south_core_top + $sram_lift}]
set row_b_y        [expr {$row_a_y + $sram_height + $sram_band}]
set west_pair_x    $core_margin
set east_pair_x    [expr {$leg_width - $core_margin - $pair_width}]
set packer_bottom  [expr {$row_b_y + $sram_height}]

# Instance, x, y and orientation. Even buffers sit left of their channel,
# and the row below the band has its clock pins on top, the row above it
# below, so both face the band.
set sram_sites {}
foreach {pair x y left_orient right_orient} [list \
    23 $west_pair_x $row_a_y MY R0 \
    67 $east_pair_x $row_a_y MY R0 \
    01 $west_pair_x $row_b_y R180 MX \
    45 $east_pair_x $row_b_y R180 MX] {
  lassign [split $pair ""] left right
  lappend sram_sites u_rb$left  $x $y $left_orient
  lappend sram_sites u_rb$right [expr {$x + $sram_width + $sram_channel}] $y $right_orient
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set die_polygon [list 0 0 $die_width 0 $die_width $south_height \
  $leg_width $south_height $leg_width $die_height 0 $die_height]
set core_polygon [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] $core_margin \
  [expr {$die_width - $core_margin}] $south_core_top \
  [expr {$leg_width - $core_margin}] $south_core_top \
  [expr {$leg_width - $core_margin}] [expr {$die_height - $core_margin}] \
  $core_margin [expr {$die_height - $core_margin}]]
