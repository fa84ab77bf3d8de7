# ===========================================================================
# partition_crossings.sdc
# Crossings inside each partition copy, for flat runs
# ===========================================================================

# The top's constraints bound only the crossings that leave a partition. Read
# after the mode's SDC, this adds the copies' own read-pointer and ring bridge
# crossings with the bounds of hdmi_port_ports.sdc. rx_clkN to core_clk is left
# to the top's bound, which also covers the rate report.
foreach port {0 1 2 3 4 5 6 7} {
  foreach {from to} [list core_clk rx_clk$port rx_clk$port ring_clk ring_clk rx_clk$port] {
    set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
    # Crossing: bounded by the faster period.
    set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $bound
    # Crossing: no hold relation between asynchronous clocks.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
