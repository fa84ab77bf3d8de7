# ===========================================================================
# top_trunk.tcl
# Regional gates at their taps and the core clock trunk
# ===========================================================================

source [file join [file dirname [info script]] secunda_mst geometry.tcl]
set block [ord::get_db_block]

# Nearest free site to a point, in the rows that hold the point's column,
# so a cell can be fixed there before any legalizer runs.
proc free_site {block master x y} {
  set micron [$block getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]
  set target_x [expr {round($x * $micron) - $width / 2}]
  set target_y [expr {round($y * $micron)}]

  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isBlock]} {
      lappend taken [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend taken [$blockage getBBox]
  }

  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set site_x [expr {[$box xMin] + round(double($target_x - [$box xMin]) / $step) * $step}]
    for {set shift 0} {$shift < 40} {incr shift} {
      foreach candidate [list [expr {$site_x + $shift * $step}] [expr {$site_x - $shift * $step}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set cost [expr {abs($candidate - $target_x) + abs([$box yMin] - $target_y)}]
        if {[llength $best] && $cost >= [lindex $best 0]} {
          continue
        }
        set x1 [expr {$candidate + $width}]
        set y1 [expr {[$box yMin] + $height}]
        set clear 1
        foreach other $taken {
          if {$candidate < [$other xMax] && $x1 > [$other xMin] && [$box yMin] < [$other yMax] && $y1 > [$other yMin]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $cost $candidate [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 910 "top trunk: no free site near $x $y"
  }
  return [lrange $best 1 end]
}

proc fix_at {block inst site} {
  lassign $site x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc pin_center {block iterm} {
  set micron [$block getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {0.5 * ([$box xMin] + [$box xMax]) / $micron}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $micron}]
}

# ---------------------------------------------------------------------------
# Taps of the 13 regional gates
# ---------------------------------------------------------------------------
# A gate that clocks a partition sits in the bus strip over the partition's
# core_clk pin; one that clocks SRAMs sits at the band end of their channel;
# the packer's gate sits in the middle of the packer region.
set taps {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set kind packer
  set sram_pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {$master eq $partition_master} {
      set kind port
      set partition_pin $iterm
    } elseif {$master eq $sram_master && $kind ne "port"} {
      set kind pair
      lappend sram_pins $iterm
    }
  }

  switch $kind {
    port {
      lassign [pin_center $block $partition_pin] x
      set y [expr {$strip_bottom + 1.5 * $row}]
    }
    pair {
      set x 0
      set pin_y 0
      foreach iterm $sram_pins {
        lassign [pin_center $block $iterm] pin_x y
        set x     [expr {$x + $pin_x / [llength $sram_pins]}]
        set pin_y [expr {$pin_y + $y / [llength $sram_pins]}]
      }
      set below_band [expr {$pin_y < $row_b_y}]
      set y [expr {$below_band ? $row_a_y + $sram_height + 3.0 : $row_b_y - 3.0}]
    }
    packer {
      set x [expr {0.5 * $leg_width}]
      set y [expr {0.5 * ($packer_bottom + $die_height)}]
    }
  }
  lappend taps [list [$inst getName] $kind $x $y]
}
if {[llength $taps] != 13} {
  utl::error FLW 911 "top trunk: [llength $taps] clock gates found, 13 planned"
}

# ---------------------------------------------------------------------------
# Gates and enable flops
# ---------------------------------------------------------------------------
# The enable flop, and the inverter that follows its QN, go on the west side
# of the gate, so the enable net is a few microns long.
foreach tap $taps {
  lassign $tap name kind x y
  set icg [$block findInst $name]
  if {[$icg getPlacementStatus] eq "FIRM"} {
    continue
  }
  fix_at $block $icg [free_site $block [$icg getMaster] $x $y]

  set net [[$icg findITerm ENA] getNet]
  set cell_x $x
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell_x [expr {$cell_x - [[$driver getMaster] getWidth] / double($micron) - 0.2}]
    fix_at $block $driver [free_site $block [$driver getMaster] $cell_x $y]
    if {[$driver findITerm CLK] ne "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  puts [format "top trunk: %-28s %-6s tap at %7.2f %7.2f" $name $kind $x $y]
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# Built only ahead of the clock tree, when TOP_TRUNK_BUFFERS is 1. Before
# that only the gates and their enable flops are fixed.
if {![info exists ::env(TOP_TRUNK_BUFFERS)] || !$::env(TOP_TRUNK_BUFFERS)} {
  return
}

# Trunk and tap buffers are SLVT, which takes about 40 ps off the taps.
set trunk_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set tap_cell   [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]

# Port taps west to east, and the split points of the spine between them:
# each tap is 3.5 tap pitches of wire from the split, whichever it is.
set port_taps [lsort -real -index 2 [lsearch -all -inline -index 1 $taps port]]
set tap_x [lmap tap $port_taps { lindex $tap 2 }]
proc middle {values args} {
  set sum 0.0
  foreach index $args {
    set sum [expr {$sum + [lindex $values $index]}]
  }
  expr {$sum / [llength $args]}
}
set split_x [middle $tap_x 3 4]
set root_x  [expr {$core_margin + 2.0}]
set leg_x   [expr {0.5 * $leg_width}]
set leg_y   [expr {$row_a_y + $sram_height + 0.5 * $sram_band}]

# Name, driver, x, y, cell
set plan [list \
  clk_trunk_root    port              $root_x                       $strip_middle $trunk_cell \
  clk_trunk_east    clk_trunk_root    [expr {0.5 * ($root_x + $split_x)}] $strip_middle $trunk_cell \
  clk_trunk_split   clk_trunk_east    $split_x                      $strip_middle $trunk_cell \
  clk_trunk_half0   clk_trunk_split   [middle $tap_x 1 2]           $strip_middle $trunk_cell \
  clk_trunk_half1   clk_trunk_split   [middle $tap_x 5 6]           $strip_middle $trunk_cell \
  clk_trunk_pair0   clk_trunk_half0   [middle $tap_x 0 1]           $strip_middle $trunk_cell \
  clk_trunk_pair1   clk_trunk_half0   [middle $tap_x 2 3]           $strip_middle $trunk_cell \
  clk_trunk_pair2   clk_trunk_half1   [middle $tap_x 4 5]           $strip_middle $trunk_cell \
  clk_trunk_pair3   clk_trunk_half1   [middle $tap_x 6 7]           $strip_middle $trunk_cell]

# Each tap has two buffers: one drives the gate's clock pin alone, so the
# tap latency does not depend on the region, and one drives the ungated
# sinks nearby, under which the tree builder grows a leaf tree.
set index 0
foreach tap $port_taps {
  lassign $tap name kind x y
  set driver clk_trunk_pair[expr {$index / 2}]
  lappend plan clk_tap_port$index  $driver [expr {$x + 2.0}] $y $tap_cell
  lappend plan clk_leaf_port$index $driver [expr {$x + 4.0}] $y $tap_cell
  dict set tap_buffer $name clk_tap_port$index
  dict set leaf_buffer $name clk_leaf_port$index
  incr index
}

# The leg branch is padded with small buffers along the strip, so that its
# taps come as late as the port taps, and then runs north on M7 between the
# SRAM pairs to the middle of the logic band. The last pad is stronger
# because it drives that run.
set pad_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
set driver clk_trunk_root
set pad 0
foreach cell $pad_cells {
  set pad_x [expr {$root_x + ($pad + 1.0) / ([llength $pad_cells] + 1) * ($leg_x - $root_x)}]
  lappend plan clk_trunk_leg_pad$pad $driver $pad_x $strip_middle [[ord::get_db] findMaster $cell]
  set driver clk_trunk_leg_pad$pad
  incr pad
}
lappend plan clk_trunk_leg $driver $leg_x $leg_y $trunk_cell
foreach tap [lsearch -all -inline -not -index 1 $taps port] {
  lassign $tap name kind x y
  set region [string map {u_gate_ ""} [lindex [split $name ./] 0]]
  lappend plan clk_tap_$region  clk_trunk_leg [expr {$x + 2.0}] $y $tap_cell
  lappend plan clk_leaf_$region clk_trunk_leg [expr {$x + 4.0}] $y $tap_cell
  dict set tap_buffer $name clk_tap_$region
  dict set leaf_buffer $name clk_leaf_$region
}

# ---------------------------------------------------------------------------
# Trunk cells and nets
# ---------------------------------------------------------------------------
set clock_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
# Each net takes its driver's name with _out, since a netlist cannot hold a
# cell and a wire of the same name.
foreach {name driver x y master} $plan {
  set inst [odb::dbInst_create $block $master $name]
  fix_at $block $inst [free_site $block $master $x $y]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if {$driver eq "port"} {
    [$inst findITerm A] connect $clock_net
  } else {
    [$inst findITerm A] connect [$block findNet ${driver}_out]
  }
}

# Each gate hangs on its own tap buffer, and every other core_clk sink on
# the nearest leaf buffer, where the tree builder takes over.
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[dict exists $tap_buffer [$inst getName]]} {
    set driver [dict get $tap_buffer [$inst getName]]
  } else {
    lassign [pin_center $block $iterm] sink_x sink_y
    set best 1e30
    foreach tap $taps {
      lassign $tap name kind x y
      set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
      if {$distance < $best} {
        set best $distance
        set driver [dict get $leaf_buffer $name]
      }
    }
  }
  $iterm disconnect
  $iterm connect [$block findNet ${driver}_out]
}

# ---------------------------------------------------------------------------
# Trunk wires
# ---------------------------------------------------------------------------
# The trunk runs on M6 along the strip and M7 up the leg, at twice the
# width and spacing, and its delay is estimated with those layers' values.
source $::env(PNR_COMMANDS)
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach {name driver x y master} $plan {
  if {[string match clk_trunk_* $name]} {
    assign_ndr -ndr clock_trunk -net ${name}_out
    layout_route_layers M6-M7 [get_nets ${name}_out]
  }
}
set_wire_rc -clock -layers {M6 M7}
