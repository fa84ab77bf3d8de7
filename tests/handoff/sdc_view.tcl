# ===========================================================================
# sdc_view.tcl
# Hand-off constraints of one mode read in the timer
# ===========================================================================

set mode $::env(HANDOFF_MODE)
set out  $::env(HANDOFF_OUT)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------------------
# Hand-off SDC, every message of the reader kept
# ---------------------------------------------------------------------------
set stream [open [file join $out sdc_${mode}_load.txt] w]
sta::redirect_string_begin
set failed [catch {read_sdc $::env(HANDOFF_SDC)} message]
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
if {$failed} {
  exit 1
}
write_sdc -no_timestamp [file join $out sdc_${mode}_handoff.sdc]

# ---------------------------------------------------------------------------
# Clock arrival at every reference pin of either file
# ---------------------------------------------------------------------------
# Each arrival is taken midway between early and late at the clock's rising
# edge, as the sign-off helper measures the mean.
set pairs {}
foreach path [list [file join $out sdc_${mode}_handoff.sdc] $::env(HANDOFF_REFERENCE)] {
  set source [open $path]
  set text [read $source]
  close $source
  foreach {whole clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set pairs "$clock $pin" 1
  }
}
set stream [open [file join $out sdc_${mode}_arrivals.txt] w]
foreach pair [lsort [dict keys $pairs]] {
  lassign $pair clock name
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts $stream "missing $clock $name"
    continue
  }
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    puts $stream "arrival $clock $name [format %.4f [expr {($early + $late) / 2.0}]]"
  } else {
    puts $stream "missing $clock $name"
  }
}
puts $stream "end"
close $stream
