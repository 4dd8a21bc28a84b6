# ----------------------------------------------------------------------------
# tools.mk : synthesis and layout tool commands
# ----------------------------------------------------------------------------
TOOL_THREADS := 6

# Versions enter the stage stamps, so a new tool release redoes the stages.
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1) $(shell laypnr --version 2>/dev/null | head -1)

# $(call synthesize,TOP,OUT_DIR,FILE_LIST,SDC,WORDS): gatesyn with tools/synth.tcl
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1

# $(call layout,SCRIPT,LOG): a flow script in laypnr, FLOW_* in the environment
layout = laypnr -exit -no_splash -threads $(TOOL_THREADS) $(1) > $(2) 2>&1
