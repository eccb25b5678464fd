# ==============================================================
# tsa.toml   sign-off configuration of the tsa block
# ==============================================================

include = ["signoff/tsa.limits.toml", "signoff/tsa_power.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ==============================================================
# Modes
# ==============================================================

[[mode]]
name = "FUNC_HI"
sdc  = ["constraints/tsa_func_hi.sdc"]

[[mode]]
name = "FUNC_LO"
sdc  = ["constraints/tsa_func_lo.sdc"]

[[mode]]
name = "SHIFT"
sdc  = ["constraints/tsa_shift.sdc"]

# ==============================================================
# Macros
# ==============================================================

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ==============================================================
# Scan
# ==============================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after placement"

# ==============================================================
# Testbench runs after the twelve of design.json
# ==============================================================

[[extra_bench]]
top       = "tsa_tb"
files     = ["tb/tsa_tb_pkg.sv", "tb/tsa_tb.sv"]
plusargs  = ["+test=held_deadlines"]
timescale = "1ns/1ps"

# ==============================================================
# Coverage exclusions
# ==============================================================

[[coverage.exclude]]
module = "tsa_reissue"
text   = ["(record_length_q == 11'd0) ? SEND_END : SEND_READ"]
reason = "only records of packets that passed the length check are delivered, and their length is at least the 54 bytes of their headers"

[[coverage.exclude]]
module = "tsa_regs_core"
text   = ["if (qp_read_valid) begin"]
reason = "STATE_READ is entered in the cycle after the QP table takes the read, and qp_read_valid is the registered copy of that take, so it is high in the first STATE_READ cycle and the wait arm is never taken"

# ==============================================================
# Structure
# ==============================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the APB completer takes every access alike, so the protection type is not read"

# ==============================================================
# Crossings
# ==============================================================

# The first entry that matches takes a crossing, so the scan output
# comes ahead of the registers whose chains end there.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
reason = "scan_out carries the last register of each chain, which is read only in SHIFT, where every scanned register shifts on scan_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clocks.u_gfm_lo_enable.u_stage2", "u_clocks.u_gfm_lo_grant.u_cell", "u_clocks.u_gfm_switching.u_cell",
          "u_clocks.u_lo_active_sync.g_bit[0].u_stage2", "u_emu_bridge.rx_pop_gray", "u_emu_bridge.rx_reader_free",
          "u_emu_bridge.rx_reader_ready_q", "u_emu_bridge.rx_write_gray", "u_emu_bridge.tx_announce_gray",
          "u_emu_bridge.tx_commit_gray", "u_emu_bridge.tx_end_gray", "u_emu_bridge.tx_reader_free",
          "u_emu_bridge.tx_reader_ready_q", "u_emu_bridge.tx_write_gray", "u_regs.clock_select", "u_regs.request",
          "u_regs.u_core.acknowledge"]
reason = "Gray pointers and counts of the bridge FIFOs, the APB request and acknowledge toggles, the clock select and the glitch-free mux's enables, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_emu_n"]
to     = ["u_resets.u_link_reset.u_stage1", "u_resets.u_link_reset.u_stage2",
          "u_resets.u_link_reset_core.u_stage1", "u_resets.u_link_reset_core.u_stage2"]
reason = "link reset, released through a synchronizer in clk_emu and one in the core clock"

[[crossing]]
scheme = "reset"
from   = ["rst_ft_n"]
to     = ["u_resets.u_ft_reset.u_stage1", "u_resets.u_ft_reset.u_stage2"]
reason = "feedthrough reset, released through its clk_hi synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_resets.u_core_reset.u_stage1", "u_resets.u_core_reset.u_stage2"]
reason = "core reset, released through its core clock synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_clocks.u_gfm_hi_reset.u_stage1", "u_clocks.u_gfm_hi_reset.u_stage2", "u_clocks.u_gfm_lo_reset.u_stage1",
          "u_clocks.u_gfm_lo_reset.u_stage2", "u_resets.u_apb_reset.u_stage1", "u_resets.u_apb_reset.u_stage2"]
