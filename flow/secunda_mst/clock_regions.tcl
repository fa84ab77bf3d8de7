# ===========================================================================
# clock_regions.tcl
# Region balance, scan restitch, then the repair behind the tree
# ===========================================================================

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] .. scan_restitch.tcl]
source [file join [file dirname [info script]] .. post_cts.tcl]
