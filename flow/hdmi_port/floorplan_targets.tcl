# ===========================================================================
# floorplan_targets.tcl
# Floorplan and scan targets of the port partition
# ===========================================================================

set targets {}

# ---------------------------------------------------------------------------
# Outline and placement
# ---------------------------------------------------------------------------
dict set targets die_width_um       49.788
dict set targets die_height_um      93.96
dict set targets taller_than_wide   1
dict set targets utilization        {0.50 0.72}
dict set targets keepouts           {}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
dict set targets pin_sides {
  bottom {hdmi_data[*] rx_clk rx_rst_n}
  top    {core_clk core_rst_n rb_wr_valid rb_wr_data[*] rb_credit
          rate_mark rate_first rate_symbols[*] status_locked status_irq
          ring_clk ring_rst_n scan_en test_mode scan_in[*] scan_out[*]}
  left   {ring_in[*]}
  right  {ring_out[*]}
}
dict set targets pin_max_layer      M5

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
dict set targets macro_count        0
dict set targets macro_orientations {R0}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
dict set targets scan_cell          SDFHx1_ASAP7_75t_L
dict set targets scan_in            scan_in
dict set targets scan_out           scan_out
dict set targets scan_chains        {0 rx_clk 1 rx_clk 2 core_clk 3 ring_clk}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
dict set targets max_routing_layer  M5
dict set targets max_supply_layer   M5
dict set targets supply_pin_layer   M5
