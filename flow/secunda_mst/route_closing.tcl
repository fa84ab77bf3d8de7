# ===========================================================================
# route_closing.tcl
# Balance, repair and mending after detailed routing
# ===========================================================================

source [file join [file dirname [info script]] route_balance.tcl]
source [file join [file dirname [info script]] route_repair.tcl]
source [file join [file dirname [info script]] .. route_finish.tcl]
