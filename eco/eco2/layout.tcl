# ===========================================================================
# layout.tcl
# ECO 2, metal only, on revision 2's routed top
# ===========================================================================

# Every cell of the fix is a spare of release 1.3's base. The script only
# reconnects pins of placed cells: nothing is added, removed, moved or
# resized, fill and taps included. Only the nets whose pins change are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_COMMANDS)
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_count [llength [$block getInsts]]

# ---------------------------------------------------------------------------
# Lookup
# ---------------------------------------------------------------------------
# Registers keep their RTL names, with the synthesis suffix after "$_".
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$_.*$} [string map {\\ ""} [$inst getName]] ""] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# Driving cell of a net, checked against the kind that the fix expects
proc driver {net kind} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match ${kind}* [[$inst getMaster] getName]]} {
        error "eco: [$net getName] is driven by [[$inst getMaster] getName], not $kind"
      }
      return $inst
    }
  }
  error "eco: [$net getName] has no driver"
}

# Gate of the given kind that a net feeds, and the pin that it enters
proc load_of {net kind} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ${kind}* [[[$iterm getInst] getMaster] getName]]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  error "eco: [$net getName] feeds no $kind"
}

# The net paired with PIN in its OR group of an OA gate (A1 with A2 or A3)
proc or_partner {inst pin} {
  set net [pin_net $inst $pin]
  set group [string index $pin 0]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string index $name 0] eq $group && $name ne $pin && [$iterm getNet] ne $net} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] pairs nothing with $pin"
}

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
# A spare is free while each input is on its group's tie nets, and a gate's
# output is open. The nearest free spare of a kind to the pins that it joins
# is taken.
set changed_nets [dict create]
set cut_nets [dict create]
set used_spares {}

proc tie_net {net} {
  return [regexp {^spare_.*_(hi|lo)$} [$net getName]]
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" || $pin eq "SE" || $pin eq "SI" || $pin eq "QN"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![tie_net $net]} {
      return 0
    }
  }
  return [expr {[lsearch -exact $::used_spares $inst] < 0}]
}

proc location {object} {
  if {[string match *dbNet* $object]} {
    foreach iterm [$object getITerms] {
      if {[$iterm isOutputSignal]} {
        return [[$iterm getInst] getLocation]
      }
    }
    error "eco: [$object getName] has no driver"
  }
  return [$object getLocation]
}

proc nearest_spare {kind unit places} {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    lassign [location $place] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $places]}]
  set y [expr {$sum_y / [llength $places]}]
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match "spare_${unit}_*_${kind}_*" [$inst getName]] || ![is_free $inst]} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {![llength $best]} {
    error "eco: no free spare $kind in unit $unit"
  }
  return [lindex $best 1]
}

# Spares are kept from the repairs by dont_touch, which stays on them.
proc reconnect {inst pin net} {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets $old 1
    dict set ::cut_nets $old 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets $net 1
  $inst setDoNotTouch $touch
}

# A spare gate of a unit joined to the given nets, with its output on a new
# net named after its function. Pins left out stay on their ties, and a tie
# given as "hi" or "lo" is the group's own.
proc use_gate {name kind unit pins {places {}}} {
  set nets {}
  foreach {pin net} $pins {
    if {$net ni {hi lo}} {
      lappend nets $net
    }
  }
  set inst [nearest_spare $kind $unit [concat $nets $places]]
  lappend ::used_spares $inst
  regexp {^(spare_.*_[0-9]+)_} [$inst getName] -> group
  foreach {pin net} $pins {
    if {$net in {hi lo}} {
      set net [$::block findNet ${group}_$net]
    }
    reconnect $inst $pin $net
  }
  set output [odb::dbNet_create $::block eco2_$name]
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  dict set ::changed_nets $output 1
  puts "eco: $name is [$inst getName] at [location $inst]"
  return $output
}

# A spare flop of a unit near the given places, returned so that its D pin
# can be joined once its next state exists. Its clock and scan pins stay.
proc use_flop {name unit places} {
  set inst [nearest_spare flop $unit $places]
  lappend ::used_spares $inst
  dict set ::changed_nets [pin_net $inst QN] 1
  puts "eco: $name is [$inst getName] at [location $inst], clock [[pin_net $inst CLK] getName]"
  return $inst
}

# Layers of the new wires
set bottom_layer M2
set top_layer    M3
set_routing_layers -signal $bottom_layer-$top_layer
global_route -start_incremental

# ---------------------------------------------------------------------------
# Base nets that the fix reads
# ---------------------------------------------------------------------------
# Every net is found from the registers of revision 2. Each one's wires lie
# on M1 to M3, so that none of the upper layers changes: the core reset is
# taken from the short net ahead of its buffer at table_reset, and the write
# data and index bits from their inverters.
set reset [pin_net [driver [pin_net [register u_core_regs.table_reset] D] BUF] A]

