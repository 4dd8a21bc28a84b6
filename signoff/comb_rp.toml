# ----------------------------------------------------------------------------
# comb_rp.toml : sign-off configuration of the reception-point partition
# ----------------------------------------------------------------------------
include = ["signoff/comb_rp.limits.toml", "signoff/comb_rp.common.toml"]
design  = "designs/comb_rp.json"

[files]
synth = "build/comb_rp/synth/comb_rp.v"
def   = "build/comb_rp/final/comb_rp.def"
gds   = "build/comb_rp/final/comb_rp.gds"

# ============================================================================
# Testbench at the partition's pins
# ============================================================================
# The top feeds scan_clk to the partition's core_clk pin in shift, so only a
# bench at the partition's own pins sees the partition's clock mux select.
[[extra_bench]]
top       = "comb_rp_pins_tb"
files     = ["tb/comb_tb_pkg.sv", "tb/comb_rp_pins_tb.sv"]
timescale = "1ns/1fs"
plusargs  = ["+test=func", "+test=scan"]
