# Thunersee-QM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
DROP_WALKS ?= 8
export THREADS
OPENROAD := openroad -threads $(THREADS) -no_init -exit
STAMP := flow/lib/stamp.sh

SLICE := build/qm_slice
TOP := build/qm_top
FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/lib/stamp.sh
SLICE_RTL := $(sort $(wildcard rtl/slice/*.sv) $(wildcard rtl/common/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv) $(wildcard rtl/common/*.sv))
SLICE_SDC := $(wildcard constraints/qm_slice/*.sdc)
TOP_SDC := $(wildcard constraints/qm_top/*.sdc)
SLICE_SETUP := flow/qm_slice/setup.tcl $(FLOW_LIB) $(SLICE_SDC)
TOP_SETUP := flow/qm_top/setup.tcl $(FLOW_LIB) $(TOP_SDC)

# Run one openroad stage: level, stage
define openroad_stage
	mkdir -p build/$(1)/logs
	LEVEL=$(1) STAGE=$(2) $(OPENROAD) flow/$(2).tcl 2>&1 | tee build/$(1)/logs/$(2).log
endef

.PHONY: FORCE synth-slice floorplan-slice place-slice cts-slice route-slice final-slice views-slice \
	early-slice synth-top floorplan-top place-top cts-top route-top final-top views-top \
	ci-place model signoff test picture
FORCE:

# Slice stages
synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice: $(SLICE)/3_place.odb
cts-slice: $(SLICE)/4_cts.odb
route-slice: $(SLICE)/5_route.odb
final-slice: $(SLICE)/final.gds
views-slice: $(SLICE)/views/qm_slice.lef
early-slice: $(SLICE)/early/qm_slice.lef

$(SLICE)/synth.stamp: FORCE
	@$(STAMP) $@ --text "DROP_WALKS=$(DROP_WALKS)" $(SLICE_RTL) flow/synth.tcl flow/lib/platform.tcl flow/qm_slice/setup.tcl
$(SLICE)/1_synth.v: $(SLICE)/synth.stamp
	mkdir -p $(SLICE)/logs
	LEVEL=qm_slice STAGE=synth DROP_WALKS=$(DROP_WALKS) yosys -c flow/synth.tcl 2>&1 | tee $(SLICE)/logs/synth.log

$(SLICE)/floorplan.stamp: $(SLICE)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/qm_slice/floorplan.tcl $(SLICE_SETUP)
$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.stamp
	$(call openroad_stage,qm_slice,floorplan)

$(SLICE)/place.stamp: $(SLICE)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl $(SLICE_SETUP)
$(SLICE)/3_place.odb: $(SLICE)/place.stamp
	$(call openroad_stage,qm_slice,place)

$(SLICE)/cts.stamp: $(SLICE)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/qm_slice/clock.tcl flow/qm_slice/eco.tcl $(SLICE_SETUP)
$(SLICE)/4_cts.odb: $(SLICE)/cts.stamp
	$(call openroad_stage,qm_slice,cts)

$(SLICE)/route.stamp: $(SLICE)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl flow/qm_slice/eco.tcl $(SLICE_SETUP)
$(SLICE)/5_route.odb: $(SLICE)/route.stamp
	$(call openroad_stage,qm_slice,route)

$(SLICE)/final.stamp: $(SLICE)/5_route.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl flow/lib/merge_gds.py $(SLICE_SETUP)
$(SLICE)/final.gds: $(SLICE)/final.stamp
	$(call openroad_stage,qm_slice,final)

$(SLICE)/views.stamp: $(SLICE)/final.gds FORCE
	@$(STAMP) $@ $(SLICE)/final.odb flow/views.tcl $(SLICE_SETUP)
$(SLICE)/views/qm_slice.lef: $(SLICE)/views.stamp
	$(call openroad_stage,qm_slice,views)

# Early abstract of the placed slice, so that the top can be placed before the slice is routed
$(SLICE)/early.stamp: $(SLICE)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/views.tcl $(SLICE_SETUP)
$(SLICE)/early/qm_slice.lef: $(SLICE)/early.stamp
	mkdir -p $(SLICE)/logs
	LEVEL=qm_slice STAGE=views VIEW_SOURCE=early $(OPENROAD) flow/views.tcl 2>&1 | tee $(SLICE)/logs/early.log

# Top stages, placed on the slice's early abstract unless SLICE_VIEWS=views
SLICE_VIEWS ?= early
SLICE_ABSTRACT := $(SLICE)/$(SLICE_VIEWS)/qm_slice.lef
export SLICE_VIEWS

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/final.gds
views-top: $(TOP)/views/qm_top.lef

$(TOP)/synth.stamp: $(SLICE_ABSTRACT) FORCE
	@$(STAMP) $@ --text "SLICE_VIEWS=$(SLICE_VIEWS)" $(TOP_RTL) $(SLICE_ABSTRACT) flow/synth.tcl flow/lib/platform.tcl flow/qm_top/setup.tcl
$(TOP)/1_synth.v: $(TOP)/synth.stamp
	mkdir -p $(TOP)/logs
	LEVEL=qm_top STAGE=synth yosys -c flow/synth.tcl 2>&1 | tee $(TOP)/logs/synth.log

$(TOP)/floorplan.stamp: $(TOP)/1_synth.v FORCE
	@$(STAMP) $@ $< $(SLICE_ABSTRACT) flow/floorplan.tcl flow/qm_top/floorplan.tcl $(TOP_SETUP)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call openroad_stage,qm_top,floorplan)

$(TOP)/place.stamp: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl $(TOP_SETUP)
$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call openroad_stage,qm_top,place)

$(TOP)/cts.stamp: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/qm_top/clock.tcl flow/qm_top/eco.tcl $(TOP_SETUP)
$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(call openroad_stage,qm_top,cts)

$(TOP)/route.stamp: $(TOP)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl flow/qm_top/eco.tcl $(TOP_SETUP)
$(TOP)/5_route.odb: $(TOP)/route.stamp
	$(call openroad_stage,qm_top,route)

$(TOP)/final.stamp: $(TOP)/5_route.odb $(SLICE)/final.gds FORCE
	@$(STAMP) $@ $< $(SLICE)/final.gds flow/final.tcl flow/lib/merge_gds.py $(TOP_SETUP)
$(TOP)/final.gds: $(TOP)/final.stamp
	$(call openroad_stage,qm_top,final)

$(TOP)/views.stamp: $(TOP)/final.gds FORCE
	@$(STAMP) $@ $(TOP)/final.odb flow/views.tcl $(TOP_SETUP)
$(TOP)/views/qm_top.lef: $(TOP)/views.stamp
	$(call openroad_stage,qm_top,views)

# Synthesis through global placement of the slice, failing on any flow check
ci-place: place-slice

model:
	$(MAKE) -C model/murphi

test:
	bash .ci/run

# Rebuild every level from a clean tree, then sign each off
signoff:
	rm -rf $(SLICE) $(TOP)
	$(MAKE) views-slice
	$(MAKE) SLICE_VIEWS=views views-top
	signoff run signoff/qm_slice.toml
	signoff run signoff/qm_top.toml

# Draw one database for a run record: make picture ODB=... PICTURE=runs/NAME.png
picture:
	LEVEL=$(or $(LEVEL),qm_slice) STAGE=picture QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
