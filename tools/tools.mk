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

# $(SIM4) TOP ...: the four-state simulator; netlists run without timing checks
SIM4                 := poppy sim --seed 1 --threads 3 --top
SIM4_NETLIST_OPTIONS := -nospecify

# $(call timer,SCRIPT): a report script in the router's timer
timer = laypnr -exit -no_splash -threads 3 $(1)
