# ===========================================================================
# layout.tcl
# ECO 1 on the routed top of the base release
# ===========================================================================

# ECO 1 was made when the base had no spare cells, so every layer may change,
# and it is replayed so on the base that carries them, whose spares it leaves
# for later fixes. No placed cell is moved or removed: the new gates go into
# free sites beside the registers that they feed, and only the nets whose
# pins change are routed again. Fill cells are taken out for the edit and put
# back after it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_COMMANDS)
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Lookup by RTL name
# ---------------------------------------------------------------------------
# Registers keep their RTL names, with the synthesis suffix after "$_".
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ ""} [$inst getName]]
    dict set registers [regsub {\$_.*$} $name ""] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

# Net of a register's inverted output. Every register here is a scan flop
# or a reset flop with only QN.
proc inverted_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $name has no QN net"
  }
  return $net
}

proc data_input {name} {
  return [[register $name] findITerm D]
}

# An input port's net behind its port buffer
proc port_input {name} {
  set net [[$::block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "eco: port $name has no buffer"
}

# ---------------------------------------------------------------------------
# Editing
# ---------------------------------------------------------------------------
set new_cells {}
set changed_nets [dict create]

# A new gate placed at a register, or at the driver of a net, with its pins
# given as PIN NET pairs and its output on a new net
proc add_gate {name master pins near} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    dict set ::changed_nets $net 1
  }
  set output [odb::dbNet_create $::block ${name}_y]
  dict set ::changed_nets $output 1
  [$inst findITerm Y] connect $output
  if {[dict exists $::registers $near]} {
    set location [[register $near] getLocation]
  } else {
    set location [[[driver $near] getInst] getLocation]
  }
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $output
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$net getName] has no driver"
}

# A copy of a net from a buffer at its driver. The new gates take a reset or
# a port from such a copy, because those nets lie on paths of the base
# layout with little slack, which a long branch to a new gate would slow.
proc tap {net} {
  set name eco1_tap[llength $::new_cells]
  return [add_gate $name BUFx4_ASAP7_75t_L [list A $net] $net]
}

# The register's next state ORed with a hold signal, so that it keeps all
# ones once the hold signal is high
proc hold_at_ones {name hold} {
  set data [data_input $name]
  set next [$data getNet]
  dict set ::changed_nets $next 1
  $data disconnect
  set gate_name eco1_[string map {. _ [ _ ] ""} $name]_hold
  $data connect [add_gate $gate_name OR2x2_ASAP7_75t_L [list A $next B $hold] $name]
}

# Names of a register's bits
proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# A high output means that one of the registers in its group of four is
# zero. A last group of one register gives that register's QN itself.
proc any_zero {prefix names} {
  set groups {}
  set index 0
  foreach {first second third fourth} $names {
    if {$second eq ""} {
      lappend groups [inverted_output $first]
      continue
    }
    set pins [list A [inverted_output $first] B [inverted_output $second] \
                   C [inverted_output $third] D [inverted_output $fourth]]
    lappend groups [add_gate ${prefix}_zero$index OR4x1_ASAP7_75t_L $pins $second]
    incr index
  }
  return $groups
}

# The hold signal of a counter from its groups and its not-reset net, one
# copy for each sixteen bits
proc hold_signal {prefix groups running names} {
  set lows {}
  set index 0
  while {[llength $groups] > 0} {
    set count [expr {[llength $groups] == 3 ? 3 : 2}]
    set group [lrange $groups 0 [expr {$count - 1}]]
    set groups [lrange $groups $count end]
    set master [expr {$count == 3 ? "NOR3x1_ASAP7_75t_L" : "NOR2x1_ASAP7_75t_L"}]
    set pins {}
    foreach pin {A B C} net $group {
      if {$net ne ""} {
        lappend pins $pin $net
      }
    }
    lappend lows [add_gate ${prefix}_low$index $master $pins [lindex $names [expr {4 * $index}]]]
    incr index
  }
  set pins {}
  foreach pin {A B C D E} net [concat $lows [list $running]] {
    if {$net ne ""} {
      lappend pins $pin $net
    }
  }
  set master [dict get {3 AND3x4_ASAP7_75t_L 5 AND5x2_ASAP7_75t_L} [expr {[llength $lows] + 1}]]
  foreach first [lsearch -all $names *] {
    if {$first % 16 == 0} {
      set hold [add_gate ${prefix}_full[expr {$first / 16}] $master $pins [lindex $names [expr {$first + 8}]]]
      foreach name [lrange $names $first [expr {$first + 15}]] {
        hold_at_ones $name $hold
      }
    }
  }
}

# Every new gate reads the net in place now, so that the global router's
# incremental session sees each changed pin.
global_route -start_incremental

