# ===========================================================================
# floorplan_targets.tcl
# Floorplan and scan targets of the top level
# ===========================================================================

# The planned regions follow the partition's abstract, so the targets are
# taken from the same derivation as the floorplan.
source [file join [file dirname [info script]] geometry.tcl]

set targets {}

# ---------------------------------------------------------------------------
# Outline and placement
# ---------------------------------------------------------------------------
dict set targets die_width_um       $die_width
dict set targets die_height_um      $die_height
dict set targets taller_than_wide   0
dict set targets utilization        {0.02 0.20}

# Channels between partitions and beside the row, the gaps between SRAM
# pairs, and the DP transmit PHY's notch. Each is held 0.1 um inside its
# planned edges, because the macros beside it are snapped onto pin tracks.
set keepouts {}
set previous_edge $core_margin
foreach x $partition_x {
  lappend keepouts [list $previous_edge $partition_y $x $strip_bottom]
  set previous_edge [expr {$x + $partition_width}]
}
lappend keepouts [list $previous_edge $partition_y [expr {$die_width - $core_margin}] $strip_bottom]
foreach y [list $row_a_y $row_b_y] {
  lappend keepouts [list [expr {$west_pair_x + $pair_width}] $y $east_pair_x [expr {$y + $sram_height}]]
}
lappend keepouts [list $leg_width $south_height $die_width $die_height]
dict set targets keepouts [lmap box $keepouts {
  lassign $box x1 y1 x2 y2
  list [expr {$x1 + 0.1}] [expr {$y1 + 0.1}] [expr {$x2 - 0.1}] [expr {$y2 - 0.1}]
}]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The DP pins are on the notch's west edge, facing the link side.
dict set targets pin_sides {
  bottom {hdmi*_data[*] rx_clk* rx_rst_n*}
  left   {core_clk core_rst_n scan_en test_mode scan_in[*] scan_out[*]
          ring_in[*] ring_out[*] ring_clk ring_rst_n irq port_status[*]}
  notch_west {dp_data[*] dp_ready link_clk link_rst_n}
}
dict set targets pin_max_layer      M5

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Partitions are all R0; the SRAM columns are mirrored in pairs.
dict set targets macro_count        16
dict set targets macro_orientations {R0 MY R180 MX}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Only the top's own chains; 0 to 31 belong to the partitions.
dict set targets scan_cell          SDFHx1_ASAP7_75t_L
dict set targets scan_in            scan_in
dict set targets scan_out           scan_out
dict set targets scan_chains        {32 core_clk 33 core_clk 34 core_clk 35 core_clk 36 link_clk 37 ring_clk}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
dict set targets max_routing_layer  M7
dict set targets max_supply_layer   M9
dict set targets supply_pin_layer   M9
