# ===========================================================================
# check_floorplan.tcl
# Holds a placed DEF to its floorplan and scan targets
# ===========================================================================

source [file join [file dirname [info script]] scan_trace.tcl]

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_TARGETS)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set failed 0

proc result {name ok detail} {
  if {$ok} {
    puts "check $name: pass, $detail"
  } else {
    puts "check $name: FAIL, $detail"
    incr ::failed
  }
}

proc um {value} {
  expr {double($value) / $::micron}
}

proc level_of {layer_name} {
  [$::tech findLayer $layer_name] getRoutingLevel
}

# Flow settings, read from the level's config.mk
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Die outline as a closed list of corners in database units
set die_corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend die_corners [$point getX] [$point getY]
}
if {[lrange $die_corners 0 1] ne [lrange $die_corners end-1 end]} {
  lappend die_corners {*}[lrange $die_corners 0 1]
}
set die_edges {}
foreach {x0 y0} [lrange $die_corners 0 end-2] {x1 y1} [lrange $die_corners 2 end] {
  lappend die_edges [list $x0 $y0 $x1 $y1]
}

set width  [um [$die dx]]
set height [um [$die dy]]
set tall   [expr {$height > $width}]
set planned_tall [dict get $targets taller_than_wide]
set ok [expr {abs($width - [dict get $targets die_width_um]) < 0.1 &&
              abs($height - [dict get $targets die_height_um]) < 0.1 && $tall == $planned_tall}]
set shape_name {"wider than tall" "taller than wide"}
result outline $ok [format "%.3f x %.3f um, %s, planned %.3f x %.3f, %s" \
  $width $height [lindex $shape_name $tall] [dict get $targets die_width_um] \
  [dict get $targets die_height_um] [lindex $shape_name $planned_tall]]

# ---------------------------------------------------------------------------
# Utilization and keep-outs
# ---------------------------------------------------------------------------
set cell_area 0.0
set outside {}
set in_keepout {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
  }
  foreach keepout [dict get $targets keepouts] {
    lassign $keepout x1 y1 x2 y2
    if {[um [$box xMin]] < $x2 && $x1 < [um [$box xMax]] &&
        [um [$box yMin]] < $y2 && $y1 < [um [$box yMax]]} {
      lappend in_keepout [$inst getName]
    }
  }
}
# The core is the die drawn in by its margin. On a rectilinear die that
# takes the margin times the perimeter off the area, plus four margin squares.
set die_area  0.0
set perimeter 0.0
foreach edge $die_edges {
  lassign $edge x0 y0 x1 y1
  set die_area  [expr {$die_area + 0.5 * ([um $x0] * [um $y1] - [um $x1] * [um $y0])}]
  set perimeter [expr {$perimeter + [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
}
set margin    [um [expr {[$core xMin] - [$die xMin]}]]
set core_area [expr {abs($die_area) - $margin * $perimeter + 4 * $margin * $margin}]
set utilization [expr {$cell_area / $core_area}]
lassign [dict get $targets utilization] low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2, allowed %.0f%% to %.0f%%" \
  [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $high}]]
result keep-outs [expr {![llength $outside] && ![llength $in_keepout]}] \
  "[llength $outside] cells outside the core, [llength $in_keepout] in keep-outs\
  [lrange [concat $outside $in_keepout] 0 2]"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Outer edges take the side of the die box they lie on. An edge inside the
# box bounds a notch and is named by the side of the notch that it forms
# (notch_west has the die to its west).
proc inside_die {x y} {
  set inside 0
  foreach edge $::die_edges {
    lassign $edge x0 y0 x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc edge_side {x0 y0 x1 y1} {
  set die $::die
  if {$x0 == $x1} {
    if {$x0 == [$die xMin]} { return left }
    if {$x0 == [$die xMax]} { return right }
    return [expr {[inside_die [expr {$x0 - 1}] [expr {($y0 + $y1) / 2}]] ? "notch_west" : "notch_east"}]
  }
  if {$y0 == [$die yMin]} { return bottom }
  if {$y0 == [$die yMax]} { return top }
  return [expr {[inside_die [expr {($x0 + $x1) / 2}] [expr {$y0 - 1}]] ? "notch_south" : "notch_north"}]
}

proc nearest_edge {x y} {
  set best ""
  foreach edge $::die_edges {
    lassign $edge x0 y0 x1 y1
    set dx [expr {max(min($x0, $x1) - $x, 0, $x - max($x0, $x1))}]
    set dy [expr {max(min($y0, $y1) - $y, 0, $y - max($y0, $y1))}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set side [edge_side $x0 $y0 $x1 $y1]
    }
  }
  return $side
}

set wrong {}
set unlisted {}
set high_pins {}
set pin_limit [level_of [dict get $targets pin_max_layer]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} [dict get $targets pin_sides] {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        set expected $side
      }
    }
  }
  set x ""
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[level_of [[$box getTechLayer] getName]] > $pin_limit} {
        lappend high_pins $name
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$x eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  set side [nearest_edge $x $y]
  if {$expected eq ""} {
    lappend unlisted $name
  } elseif {$side ne $expected} {
    lappend wrong "$name on $side, not $expected"
  }
}
result pin-sides [expr {![llength $wrong] && ![llength $unlisted]}] \
  "[llength $wrong] on a wrong edge, [llength $unlisted] without a planned edge\
  [lrange [concat $wrong $unlisted] 0 2]"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set macros 0
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ni [dict get $targets macro_orientations]} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
}
result macros [expr {$macros == [dict get $targets macro_count] && ![llength $turned]}] \
  "$macros placed, planned [dict get $targets macro_count], [llength $turned] in another orientation"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Loads reached from a net through buffers and inverters: scan inputs of