reason = "APB reset, released through synchronizers in pclk and in each source of the glitch-free mux"

[[crossing]]
scheme = "synchroniser"
from   = ["u_resets.u_core_reset.u_stage2", "u_resets.u_link_reset.u_stage2"]
to     = ["u_resets.u_status_sync.g_bit[0].u_stage1", "u_resets.u_status_sync.g_bit[1].u_stage1"]
reason = "the core and link resets as their domains see them, each into a two-stage pclk synchronizer for STATUS"

[[crossing]]
scheme = "synchroniser"
from   = ["u_resets.u_core_reset.u_stage2"]
to     = ["u_emu_bridge.u_rx_reader_sync.g_bit[0].u_stage1"]
reason = "core reset into a two-stage clk_link synchronizer, so that the receive writer holds while the core side restarts"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_emu_bridge.rx_writer_busy_q", "u_resets.u_link_reset.u_stage2", "u_resets.u_link_reset_late.g_bit[0].u_stage2"]
to       = ["u_emu_bridge.u_rx_writer_sync.g_bit[1].u_stage1", "u_emu_bridge.u_rx_writer_sync.g_bit[0].u_stage1"]
gated_by = ["u_resets.u_link_reset.u_stage2", "u_resets.u_link_reset_late.g_bit[0].u_stage2", "u_emu_bridge.rx_writer_busy_q"]
reason   = "receive writer busy, the OR of the link reset, its two-flop copy and the busy flag, all in clk_link, and the writer's acknowledge, rx_reader_free gated off by the link reset, each into a two-stage clk_core synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_emu_bridge.tx_writer_busy_q", "u_resets.u_link_reset_core.u_stage2", "u_resets.u_link_reset_core_late.g_bit[0].u_stage2"]
to       = ["u_emu_bridge.u_tx_writer_sync.g_bit[1].u_stage1", "u_emu_bridge.u_tx_writer_sync.g_bit[0].u_stage1"]
gated_by = ["u_resets.u_link_reset_core.u_stage2", "u_resets.u_link_reset_core_late.g_bit[0].u_stage2", "u_emu_bridge.tx_writer_busy_q"]
reason   = "transmit writer busy, the OR of the core-side link reset, its two-flop copy and both busy flags, all in clk_core, and the writer's acknowledge, tx_reader_free gated off by the core-side link reset, each into a two-stage clk_link synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_resets.u_link_reset.u_stage2", "u_resets.u_link_reset_core.u_stage2"]
to     = ["u_emu_bridge.u_tx_reader_sync.g_bit[0].u_stage1", "u_emu_bridge.u_rx_reader_sync.g_bit[1].u_stage1"]
reason = "the link reset of the reader's side, which gates the reader's ready flag off ahead of its two-stage synchronizer into the writer's clock"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_emu_bridge.rx_reader_ready_q", "u_emu_bridge.tx_reader_ready_q", "u_emu_bridge.rx_reader_free",
            "u_emu_bridge.tx_reader_free"]
gated_by = ["u_resets.u_link_reset_core.u_stage2", "u_resets.u_link_reset.u_stage2"]
reason   = "the readers' ready and free flags, gated off by the link reset of their own side, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_address", "u_regs.request_data", "u_regs.request_strobe", "u_regs.request_write",
          "u_regs.qp_index", "u_regs.qp_data"]
reason = "APB request fields, held from the request toggle until its acknowledge returns; the core takes them when its synchronized copy of the toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core.response_data", "u_regs.u_core.response_error", "u_regs.u_core.qp_command_record"]
reason = "core responses, held from before the acknowledge toggle; the APB side takes them when its synchronized copy of the toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_emu_bridge.rx_flush", "u_emu_bridge.rx_rollback"]
reason = "receive FIFO restart point, written only while the link reset holds the core side of the FIFO in reset, and read after the core's synchronized copy of that reset is released"