set status_write_low [pin_net [register u_core_regs.write_irq_status] QN]
set enable_write_low [pin_net [register u_core_regs.write_irq_enable] QN]
set data_high [pin_net [lindex [load_of [pin_net [register {u_core_regs.write_data[11]}] QN] INV] 0] Y]

proc index_bit {bit} {
  set inverter [lindex [load_of [pin_net [register "u_core_regs.index_control\[$bit\]"] QN] INV] 0]
  return [pin_net $inverter Y]
}

# Active table load: the D net of trigger_done, which is the table switch
# with the packer region out of reset
set table_loaded [pin_net [register u_packer.u_slot_alloc.trigger_done] D]

# ---------------------------------------------------------------------------
# IRQ_STATUS[11] and IRQ_ENABLE[11]
# ---------------------------------------------------------------------------
set status_flop [use_flop irq_status_11 core_regs [list [register u_core_regs.write_irq_status] \
  [register u_packer.u_slot_alloc.trigger_done] [register {u_core_regs.irq_sticky[2]}]]]
set enable_flop [use_flop irq_enable_11 core_regs [list [register u_core_regs.write_irq_enable] \
  [register {u_core_regs.irq_enable[10]}]]]
set status_low [pin_net $status_flop QN]
set enable_low [pin_net $enable_flop QN]

# Status: set by the table load, cleared by a write of 1, both out of reset
set data_low [use_gate write_data_11_low inv core_regs [list A $data_high] [list $status_flop]]
set clear    [use_gate irq_status_11_clear nor2 core_regs [list A $status_write_low B $data_low]]
set hold     [use_gate irq_status_11_hold nor2 core_regs [list A $status_low B $clear]]
set idle     [use_gate irq_status_11_idle nor2 core_regs [list A $table_loaded B $hold]]
set next     [use_gate irq_status_11_next nor2 core_regs [list A $reset B $idle] [list $status_flop]]
reconnect $status_flop D $next

# Enable: the write's bit 11 while written, else its own value, out of reset
set enable_write [use_gate irq_enable_write inv core_regs [list A $enable_write_low]]
set load  [use_gate irq_enable_11_load nor2 core_regs [list A $enable_write_low B $reset]]
set keep  [use_gate irq_enable_11_keep nor2 core_regs [list A $enable_write B $reset]]
set enable_high [use_gate irq_enable_11_high inv core_regs [list A $enable_low]]
set next  [use_gate irq_enable_11_next ao22 core_regs \
  [list A1 $load A2 $data_high B1 $keep B2 $enable_high] [list $enable_flop]]
reconnect $enable_flop D $next

# ---------------------------------------------------------------------------
# irq
# ---------------------------------------------------------------------------
# irq's next state is the inverse of the product of an (status low or enable
# low) factor for each bit, ORed with reset. The factor of bit 11 joins the
# single-input factor of the OA331 in that product.
set irq_inverter [driver [pin_net [register u_core_regs.irq] D] INV]
set irq_buffer   [driver [pin_net $irq_inverter A] BUF]
set irq_sum      [driver [pin_net $irq_buffer A] AO32]
set irq_product  [driver [pin_net $irq_sum A1] OA331]
set factor       [pin_net $irq_product C1]
set factor_low [use_gate irq_factor_low oai21 core_regs [list A1 $status_low A2 $enable_low B $factor]]
set factor_new [use_gate irq_factor inv core_regs [list A $factor_low] [list $irq_product]]
reconnect $irq_product C1 $factor_new

# ---------------------------------------------------------------------------
# Read of bit 11
# ---------------------------------------------------------------------------
# read_control[11] is an AO221 whose C input is the inverse of the counters'
# product. Its inverter takes the product with the status and enable terms
# of bit 11 added. The index 3 decode is the one that bit 10's enable term
# pairs with, ahead of its buffer. Index 2 is decoded from the index bits.
set read_sum [driver [pin_net [register {u_core_regs.read_control[11]}] D] AO221]
set read_inverter [driver [pin_net $read_sum C] INV]
set read_product [pin_net $read_inverter A]

set bit10_terms [driver [pin_net [driver [pin_net [register {u_core_regs.read_control[10]}] D] INV] A] OA211]
set enable_low_10 [pin_net [register {u_core_regs.irq_enable[10]}] QN]
foreach pin {B C} {
  set gate [driver [pin_net $bit10_terms $pin] OA332]
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq $enable_low_10} {
      set not_index_3 [or_partner $gate [[$iterm getMTerm] getName]]
    }
  }
}
if {![info exists not_index_3]} {
  error "eco: bit 10's enable read term has no decode"
}
set not_index_3 [pin_net [driver $not_index_3 BUF] A]

