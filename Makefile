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

FLOW_COMMON := flow/common.tcl flow/scan_swap.tcl tools/hooks.tcl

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

# ----------------------------------------------------------------------------
# comb_rp back end: scan chains and clock trees, routing, fill and GDS
# ----------------------------------------------------------------------------
.PHONY: cts-comb_rp route-comb_rp finish-comb_rp gds-comb_rp

RP_MODES := flow/corners.tcl constraints/comb_rp.func.sdc constraints/comb_rp.shift.sdc

cts-comb_rp: $(RP)/cts/comb_rp.odb

$(RP)/cts.stamp: $(RP)/place/comb_rp.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(RP_MODES) flow/scan_stitch.tcl flow/comb_rp/cts.tcl "=$(TOOL_VERSIONS)"

$(RP)/cts/comb_rp.odb: $(RP)/cts.stamp
	$(call flow_env,comb_rp) $(call layout,flow/comb_rp/cts.tcl,$(RP)/cts.log)

route-comb_rp: $(RP)/route/comb_rp.odb

$(RP)/route.stamp: $(RP)/cts/comb_rp.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(RP_MODES) flow/comb_rp/route.tcl "=$(TOOL_VERSIONS)"

$(RP)/route/comb_rp.odb: $(RP)/route.stamp
	$(call flow_env,comb_rp) $(call layout,flow/comb_rp/route.tcl,$(RP)/route.log)

finish-comb_rp: $(RP)/final/comb_rp.odb

$(RP)/final.stamp: $(RP)/route/comb_rp.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(RP_MODES) flow/comb_rp/finish.tcl "=$(TOOL_VERSIONS)"

$(RP)/final/comb_rp.odb: $(RP)/final.stamp
	$(call flow_env,comb_rp) $(call layout,flow/comb_rp/finish.tcl,$(RP)/final.log)

$(RP)/final/comb_rp.def $(RP)/final/comb_rp.spef: $(RP)/final/comb_rp.odb

# The kit's layer map and cell layouts are read from the platform at run time.
gds-comb_rp: $(RP)/final/comb_rp.gds

$(RP)/gds.stamp: $(RP)/final/comb_rp.def FORCE
	@$(STAMP) $@ $< scripts/merge_gds.py "=$(shell klayout -v 2>/dev/null)"

$(RP)/final/comb_rp.gds: $(RP)/gds.stamp
	klayout -zz -r scripts/merge_gds.py -rd layout=$(RP)/final/comb_rp.def -rd output=$@ \
	    -rd top=comb_rp -rd platform=$(FLOW_HOME)/platforms/asap7 > $(RP)/gds.log 2>&1

RP_VIEWS := $(RP)/views/comb_rp.lef $(foreach corner,$(CORNERS),$(RP)/views/comb_rp_$(corner).lib) \
            $(foreach corner,$(CORNERS),$(RP)/views/comb_rp_shift_$(corner).lib) $(RP)/final/comb_rp.clock_offset

views-comb_rp: $(RP_VIEWS)

$(RP)/views.stamp: $(RP)/final/comb_rp.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/views.tcl constraints/comb_rp.func.sdc constraints/comb_rp.shift.sdc \
	    "=$(TOOL_VERSIONS)"

# each corner and mode in a session of its own, from the routed partition;
# the slow functional one also writes the abstract
$(RP)/views/comb_rp_shift_%.lib: $(RP)/views.stamp
	@mkdir -p $(RP)/views
	FLOW_CORNER=$* FLOW_MODE=shift $(call flow_env,comb_rp) $(call layout,flow/views.tcl,$(RP)/views/shift_$*.log)

$(RP)/views/comb_rp_%.lib: $(RP)/views.stamp
	@mkdir -p $(RP)/views
	FLOW_CORNER=$* FLOW_MODE=func $(call flow_env,comb_rp) $(call layout,flow/views.tcl,$(RP)/views/$*.log)

$(RP)/final/comb_rp.clock_offset: $(RP)/final/comb_rp.odb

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

