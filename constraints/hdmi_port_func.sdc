# ===========================================================================
# hdmi_port_func.sdc
# Functional mode constraints of the port partition
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 941   [get_ports core_clk]
create_clock -name rx_clk   -period 3333  [get_ports rx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Test mode off: every reset goes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Scan idle: every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Interfaces and margins
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] hdmi_port_ports.sdc]
source [file join [file dirname [info script]] common_margins.sdc]
