# ===========================================================================
# clock_measure.tcl
# Region roots and their latest sinks
# ===========================================================================

# Insertion inside the partition, from the slowest row of its view's table
proc partition_insertion {lib_file} {
  set text [read [open $lib_file]]
  set start [string first {pin("core_clk")} $text]
  set arc [string first max_clock_tree_path $text $start]
  regexp {values\("([0-9.]+)} [string range $text $arc end] -> value
  return $value
}

# A sink behind an odd count of inverters takes its rising edge from the
# clock's falling edge, so the earlier of the two arrivals is the one that
# belongs to the rising clock edge.
proc arrival {pin} {
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# Latest arrival at the sinks that a net feeds, through the region's tree.
# A partition's sinks lie inside it, so its pin counts with its insertion.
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

# A gated region starts at its gate's clock pin, a leaf tree at its leaf
# buffer's input; each root is given with the net below it.
proc region_roots {block} {
  set roots {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set roots $name [list $name/CLK [[[$inst findITerm GCLK] getNet] getName]]
    } elseif {[string match clk_leaf_* $name] && [$inst findITerm Y] ne "NULL"} {
      dict set roots $name [list $name/A [[[$inst findITerm Y] getNet] getName]]
    }
  }
  return $roots
}

proc region_latest {roots name partition_tree} {
  lassign [dict get $roots $name] pin net
  latest_sink $net $partition_tree
}

# Pad that drives a root pin directly, or NULL
proc last_pad {block pin} {
  set iterm [$block findITerm $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match clk_pad_* [[$other getInst] getName]]} {
      return [$other getInst]
    }
  }
  return NULL
}

# One more pad in front of a root pin, next to the root's cell
proc add_pad {block name pin pad_cell} {
  set micron [$block getDbUnitsPerMicron]
  set box [[[$block findITerm $pin] getInst] getBBox]
  set location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
  set label clk_pad_[string map {. _} $name]
  unset_dont_touch [get_cells $name]
  insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin] -location $location \
    -buffer_name $label -net_name ${label}_out
  set_dont_touch [get_cells $name]
}

# The pad in front of a root pin taken out, the root joined to its input
proc remove_pad {block pin pad} {
  set root [$block findITerm $pin]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  [$root getInst] setDoNotTouch 0
  $pad setDoNotTouch 0
  $root disconnect
  $root connect $input
  [$root getInst] setDoNotTouch 1
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}