# ---------------------------------------------------------------------------
# Words dropped of each rate buffer, 16 bits
# ---------------------------------------------------------------------------
# Hold when all 16 bits are one and the controller's own reset copy is low.
for {set buffer 0} {$buffer < 8} {incr buffer} {
  set names [bits u_rbc$buffer.dropped 0 15]
  set groups [any_zero eco1_rbc${buffer}_dropped $names]
  hold_signal eco1_rbc${buffer}_dropped $groups [tap [inverted_output u_rbc$buffer.local_reset]] $names
}

# ---------------------------------------------------------------------------
# UNDERFLOWS, 32 bits
# ---------------------------------------------------------------------------
# The register block's reset is the copy flop, or the core reset port in
# test mode: not reset = test_mode ? core_rst_n : ~regs_rst_copy.
set names [bits u_core_regs.underflow_count 0 31]
set test_mode [tap [port_input test_mode]]
set test_low [add_gate eco1_underflows_test_low INVx1_ASAP7_75t_L [list A $test_mode] regs_rst_copy]
set running [add_gate eco1_underflows_running AO22x1_ASAP7_75t_L \
  [list A1 $test_mode A2 [tap [port_input core_rst_n]] \
        B1 $test_low B2 [tap [inverted_output regs_rst_copy]]] regs_rst_copy]
hold_signal eco1_underflows [any_zero eco1_underflows $names] $running $names

# ---------------------------------------------------------------------------
# PARITY_ERRORS, 32 bits, clamped sum
# ---------------------------------------------------------------------------
# At most eight errors come in a cycle, so the sum can pass the top only
# from a total whose bits [31:3] are all one. It has passed exactly when the
# next total's bit 3 is then zero.
set names [bits u_packer.parity_errors 0 31]
set groups [any_zero eco1_parity_errors [lrange $names 3 31]]
lappend groups [tap [[data_input [lindex $names 3]] getNet]]
hold_signal eco1_parity_errors $groups [tap [inverted_output u_packer.region_rst]] $names

# ---------------------------------------------------------------------------
# ID of revision 2
# ---------------------------------------------------------------------------
# The node's answer register takes the ID when a local read of address 0
# executes: the frame's last symbol (in a frame, position 4, no start bit
# on ring_in[8]), ring reset low, address 0 and command READ (2). Bit 0 of
# the answer is then cleared and bit 1 set.
set node u_ring_node
set frame_end [add_gate eco1_id_frame_end NOR2x1_ASAP7_75t_L \
  [list A [inverted_output $node.in_frame] B [tap [port_input {ring_in[8]}]]] $node.in_frame]
set position_command [add_gate eco1_id_position_command NOR2x1_ASAP7_75t_L \
  [list A [inverted_output "$node.position\[2\]"] B [inverted_output "$node.frame_command\[1\]"]] \
  "$node.frame_command\[1\]"]
set address_low [add_gate eco1_id_address_low AND5x1_ASAP7_75t_L \
  [list A [inverted_output "$node.frame_address\[0\]"] B [inverted_output "$node.frame_address\[1\]"] \
        C [inverted_output "$node.frame_address\[2\]"] D [inverted_output "$node.frame_address\[3\]"] \
        E [inverted_output "$node.frame_address\[4\]"]] "$node.frame_address\[2\]"]
set address_high [add_gate eco1_id_address_high AND5x1_ASAP7_75t_L \
  [list A [inverted_output "$node.frame_address\[5\]"] B [inverted_output "$node.frame_address\[6\]"] \
        C [inverted_output "$node.frame_address\[7\]"] D [inverted_output "$node.frame_command\[0\]"] \
        E [inverted_output "$node.frame_command\[2\]"]] "$node.frame_address\[6\]"]
set position_low [add_gate eco1_id_position_low AND5x1_ASAP7_75t_L \
  [list A [inverted_output "$node.frame_command\[3\]"] B [inverted_output "$node.position\[0\]"] \
        C [inverted_output "$node.position\[1\]"] D $frame_end E $position_command] "$node.position\[1\]"]

# Not reset = test_mode ? ring_rst_n : stage[1] of the ring reset synchronizer
set stage [add_gate eco1_id_reset_stage INVx1_ASAP7_75t_L \
  [list A [inverted_output "u_ring_reset.stage\[1\]"]] "u_ring_reset.stage\[1\]"]
set test_mode [tap [port_input test_mode]]
set test_low [add_gate eco1_id_test_low INVx1_ASAP7_75t_L [list A $test_mode] "u_ring_reset.stage\[1\]"]
set running [add_gate eco1_id_running AO22x1_ASAP7_75t_L \
  [list A1 $test_mode A2 [tap [port_input ring_rst_n]] B1 $test_low B2 $stage] "u_ring_reset.stage\[1\]"]

