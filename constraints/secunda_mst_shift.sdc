# ===========================================================================
# secunda_mst_shift.sdc
# Scan shift mode constraints of the top level
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# Every chain shifts at 100 MHz, whatever its functional clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name link_clk -period 10000 [get_ports link_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk$port -period 10000 [get_ports rx_clk$port]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Every flop takes its scan input, every regional gate is open and resets
# follow their ports directly.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Interfaces and margins
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] secunda_mst_ports.sdc]
source [file join [file dirname [info script]] common_margins.sdc]

# ---------------------------------------------------------------------------
# Resets in shift
# ---------------------------------------------------------------------------
# In shift the resets bypass their synchronizers into every register of
# their domain, here and in the partitions, so they are bounded by half a
# shift period rather than by the one core period of func mode.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n ring_rst_n rx_rst_n*}] 5000

# ---------------------------------------------------------------------------
# link_clk: DP transmit PHY in shift
# ---------------------------------------------------------------------------
# The shift budgets of the PHY ports count from the mean clock arrival at
# the registers, not from the clock pin as in func.
set link_edge [at_mean_arrival link_clk]
set_output_delay {*}$link_edge -max 1100 [get_ports {dp_data[*]}]
set_output_delay {*}$link_edge -min 0    [get_ports {dp_data[*]}]
set_input_delay  {*}$link_edge -max 1100 [get_ports dp_ready]
set_input_delay  {*}$link_edge -min 1100 [get_ports dp_ready]

# The SRAMs have a typical view only, so they take twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
