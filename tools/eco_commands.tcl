# ===========================================================================
# eco_commands.tcl
# Layout tool's own commands behind the ECO scripts
# ===========================================================================

# Detailed route that tells where it is stuck: a dict of failed (0 or 1),
# message, shut_in (instances with a pin that has no access point) and
# markers (x y of each marker left, in microns). Further arguments go to the
# router, such as its layer range.
proc layout_route_report {drc_report args} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 {*}$args} message]
  set output [utl::teeStringEnd]
  set shut_in {}
  foreach line [regexp -all -inline -line {No access point for [^/ ]+} $output] {
    lappend shut_in [lindex $line end]
  }
  set markers {}
  foreach {line x y} [regexp -all -inline -line {^  [0-9]+ at \( ([0-9.]+) ([0-9.]+) \)} $output] {
    lappend markers $x $y
  }
  return [dict create failed $failed message $message shut_in [lsort -unique $shut_in] markers $markers]
}

# Router markers on the design as it stands, with nothing routed
proc layout_count_markers {drc_report} {
  utl::teeStringBegin
  detailed_route -check_only -output_drc $drc_report
  set output [utl::teeStringEnd]
  if {![regexp {Number of violations = ([0-9]+)} $output -> markers]} {
    error "layout_count_markers: the router's check gave no count"
  }
  return $markers
}
