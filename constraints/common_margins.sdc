# ===========================================================================
# common_margins.sdc
# Derates and clock uncertainty shared by both levels
# ===========================================================================

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Uncertainty
# ---------------------------------------------------------------------------
# Setup takes 3% of each period, rounded up to 0.1 ps, because plain 3% of
# 941 ps and 3333 ps falls just under the limits (28.3 ps and 100 ps).
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set_clock_uncertainty -setup [expr {ceil(0.3 * $period) / 10.0}] $clock
  set_clock_uncertainty -hold  10.0 $clock
}
