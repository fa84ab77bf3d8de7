# ===========================================================================
# report_timing.tcl
# Placed timing of one mode at one corner
# ===========================================================================

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_WIRE_RC)
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
puts $report [format "wns %.1f ps" [worst_slack -max]]
puts $report [format "tns %.1f ps" [total_negative_slack -max]]
puts $report [format "hold %.1f ps (ideal clocks)" [worst_slack -min]]

# ---------------------------------------------------------------------------
# By clock
# ---------------------------------------------------------------------------
# A clock's endpoints are the data pins of its registers and the outputs
# timed against it.
puts $report "\nclock       data pins   wns (ps)    tns (ps)   failing"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -data_pins]
  foreach port [all_outputs] {
    if {[llength [get_property $port clocks]] && $name in [lmap c [get_property $port clocks] {get_name $c}]} {
      lappend pins $port
    }
  }
  set worst 1e30
  set total 0.0
  set failing 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%-10s %10d %11.1f %11.1f %9d" $name [llength $pins] $worst $total $failing]
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set slvt 0
set scan 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[string match SDF* $master]} {
    incr scan
  }
  if {[string match ICG* $master]} {
    incr gates
  }
}
puts $report [format "\ncells %d (taps left out)" $cells]
puts $report [format "slvt %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
puts $report [format "scan flops %d, clock gates %d" $scan $gates]

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------
close $report
report_checks -path_delay max -group_path_count 3 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 1 >> $::env(REPORT_FILE)

# Register to register, where the ports' budgets do not set the slack
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_group core_clk -fields {fanout} -digits 1 >> $::env(REPORT_FILE)
