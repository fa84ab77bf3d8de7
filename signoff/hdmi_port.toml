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
