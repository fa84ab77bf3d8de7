# ===========================================================================
# post_global_place.tcl
# Partition steps after global placement
# ===========================================================================

set flow_dir [file dirname [file dirname [info script]]]

# Ports that the flow's port buffering left out
source [file join $flow_dir port_buffers.tcl]

# Spare cell groups
source [file join $flow_dir spare_cells.tcl]
