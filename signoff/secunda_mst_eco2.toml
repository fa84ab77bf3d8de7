# ===========================================================================
# secunda_mst_eco2.toml
# Sign-off configuration of ECO 2 on the top
# ===========================================================================

# The same limits and bumps as the top, on the copy of the RTL and tests
# with ECO 1's and ECO 2's patches, and on the layout that the metal-only
# ECO script made from revision 2 of release 1.3.
include = ["signoff/secunda_mst.limits.toml", "signoff/secunda_mst.bumps.toml"]
design  = "build/secunda_mst_eco2/design.json"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
[files]
synth = "build/secunda_mst_eco2/synth/netlist.v"
def   = "build/secunda_mst_eco2/final.def"
gds   = "build/secunda_mst_eco2/final.gds"

# ---------------------------------------------------------------------------
# Frozen base and the ECO's own targets
# ---------------------------------------------------------------------------
# Revision 2's routed top is the start. The fix reconnects pins of spares and
# base cells and routes only the nets whose pins change, on M2 and M3 with
# the cells' pins on M1, so every cell, fill and tap stays. Five masks change
# (M1, V1, M2, V2 and M3), and every layer above them is held here.
[frozen]
start  = "build/secunda_mst_eco1/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "ECO 2 is a metal-only fix on revision 2: spares of release 1.3 are joined by new wires on M1 to M3, and no other layer changes"

# The fix adds no cell: its 20 cells are spares of the base.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The outputs of the 18 spare gates are new nets, two of them on the spare
# flops' D pins. 24 nets of the base gain or lose a pin: the 9 tie nets of
# the groups used, the 2 spare flops' outputs, and 13 nets of the base logic
# that the fix reads or splits, 2 of them from ECO 1's gates.
[[goal]]
figure = "nets_rerouted"
max    = 42

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name  = "hdmi_port"
model = ["build/secunda_mst_eco2/src/rtl/port/hdmi_port.sv"]
lef  = "build/hdmi_port/abstract/hdmi_port.lef"
gds  = "build/hdmi_port/final.gds"
lib  = { slow = "build/hdmi_port/abstract/hdmi_port_ss.lib", fast = "build/hdmi_port/abstract/hdmi_port_ff.lib", typical = "build/hdmi_port/abstract/hdmi_port_tt.lib" }

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/secunda_mst_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/secunda_mst_shift.sdc"]

# ---------------------------------------------------------------------------
# Port drivers and loads, scan budgets, shift-mode budgets of the func ports
# ---------------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name     = "hdmi*"
modes    = ["shift"]
input_ns = [1.5, 1.5]

[[timing.port]]
name     = "dp_ready"
modes    = ["shift"]
input_ns = [1.1, 1.1]

[[timing.port]]
name      = "dp_data*"
modes     = ["shift"]
output_ns = [0.0, 1.1]

[[timing.port]]
name     = "ring_in*"
modes    = ["shift"]
input_ns = [5.0, 5.0]

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "port_status*"
modes     = ["shift"]
output_ns = [0.0, 0.47]

# ---------------------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------------------
[[mutants.keep]]
module = "hdmi_port"
reason = "the hardened partition has its own testbench and mutation run at its own level; at the top it stands as placed, unchanged"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Lockup latches on the scan path
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes from one clock region to another, each on the launching flop's clock"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_packer.u_out_fifo.u_fifo.write_gray", "u_packer.u_out_fifo.u_fifo.write_flag",
          "u_packer.u_out_fifo.u_fifo.write_ack", "u_packer.u_out_fifo.u_fifo.read_gray",
          "u_packer.u_out_fifo.u_fifo.read_flag", "u_packer.u_out_fifo.u_fifo.read_ack",
          "u_packer.u_link_side.underflow_toggle", "u_ring_node.br_req", "u_core_bridge.br_ack",
          "u_port*.rate_mark", "u_port*.status_irq", "u_port*.status_locked"]
reason = "two-flop synchronizers: the output FIFO's Gray pointers and handshakes, the underflow toggle, the ring bridge's request and acknowledge, each partition's rate toggle and status"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage"]
reason = "core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["link_rst_n"]
to     = ["u_link_reset.stage"]
reason = "link_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage"]
reason = "ring_clk reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n*", "ring_rst_n"]
to     = ["u_port*.rx_rst_n", "u_port*.ring_rst_n"]
reason = "raw resets passed to each partition, whose own reset synchronizers take them; signed off at the partition's level"

[[crossing]]
scheme = "qualified"
from   = ["u_packer.u_out_fifo.u_fifo.entry"]
reason = "output FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.br_addr", "u_ring_node.br_write", "u_ring_node.br_wdata"]
reason = "ring request held while the bridge's synchronized request is open"

[[crossing]]
scheme = "qualified"
from   = ["u_core_bridge.br_rdata", "u_core_bridge.br_err"]
reason = "bridge answer held while the node's synchronized acknowledge is open"

[[crossing]]
scheme = "qualified"
from   = ["u_port*.rate_symbols", "u_port*.rate_first"]
reason = "rate report held by the partition and sampled behind its synchronized rate toggle"
