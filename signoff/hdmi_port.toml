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
to     = ["u_rx_reset.stage", "u_regs.u_sync_rx.meta"]
reason = "rx_clk reset synchronizer, and the two-flop synchronizer that takes the rx reset into ring_clk"

[[crossing]]
scheme = "reset"
from   = ["u_rx_reset.stage"]
to     = ["u_regs.u_sync_rx.meta"]
reason = "rx reset taken into ring_clk through two flops to mask the lock and heartbeat, whose flops keep their value through an rx reset while rx_clk is stopped"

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
to     = ["u_bridge.access", "u_bridge.read_wait", "u_bridge.settle", "u_fifo.write_flag",
          "u_rx.g_align[0].u_align.hit_run", "u_rx.g_align[0].u_align.lock_state",
          "u_rx.g_align[0].u_align.locked", "u_rx.g_align[0].u_align.miss_count",
          "u_rx.g_align[0].u_align.offset", "u_rx.g_align[0].u_align.previous",
          "u_rx.g_align[0].u_align.stray_count", "u_rx.g_align[1].u_align.hit_run",
          "u_rx.g_align[1].u_align.lock_state", "u_rx.g_align[1].u_align.locked",
          "u_rx.g_align[1].u_align.miss_count", "u_rx.g_align[1].u_align.offset",
          "u_rx.g_align[1].u_align.previous", "u_rx.g_align[1].u_align.stray_count",
          "u_rx.g_align[2].u_align.hit_run", "u_rx.g_align[2].u_align.lock_state",
          "u_rx.g_align[2].u_align.locked", "u_rx.g_align[2].u_align.miss_count",
          "u_rx.g_align[2].u_align.offset", "u_rx.g_align[2].u_align.previous",
          "u_rx.g_align[2].u_align.stray_count", "u_rx.g_descramble[0].u_descramble.lfsr",
          "u_rx.g_descramble[1].u_descramble.lfsr", "u_rx.g_descramble[2].u_descramble.lfsr",
          "u_rx.hdmi_data_q", "u_rx.heartbeat", "u_rx.heartbeat_count", "u_rx.locked", "u_rx.stream_control",
          "u_rx.stream_first", "u_rx.stream_island", "u_rx.stream_packet", "u_rx.stream_pixel",
          "u_rx.stream_valid", "u_rx.u_deskew.age", "u_rx.u_deskew.collecting", "u_rx.u_deskew.delay",
          "u_rx.u_deskew.history_valid", "u_rx.u_deskew.position", "u_rx.u_deskew.run", "u_rx.u_deskew.seen",
          "u_rx.u_deskew.valid_out", "u_rx.u_entry.dropping", "u_rx.u_entry.hold_frame_start",
          "u_rx.u_entry.hold_line_start", "u_rx.u_entry.hold_pixel", "u_rx.u_entry.hold_valid",
          "u_rx.u_entry.overflows", "u_rx.u_packet.complete_q", "u_rx.u_packet.corrected_count",
          "u_rx.u_packet.corrected_sum", "u_rx.u_packet.failed_count", "u_rx.u_packet.failed_sum",
          "u_rx.u_packet.header_parity", "u_rx.u_packet.index", "u_rx.u_packet.packet_count",
          "u_rx.u_packet.store", "u_rx.u_packet.sub_parity", "u_rx.u_period.char_control",
          "u_rx.u_period.char_first", "u_rx.u_period.char_island", "u_rx.u_period.char_packet",
          "u_rx.u_period.char_pixel", "u_rx.u_period.char_reseed", "u_rx.u_period.char_valid",
          "u_rx.u_period.first_pending", "u_rx.u_period.island_preamble", "u_rx.u_period.mode",
          "u_rx.u_period.run", "u_rx.u_period.video_preamble", "u_rx.u_regs.packet_type",
          "u_rx.u_regs.scramble_enable", "u_rx.u_timing.active_count", "u_rx.u_timing.char_count",
          "u_rx.u_timing.frame_first", "u_rx.u_timing.frame_seen", "u_rx.u_timing.h_active",
          "u_rx.u_timing.h_total", "u_rx.u_timing.hsync", "u_rx.u_timing.in_line", "u_rx.u_timing.line_count",
          "u_rx.u_timing.line_seen", "u_rx.u_timing.pixel_count", "u_rx.u_timing.rate_first",
          "u_rx.u_timing.rate_mark", "u_rx.u_timing.rate_symbols", "u_rx.u_timing.v_active",
          "u_rx.u_timing.v_total", "u_rx.u_timing.vsync"]
reason = "reset assertion into rx_clk registers that the reset clears. Each is cleared at the first rx_clk edge of the reset and held cleared while it lasts, and one left unsettled by that edge is cleared at the next. Besides the FIFO write flag, only the lock and heartbeat are read in another domain, and the ring side masks them with the synchronized rx reset, so a value kept while rx_clk is stopped is not used"