# flops, and output ports.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[single_input $inst] ne "NULL"} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set chains {}
set problems {}
set on_chains 0
# Only the level's own chains are traced. At the top, the lower indices
# belong to the partitions, whose scan ports end on their macros.
dict for {index planned} [dict get $targets scan_chains] {
  set bterm [$block findBTerm "[dict get $targets scan_in]\[$index\]"]
  if {$bterm eq "NULL"} {
    lappend problems "chain $index has no scan input"
    continue
  }
  set domains {}
  set length 0
  set net [$bterm getNet]
  set end ""
  while {$net ne "NULL" && $length <= 100000} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] > 1} {
      lappend problems "chain $index branches"
      break
    }
    if {[llength $flops] == 0} {
      set end [lmap port $ports {lindex $port 1}]
      break
    }
    set inst [lindex $flops 0 1]
    incr length
    dict set domains [clock_port [$inst findITerm CLK]] 1
    set net [[$inst findITerm QN] getNet]
  }
  incr on_chains $length
  # The last flop can also drive a functional output through buffers and
  # inverters, so the scan output only has to be among the ports reached.
  set expected "[dict get $targets scan_out]\[$index\]"
  if {$expected ni $end} {
    lappend problems "chain $index ends at '$end', not $expected"
  }
  if {[dict keys $domains] ne [list $planned]} {
    lappend problems "chain $index holds [dict keys $domains], planned $planned"
  }
  if {$length == 0} {
    lappend problems "chain $index is empty"
  }
  lappend chains "$index:$length"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [dict get $targets scan_cell]} {
    incr scan_flops
  }
}
if {$on_chains != $scan_flops} {
  lappend problems "$scan_flops scan flops, [expr {$scan_flops - $on_chains}] of them on no chain"
}
set planned [dict size [dict get $targets scan_chains]]
result scan-chains [expr {[llength $chains] == $planned && ![llength $problems]}] \
  "[llength $chains] chains (index:flops [lsort -dictionary $chains]), planned $planned [lrange $problems 0 2]"

# ---------------------------------------------------------------------------
# Routing layers and supply pins
# ---------------------------------------------------------------------------
# Signals and supplies have limits of their own, because the grid of a
# level can reach above its signal layers.
set top_layer    [dict get $targets max_routing_layer]
set supply_layer [dict get $targets max_supply_layer]
set setting [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
set high_wires {}
set supply_layers {}
foreach net [$block getNets] {
  set limit [expr {[$net isSpecial] ? [level_of $supply_layer] : [level_of $top_layer]}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high_wires [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
result routing-layers [expr {$setting eq $top_layer && ![llength $high_wires] && ![llength $high_pins]}] \
  "flow routes to $setting, planned $top_layer; supplies planned up to $supply_layer;\
  [llength [lsort -unique $high_wires]] nets and [llength [lsort -unique $high_pins]] pins above their limits"
result supply-pins [expr {[dict keys $supply_layers] eq [list [dict get $targets supply_pin_layer]]}] \
  "on [dict keys $supply_layers], planned [dict get $targets supply_pin_layer]"

exit [expr {$failed > 0}]
