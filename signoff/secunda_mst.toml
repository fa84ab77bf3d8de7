# ===========================================================================
# secunda_mst.toml
# Sign-off configuration of the top level
# ===========================================================================

include = "signoff/secunda_mst.limits.toml"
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
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
