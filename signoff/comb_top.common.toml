# ----------------------------------------------------------------------------
# comb_top.common.toml : top-level settings of every release
# ----------------------------------------------------------------------------
related_clocks = [["core_clk", "cfg_clk"]]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

# ============================================================================
# Structure
# ============================================================================
# Furka-COMB Interface, section 4: bresp and rresp are always OKAY, address
# bits [1:0] are ignored, and bits that no register holds are not stored.
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "the slave answers every access with OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers sit at word addresses, so the byte offset is ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "no writable register holds bits 30 to 28 (CARRIER_c uses 27 to 0 and 31, CTRL 3 to 0)"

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
from   = ["core_rst_n", "cfg_rst_n"]
reason = "reset pins asserted asynchronously, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "cfg_rst_n"]
reason = "in shift mode the reset synchronizers are bypassed and the pin drives the reset directly; the pin is held during shift"

# The lane resets pass the top on wires alone. Their synchronizers are inside
# the partition, whose own sign-off judges them as resets.
[[crossing]]
scheme = "other"
from   = ["lane*_rst_n"]
reason = "wired through the top to the partition's lane reset pins; each is synchronized inside the partition, and the partition's crossings check covers it"

# ============================================================================
# Port budgets
# ============================================================================
# The scan outputs are read only in shift mode; in func they keep the decoder
# port's budget on the clock of each chain's last flop.
[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.27]

# ============================================================================
# Port budgets in shift mode
# ============================================================================
# Scan shift runs at 5 ns; a fifth of the period is left outside the block.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
