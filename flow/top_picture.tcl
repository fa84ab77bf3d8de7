# ===========================================================================
# top_picture.tcl
# Placement and congestion pictures of a placed top
# ===========================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply wires removed in this session only, because the offscreen viewer
# ignores the display controls and the grid would hide the cells.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# save_image needs an explicit area and width when the viewer runs
# offscreen, and the supply grid is hidden so the cells show.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set width 1800
set stem [file rootname $::env(PICTURE_PNG)]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Tracks/*" visible false
save_image -area $area -width $width $::env(PICTURE_PNG)

# ---------------------------------------------------------------------------
# Density and estimated congestion
# ---------------------------------------------------------------------------
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement rebuild
save_image -area $area -width $width ${stem}_density.png

gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY rebuild
save_image -area $area -width $width ${stem}_congestion.png
