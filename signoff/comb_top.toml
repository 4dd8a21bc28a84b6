# ----------------------------------------------------------------------------
# comb_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/comb_top.limits.toml", "signoff/comb_top.bumps.toml", "signoff/comb_top.common.toml"]
design  = "designs/comb_top.json"

[files]
synth = "build/comb_top/synth/comb_top.v"
def   = "build/comb_top/final/comb_top.def"
gds   = "build/comb_top/final/comb_top.gds"

# The partition's abstract, layout and timing views
[[macro]]
name = "comb_rp"
lef  = "build/comb_rp/views/comb_rp.lef"
gds  = "build/comb_rp/final/comb_rp.gds"
lib  = { slow = "build/comb_rp/views/comb_rp_SS.lib", typical = "build/comb_rp/views/comb_rp_TT.lib", fast = "build/comb_rp/views/comb_rp_FF.lib" }

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/comb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/comb_top.shift.sdc"]