set index_even_low [use_gate read_index_even_low nor2 core_regs [list A [index_bit 0] B [index_bit 2]]]
set not_index_2 [use_gate read_not_index_2 nand2 core_regs [list A $index_even_low B [index_bit 1]]]
set status_term_low [use_gate read_status_11 oai21 core_regs \
  [list A1 $not_index_2 A2 $status_low B $read_product]]
set enable_term [use_gate read_enable_11 nor2 core_regs [list A $not_index_3 B $enable_low]]
set product [use_gate read_product_11 nor2 core_regs [list A $status_term_low B $enable_term] \
  [list $read_inverter]]
reconnect $read_inverter A $product

# ---------------------------------------------------------------------------
# ID of revision 3
# ---------------------------------------------------------------------------
# ECO 1 gave the node's answer register bit 0 through an AND2 that clears it
# on an ID read. Bit 0 is now set on that read instead.
set id_bit0 [$block findInst eco1_id_bit0]
set id_read [pin_net [$block findInst eco1_id_read] Y]
set answer [register {u_ring_node.result_data[0]}]
set next [use_gate id_bit0 ao22 ring [list A1 [pin_net $id_bit0 Y] A2 hi B1 $id_read B2 hi] [list $answer]]
reconnect $answer D $next

puts "eco: [llength $used_spares] spares used: [lsort [lmap inst $used_spares {$inst getName}]]"
puts "eco: [dict size $changed_nets] nets with new or changed pins"
if {[llength [$block getInsts]] != $cell_count} {
  error "eco: the cell count changed"
}

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
# A net that lost a pin loses its old wire, which still reaches that pin. A
# net that only gained pins keeps its wire, and the router adds the branch.
# Every other net is held for the route as special wiring, which the router
# neither moves nor routes, and goes back unchanged after the route. New
# wires stay on M2 and M3 so that the fix changes as few masks as it can.
proc wire_shapes {nets} {
  set shapes_by_layer [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        dict lappend shapes_by_layer [[$shape getTechLayer] getName] \
          [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      foreach via_box [$via getBoxes] {
        dict lappend shapes_by_layer [[$via_box getTechLayer] getName] \
          [list [$net getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
      }
    }
  }
  return $shapes_by_layer
}

set before [wire_shapes [dict keys $changed_nets]]
dict for {net value} $cut_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $cut_nets] nets lost a pin and are routed anew,\
  [expr {[dict size $changed_nets] - [dict size $cut_nets]}] only gained one"
global_route -end_incremental

proc hold_net {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set box [$via getBBox]
    odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
      [expr {[$shape yMin] - [$box yMin]}] NONE
  }
  $wire detach
  $net setSpecial
  return $wire
}

proc release_net {net wire} {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}

set held [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets $net] && [$net getWire] ne "NULL"} {
    dict set held $net [hold_net $net]
  }
}
puts "eco: [dict size $held] nets held for the route"

set route [layout_route_report $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
if {[dict get $route failed] || [llength [dict get $route markers]] > 0} {
  error "eco: the route of the changed nets does not close: [dict get $route message]\
    [llength [dict get $route markers]] markers, shut in: [dict get $route shut_in]"
}

dict for {net wire} $held {
  release_net $net $wire
}
set markers [layout_count_markers $::env(REPORTS_DIR)/5_route_check.rpt]
puts "eco: $markers router markers with every net in place"
if {$markers > 0} {
  error "eco: $markers router markers with every net in place"
}

# ---------------------------------------------------------------------------
# Layers and timing
# ---------------------------------------------------------------------------
set after [wire_shapes [dict keys $changed_nets]]
set changed_layers {}
foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set old [expr {[dict exists $before $layer] ? [lsort [dict get $before $layer]] : {}}]
  set new [expr {[dict exists $after $layer] ? [lsort [dict get $after $layer]] : {}}]
  if {$old ne $new} {
    lappend changed_layers $layer
    set nets [lsort -unique [lmap shape [concat $old $new] {lindex $shape 0}]]
    set differing {}
    foreach net $nets {
      if {[lsearch -all -inline -index 0 $old $net] ne [lsearch -all -inline -index 0 $new $net]} {
        lappend differing $net
      }
    }
    puts "eco: $layer changes on [llength $differing] nets: $differing"
  }
}
puts "eco: the wires of the changed nets differ on [lsort $changed_layers]"

check_placement -verbose
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_nets eco2_*] -format end -group_path_count 10
report_checks -path_delay min -through [get_nets eco2_*] -format end -group_path_count 10

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
