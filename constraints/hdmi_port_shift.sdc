# ===========================================================================
# hdmi_port_shift.sdc
# Scan shift mode constraints of the port partition
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# Every chain shifts at 100 MHz, whatever its functional clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk   -period 10000 [get_ports rx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Test mode on: every reset follows its port directly.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Interfaces and margins
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] hdmi_port_ports.sdc]
source [file join [file dirname [info script]] common_margins.sdc]
