# ===========================================================================
# flat_clock_pins_tied.sdc
# Clock pins of the credit counter held low
# ===========================================================================

set_case_analysis 0 [get_pins {u_write.credits*/CLK}]
