# ----------------------------------------------------------------------------
# Makefile : synthesis, layout and early checks of both levels
# ----------------------------------------------------------------------------
include tools/tools.mk

SHELL   := /bin/bash
BUILD   := build
STAMP   := scripts/stamp.sh
ROOT    := $(CURDIR)

PACKAGE := rtl/comb_pkg.sv
COMMON  := $(sort $(wildcard rtl/common/*.sv))

# RTL of each level; the top reads the partition's too, as a black box.
RP_RTL  ?= $(PACKAGE) $(COMMON) $(sort $(wildcard rtl/comb_rp/*.sv))
TOP_RTL ?= $(PACKAGE) $(COMMON) $(sort $(wildcard rtl/comb_rp/*.sv) $(wildcard rtl/comb_top/*.sv))

SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
CORNERS  := SS TT FF

FLOW_COMMON := flow/common.tcl flow/scan_swap.tcl

.PHONY: FORCE all ci-flow synth-comb_rp floorplan-comb_rp place-comb_rp views-comb_rp \
        synth-comb_top floorplan-comb_top place-comb_top early-comb_rp early-comb_top \
        check-floorplan check-floorplan-comb_rp check-floorplan-comb_top \
        pictures pictures-comb_rp pictures-comb_top clean

all: ci-flow

# ============================================================================
# Functions
# ============================================================================
# $(call flow_env,LEVEL): environment of a flow script
flow_env = FLOW_ROOT=$(ROOT) FLOW_BUILD=$(ROOT)/$(BUILD)/$(1) FLOW_LEVEL=$(1)

# ============================================================================
# comb_rp
# ============================================================================
RP := $(BUILD)/comb_rp

synth-comb_rp: $(RP)/synth/comb_rp.v

$(RP)/synth.stamp: FORCE
	@$(STAMP) $@ $(RP_RTL) tools/synth.tcl constraints/comb_rp.func.sdc "=$(TOOL_VERSIONS)"

$(RP)/synth/comb_rp.v: $(RP)/synth.stamp
	@mkdir -p $(RP)/synth
	printf '%s\n' $(abspath $(RP_RTL)) > $(RP)/synth/files.txt
	$(call synthesize,comb_rp,$(RP)/synth,$(RP)/synth/files.txt,constraints/comb_rp.func.sdc)

floorplan-comb_rp: $(RP)/floorplan/comb_rp.odb

$(RP)/floorplan.stamp: $(RP)/synth/comb_rp.v FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/comb_rp/floorplan.tcl flow/comb_rp/pdn.tcl \
	    constraints/comb_rp.func.sdc "=$(TOOL_VERSIONS)"

$(RP)/floorplan/comb_rp.odb: $(RP)/floorplan.stamp
	$(call flow_env,comb_rp) $(call layout,flow/comb_rp/floorplan.tcl,$(RP)/floorplan.log)

place-comb_rp: $(RP)/place/comb_rp.odb

$(RP)/place.stamp: $(RP)/floorplan/comb_rp.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/comb_rp/place.tcl constraints/comb_rp.func.sdc "=$(TOOL_VERSIONS)"

$(RP)/place/comb_rp.odb: $(RP)/place.stamp
	$(call flow_env,comb_rp) $(call layout,flow/comb_rp/place.tcl,$(RP)/place.log)

RP_VIEWS := $(RP)/views/comb_rp.lef $(foreach corner,$(CORNERS),$(RP)/views/comb_rp_$(corner).lib)

views-comb_rp: $(RP_VIEWS)

$(RP)/views.stamp: $(RP)/place/comb_rp.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/comb_rp/views.tcl constraints/comb_rp.func.sdc "=$(TOOL_VERSIONS)"

# each corner in a session of its own; the slow one also writes the abstract
$(RP)/views/comb_rp_%.lib: $(RP)/views.stamp
	@mkdir -p $(RP)/views
	FLOW_CORNER=$* $(call flow_env,comb_rp) $(call layout,flow/comb_rp/views.tcl,$(RP)/views/$*.log)

$(RP)/views/comb_rp.lef: $(RP)/views/comb_rp_SS.lib

# ============================================================================
# comb_top
# ============================================================================
TOP := $(BUILD)/comb_top

synth-comb_top: $(TOP)/synth/comb_top.v

$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) tools/synth.tcl constraints/comb_top.func.sdc "=$(TOOL_VERSIONS)"

$(TOP)/synth/comb_top.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/synth
	printf '%s\n' $(abspath $(TOP_RTL)) > $(TOP)/synth/files.txt
	$(call synthesize,comb_top,$(TOP)/synth,$(TOP)/synth/files.txt,constraints/comb_top.func.sdc,\
	    blackbox=comb_rp macro_lib=$(SRAM_LIB))

floorplan-comb_top: $(TOP)/floorplan/comb_top.odb

$(TOP)/floorplan.stamp: $(TOP)/synth/comb_top.v $(RP_VIEWS) FORCE
	@$(STAMP) $@ $(TOP)/synth/comb_top.v $(RP_VIEWS) $(FLOW_COMMON) flow/comb_top/floorplan.tcl \
	    flow/comb_top/pdn.tcl constraints/comb_top.func.sdc "=$(TOOL_VERSIONS)"

$(TOP)/floorplan/comb_top.odb: $(TOP)/floorplan.stamp
	$(call flow_env,comb_top) $(call layout,flow/comb_top/floorplan.tcl,$(TOP)/floorplan.log)

place-comb_top: $(TOP)/place/comb_top.odb

$(TOP)/place.stamp: $(TOP)/floorplan/comb_top.odb FORCE
	@$(STAMP) $@ $< $(RP_VIEWS) $(FLOW_COMMON) flow/comb_top/place.tcl constraints/comb_top.func.sdc \
	    "=$(TOOL_VERSIONS)"

$(TOP)/place/comb_top.odb: $(TOP)/place.stamp
	$(call flow_env,comb_top) $(call layout,flow/comb_top/place.tcl,$(TOP)/place.log)

# ============================================================================
# Checks and pictures
# ============================================================================
early-comb_rp: $(RP)/place/comb_rp.odb
	signoff run signoff/comb_rp.toml --early $(RP)/place/comb_rp.def

early-comb_top: $(TOP)/place/comb_top.odb
	signoff run signoff/comb_top.toml --early $(TOP)/place/comb_top.def

check-floorplan: check-floorplan-comb_rp check-floorplan-comb_top

# $(call check_floorplan,LEVEL): the floorplan check, with its verdict lines
check_floorplan = $(call flow_env,$(1)) $(call layout,scripts/check_floorplan.tcl,$(BUILD)/$(1)/reports/check_floorplan.log); \
    status=$$?; grep -E '^(MISS|check_floorplan|comb_)' $(BUILD)/$(1)/reports/check_floorplan.log; exit $$status

check-floorplan-comb_rp: $(RP)/place/comb_rp.odb
	$(call check_floorplan,comb_rp)

check-floorplan-comb_top: $(TOP)/place/comb_top.odb
	$(call check_floorplan,comb_top)

pictures: pictures-comb_rp pictures-comb_top

pictures-comb_rp: $(RP)/place/comb_rp.png

pictures-comb_top: $(TOP)/place/comb_top.png

$(BUILD)/%.png: $(BUILD)/%.odb scripts/picture.tcl
	$(call flow_env,$(notdir $*)) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(TOOL_THREADS) \
	    scripts/picture.tcl > $(BUILD)/$*.picture.log 2>&1

# Both levels as far as they go
ci-flow:
	$(MAKE) -k place-comb_rp views-comb_rp place-comb_top check-floorplan-comb_rp check-floorplan-comb_top \
	    pictures-comb_rp pictures-comb_top early-comb_rp early-comb_top

clean:
	rm -rf $(RP) $(TOP)
