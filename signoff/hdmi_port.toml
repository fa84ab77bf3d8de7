# ===========================================================================
# hdmi_port.toml
# Sign-off configuration of the port partition
# ===========================================================================

include = "signoff/hdmi_port.limits.toml"
design  = "designs/hdmi_port.json"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
[files]
synth = "build/hdmi_port/synth/netlist.v"
def   = "build/hdmi_port/final.def"
gds   = "build/hdmi_port/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hdmi_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hdmi_port_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets, derived from the top's in the plan's constraint notes
# ---------------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name     = "hdmi_data*"
input_ns = [1.15, 1.6]

[[timing.port]]
name     = "rb_credit"
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "core_rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "rb_wr_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name     = "ring_in*"
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "ring_out*"
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_in*"
input_pct = [0.0, 30.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 30.0]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray", "u_fifo.write_flag", "u_fifo.write_ack", "u_fifo.read_gray", "u_fifo.read_flag",
          "u_fifo.read_ack", "u_node.br_req", "u_bridge.br_ack", "u_rx.locked", "u_rx.heartbeat"]
reason = "two-flop synchronizers: the crossing FIFO's Gray pointers and handshakes, the ring bridge's request and acknowledge, lock status and the rx_clk heartbeat"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["u_rx_reset.stage"]
reason = "rx_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage"]
reason = "ring_clk reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.entry"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_node.br_addr", "u_node.br_write", "u_node.br_wdata"]
reason = "ring request held while the bridge's synchronized request is open"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.br_rdata", "u_bridge.br_err"]
reason = "bridge answer held while the node's synchronized acknowledge is open"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n"]
reason = "reset assertion: the synchronizer clears at once so that a reset works with its clock stopped, and the registers behind it take the reset at their next edge; one left unsettled by that edge is reset again a cycle later, since the reset holds for two cycles after release"
