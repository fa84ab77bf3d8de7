# ===========================================================================
# post_cts.tcl
# Constraints read again behind the tree, then timing repair
# ===========================================================================

# Port budgets count from the mean clock arrival at the registers, which
# the constraints read only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The scan enable is left free here, so that the shift paths between
# neighbouring flops get their hold repair along with the functional ones.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

repair_timing_helper
detailed_placement
check_placement
