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
.PHONY: cts-comb_top route-comb_top finish-comb_top gds-comb_top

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

finish-comb_top: $(TOP)/final/comb_top.odb

$(TOP)/final.stamp: $(TOP)/route/comb_top.odb FORCE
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
	$(MAKE) handoff-eco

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
DOCUMENTS := README.rst $(wildcard doc/*.rst runs/*.rst tools/README.rst model/murphi/README.rst)

.PHONY: ci documents model model-test function-comb_top function-comb_rp flow-comb_rp flow-comb_top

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

signoff: signoff-comb_rp signoff-comb_top signoff-checks signoff-eco-comb_rp signoff-eco-comb_top signoff-checks-eco

signoff-comb_rp: gds-comb_rp views-comb_rp
	signoff run signoff/comb_rp.toml -j 6 --out $(BUILD)/signoff/comb_rp $(SIGNOFF_ARGS)

signoff-comb_top: gds-comb_top
	signoff run signoff/comb_top.toml -j 6 --out $(BUILD)/signoff/comb_top $(SIGNOFF_ARGS)

signoff-checks:
	$(MAKE) -k CHECK_STAGE=final check-fourstate check-vt check-gray check-clocks check-flat check-scan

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
# Release 1.1: functional ECO of comb_rp
# ============================================================================
# The RTL and bench changes stand in eco/ as patches, which are applied to a
# copy of the sources. The ECO is a script on the routed partition of
# release 1.0, which the rules above rebuild where it is absent. The top's
# own layout is that of release 1.0; only the partition inside it changes.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_RP      := $(ECO)/comb_rp
ECO_TOP     := $(ECO)/comb_top
ECO_ROOT    := $(ECO)/root
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv))
ECO_RP_RTL  := $(addprefix $(ECO_SRC)/,$(RP_RTL))
ECO_RP_ENV  := FLOW_ROOT=$(ROOT) FLOW_BUILD=$(ROOT)/$(ECO_RP) FLOW_LEVEL=comb_rp

.PHONY: eco-sources eco-comb_rp gds-eco-comb_rp views-eco-comb_rp gds-eco-comb_top views-eco-comb_top \
        eco handoff-eco

eco-sources: $(ECO_SRC)/patched

$(ECO)/sources.stamp: FORCE
	@$(STAMP) $@ $(ECO_COPIED) $(ECO_PATCHES)

$(ECO_SRC)/patched: $(ECO)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# synthesis of the patched RTL, as in release 1.0
$(ECO_RP)/synth.stamp: $(ECO_SRC)/patched FORCE
	@$(STAMP) $@ $(ECO_RP_RTL) tools/synth.tcl constraints/comb_rp.func.sdc "=$(TOOL_VERSIONS)"

$(ECO_RP)/synth/comb_rp.v: $(ECO_RP)/synth.stamp
	@mkdir -p $(ECO_RP)/synth
	printf '%s\n' $(abspath $(ECO_RP_RTL)) > $(ECO_RP)/synth/files.txt
	$(call synthesize,comb_rp,$(ECO_RP)/synth,$(ECO_RP)/synth/files.txt,constraints/comb_rp.func.sdc)

# the patch on the routed database, then fill, extraction and GDS
eco-comb_rp: $(ECO_RP)/final/comb_rp.odb

$(ECO_RP)/eco.stamp: $(ECO_RP)/synth/comb_rp.v $(RP)/final/comb_rp.odb FORCE
	@$(STAMP) $@ $(ECO_RP)/synth/comb_rp.v $(RP)/final/comb_rp.odb $(RP)/final/comb_rp.v eco/patch_cones.py \
	    $(FLOW_COMMON) $(RP_MODES) flow/comb_rp/eco.tcl "=$(TOOL_VERSIONS)"

$(ECO_RP)/route/comb_rp.odb: $(ECO_RP)/eco.stamp
	@mkdir -p $(ECO_RP)/reports
	python3 eco/patch_cones.py $(RP)/final/comb_rp.v $(ECO_RP)/synth/comb_rp.v $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    $(ECO_RP)/patch.tcl $(ECO_RP)/reports/patch.rpt
	cp $(RP)/reports/scan_chains.order $(ECO_RP)/reports/
	ECO_START=$(ROOT)/$(RP)/final/comb_rp.odb ECO_PATCH=$(ROOT)/$(ECO_RP)/patch.tcl $(ECO_RP_ENV) \
	    $(call layout,flow/comb_rp/eco.tcl,$(ECO_RP)/route.log)

$(ECO_RP)/final.stamp: $(ECO_RP)/route/comb_rp.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(RP_MODES) flow/comb_rp/finish.tcl "=$(TOOL_VERSIONS)"

$(ECO_RP)/final/comb_rp.odb: $(ECO_RP)/final.stamp
	$(ECO_RP_ENV) $(call layout,flow/comb_rp/finish.tcl,$(ECO_RP)/final.log)

$(ECO_RP)/final/comb_rp.def $(ECO_RP)/final/comb_rp.v $(ECO_RP)/final/comb_rp.spef: $(ECO_RP)/final/comb_rp.odb

gds-eco-comb_rp: $(ECO_RP)/final/comb_rp.gds

$(ECO_RP)/gds.stamp: $(ECO_RP)/final/comb_rp.def FORCE
	@$(STAMP) $@ $< scripts/merge_gds.py "=$(shell klayout -v 2>/dev/null)"

$(ECO_RP)/final/comb_rp.gds: $(ECO_RP)/gds.stamp
	klayout -zz -r scripts/merge_gds.py -rd layout=$(ECO_RP)/final/comb_rp.def -rd output=$@ \
	    -rd top=comb_rp -rd platform=$(FLOW_HOME)/platforms/asap7 > $(ECO_RP)/gds.log 2>&1

# the partition's views, one corner and mode a session
ECO_RP_VIEWS := $(ECO_RP)/views/comb_rp.lef $(foreach corner,$(CORNERS),$(ECO_RP)/views/comb_rp_$(corner).lib) \
                $(foreach corner,$(CORNERS),$(ECO_RP)/views/comb_rp_shift_$(corner).lib)

views-eco-comb_rp: $(ECO_RP_VIEWS)

$(ECO_RP)/views.stamp: $(ECO_RP)/final/comb_rp.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/views.tcl constraints/comb_rp.func.sdc constraints/comb_rp.shift.sdc \
	    "=$(TOOL_VERSIONS)"

$(ECO_RP)/views/comb_rp_shift_%.lib: $(ECO_RP)/views.stamp
	@mkdir -p $(ECO_RP)/views
	FLOW_CORNER=$* FLOW_MODE=shift $(ECO_RP_ENV) $(call layout,flow/views.tcl,$(ECO_RP)/views/shift_$*.log)

$(ECO_RP)/views/comb_rp_%.lib: $(ECO_RP)/views.stamp
	@mkdir -p $(ECO_RP)/views
	FLOW_CORNER=$* FLOW_MODE=func $(ECO_RP_ENV) $(call layout,flow/views.tcl,$(ECO_RP)/views/$*.log)

$(ECO_RP)/views/comb_rp.lef: $(ECO_RP)/views/comb_rp_SS.lib

# The top of release 1.1 is the routed top of release 1.0 with the patched
# partition merged into its GDS. Its DEF is copied, so that sign-off can
# compare it with the start of the ECO.
gds-eco-comb_top: $(ECO_TOP)/final/comb_top.gds $(ECO_TOP)/final/comb_top.def

$(ECO_TOP)/final/comb_top.def: $(TOP)/final/comb_top.def
	@mkdir -p $(ECO_TOP)/final
	cp $< $@

$(ECO_TOP)/gds.stamp: $(TOP)/final/comb_top.def $(ECO_RP)/final/comb_rp.gds $(ECO_RP)/views/comb_rp.lef FORCE
	@$(STAMP) $@ $(TOP)/final/comb_top.def $(ECO_RP)/final/comb_rp.gds $(ECO_RP)/views/comb_rp.lef \
	    scripts/merge_gds.py "=$(shell klayout -v 2>/dev/null)"

$(ECO_TOP)/final/comb_top.gds: $(ECO_TOP)/gds.stamp
	@mkdir -p $(ECO_TOP)/final
	klayout -zz -r scripts/merge_gds.py -rd layout=$(TOP)/final/comb_top.def -rd output=$@ \
	    -rd top=comb_top -rd platform=$(FLOW_HOME)/platforms/asap7 \
	    -rd lefs="$(SRAM_LEF) $(abspath $(ECO_RP)/views/comb_rp.lef)" \
	    -rd macros=$(ECO_RP)/final/comb_rp.gds -rd black_boxes=fakeram7_256x256 > $(ECO_TOP)/gds.log 2>&1

# The top's views read the partition's views from build/comb_rp of the
# project root, so they are made from a root whose build/comb_rp is the ECO's.
ECO_TOP_VIEWS := $(ECO_TOP)/views/comb_top.lef $(foreach corner,$(CORNERS),$(ECO_TOP)/views/comb_top_$(corner).lib) \
                 $(foreach corner,$(CORNERS),$(ECO_TOP)/views/comb_top_shift_$(corner).lib)
ECO_TOP_ENV   := FLOW_ROOT=$(ROOT)/$(ECO_ROOT) FLOW_BUILD=$(ROOT)/$(ECO_TOP) FLOW_LEVEL=comb_top

views-eco-comb_top: $(ECO_TOP_VIEWS)

$(ECO_TOP)/views.stamp: $(TOP)/final/comb_top.odb $(ECO_RP_VIEWS) FORCE
	@$(STAMP) $@ $(TOP)/final/comb_top.odb $(TOP)/final/comb_top.spef $(ECO_RP_VIEWS) $(FLOW_COMMON) flow/views.tcl \
	    constraints/comb_top.func.sdc constraints/comb_top.shift.sdc "=$(TOOL_VERSIONS)"
	@mkdir -p $(ECO_ROOT)/build $(ECO_TOP)/final
	ln -sfn $(ROOT)/flow $(ECO_ROOT)/flow
	ln -sfn $(ROOT)/constraints $(ECO_ROOT)/constraints
	ln -sfn $(ROOT)/$(ECO_RP) $(ECO_ROOT)/build/comb_rp
	ln -sfn $(ROOT)/$(TOP)/final/comb_top.odb $(ECO_TOP)/final/comb_top.odb
	ln -sfn $(ROOT)/$(TOP)/final/comb_top.spef $(ECO_TOP)/final/comb_top.spef

$(ECO_TOP)/views/comb_top_shift_%.lib: $(ECO_TOP)/views.stamp
	@mkdir -p $(ECO_TOP)/views
	FLOW_CORNER=$* FLOW_MODE=shift $(ECO_TOP_ENV) $(call layout,flow/views.tcl,$(ECO_TOP)/views/shift_$*.log)

$(ECO_TOP)/views/comb_top_%.lib: $(ECO_TOP)/views.stamp
	@mkdir -p $(ECO_TOP)/views
	FLOW_CORNER=$* FLOW_MODE=func $(ECO_TOP_ENV) $(call layout,flow/views.tcl,$(ECO_TOP)/views/$*.log)

$(ECO_TOP)/views/comb_top.lef: $(ECO_TOP)/views/comb_top_SS.lib

eco: gds-eco-comb_rp views-eco-comb_rp gds-eco-comb_top views-eco-comb_top

# close-up of the ECO's cells for runs/, committed with this rule
runs/comb_rp_eco.png: $(ECO_RP)/final/comb_rp.def scripts/eco_picture.tcl
	ECO_DEF=$< ECO_PICTURE=$(ROOT)/$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(TOOL_THREADS) \
	    scripts/eco_picture.tcl > $(ECO_RP)/final/eco_picture.log 2>&1 < /dev/null

# hand-off views of release 1.1: the partition's from the ECO, the top's own
# netlist, SPEF and LEF from release 1.0, its GDS and Liberty with the
# patched partition
HANDOFF_ECO := $(BUILD)/handoff-1.1

handoff-eco: eco
	rm -rf $(HANDOFF_ECO)
	mkdir -p $(HANDOFF_ECO)/comb_rp $(HANDOFF_ECO)/comb_top
	cp $(ECO_RP)/final/comb_rp.gds $(ECO_RP)/final/comb_rp.v $(ECO_RP)/final/comb_rp.spef $(ECO_RP_VIEWS) \
	    constraints/comb_rp.func.sdc constraints/comb_rp.shift.sdc $(HANDOFF_ECO)/comb_rp/
	cp $(ECO_TOP)/final/comb_top.gds $(TOP)/final/comb_top.v $(TOP)/final/comb_top.spef $(ECO_TOP_VIEWS) \
	    constraints/comb_top.func.sdc constraints/comb_top.shift.sdc $(HANDOFF_ECO)/comb_top/
	cd $(HANDOFF_ECO) && sha256sum */* > SHA256SUMS
	@echo "handoff-eco: $$(find $(HANDOFF_ECO) -mindepth 2 -type f | wc -l) files in $(HANDOFF_ECO)"

# ----------------------------------------------------------------------------
# Release 1.1: sign-off, equivalence and continuous integration
# ----------------------------------------------------------------------------
.PHONY: signoff-eco-comb_rp signoff-eco-comb_top signoff-checks-eco check-eco-top equiv-eco-comb_rp \
        check-route-eco-comb_rp function-eco-comb_rp function-eco-comb_top

signoff-eco-comb_rp: gds-eco-comb_rp views-eco-comb_rp
	signoff run signoff/comb_rp_eco.toml -j 6 --out $(BUILD)/signoff/comb_rp_eco $(SIGNOFF_ARGS)

signoff-eco-comb_top: gds-eco-comb_top
	signoff run signoff/comb_top_eco.toml -j 6 --out $(BUILD)/signoff/comb_top_eco $(SIGNOFF_ARGS)

# the project's checks on the patched partition inside the top of release 1.0
signoff-checks-eco: check-eco-top
	$(MAKE) -k CHECK_STAGE=final RP=$(ECO_RP) check-fourstate check-vt check-gray check-clocks check-flat check-scan

# The top's own layout, netlist and parasitics of release 1.1 are those of
# release 1.0.
check-eco-top: $(ECO_TOP)/final/comb_top.def
	cmp $(TOP)/final/comb_top.def $(ECO_TOP)/final/comb_top.def
	@echo "check-eco-top: the top's own layout of release 1.1 equals release 1.0's"

check-route-eco-comb_rp:
	python3 scripts/check_route.py comb_rp --build $(ECO)

equiv-eco-comb_rp: $(ECO_RP)/final/comb_rp.odb
	tools/equiv.sh comb_rp $(ECO_RP)/final/comb_rp.v $(ECO_RP)/synth/stages $(EQUIV)/eco_comb_rp \
	    $(addprefix clock=,$(RP_CLOCKS)) -- $(ECO_RP_RTL)

function-eco-comb_top: $(ECO_SRC)/patched
	ulimit -v $(FUNCTION_VMEM_KB) && \
	signoff run signoff/comb_top_eco.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/function_eco_comb_top

function-eco-comb_rp: $(ECO_SRC)/patched
	ulimit -v $(FUNCTION_VMEM_KB) && \
	signoff run signoff/comb_rp_eco.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/function_eco_comb_rp

# ============================================================================
# Hold margin of the held ports in shift
# ============================================================================
# The router's extractor gave the top's shift hold paths on the held lane
# inputs 6.8 ps more slack than the sign-off command's extraction of the same
# DEF (lane12_data[15] at FF: -3.4 against -10.2 ps), so these checks read
# parasitics extracted by OpenROAD from each level's DEF. The report gives
# each port's slack at the top, with the partition's func and shift views,
# and flat across both levels.
HOLD        := $(BUILD)/hold
MACRO_LEFS  := $(SRAM_LEF) $(abspath $(ECO_RP)/views/comb_rp.lef)

.PHONY: check-held check-held-1.1

# the held ports of the current build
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

$(HOLD)/extract/comb_top_1.1.stamp: $(TOP)/final/comb_top.def $(ECO_RP)/views/comb_rp.lef FORCE
	@mkdir -p $(HOLD)/extract
	@$(STAMP) $@ $(TOP)/final/comb_top.def $(ECO_RP)/views/comb_rp.lef flow/extract.tcl "=$(shell openroad -version 2>/dev/null)"

$(HOLD)/extract/comb_top_1.1.spef: $(HOLD)/extract/comb_top_1.1.stamp
	EXTRACT_DEF=$(TOP)/final/comb_top.def EXTRACT_MACRO_LEFS="$(MACRO_LEFS)" EXTRACT_SPEF=$@ \
	    openroad -exit -no_splash -threads $(TOOL_THREADS) flow/extract.tcl > $(HOLD)/extract/comb_top_1.1.log 2>&1

$(HOLD)/extract/comb_rp_1.1.stamp: $(ECO_RP)/final/comb_rp.def FORCE
	@mkdir -p $(HOLD)/extract
	@$(STAMP) $@ $(ECO_RP)/final/comb_rp.def flow/extract.tcl "=$(shell openroad -version 2>/dev/null)"

$(HOLD)/extract/comb_rp_1.1.spef: $(HOLD)/extract/comb_rp_1.1.stamp
	EXTRACT_DEF=$(ECO_RP)/final/comb_rp.def EXTRACT_MACRO_LEFS="" EXTRACT_SPEF=$@ \
	    openroad -exit -no_splash -threads $(TOOL_THREADS) flow/extract.tcl > $(HOLD)/extract/comb_rp_1.1.log 2>&1

# the held ports of release 1.1, before the hold ECO
check-held-1.1: $(HOLD)/extract/comb_top_1.1.spef $(HOLD)/extract/comb_rp_1.1.spef
	HELD_TOP_DESIGN=$(TOP)/final/comb_top.odb HELD_TOP_SPEF=$(HOLD)/extract/comb_top_1.1.spef \
	    HELD_RP_VIEWS=$(ECO_RP)/views HELD_TOP_NETLIST=$(TOP)/final/comb_top.v \
	    HELD_RP_NETLIST=$(ECO_RP)/final/comb_rp.v HELD_RP_SPEF=$(HOLD)/extract/comb_rp_1.1.spef \
	    HELD_OUTPUT=$(HOLD)/held_1.1 $(call timer,scripts/held_ports.tcl) > $(HOLD)/held_1.1.rpt; \
	    status=$$?; grep -v "^\[" $(HOLD)/held_1.1.rpt | grep -v "^read \|generated-by"; exit $$status
