# ----------------------------------------------------------------------------
# comb_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/comb_top.limits.toml", "signoff/comb_top.bumps.toml", "signoff/comb_top.common.toml"]
design  = "designs/comb_top.json"

[files]
synth = "build/comb_top/synth/comb_top.v"
def   = "build/comb_top/final/comb_top.def"
gds   = "build/comb_top/final/comb_top.gds"

# The partition's abstract, layout and timing views, and its sign-off run
[[macro]]
name   = "comb_rp"
lef    = "build/comb_rp/views/comb_rp.lef"
gds    = "build/comb_rp/final/comb_rp.gds"
report = "build/signoff/comb_rp/report.json"

[macro.lib]
SS       = "build/comb_rp/views/comb_rp_SS.lib"
TT       = "build/comb_rp/views/comb_rp_TT.lib"
FF       = "build/comb_rp/views/comb_rp_FF.lib"
SS_shift = "build/comb_rp/views/comb_rp_shift_SS.lib"
TT_shift = "build/comb_rp/views/comb_rp_shift_TT.lib"
FF_shift = "build/comb_rp/views/comb_rp_shift_FF.lib"

# ============================================================================
# Corners and modes
# ============================================================================
# A macro gets one Liberty view for each corner, and the partition's views
# differ by mode: in shift its registers take scan_clk at its scan_clk pin.
# Shift is therefore timed at corners of its own, which read the shift views.
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "SS_shift"
role = "slow"
lib  = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2[12]*",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2[12]*",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2[12]*"]

[[corner]]
name = "TT_shift"
role = "typical"
lib  = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2[12]*",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2[12]*",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2[12]*"]

[[corner]]
name = "FF_shift"
role = "fast"
lib  = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_2[12]*",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2[12]*",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2[12]*"]

[[mode]]
name    = "func"
sdc     = ["constraints/comb_top.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name    = "shift"
sdc     = ["constraints/comb_top.shift.sdc"]
corners = ["SS_shift", "TT_shift", "FF_shift"]
