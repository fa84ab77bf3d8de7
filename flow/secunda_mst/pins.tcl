# ===========================================================================
# pins.tcl
# Top pins by edge, facing the logic they serve
# ===========================================================================

# Pins of one group spread evenly between two points of an edge.
proc spread_pins {names layer x0 y0 x1 y1} {
  set count [llength $names]
  set index 0
  foreach name $names {
    set share [expr {($index + 0.5) / $count}]
    set x [expr {$x0 + $share * ($x1 - $x0)}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# ---------------------------------------------------------------------------
# South: HDMI PHYs under their partitions
# ---------------------------------------------------------------------------
# Each top pin stands straight below the partition pin that it feeds, so the
# port strip holds only its input buffer.
foreach port {0 1 2 3 4 5 6 7} {
  foreach iterm [[$block findInst u_port$port] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(hdmi_data(\[\d+\])?|rx_clk|rx_rst_n)$} $name -> base bit]} {
      continue
    }
    switch $base {
      rx_clk   { set top_name rx_clk$port }
      rx_rst_n { set top_name rx_rst_n$port }
      default  { set top_name hdmi${port}_data$bit }
    }
    set box [$iterm getBBox]
    set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $micron}]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    place_pin -pin_name $top_name -layer [$layer getName] -location [list $x 0] -force_to_die_boundary
  }
}

# ---------------------------------------------------------------------------
# West, at the elbow: core clock and reset
# ---------------------------------------------------------------------------
place_pin -pin_name core_clk   -layer M4 -location [list 0 $strip_middle] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M4 -location [list 0 [expr {$strip_middle - 1.0}]] -force_to_die_boundary

# ---------------------------------------------------------------------------
# West, beside the partition row: partition scan chains
# ---------------------------------------------------------------------------
set partition_scan {scan_en test_mode}
for {set index 0} {$index < 32} {incr index} {
  lappend partition_scan "scan_in\[$index\]" "scan_out\[$index\]"
}
spread_pins $partition_scan M4 0 [expr {$partition_y + 2.0}] 0 [expr {$strip_bottom - 2.0}]

# ---------------------------------------------------------------------------
# West, above the SRAMs: ring, status and the top's own chains
# ---------------------------------------------------------------------------
set upper_west [concat [port_names {ring_in[*]}] ring_clk ring_rst_n [port_names {ring_out[*]}] \
  irq [port_names {port_status[*]}]]
for {set index 32} {$index < 38} {incr index} {
  lappend upper_west "scan_in\[$index\]" "scan_out\[$index\]"
}
spread_pins $upper_west M4 0 [expr {$packer_bottom + 2.0}] 0 [expr {$die_height - 2.0}]

# ---------------------------------------------------------------------------
# Notch, west edge: DP transmit PHY
# ---------------------------------------------------------------------------
# The placer's snapping moves a pin to the outer die edge, so pins on this
# inner edge are put on M4 tracks here. They stand 0.1 um inside the west
# leg, because the router takes the outside of the die as metal, and an M4
# line end that touches it breaks the end-of-line spacing rule.
set link_pins [concat link_clk link_rst_n dp_ready [port_names {dp_data[*]}]]
set track_pitch  0.048
set track_offset 0.012
set pin_length   0.084
set edge_gap     0.1
set low  [expr {$packer_bottom + 2.0}]
set high [expr {$die_height - 2.0}]
set index 0
foreach name $link_pins {
  set y [expr {$low + ($index + 0.5) / [llength $link_pins] * ($high - $low)}]
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$leg_width - $edge_gap - 0.5 * $pin_length}] $y] \
    -pin_size [list $pin_length 0.024]
  incr index
}
