# ===========================================================================
# hdmi_port_ports.sdc
# Port budgets and crossings of the port partition
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------------------
# rx_clk: HDMI PHY
# ---------------------------------------------------------------------------
set rx_edge [at_mean_arrival rx_clk]
set_input_delay {*}$rx_edge -max 1600 [get_ports {hdmi_data[*]}]
set_input_delay {*}$rx_edge -min 1150 [get_ports {hdmi_data[*]}]

# ---------------------------------------------------------------------------
# rx_clk: rate report to the top
# ---------------------------------------------------------------------------
set_output_delay {*}$rx_edge 0 [get_ports {rate_mark rate_first rate_symbols[*]}]

# Crossing into core_clk at the top: the toggle is synchronized there and
# rate_first and rate_symbols are sampled behind it, so only their spread
# matters. 500 ps here leaves the top's strip the rest of one core period.
set_max_delay -ignore_clock_latency -to [get_ports {rate_mark rate_first rate_symbols[*]}] 500
# Crossing: no hold relation to core_clk exists.
set_false_path -hold -to [get_ports {rate_mark rate_first rate_symbols[*]}]

# ---------------------------------------------------------------------------
# core_clk: write port and region reset
# ---------------------------------------------------------------------------
set core_edge [at_mean_arrival core_clk]
set_output_delay {*}$core_edge -max 400 [get_ports {rb_wr_valid rb_wr_data[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {rb_wr_valid rb_wr_data[*]}]
set_input_delay  {*}$core_edge -max 400 [get_ports {rb_credit core_rst_n}]
set_input_delay  {*}$core_edge -min 0   [get_ports {rb_credit core_rst_n}]

# ---------------------------------------------------------------------------
# ring_clk: register ring
# ---------------------------------------------------------------------------
set ring_edge [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_edge -max 5000 [get_ports {ring_in[*]}]
set_input_delay  {*}$ring_edge -min 0    [get_ports {ring_in[*]}]
set_output_delay {*}$ring_edge -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_edge -min 0    [get_ports {ring_out[*]}]

# ---------------------------------------------------------------------------
# ring_clk: status to the top
# ---------------------------------------------------------------------------
set_output_delay {*}$ring_edge 0 [get_ports {status_locked status_irq}]

# Crossing into core_clk through the top's synchronizers. status_locked is
# also read by the top node in ring_clk, which 2 ns leaves 8 ns for.
set_max_delay -ignore_clock_latency -to [get_ports {status_locked status_irq}] 2000
# Crossing: no hold relation to core_clk exists.
set_false_path -hold -to [get_ports {status_locked status_irq}]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
set_input_delay {*}$rx_edge   0 [get_ports rx_rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]

# rx_rst_n and ring_rst_n come from outside pins and only clear their reset
# synchronizers. The bound keeps a release within a third of a ring cycle.
set_max_delay -ignore_clock_latency -from [get_ports {rx_rst_n ring_rst_n}] 1000
# Asynchronous inputs: no hold relation to any clock exists.
set_false_path -hold -from [get_ports {rx_rst_n ring_rst_n}]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# Chains 0 and 1 shift on rx_clk, chain 2 on core_clk and chain 3 on ring_clk.
foreach {index clock} {0 rx_clk 1 rx_clk 2 core_clk 3 ring_clk} {
  set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
  set edge [at_mean_arrival $clock]
  set_input_delay  {*}$edge -max $budget [get_ports "scan_in\[$index\]"]
  set_input_delay  {*}$edge -min 0       [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$edge -min 0       [get_ports "scan_out\[$index\]"]
}

# ---------------------------------------------------------------------------
# Crossings inside the partition
# ---------------------------------------------------------------------------
# rx_clk and core_clk meet only at the crossing FIFO (Gray pointers and its
# entries, which the pointers qualify), rx_clk and ring_clk only at the
# bridge and the lock and clock-monitor synchronizers.
foreach {from to} {rx_clk core_clk core_clk rx_clk rx_clk ring_clk ring_clk rx_clk} {
  set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
  # Crossing: bounded by the faster period so a Gray pointer or held word
  # settles before the synchronized flag that qualifies it.
  set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $bound
  # Crossing: no hold relation between asynchronous clocks.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
