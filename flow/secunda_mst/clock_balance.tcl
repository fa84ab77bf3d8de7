# ===========================================================================
# clock_balance.tcl
# Delay at the taps so every region ends together
# ===========================================================================

# The tree builder grows each region's tree on its own, so the regions end
# at different times. Each region's root is padded with buffers until its
# latest sink is within a step of the latest region's. A partition's sinks
# lie inside it, so its pin counts with the insertion that its view gives.

set block    [ord::get_db_block]
# The pads are SLVT like the trees that they are balanced against. LVT pads
# are 2.2 times faster at FF than at SS, where the trees are 1.4 times, and
# left the padded regions 50 ps early at FF.
set pad_cell BUFx2_ASAP7_75t_SL
set step     8.0

# Insertion inside the partition, from the slowest row of its view's table
proc partition_insertion {lib_file} {
  set text [read [open $lib_file]]
  set start [string first {pin("core_clk")} $text]
  set arc [string first max_clock_tree_path $text $start]
  regexp {values\("([0-9.]+)} [string range $text $arc end] -> value
  return $value
}
set partition_tree [partition_insertion $::env(PARTITION_VIEWS)/hdmi_port_ss.lib]

# A sink behind an odd count of inverters takes its rising edge from the
# clock's falling edge, so the earlier of the two arrivals is the one that
# belongs to the rising clock edge.
proc arrival {pin} {
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# Latest arrival at the sinks that a net feeds, through the region's tree.
proc latest_sink {net partition_tree} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {$master eq "hdmi_port"} {
      set latest [expr {max($latest, [arrival $pin] + $partition_tree)}]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
      set out [get_pins -of_objects $inst -filter "direction == output"]
      set latest [expr {max($latest, [latest_sink [get_full_name [get_nets -of_objects $out]] $partition_tree])}]
    } else {
      set latest [expr {max($latest, [arrival $pin])}]
    }
  }
  return $latest
}

# ---------------------------------------------------------------------------
# Region roots
# ---------------------------------------------------------------------------
# A gated region starts at its gate's clock pin, a leaf tree at its leaf
# buffer's input.
set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set roots $name [list $name/CLK [[[$inst findITerm GCLK] getNet] getName]]
  } elseif {[string match clk_leaf_* $name]} {
    dict set roots $name [list $name/A [[[$inst findITerm Y] getNet] getName]]
  }
}

proc region_latest {roots name partition_tree} {
  lassign [dict get $roots $name] pin net
  latest_sink $net $partition_tree
}

estimate_parasitics -placement
set target 0.0
dict for {name root} $roots {
  set target [expr {max($target, [region_latest $roots $name $partition_tree])}]
}
puts [format "clock balance: latest region ends at %.1f ps" $target]

# ---------------------------------------------------------------------------
# Padding
# ---------------------------------------------------------------------------
set micron [$block getDbUnitsPerMicron]
dict for {name root} $roots {
  lassign $root pin net
  set latest [region_latest $roots $name $partition_tree]
  set count 0
  while {$target - $latest > $step && $count < 48} {
    set iterm [[ord::get_db_block] findITerm $pin]
    set box [[$iterm getInst] getBBox]
    set location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
    set label clk_pad_$count\_[string map {. _} $name]
    unset_dont_touch [get_cells $name]
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin] -location $location \
      -buffer_name $label -net_name ${label}_out
    set_dont_touch [get_cells $name]
    estimate_parasitics -placement
    set latest [region_latest $roots $name $partition_tree]
    incr count
  }
  puts [format "clock balance: %-28s %2d pads, ends at %.1f ps" $name $count $latest]
}

# The pads stay as placed here through the repairs that follow.
set_dont_touch [get_cells clk_pad_*]
