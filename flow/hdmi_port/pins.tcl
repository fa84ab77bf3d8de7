# ===========================================================================
# pins.tcl
# Partition pins by edge, facing their neighbours
# ===========================================================================

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width  [expr {double([$die dx]) / $micron}]
set height [expr {double([$die dy]) / $micron}]

# ---------------------------------------------------------------------------
# South: HDMI PHY
# ---------------------------------------------------------------------------
set_io_pin_constraint -region bottom:* \
  -pin_names [get_ports {hdmi_data[*] rx_clk rx_rst_n}]

# ---------------------------------------------------------------------------
# North: bus strip, west to east
# ---------------------------------------------------------------------------
set north_groups {
  0.00 0.12 {scan_en test_mode scan_in[*] scan_out[*]}
  0.12 0.22 {ring_clk ring_rst_n status_locked status_irq}
  0.22 0.30 {core_clk core_rst_n rb_credit rb_wr_valid}
  0.30 0.84 {rb_wr_data[*]}
  0.84 1.00 {rate_mark rate_first rate_symbols[*]}
}
foreach {from to names} $north_groups {
  set region [format "top:%.2f-%.2f" [expr {$from * $width}] [expr {$to * $width}]]
  set_io_pin_constraint -region $region -pin_names [get_ports $names]
}

# ---------------------------------------------------------------------------
# West and east: register ring
# ---------------------------------------------------------------------------
# The ring enters and leaves high on the sides, next to the bus strip.
set ring_band [format "%.2f-%.2f" [expr {0.80 * $height}] [expr {0.95 * $height}]]
set_io_pin_constraint -region left:$ring_band  -pin_names [get_ports {ring_in[*]}]
set_io_pin_constraint -region right:$ring_band -pin_names [get_ports {ring_out[*]}]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
place_pins -hor_layers M4 -ver_layers M5 \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
