# ----------------------------------------------------------------------------
# comb_top_eco.toml : sign-off configuration of the top level, release 1.1
# ----------------------------------------------------------------------------
include = ["signoff/comb_top.limits.toml", "signoff/comb_top.bumps.toml", "signoff/comb_top.common.toml"]
design  = "designs/comb_top_eco.json"

# The top's own netlist and layout are those of release 1.0; its GDS holds
# the patched partition.
[files]
synth = "build/comb_top/synth/comb_top.v"
def   = "build/eco/comb_top/final/comb_top.def"
gds   = "build/eco/comb_top/final/comb_top.gds"

# The patched partition's abstract, layout and timing views
[[macro]]
name = "comb_rp"
lef  = "build/eco/comb_rp/views/comb_rp.lef"
gds  = "build/eco/comb_rp/final/comb_rp.gds"
lib  = { slow = "build/eco/comb_rp/views/comb_rp_SS.lib", typical = "build/eco/comb_rp/views/comb_rp_TT.lib", fast = "build/eco/comb_rp/views/comb_rp_FF.lib" }

# ============================================================================
# ECO against release 1.0
# ============================================================================
# Only the partition changes, so the whole of the top's own layout stays.
[frozen]
start  = "build/comb_top/final/comb_top.odb"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "functional ECO inside the partition; the top is not touched"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
