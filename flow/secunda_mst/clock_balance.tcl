# ===========================================================================
# clock_balance.tcl
# Delay at the taps so every region ends together
# ===========================================================================

# The tree builder grows each region's tree on its own, so the regions end
# at different times. Each region's root is padded with buffers until its
# latest sink is within a step of the latest region's.
source [file join [file dirname [info script]] clock_measure.tcl]

set block    [ord::get_db_block]
set micron   [$block getDbUnitsPerMicron]
set step     8.0
set partition_tree [partition_insertion $::env(PARTITION_VIEWS)/hdmi_port_ss.lib]

# The pads are SLVT like the trees that they are balanced against. LVT pads
# are 2.2 times faster at FF than at SS, where the trees are 1.4 times, and
# left the padded regions 50 ps early at FF.
set pad_cell BUFx2_ASAP7_75t_SL

estimate_parasitics -placement
set roots [region_roots $block]
set target 0.0
dict for {name root} $roots {
  set target [expr {max($target, [region_latest $roots $name $partition_tree])}]
}
puts [format "clock balance: latest region ends at %.1f ps" $target]

dict for {name root} $roots {
  lassign $root pin net
  set latest [region_latest $roots $name $partition_tree]
  set count 0
  while {$target - $latest > $step && $count < 48} {
    add_pad $block $name $pin $pad_cell
    estimate_parasitics -placement
    set latest [region_latest $roots $name $partition_tree]
    incr count
  }
  puts [format "clock balance: %-28s %2d pads, ends at %.1f ps" $name $count $latest]
}

# The pads stay as placed here through the repairs that follow.
set_dont_touch [get_cells clk_pad_*]
