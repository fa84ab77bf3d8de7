# ===========================================================================
# secunda_mst_ports.sdc
# Port budgets and crossings of the top level
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
# Every pin faces a neighbouring block: a BUFx4 output drives each input,
# clocks included, and each output sees 4 fF of input pins and short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------------------
# rx_clk0..7: HDMI PHYs
# ---------------------------------------------------------------------------
foreach port {0 1 2 3 4 5 6 7} {
  set_input_delay -clock rx_clk$port -max 1500 [get_ports "hdmi${port}_data\[*\]"]
  set_input_delay -clock rx_clk$port -min 1500 [get_ports "hdmi${port}_data\[*\]"]
}

# ---------------------------------------------------------------------------
# link_clk: DP transmit PHY
# ---------------------------------------------------------------------------
set_output_delay -clock link_clk -max 1100 [get_ports {dp_data[*]}]
set_output_delay -clock link_clk -min 0    [get_ports {dp_data[*]}]
set_input_delay  -clock link_clk -max 1100 [get_ports dp_ready]
set_input_delay  -clock link_clk -min 1100 [get_ports dp_ready]

# ---------------------------------------------------------------------------
# ring_clk: register ring
# ---------------------------------------------------------------------------
set ring_edge [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_edge -max 5000 [get_ports {ring_in[*]}]
set_input_delay  {*}$ring_edge -min 5000 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_edge -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_edge -min 0    [get_ports {ring_out[*]}]

# ---------------------------------------------------------------------------
# core_clk: interrupt and port status
# ---------------------------------------------------------------------------
set core_edge [at_mean_arrival core_clk]
set_output_delay {*}$core_edge -max 470 [get_ports {irq port_status[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {irq port_status[*]}]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock link_clk 0 [get_ports link_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
foreach port {0 1 2 3 4 5 6 7} {
  set_input_delay -clock rx_clk$port 0 [get_ports rx_rst_n$port]
}

# Asynchronous inputs: no hold relation to any clock exists.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n ring_rst_n rx_rst_n*}]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# The top node's bridge, the output FIFO and the link underflow toggle are
# bounded by the faster period, so a Gray pointer or a held word settles
# before the synchronized flag that qualifies it.
foreach {from to} {ring_clk core_clk core_clk ring_clk core_clk link_clk link_clk core_clk} {
  set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
  # Crossing: held data and Gray pointers, bounded by the faster period.
  set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $bound
  # Crossing: no hold relation between asynchronous clocks.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# The rate report leaves each partition from rx_clk and is sampled behind
# the rate_mark synchronizer. The partition's arc already holds its own
# rx_clk insertion (at most 350 ps), so the bound is one core period past it.
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk*] -to [get_clocks core_clk] 1291
# Crossing: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks rx_clk*] -to [get_clocks core_clk]

# status_locked and status_irq are single levels into two-flop synchronizers,
# with nothing qualified by them. The partition spends up to 2 ns of ring_clk
# on them, so they get 3 ns in place of the bridge's bound.
set_max_delay -ignore_clock_latency -through [get_pins {u_port*/status_locked u_port*/status_irq}] -to [get_clocks core_clk] 3000

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# Chains 4N and 4N+1 belong to u_portN's rx_clk, 4N+2 to its core_clk and
# 4N+3 to ring_clk. The top's own chains are 32 to 35 on core_clk, 36 on
# link_clk and 37 on ring_clk. Each port gets 30% of its clock's period.
set chain_clocks {}
foreach port {0 1 2 3 4 5 6 7} {
  lappend chain_clocks rx_clk$port rx_clk$port core_clk ring_clk
}
lappend chain_clocks core_clk core_clk core_clk core_clk link_clk ring_clk

set index 0
foreach clock $chain_clocks {
  set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
  set edge [at_mean_arrival $clock]
  set_input_delay  {*}$edge -max $budget [get_ports "scan_in\[$index\]"]
  set_input_delay  {*}$edge -min 0       [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$edge -min 0       [get_ports "scan_out\[$index\]"]
  incr index
}