# ----------------------------------------------------------------------------
# comb_top back end: scan chains and clock trees, routing, fill and GDS
# ----------------------------------------------------------------------------
.PHONY: cts-comb_top route-comb_top eco-comb_top finish-comb_top gds-comb_top

TOP_MODES := flow/corners.tcl flow/comb_top/clocks.tcl constraints/comb_top.func.sdc \
             constraints/comb_top.shift.sdc
SRAM_LEF  := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

cts-comb_top: $(TOP)/cts/comb_top.odb

$(TOP)/cts.stamp: $(TOP)/place/comb_top.odb $(RP_VIEWS) FORCE
	@$(STAMP) $@ $< $(RP_VIEWS) $(FLOW_COMMON) $(TOP_MODES) flow/scan_stitch.tcl flow/comb_top/cts.tcl \
	    "=$(TOOL_VERSIONS)"

$(TOP)/cts/comb_top.odb: $(TOP)/cts.stamp
	$(call flow_env,comb_top) $(call layout,flow/comb_top/cts.tcl,$(TOP)/cts.log)

route-comb_top: $(TOP)/route/comb_top.odb

$(TOP)/route.stamp: $(TOP)/cts/comb_top.odb FORCE
	@$(STAMP) $@ $< $(RP_VIEWS) $(FLOW_COMMON) $(TOP_MODES) flow/comb_top/route.tcl "=$(TOOL_VERSIONS)"

$(TOP)/route/comb_top.odb: $(TOP)/route.stamp
	$(call flow_env,comb_top) $(call layout,flow/comb_top/route.tcl,$(TOP)/route.log)

# Slew repair on the routed top. The pins near the limit are found in
# OpenROAD's timer on the extraction that sign-off makes, since the router's
# timer missed a pin that sign-off found over the limit.
eco-comb_top: $(TOP)/eco/comb_top.odb

$(TOP)/route/comb_top.def: $(TOP)/route/comb_top.odb

$(TOP)/eco/slew.stamp: $(TOP)/route/comb_top.def $(RP_VIEWS) FORCE
	@mkdir -p $(TOP)/eco
	@$(STAMP) $@ $< $(RP_VIEWS) $(FLOW_COMMON) flow/extract.tcl flow/comb_top/slew_check.tcl \
	    constraints/comb_top.func.sdc "=$(shell openroad -version 2>/dev/null)"

$(TOP)/eco/slew.list: $(TOP)/eco/slew.stamp
	EXTRACT_DEF=$(TOP)/route/comb_top.def EXTRACT_MACRO_LEFS="$(SRAM_LEF) $(abspath $(RP)/views/comb_rp.lef)" \
	    EXTRACT_SPEF=$(TOP)/eco/route.spef openroad -exit -no_splash -threads $(TOOL_THREADS) flow/extract.tcl \
	    > $(TOP)/eco/extract.log 2>&1
	FLOW_MODE=func $(call flow_env,comb_top) SLEW_DEF=$(TOP)/route/comb_top.def SLEW_SPEF=$(TOP)/eco/route.spef \
	    SLEW_LIST=$@ openroad -exit -no_splash -threads $(TOOL_THREADS) flow/comb_top/slew_check.tcl \
	    > $(TOP)/eco/slew_check.log 2>&1

$(TOP)/eco.stamp: $(TOP)/route/comb_top.odb $(TOP)/eco/slew.list FORCE
	@$(STAMP) $@ $< $(TOP)/eco/slew.list $(RP_VIEWS) $(FLOW_COMMON) $(TOP_MODES) flow/comb_top/eco.tcl \
	    "=$(TOOL_VERSIONS)"

$(TOP)/eco/comb_top.odb: $(TOP)/eco.stamp
	$(call flow_env,comb_top) $(call layout,flow/comb_top/eco.tcl,$(TOP)/eco.log)

finish-comb_top: $(TOP)/final/comb_top.odb

