# ===========================================================================
# spef_nets.tcl
# Nets of the hand-off netlist and the timer's SPEF read
# ===========================================================================

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

# ---------------------------------------------------------------------------
# Every net with its ports and pins
# ---------------------------------------------------------------------------
set stream [open [file join $::env(HANDOFF_OUT) spef_netlist.txt] w]
set count 0
foreach net [get_nets *] {
  puts $stream "net [get_full_name $net]"
  foreach port [get_ports -quiet -of_objects $net] {
    puts $stream "port [get_full_name $port] [get_property $port direction]"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    puts $stream "pin [get_full_name $pin] [get_property $pin direction]"
  }
  incr count
}
foreach port [get_ports *] {
  puts $stream "top [get_full_name $port] [get_property $port direction]"
}
puts $stream "end $count"
close $stream

# ---------------------------------------------------------------------------
# SPEF in the timer
# ---------------------------------------------------------------------------
# Each line that the reader prints is a finding, and an error stops it.
set stream [open [file join $::env(HANDOFF_OUT) spef_reader.txt] w]
sta::redirect_string_begin
set failed [catch {read_spef $::env(HANDOFF_SPEF)} message]
set said [sta::redirect_string_end]
foreach line [split [string trim $said] "\n"] {
  if {$line ne ""} {
    puts $stream "said $line"
  }
}
if {$failed} {
  puts $stream "error [string map {"\n" " "} $message]"
}
puts $stream "end"
close $stream