set id_read [add_gate eco1_id_read AND4x1_ASAP7_75t_L \
  [list A $address_low B $address_high C $position_low D $running] "$node.result_data\[1\]"]
set id_keep [add_gate eco1_id_keep INVx1_ASAP7_75t_L [list A $id_read] "$node.result_data\[0\]"]

set data [data_input "$node.result_data\[0\]"]
set next [$data getNet]
dict set changed_nets $next 1
$data disconnect
$data connect [add_gate eco1_id_bit0 AND2x2_ASAP7_75t_L [list A $next B $id_keep] "$node.result_data\[0\]"]
set data [data_input "$node.result_data\[1\]"]
set next [$data getNet]
dict set changed_nets $next 1
$data disconnect
$data connect [add_gate eco1_id_bit1 OR2x2_ASAP7_75t_L [list A $next B $id_read] "$node.result_data\[1\]"]

# ---------------------------------------------------------------------------
# Repeaters on long taps
# ---------------------------------------------------------------------------
# A tap's wires go round the held nets, so a load far from its tap can see
# a slew over the limit at SS (358 ps against 320 at 171 um on release 1.3's
# base). Loads more than 150 um from their tap are driven through a second
# buffer halfway between the tap and them.
set reach [expr {150 * $micron}]
foreach inst $new_cells {
  if {![string match eco1_tap* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  set far {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {[$iterm isInputSignal] && abs($load_x - $x) + abs($load_y - $y) > $reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set name [$inst getName]_repeat
  set output [add_gate $name BUFx4_ASAP7_75t_L [list A $net] $net]
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
    $iterm disconnect
    $iterm connect $output
  }
  set count [llength $far]
  [$block findInst $name] setLocation [expr {($x + $sum_x / $count) / 2}] [expr {($y + $sum_y / $count) / 2}]
  puts "eco: repeater $name for [llength $far] loads of [$net getName]"
}

puts "eco: [llength $new_cells] cells added"
puts "eco: [dict size $changed_nets] nets with new or changed pins"

# ---------------------------------------------------------------------------
# Placement of the new cells only
# ---------------------------------------------------------------------------
# Every other cell is locked while the given ones are legalized, and keeps
# its place and status.
proc place_cells {cells} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $cells $inst] < 0} {
      dict set status $inst [list [$inst getPlacementStatus] [$inst getLocation]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved 0
  dict for {inst record} $status {
    lassign $record placement location
    $inst setPlacementStatus $placement
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: the placement of the new cells moved $moved other cells"
  }
}

remove_fillers
place_cells $new_cells
puts "eco: 0 placed cells moved"
check_placement -verbose

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
# The detailed router moves sound wires aside to make way, so every other
# net is held for the route: its wire is set apart and its shapes stand in
# as special wiring, which the router neither moves nor routes. The wires go
# back unchanged after the route.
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

# New cells whose pins the held wires shut in, or that lie under a marker
# that the route leaves, move to other free sites, with blockages over the
# ones that they leave until the route is done, and the route starts again.
proc cells_near {x y} {
  set cells {}
  set margin [expr {$::micron / 2}]
  foreach inst $::new_cells {
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      lappend cells $inst
    }
  }
  return $cells
}

set moved_cells {}
set blockages {}
while {1} {
  set route [layout_route_report $::env(REPORTS_DIR)/5_route_drc.rpt]
  set cells [lmap name [dict get $route shut_in] {$block findInst $name}]
  if {![dict get $route failed]} {
    foreach {x y} [dict get $route markers] {
      lappend cells {*}[cells_near [expr {round($x * $micron)}] [expr {round($y * $micron)}]]
    }
    if {[llength [dict get $route markers]] == 0} {
      break
    }
  }
  set cells [lsort -unique $cells]
  if {[llength $cells] == 0 || [llength $moved_cells] >= 40} {
    error "eco: the route of the changed nets does not close: [dict get $route message]"
  }
  foreach inst $cells {
    if {[lsearch -exact $new_cells $inst] < 0} {
      error "eco: a cell of the base layout has no pin access: [$inst getName]"
    }
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend moved_cells [$inst getName]
  }
  global_route -start_incremental
  place_cells $cells
  global_route -end_incremental
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "eco: [llength $moved_cells] moves of new cells for the route: [lsort -unique $moved_cells]"

dict for {net wire} $held {
  release_net $net $wire
}
set markers [layout_count_markers $::env(REPORTS_DIR)/5_route_check.rpt]
puts "eco: $markers router markers with every net in place"
if {$markers > 0} {
  error "eco: $markers router markers with every net in place"
}

# ---------------------------------------------------------------------------
# Fill, supplies, timing
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins eco1_*/Y] -format end -group_path_count 10
report_checks -path_delay min -through [get_pins eco1_*/Y] -format end -group_path_count 10

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