$(TOP)/final.stamp: $(TOP)/eco/comb_top.odb FORCE
	@$(STAMP) $@ $< $(RP_VIEWS) $(FLOW_COMMON) $(TOP_MODES) flow/comb_top/finish.tcl "=$(TOOL_VERSIONS)"

$(TOP)/final/comb_top.odb: $(TOP)/final.stamp
	$(call flow_env,comb_top) $(call layout,flow/comb_top/finish.tcl,$(TOP)/final.log)

$(TOP)/final/comb_top.def $(TOP)/final/comb_top.v $(TOP)/final/comb_top.spef: $(TOP)/final/comb_top.odb

# The partition's GDS enters the stamp but is no prerequisite, so that the
# top never rebuilds the partition; gds-comb_rp makes it first. The SRAMs
# have no layout in the platform and stay empty cells, as black boxes.
gds-comb_top: $(TOP)/final/comb_top.gds

$(TOP)/gds.stamp: $(TOP)/final/comb_top.def FORCE
	@$(STAMP) $@ $< $(RP)/final/comb_rp.gds $(RP)/views/comb_rp.lef scripts/merge_gds.py \
	    "=$(shell klayout -v 2>/dev/null)"

$(TOP)/final/comb_top.gds: $(TOP)/gds.stamp
	klayout -zz -r scripts/merge_gds.py -rd layout=$(TOP)/final/comb_top.def -rd output=$@ \
	    -rd top=comb_top -rd platform=$(FLOW_HOME)/platforms/asap7 \
	    -rd lefs="$(SRAM_LEF) $(abspath $(RP)/views/comb_rp.lef)" \
	    -rd macros=$(RP)/final/comb_rp.gds -rd black_boxes=fakeram7_256x256 > $(TOP)/gds.log 2>&1

# The top's own views for the chip, made as the partition's are
TOP_VIEWS := $(TOP)/views/comb_top.lef $(foreach corner,$(CORNERS),$(TOP)/views/comb_top_$(corner).lib) \
             $(foreach corner,$(CORNERS),$(TOP)/views/comb_top_shift_$(corner).lib)

.PHONY: views-comb_top

views-comb_top: $(TOP_VIEWS)

$(TOP)/views.stamp: $(TOP)/final/comb_top.odb $(RP_VIEWS) FORCE
	@$(STAMP) $@ $< $(RP_VIEWS) $(FLOW_COMMON) flow/views.tcl constraints/comb_top.func.sdc \
	    constraints/comb_top.shift.sdc "=$(TOOL_VERSIONS)"

$(TOP)/views/comb_top_shift_%.lib: $(TOP)/views.stamp
	@mkdir -p $(TOP)/views
	FLOW_CORNER=$* FLOW_MODE=shift $(call flow_env,comb_top) $(call layout,flow/views.tcl,$(TOP)/views/shift_$*.log)

$(TOP)/views/comb_top_%.lib: $(TOP)/views.stamp
	@mkdir -p $(TOP)/views
	FLOW_CORNER=$* FLOW_MODE=func $(call flow_env,comb_top) $(call layout,flow/views.tcl,$(TOP)/views/$*.log)

$(TOP)/views/comb_top.lef: $(TOP)/views/comb_top_SS.lib

# ============================================================================
# Hand-off views
# ============================================================================
# For each level: GDS, abstract, Liberty of each corner, the routed netlist,
# its SPEF and the constraints of both modes, gathered in one folder.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff

# $(call handoff_level,LEVEL,FOLDER)
handoff_level = mkdir -p $(HANDOFF)/$(1) && \
    cp $(2)/final/$(1).gds $(2)/final/$(1).v $(2)/final/$(1).spef $(2)/views/$(1).lef \
       $(wildcard $(foreach corner,$(CORNERS),$(2)/views/$(1)_$(corner).lib $(2)/views/$(1)_shift_$(corner).lib)) \
       constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/

