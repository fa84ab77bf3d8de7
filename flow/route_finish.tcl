# ===========================================================================
# route_finish.tcl
# Mend the router's last markers
# ===========================================================================

# The detailed router can end with a marker or two where pins crowd, as it
# did on an M6 pair over a partition's south pins. The markers are mended
# on the routed database, and any that stay stop the flow here.
set left [finish_route]
if {$left > 0} {
  utl::error FLW 920 "route finish: $left markers remain after mending"
}
