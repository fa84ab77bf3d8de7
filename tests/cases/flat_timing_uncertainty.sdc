# ===========================================================================
# flat_timing_uncertainty.sdc
# Half a core period of setup uncertainty
# ===========================================================================

set_clock_uncertainty -setup 470 [get_clocks core_clk]
