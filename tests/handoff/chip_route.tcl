# ===========================================================================
# chip_route.tcl
# Block abstract routed to from a small chip floorplan
# ===========================================================================

set out_dir $::env(HANDOFF_OUT)
set report [open [file join $out_dir route.txt] w]
set failed 0

proc note {text} {
  puts $::report "note $text"
  flush $::report
}

# One line per check, with the first ten problems
proc verdict {check problems summary} {
  if {[llength $problems] == 0} {
    puts $::report "check $check: PASS $summary"
  } else {
    set ::failed 1
    set shown [lrange $problems 0 9]
    if {[llength $problems] > 10} {
      lappend shown "[expr {[llength $problems] - 10}] more"
    }
    puts $::report "check $check: FAIL [join $shown {; }]"
  }
  flush $::report
}

proc microns {value} {
  format %.3f [expr {double($value) / $::micron}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Parts of a rectangle left uncovered by a list of rectangles
proc uncovered {rect covers} {
  set left [list $rect]
  foreach cover $covers {
    lassign $cover cx0 cy0 cx1 cy1
    set next {}
    foreach part $left {
      if {[overlap $part $cover] eq ""} {
        lappend next $part
        continue
      }
      lassign $part x0 y0 x1 y1
      if {$x0 < $cx0} { lappend next [list $x0 $y0 $cx0 $y1] }
      if {$x1 > $cx1} { lappend next [list $cx1 $y0 $x1 $y1] }
      set mx0 [expr {max($x0, $cx0)}]
      set mx1 [expr {min($x1, $cx1)}]
      if {$y0 < $cy0} { lappend next [list $mx0 $y0 $mx1 $cy0] }
      if {$y1 > $cy1} { lappend next [list $mx0 $cy1 $mx1 $y1] }
    }
    set left $next
  }
  return $left
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

# ---------------------------------------------------------------------------
# Views and chip netlist
# ---------------------------------------------------------------------------
read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(HANDOFF_LEF)
read_verilog $::env(HANDOFF_CHIP)
link_design $::env(HANDOFF_CHIP_TOP)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set macro  [$block findInst u_block]
set master [$macro getMaster]

# ---------------------------------------------------------------------------
# Die, rows and tracks
# ---------------------------------------------------------------------------
# The block sits 17.28 um in from the die's corner. That is a common multiple
# of every track pitch, the site width and the row height, so its pins keep
# their place on the chip's tracks.
set margin 17.28
set die_width  [expr {[$master getWidth] / double($micron) + 2 * $margin}]
set die_height [expr {[$master getHeight] / double($micron) + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $::env(HANDOFF_SITE)
source $::env(HANDOFF_TRACKS)

set origin_x [expr {round($margin * $micron)}]
set origin_y [expr {round($margin * $micron)}]
$macro setOrigin $origin_x $origin_y
$macro setPlacementStatus FIRM

proc placed {box} {
  list [expr {[$box xMin] + $::origin_x}] [expr {[$box yMin] + $::origin_y}] \
       [expr {[$box xMax] + $::origin_x}] [expr {[$box yMax] + $::origin_y}]
}

# ---------------------------------------------------------------------------
# Pins and obstructions as the router sees them
# ---------------------------------------------------------------------------
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [placed $box]
}

# pin_shapes: pin name -> list of {layer x0 y0 x1 y1}
set pin_shapes [dict create]
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_shapes $name [list [[$box getTechLayer] getName] {*}[placed $box]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
  } else {
    lappend signal_pins $name
  }
}

set supply_counts {}
foreach name $supply_pins {
  set layers [lsort -unique [lmap shape [dict get $pin_shapes $name] {lindex $shape 0}]]
  lappend supply_counts "$name [llength [dict get $pin_shapes $name]] on [join $layers ,]"
}
note "block [$master getName]: [llength $signal_pins] signal pins, supply [join $supply_counts {, }],\
  obstructions on [join [dict keys $obstructions] { }]"

# ---------------------------------------------------------------------------
# Signal pins on the chip's tracks
# ---------------------------------------------------------------------------
set off_grid {}
foreach name $signal_pins {
  foreach shape [dict get $pin_shapes $name] {
    lassign $shape layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      lappend off_grid "$name: no tracks on $layer_name"
      continue
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set twice [expr {$y0 + $y1}]
      set tracks [$grid getGridY]
    } else {
      set twice [expr {$x0 + $x1}]
      set tracks [$grid getGridX]
    }
    if {$twice % 2 || [lsearch -exact -integer -sorted [lsort -integer $tracks] [expr {$twice / 2}]] < 0} {
      lappend off_grid "$name on $layer_name at [microns [expr {$twice / 2.0}]] is off its tracks"
    }
  }
}
verdict route-pin-grid $off_grid "[llength $signal_pins] signal pins on the tracks of their layers"

# ---------------------------------------------------------------------------
# Chip cells beside the pins they drive or load
# ---------------------------------------------------------------------------
# Each cell goes 6 um out from its block pin, on the side where the pin's
# layer is free of the block's obstructions for that far, so notch pins get
# cells in the notch.
proc outside {layer x y} {
  foreach rect [dict get $::obstructions $layer] {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set chip_nets {}
set taken {}
set reach_problems {}
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set name [[$iterm getMTerm] getName]
  lappend chip_nets [list [$net getName] $name]
  lassign [lindex [dict get $pin_shapes $name] 0] layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set side ""
  foreach {label dx dy} {west -1 0 south 0 -1 east 1 0 north 0 1} {
    set free 1
    for {set step 1} {$step <= 12} {incr step} {
      set reach [expr {$step * $micron / 2}]
      if {![outside $layer [expr {$x + $dx * $reach}] [expr {$y + $dy * $reach}]]} {
        set free 0
        break
      }
    }
    if {$free} {
      set side [list $label $dx $dy]
      break
    }
  }

  # A pin with no side free for 6 um gets its cell beyond the nearest edge
  # of the block, and the router shows how far it gets.
  if {$side eq ""} {
    lappend reach_problems "$name: $layer is obstructed on every side of the pin"
    set box [$macro getBBox]
    set gaps [list [expr {$x - [$box xMin]}] west -1 0 [expr {$y - [$box yMin]}] south 0 -1 \
                   [expr {[$box xMax] - $x}] east 1 0 [expr {[$box yMax] - $y}] north 0 1]
    lassign [lrange [lsort -integer -index 0 -stride 4 $gaps] 0 3] gap label dx dy
    set x [expr {$x + $dx * $gap}]
    set y [expr {$y + $dy * $gap}]
    set side [list $label $dx $dy]
  }
  lassign $side label dx dy
  foreach other [$net getITerms] {
    set cell [$other getInst]
    if {$cell eq $macro} {
      continue
    }
    set cell_width [[$cell getMaster] getWidth]
    set distance [expr {6 * $micron}]
    while 1 {
      set row [expr {($y + $dy * $distance) / $row_height}]
      set cell_x [expr {(($x + $dx * $distance) / $site_width) * $site_width}]
      set free 1
      foreach place $taken {
        lassign $place other_row other_x0 other_x1
        if {$row == $other_row && $cell_x < $other_x1 && $cell_x + $cell_width > $other_x0} {
          set free 0
        }
      }
      if {$free} {
        break
      }
      incr distance $micron
    }
    lappend taken [list $row $cell_x [expr {$cell_x + $cell_width}]]
    $cell setOrigin $cell_x [expr {$row * $row_height}]
    $cell setOrient [[lindex $rows $row] getOrient]
    $cell setPlacementStatus FIRM
    note "$name on $layer, $label side: [$cell getName] at [microns $cell_x] [microns [expr {$row * $row_height}]]"
  }
}
place_pins -hor_layers $::env(HANDOFF_PIN_LAYERS_H) -ver_layers $::env(HANDOFF_PIN_LAYERS_V) \
  -corner_avoidance 0 -min_distance 1

# ---------------------------------------------------------------------------
# Supply: chip straps one layer above the block's supply pins
# ---------------------------------------------------------------------------
# Strap widths of the top's own grid, from the Secunda-MST integration notes,
# section 3.1. Pad straps are 2 um wide, well under the 12 um at which Pad's
# spacing grows.
set strap_widths {M6 0.544 M7 0.288 M8 1.6 M9 1.6 Pad 2.0}
set strap_pitch 10.8

set power {}
set ground {}
foreach name $supply_pins {
  if {[[$master findMTerm $name] getSigType] eq "POWER"} {
    lappend power $name
  } else {
    lappend ground $name
  }
}
set supply_problems {}
set supply_vias 0
if {[llength $power] != 1 || [llength $ground] != 1} {
  lappend supply_problems "expected one power and one ground pin, found power {$power} ground {$ground}"
} else {
  add_global_connection -net $power -pin_pattern "^$power\$" -power
  add_global_connection -net $ground -pin_pattern "^$ground\$" -ground
  global_connect

  set pin_layer [lindex [dict get $pin_shapes $power] 0 0]
  set above ""
  set cut [[$tech findLayer $pin_layer] getUpperLayer]
  if {$cut ne "NULL" && [$cut getUpperLayer] ne "NULL"} {
    set above [[$cut getUpperLayer] getName]
  }
  if {$above eq "" || ![dict exists $strap_widths $above]} {
    lappend supply_problems "no layer for chip straps above the supply pins on $pin_layer"
  } else {
    foreach name [list $power $ground] {
      set covers [expr {[dict exists $obstructions $above] ? [dict get $obstructions $above] : {}}]
      set covered 0
      foreach shape [dict get $pin_shapes $name] {
        if {[llength [uncovered [lrange $shape 1 4] $covers]] == 0} {
          incr covered
        }
      }
      if {$covered} {
        lappend supply_problems "$covered of [llength [dict get $pin_shapes $name]] $name shapes on\
          $pin_layer lie under the block's obstruction on $above"
      }
    }

    set width [dict get $strap_widths $above]
    set_voltage_domain -power $power -ground $ground
    define_pdn_grid -name chip_grid -starts_with POWER
    add_pdn_stripe -grid chip_grid -layer $above -width $width -pitch $strap_pitch \
      -spacing [expr {$strap_pitch / 2 - $width}] -offset 2.0
    define_pdn_grid -macro -instances u_block -name block_grid
    add_pdn_connect -grid block_grid -layers [list $pin_layer $above]
    if {[catch pdngen]} {
      lappend supply_problems "no grid could be built on $above to the block's supply pins (route.log)"
    }

    # Every supply shape of the block must take at least one via of its net.
    foreach name [list $power $ground] {
      set centres {}
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            lappend centres [$box getViaXY]
          }
        }
      }
      set missed 0
      foreach shape [dict get $pin_shapes $name] {
        set reached 0
        foreach centre $centres {
          lassign $centre x y
          if {[contains [lrange $shape 1 4] [list $x $y $x $y]]} {
            set reached 1
            break
          }
        }
        if {$reached} {
          incr supply_vias
        } else {
          incr missed
        }
      }
      if {$missed} {
        lappend supply_problems "$missed of [llength [dict get $pin_shapes $name]] $name shapes take no via"
      }
    }
  }
}
verdict route-supply $supply_problems "every supply shape of the block takes a via of the chip's grid\
  ($supply_vias shapes)"

