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
set width  [um [$die dx]]
set height [um [$die dy]]
set ok [expr {abs($width - [dict get $targets die_width_um]) < 0.1 &&
              abs($height - [dict get $targets die_height_um]) < 0.1 && $height > $width}]
result outline $ok [format "%.2f x %.2f um, planned %s x %s, taller than wide" \
  $width $height [dict get $targets die_width_um] [dict get $targets die_height_um]]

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
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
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
  set distance [dict create \
    left   [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] top   [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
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
foreach bterm [$block getBTerms] {
  if {![regexp "^[dict get $targets scan_in]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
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
      set end [lindex $ports 0 1]
      break
    }
    set inst [lindex $flops 0 1]
    incr length
    dict set domains [clock_port [$inst findITerm CLK]] 1
    set net [[$inst findITerm QN] getNet]
  }
  incr on_chains $length
  set expected "[dict get $targets scan_out]\[$index\]"
  if {$end ne $expected} {
    lappend problems "chain $index ends at '$end', not $expected"
  }
  set planned [dict get $targets scan_chains $index]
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
set top_layer [dict get $targets max_routing_layer]
set setting [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
set high_wires {}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [level_of $top_layer]} {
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
  "flow routes to $setting, planned $top_layer; [llength [lsort -unique $high_wires]] supply nets\
  and [llength $high_pins] pins above it"
result supply-pins [expr {[dict keys $supply_layers] eq [list [dict get $targets supply_pin_layer]]}] \
  "on [dict keys $supply_layers], planned [dict get $targets supply_pin_layer]"

exit [expr {$failed > 0}]
