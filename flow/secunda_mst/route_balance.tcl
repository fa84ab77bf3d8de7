# ===========================================================================
# route_balance.tcl
# Region balance again on the routed wires
# ===========================================================================

# The tree is balanced on placement estimates, and routing then moves the
# regions apart again: the first routed top ended its port regions 50 ps
# after the packer's. Each region is measured again on extracted wires.
# Against the packer's region, which has no pads, late regions give up
# pads and early ones get more, by the delay that a pad adds there, and the
# changed nets are routed again.
source [file join [file dirname [info script]] clock_measure.tcl]

set block    [ord::get_db_block]
set pad_cell BUFx2_ASAP7_75t_SL
set partition_tree [partition_insertion $::env(PARTITION_VIEWS)/hdmi_port_ss.lib]

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set roots [region_roots $block]
set target 0.0
dict for {name root} $roots {
  lassign $root pin net
  dict set ends $name [region_latest $roots $name $partition_tree]
  if {[last_pad $block $pin] eq "NULL"} {
    set target [expr {max($target, [dict get $ends $name])}]
  }
}
puts [format "route balance: unpadded regions end by %.1f ps" $target]

global_route -start_incremental
dict for {name root} $roots {
  lassign $root pin net
  set pad [last_pad $block $pin]
  if {$pad eq "NULL"} {
    continue
  }
  set pad_delay [expr {[arrival [get_pins $pin]] - [arrival [get_pins [$pad getName]/A]]}]
  set change [expr {round(([dict get $ends $name] - $target) / $pad_delay)}]
  for {set index 0} {$index < $change && [last_pad $block $pin] ne "NULL"} {incr index} {
    remove_pad $block $pin [last_pad $block $pin]
  }
  for {set index 0} {$index < -$change} {incr index} {
    add_pad $block $name $pin $pad_cell
  }
  puts [format "route balance: %-28s ends at %.1f ps, %+d pads of %.1f ps" \
    $name [dict get $ends $name] [expr {-$change}] $pad_delay]
}
set_dont_touch [get_cells clk_pad_*]
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
dict for {name root} $roots {
  puts [format "route balance: %-28s now ends at %.1f ps" $name [region_latest $roots $name $partition_tree]]
}
