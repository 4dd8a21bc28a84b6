# ----------------------------------------------------------------------------
# comb_rp.common.toml : partition settings of every release
# ----------------------------------------------------------------------------
# ============================================================================
# Macros
# ============================================================================
# The partition holds no memory; its bench stands in the top, which does.
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out to 0"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "lane*_rst_n"]
reason = "reset pins asserted asynchronously, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "lane*_rst_n"]
reason = "in shift mode the reset synchronizers are bypassed and the pin drives the reset directly; the pin is held during shift"

[[crossing]]
scheme = "reset"
from   = ["g_lane_clock[*].u_reset.stage2"]
reason = "a lane's synchronized reset enters the core clock through the buffer's own two-flop reset synchronizer, so the buffer resets as one unit"

[[crossing]]
scheme   = "synchroniser"
from     = ["*write_gray*", "*read_gray*"]
gated_by = ["*u_lane_rx.core_ready", "*u_ready_sync.stage2", "*u_lane_reset_sync.stage2", "u_core_reset.stage2", "g_lane_clock[*].u_reset.stage2"]
reason   = "Gray-coded elastic buffer pointers, one two-flop synchronizer per bit, cleared with the buffer's reset"

[[crossing]]
scheme = "synchroniser"
from   = ["*core_ready*", "*lane_cleared*", "*overflow_toggle*"]
reason = "elastic buffer reset handshake and overflow toggle, single bits"

[[crossing]]
scheme = "qualified"
from   = ["*g_word*"]
reason = "buffer words are read only after the write pointer that covers them has passed its synchronizer"

# ============================================================================
# Port budgets
# ============================================================================
# The core clock split between partition and top is derived in the partition
# port budgets document; the lanes keep the chip's west-edge budget.
[[timing.port]]
name    = ["lane*_data", "lane*_valid"]
modes   = ["func"]
input_ns = [0.45, 0.45]
against = "pin"

[[timing.port]]
name     = ["hdr_ack", "hdr_accept", "hdr_entry", "op_slot", "cfg_enable", "core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name      = ["hdr_req", "hdr_carrier", "hdr_slot", "hdr_cb_index", "hdr_length_m1", "op_*", "evt_*", "scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.478]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/comb_rp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/comb_rp.shift.sdc"]
