# ===========================================================================
# port_buffers.tcl
# Buffer on each input port that meets logic
# ===========================================================================

# Port buffering leaves out the ports whose outside the constraints give,
# the reset ports among them, and synthesis can fold a reset port into a
# complex gate. Each such input port gets one buffer after it, so that no
# port meets logic directly. Ports that drive only registers, buffers or
# inverters, and clock ports, are left as they are.
set block [ord::get_db_block]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [lsearch -exact $clock_ports $name] >= 0} {
    continue
  }

  set logic_loads 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![string match {BUF*} [$master getName]] \
          && ![string match {INV*} [$master getName]]} {
      incr logic_loads
    }
  }
  if {$logic_loads == 0} {
    continue
  }

  # Held, so that later repairs move no load back onto the port
  set buffer [insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${name}_port_buffer \
                -net_name ${name}_port]
  $net setDoNotTouch 1
  $buffer setDoNotTouch 1
  puts "port buffers: $name meets $logic_loads logic pins, buffered"
  incr buffered
}
puts "port buffers: $buffered ports buffered"
