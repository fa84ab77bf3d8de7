# ===========================================================================
# route_finish.tcl
# Mend the router's last markers
# ===========================================================================

# The detailed router can end with a marker or two where pins crowd, as it
# did on an M6 pair at a partition's south pins. The markers are mended on
# the routed database first. Where one stays, the nets that it names lose
# their wires and are routed again from their guides, and any marker left
# after that stops the flow here.
source $::env(PNR_COMMANDS)
set left [layout_finish_route]

if {$left > 0} {
  set block [ord::get_db_block]
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
  close $report
  foreach name $nets {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route finish: $left markers left, [llength $nets] nets routed again"
  detailed_route {*}$::all_args
  set left [layout_finish_route]
}

if {$left > 0} {
  utl::error FLW 920 "route finish: $left markers remain after mending"
}
