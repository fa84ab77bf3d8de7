# ===========================================================================
# secunda_mst.toml
# Sign-off configuration of the top level
# ===========================================================================

include = ["signoff/secunda_mst.limits.toml", "signoff/secunda_mst.bumps.toml"]
design  = "designs/secunda_mst.json"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
[files]
synth = "build/secunda_mst/synth/netlist.v"
def   = "build/secunda_mst/final.def"
gds   = "build/secunda_mst/final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name  = "hdmi_port"
model = ["rtl/port/hdmi_port.sv"]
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