# ---------------------------------------------------------------------------
# Global and detailed route of the chip nets
# ---------------------------------------------------------------------------
# A global route that ends in overflow fails the check, and is kept so that
# the detailed route shows where the nets meet the obstruction.
set_routing_layers -signal $::env(HANDOFF_ROUTING_LAYERS)
if {[catch global_route]} {
  lappend reach_problems "the global route ends in overflow (route.log)"
  global_route -allow_congestion
}
detailed_route -output_drc [file join $out_dir route_drc.rpt] -droute_end_iter 16
drt::check_drc -output_file [file join $out_dir check_drc.rpt]
write_def [file join $out_dir chip.def]

# Wire and via shapes of a net as {layer x0 y0 x1 y1}
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          lappend shapes [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] \
            [$part xMax] [$part yMax]]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

set markers {}
foreach category [$block getMarkerCategories] {
  foreach marker [$category getAllMarkers] {
    set sources [lmap source [$marker getSources] {$source getName}]
    set layer [$marker getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
    set box [$marker getBBox]
    lappend markers "[[$marker getCategory] getName] on $layer_name at ([microns [$box xMin]],\
      [microns [$box yMin]]) between [join $sources {, }]"
  }
}

set route_problems {}
foreach pair $chip_nets {
  lassign $pair net_name pin
  set shapes [wire_shapes [$block findNet $net_name]]
  if {[llength $shapes] == 0} {
    lappend route_problems "$pin: not routed"
    continue
  }
  set reached 0
  foreach pin_shape [dict get $pin_shapes $pin] {
    foreach shape $shapes {
      set layer [lindex $pin_shape 0]
      if {[lindex $shape 0] eq $layer && [overlap [lrange $shape 1 4] [lrange $pin_shape 1 4]] ne ""} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    lappend route_problems "$pin: the route does not reach the pin"
  }
}
set routed_pins [join [lmap pair $chip_nets {lindex $pair 1}] { }]
verdict route-signal [concat $reach_problems $route_problems [lsort -unique $markers]] \
  "[llength $chip_nets] chip nets routed to $routed_pins with no rule violation"

# ---------------------------------------------------------------------------
# Nothing of the chip over the block's obstructions
# ---------------------------------------------------------------------------
# A wire may reach into the obstruction only on its own pin.
set crossings {}
set checked 0
foreach net [$block getNets] {
  set own {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $macro} {
      set own [concat $own [dict get $pin_shapes [[$iterm getMTerm] getName]]]
    }
  }
  foreach shape [wire_shapes $net] {
    incr checked
    set layer [lindex $shape 0]
    if {![dict exists $obstructions $layer]} {
      continue
    }
    foreach rect [dict get $obstructions $layer] {
      set part [overlap [lrange $shape 1 4] $rect]
      if {$part eq ""} {
        continue
      }
      set covered 0
      foreach pin_shape $own {
        if {[lindex $pin_shape 0] eq $layer && [contains [lrange $pin_shape 1 4] $part]} {
          set covered 1
        }
      }
      if {!$covered} {
        lassign $part x0 y0 x1 y1
        lappend crossings "[$net getName]: $layer over the obstruction from ([microns $x0], [microns $y0])\
          to ([microns $x1], [microns $y1])"
      }
    }
  }
}
verdict route-obstruction $crossings "$checked wire and via shapes of the chip clear of the block's obstructions"

close $report
if {$failed} {
  exit 1
}
