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

# The patched partition's abstract, layout and timing views, and its
# sign-off run
[[macro]]
name = "comb_rp"
lef  = "build/eco/comb_rp/views/comb_rp.lef"
gds  = "build/eco/comb_rp/final/comb_rp.gds"
lib  = { slow = "build/eco/comb_rp/views/comb_rp_SS.lib", typical = "build/eco/comb_rp/views/comb_rp_TT.lib", fast = "build/eco/comb_rp/views/comb_rp_FF.lib" }
report = "build/signoff/comb_rp_eco/report.json"

# ============================================================================
# ECO against release 1.0
# ============================================================================
# Only the partition changes. The top's own layout is release 1.0's, and the
# check refuses a start DEF equal to the final one, so the netlist written
# from the release 1.0 database is the start, and the layout's own kinds are
# compared by make check-eco-top.
[frozen]
start  = "build/comb_top/final/comb_top.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "functional ECO inside the partition; the top is not touched"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
