# ----------------------------------------------------------------------------
# comb_rp_eco.toml : sign-off configuration of the partition, release 1.1
# ----------------------------------------------------------------------------
include = ["signoff/comb_rp.limits.toml", "signoff/comb_rp.common.toml"]
design  = "designs/comb_rp_eco.json"

[files]
synth = "build/eco/comb_rp/synth/comb_rp.v"
def   = "build/eco/comb_rp/final/comb_rp.def"
gds   = "build/eco/comb_rp/final/comb_rp.gds"

# ============================================================================
# Testbench at the partition's pins
# ============================================================================
# The top feeds scan_clk to the partition's core_clk pin in shift, so only a
# bench at the partition's own pins sees the partition's clock mux select.
[[extra_bench]]
top       = "comb_rp_pins_tb"
files     = ["build/eco/src/tb/comb_tb_pkg.sv", "build/eco/src/tb/comb_rp_pins_tb.sv"]
timescale = "1ns/1fs"
plusargs  = ["+test=func", "+test=scan"]

# ============================================================================
# ECO against release 1.0
# ============================================================================
# The patch adds gates beside the logic that it joins, in sites freed from
# fill, and removes no start cell. Nothing else may move, and the pins,
# outline and clock tree stay.
[frozen]
start  = "build/comb_rp/final/comb_rp.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of evt_overflow on the routed partition of release 1.0"

[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_removed"
max    = 4

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 10
