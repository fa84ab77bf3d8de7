# ===========================================================================
# secunda_mst_func.sdc
# Functional mode constraints of the top level
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 941   [get_ports core_clk]
create_clock -name link_clk -period 2469  [get_ports link_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk$port -period 3333 [get_ports rx_clk$port]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan is idle, every regional gate follows its enable flop and every reset
# goes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Interfaces and margins
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] secunda_mst_ports.sdc]
source [file join [file dirname [info script]] common_margins.sdc]

# Each reset port only clears its reset synchronizers here and in the
# partitions. One core period keeps the release close to the pin.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n ring_rst_n rx_rst_n*}] 941

# The SRAMs have a typical view only, so they take twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
