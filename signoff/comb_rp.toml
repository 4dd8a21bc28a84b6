# ----------------------------------------------------------------------------
# comb_rp.toml : sign-off configuration of the reception-point partition
# ----------------------------------------------------------------------------
include = ["signoff/comb_rp.limits.toml", "signoff/comb_rp.common.toml"]
design  = "designs/comb_rp.json"

[files]
synth = "build/comb_rp/synth/comb_rp.v"
def   = "build/comb_rp/final/comb_rp.def"
gds   = "build/comb_rp/final/comb_rp.gds"