handoff: gds-comb_rp views-comb_rp gds-comb_top views-comb_top
	rm -rf $(HANDOFF)
	$(call handoff_level,comb_rp,$(RP))
	$(call handoff_level,comb_top,$(TOP))
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF)/*/ | grep -c '\.') files in $(HANDOFF)"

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
	$(call flow_env,$(notdir $*)) FLOW_STAGE=$(notdir $(patsubst %/,%,$(dir $*))) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(TOOL_THREADS) \
	    scripts/picture.tcl > $(BUILD)/$*.picture.log 2>&1

# README picture: the routed top with the partitions' layout merged in, from
# its GDS; each level's own picture goes to runs/ beside it. All three are
# committed with these rules.
readme-picture: runs/comb_top_layout.png runs/comb_rp_final.png runs/comb_top_final.png

runs/comb_top_layout.png: $(TOP)/final/comb_top.gds scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd output=$@ \
	    -rd width=300 > $(TOP)/final/layout_picture.log 2>&1

runs/comb_top_final.png: $(TOP)/final/comb_top.def scripts/picture.tcl
	$(call flow_env,comb_top) FLOW_STAGE=final FLOW_PICTURE=$(ROOT)/$@ FLOW_PICTURE_RESOLUTION=0.5 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(TOOL_THREADS) \
	    scripts/picture.tcl > $(TOP)/final/readme_picture.log 2>&1

runs/comb_rp_final.png: $(RP)/final/comb_rp.def scripts/picture.tcl
	$(call flow_env,comb_rp) FLOW_STAGE=final FLOW_PICTURE=$(ROOT)/$@ FLOW_PICTURE_RESOLUTION=0.25 \
	    FLOW_PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(TOOL_THREADS) \
	    scripts/picture.tcl > $(RP)/final/readme_picture.log 2>&1

# Both levels as far as they go
ci-flow:
	$(MAKE) -k place-comb_rp views-comb_rp place-comb_top check-floorplan-comb_rp check-floorplan-comb_top \
	    pictures-comb_rp pictures-comb_top early-comb_rp early-comb_top

clean:
	rm -rf $(RP) $(TOP)

# ============================================================================
# Project checks of targets that the sign-off command does not measure
# ============================================================================
CHECK_STAGE ?= place
export SIM4 SIM4_NETLIST_OPTIONS

.PHONY: check-fourstate check-vt check-gray gray-table check-clocks check-flat check-scan bump-sources

check-fourstate:
	scripts/fourstate_reset.sh $(TOP)/synth/comb_top.v $(RP)/synth/comb_rp.v

check-vt:
	tclsh scripts/vt_mix.tcl $(TOP)/$(CHECK_STAGE)/comb_top.def $(RP)/$(CHECK_STAGE)/comb_rp.def

check-gray:
	GRAY_DESIGN=$(RP)/$(CHECK_STAGE)/comb_rp.odb GRAY_SPEF=$(RP)/$(CHECK_STAGE)/comb_rp.spef \
	    $(call timer,scripts/gray_bus_report.tcl)

# The Gray-bus table of the documents, generated from the routed partition
gray-table:
	$(MAKE) -s check-gray CHECK_STAGE=final > $(RP)/reports/gray_buses.rpt
	python3 scripts/gray_table.py $(RP)/reports/gray_buses.rpt doc/gray_buses.rst $$(git rev-parse --short HEAD)

check-clocks:
	CLOCK_RP_DESIGN=$(RP)/$(CHECK_STAGE)/comb_rp.odb CLOCK_TOP_DESIGN=$(TOP)/$(CHECK_STAGE)/comb_top.odb \
	    CLOCK_RP_SPEF=$(RP)/$(CHECK_STAGE)/comb_rp.spef CLOCK_TOP_SPEF=$(TOP)/$(CHECK_STAGE)/comb_top.spef \
	    $(call timer,scripts/clock_report.tcl)

# a routed level: router violations, unrouted nets and negative slack, each
# failing unless signoff/pending lists it
check-route-%:
	python3 scripts/check_route.py $*

# Feed points of the top's supply bumps for the sign-off configuration,
# written from the routed top and committed
bump-sources: $(TOP)/final/comb_top.odb
	BUMP_DESIGN=$(TOP)/final/comb_top.odb BUMP_OUTPUT=signoff/comb_top.bumps.toml \
	    $(call timer,scripts/bump_sources.tcl)

check-scan:
	scripts/scan_shift.sh comb_rp $(RP)/final/comb_rp.v $(RP)/reports/scan_chains.order
	scripts/scan_shift.sh comb_top $(TOP)/final/comb_top.v $(TOP)/reports/scan_chains.order \
	    $(RP)/final/comb_rp.v $(RP)/reports/scan_chains.order

check-flat:
	FLAT_TOP_NETLIST=$(TOP)/final/comb_top.v FLAT_TOP_SPEF=$(TOP)/final/comb_top.spef \
	    FLAT_RP_NETLIST=$(RP)/final/comb_rp.v FLAT_RP_SPEF=$(RP)/final/comb_rp.spef \
	    $(call timer,scripts/flat_timing.tcl)

# ============================================================================
# Verification and continuous integration
# ============================================================================
DOCUMENTS := README.rst $(wildcard doc/*.rst runs/*.rst tools/README.rst model/murphi/README.rst model/deskew/README.rst)

.PHONY: ci documents model deskew-model model-test function-comb_top function-comb_rp flow-comb_rp flow-comb_top

# the README's test command
ci:
	scripts/ci.sh

documents:
	@for file in $(DOCUMENTS); do \
	    python3 -m docutils --halt=warning --report=warning $$file > /dev/null || exit 1; \
	done
	@echo "documents: $(words $(DOCUMENTS)) files read without warnings"

model-test:
	python3 model/test_comb_model.py

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# cycle model of the deskew search behind the review table, outside CI
deskew-model:
	sh model/deskew/run.sh $(BUILD)/model/deskew

# bench, coverage and mutants on the RTL, with the level's locked limits
#
# The mutant step starts two proofs on the flattened top at once, each of
# which grows past 25 GB, so together they fill the machine's 47 GB and stall
# the bench runs beside them. Every process of these steps is held to 16 GB
# of address space, so such a proof stops at once, and its survivors count
# as survivors.
FUNCTION_VMEM_KB := 16777216

function-comb_top:
	ulimit -v $(FUNCTION_VMEM_KB) && \
	signoff run signoff/comb_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/function_comb_top

function-comb_rp:
	ulimit -v $(FUNCTION_VMEM_KB) && \
	signoff run signoff/comb_rp.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/function_comb_rp

flow-comb_rp: gds-comb_rp views-comb_rp pictures-comb_rp $(RP)/final/comb_rp.png

flow-comb_top: gds-comb_top pictures-comb_top

# ============================================================================
# Sign-off of both levels, outside CI
# ============================================================================
# Each level is rebuilt to GDS from its committed sources, judged whole by
# the sign-off command (one run at a time), and held to the project's own
# checks. The partition runs first, because the top reads its views.
.PHONY: signoff signoff-comb_rp signoff-comb_top signoff-checks

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run. A release run
# takes SIGNOFF_ARGS=--release in a run of its own, after the record, since it
# compares every figure with that record.
SIGNOFF_ARGS ?=

signoff: signoff-comb_rp signoff-comb_top signoff-checks

signoff-comb_rp: gds-comb_rp views-comb_rp
	signoff run signoff/comb_rp.toml -j 6 --out $(BUILD)/signoff/comb_rp $(SIGNOFF_ARGS)

signoff-comb_top: gds-comb_top
	signoff run signoff/comb_top.toml -j 6 --out $(BUILD)/signoff/comb_top $(SIGNOFF_ARGS)

signoff-checks:
	$(MAKE) -k CHECK_STAGE=final check-fourstate check-vt check-gray check-clocks check-flat check-scan check-held

# ============================================================================
# Equivalence of each level's last netlist with its RTL
# ============================================================================
# The synthesis stages of the same run guide the proof.
.PHONY: equiv-comb_rp equiv-comb_top

EQUIV      := $(BUILD)/equiv
RP_LAST    := $(RP)/final/comb_rp
TOP_LAST   := $(TOP)/final/comb_top
RP_CLOCKS  := core_clk scan_clk lane0_clk lane1_clk lane2_clk lane3_clk
TOP_CLOCKS := core_clk cfg_clk scan_clk $(foreach lane,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,lane$(lane)_clk)

equiv-comb_rp: $(RP_LAST).odb
	tools/equiv.sh comb_rp $(RP_LAST).v $(RP)/synth/stages $(EQUIV)/comb_rp \
	    $(addprefix clock=,$(RP_CLOCKS)) -- $(RP_RTL)

equiv-comb_top: $(TOP_LAST).odb
	tools/equiv.sh comb_top $(TOP_LAST).v $(TOP)/synth/stages $(EQUIV)/comb_top \
	    $(addprefix clock=,$(TOP_CLOCKS)) blackbox=comb_rp macro_lib=$(SRAM_LIB) -- $(TOP_RTL)

# ============================================================================
# Hold margin of the held ports in shift
# ============================================================================
# The router's extractor gave the top's shift hold paths on the held lane
# inputs 6.8 ps more slack than the sign-off command's extraction of the same
# DEF, so this check reads parasitics extracted by OpenROAD from each level's
# DEF. The report gives each port's slack at the top, with the partition's
# func and shift views, and flat across both levels.
HOLD := $(BUILD)/hold

.PHONY: check-held

$(HOLD)/extract/comb_top.stamp: $(TOP)/final/comb_top.def $(RP)/views/comb_rp.lef FORCE
	@mkdir -p $(HOLD)/extract
	@$(STAMP) $@ $(TOP)/final/comb_top.def $(RP)/views/comb_rp.lef flow/extract.tcl "=$(shell openroad -version 2>/dev/null)"

$(HOLD)/extract/comb_top.spef: $(HOLD)/extract/comb_top.stamp
	EXTRACT_DEF=$(TOP)/final/comb_top.def EXTRACT_MACRO_LEFS="$(SRAM_LEF) $(abspath $(RP)/views/comb_rp.lef)" \
	    EXTRACT_SPEF=$@ openroad -exit -no_splash -threads $(TOOL_THREADS) flow/extract.tcl > $(HOLD)/extract/comb_top.log 2>&1

$(HOLD)/extract/comb_rp.stamp: $(RP)/final/comb_rp.def FORCE
	@mkdir -p $(HOLD)/extract
	@$(STAMP) $@ $(RP)/final/comb_rp.def flow/extract.tcl "=$(shell openroad -version 2>/dev/null)"

$(HOLD)/extract/comb_rp.spef: $(HOLD)/extract/comb_rp.stamp
	EXTRACT_DEF=$(RP)/final/comb_rp.def EXTRACT_MACRO_LEFS="" EXTRACT_SPEF=$@ \
	    openroad -exit -no_splash -threads $(TOOL_THREADS) flow/extract.tcl > $(HOLD)/extract/comb_rp.log 2>&1

check-held: $(HOLD)/extract/comb_top.spef $(HOLD)/extract/comb_rp.spef $(RP_VIEWS)
	HELD_TOP_DESIGN=$(TOP)/final/comb_top.odb HELD_TOP_SPEF=$(HOLD)/extract/comb_top.spef \
	    HELD_RP_VIEWS=$(RP)/views HELD_TOP_NETLIST=$(TOP)/final/comb_top.v \
	    HELD_RP_NETLIST=$(RP)/final/comb_rp.v HELD_RP_SPEF=$(HOLD)/extract/comb_rp.spef \
	    HELD_OUTPUT=$(HOLD)/held $(call timer,scripts/held_ports.tcl) > $(HOLD)/held.rpt; \
	    status=$$?; grep -v "^\[" $(HOLD)/held.rpt | grep -v "^read \|generated-by"; exit $$status

