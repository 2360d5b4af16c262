# Thunersee-QM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
DROP_WALKS ?= 4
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
SCAN_TRACE := scripts/scan_chains.tcl scripts/check_common.tcl

# Run one openroad stage: level, stage
define openroad_stage
	mkdir -p build/$(1)/logs
	LEVEL=$(1) STAGE=$(2) $(OPENROAD) flow/$(2).tcl 2>&1 | tee build/$(1)/logs/$(2).log
endef

.PHONY: FORCE synth-slice floorplan-slice place-slice cts-slice global-route-slice route-slice eco-slice final-slice views-slice \
	early-slice clocked-slice synth-top floorplan-top place-top cts-top global-route-top route-top eco-top final-top views-top \
	ci-place model signoff handoff test picture
FORCE:

# Slice stages
synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice: $(SLICE)/3_place.odb
cts-slice: $(SLICE)/4_cts.odb
global-route-slice: $(SLICE)/5_global_route.odb
route-slice: $(SLICE)/5_route.odb
eco-slice: $(SLICE)/6_eco.odb
final-slice: $(SLICE)/final.gds
views-slice: $(SLICE)/views/qm_slice.lef
early-slice: $(SLICE)/early/qm_slice.lef
clocked-slice: $(SLICE)/clocked/qm_slice.lef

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
	@$(STAMP) $@ $< flow/cts.tcl flow/cts_repair.tcl flow/qm_slice/clock.tcl flow/qm_slice/scan_order.tcl flow/qm_slice/eco.tcl $(SLICE_SETUP)
$(SLICE)/4_cts.odb: $(SLICE)/cts.stamp
	$(call openroad_stage,qm_slice,cts)

$(SLICE)/global_route.stamp: $(SLICE)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/global_route.tcl flow/qm_slice/eco.tcl $(SLICE_SETUP)
$(SLICE)/5_global_route.odb: $(SLICE)/global_route.stamp
	$(call openroad_stage,qm_slice,global_route)

$(SLICE)/route.stamp: $(SLICE)/5_global_route.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl $(SLICE_SETUP)
$(SLICE)/5_route.odb: $(SLICE)/route.stamp
	$(call openroad_stage,qm_slice,route)

$(SLICE)/eco.stamp: $(SLICE)/5_route.odb FORCE
	@$(STAMP) $@ $< flow/extract.tcl flow/eco.tcl flow/qm_slice/eco_routed.tcl $(SLICE_SETUP)
$(SLICE)/6_eco.odb: $(SLICE)/eco.stamp
	$(call openroad_stage,qm_slice,extract)
	$(call openroad_stage,qm_slice,eco)

$(SLICE)/final.stamp: $(SLICE)/6_eco.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl flow/lib/merge_gds.py $(SLICE_SETUP)
$(SLICE)/final.gds: $(SLICE)/final.stamp
	$(call openroad_stage,qm_slice,final)

$(SLICE)/views.stamp: $(SLICE)/final.gds FORCE
	@$(STAMP) $@ $(SLICE)/final.odb flow/views.tcl $(SCAN_TRACE) $(SLICE_SETUP)
$(SLICE)/views/qm_slice.lef: $(SLICE)/views.stamp
	$(call openroad_stage,qm_slice,views)

# Early views of the slice, so that the top can start before the slice is
# routed: the placed slice's for the top's synthesis and CI, the clocked
# slice's for the top's layout. The placed slice's clock pin still carries
# every register, which no tree at the top can drive.
$(SLICE)/early.stamp: $(SLICE)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/views.tcl $(SCAN_TRACE) $(SLICE_SETUP)
$(SLICE)/early/qm_slice.lef: $(SLICE)/early.stamp
	mkdir -p $(SLICE)/logs
	LEVEL=qm_slice STAGE=views VIEW_SOURCE=early $(OPENROAD) flow/views.tcl 2>&1 | tee $(SLICE)/logs/early.log

$(SLICE)/clocked.stamp: $(SLICE)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/views.tcl $(SCAN_TRACE) $(SLICE_SETUP)
$(SLICE)/clocked/qm_slice.lef: $(SLICE)/clocked.stamp
	mkdir -p $(SLICE)/logs
	LEVEL=qm_slice STAGE=views VIEW_SOURCE=clocked $(OPENROAD) flow/views.tcl 2>&1 | tee $(SLICE)/logs/clocked.log

# Top stages, synthesized on the placed slice's ports and laid out on the
# clocked slice's views unless SLICE_VIEWS=views. The top hashes the slice's
# published views but does not remake them, so a change to the slice's flow
# does not re-place the slice from a top target.
SLICE_VIEWS ?= clocked
SLICE_PORTS := $(SLICE)/early/qm_slice_ss.lib
SLICE_ABSTRACT := $(addprefix $(SLICE)/$(SLICE_VIEWS)/qm_slice,.lef _ss.lib _tt.lib _ff.lib)

# Every top stage reads the slice's abstract and timing views
TOP_SETUP += $(SLICE_ABSTRACT)
export SLICE_VIEWS

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
global-route-top: $(TOP)/5_global_route.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/6_eco.odb
final-top: $(TOP)/final.gds
views-top: $(TOP)/views/qm_top.lef

$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(SLICE_PORTS) flow/synth.tcl flow/lib/platform.tcl flow/qm_top/setup.tcl
$(TOP)/1_synth.v: $(TOP)/synth.stamp
	mkdir -p $(TOP)/logs
	LEVEL=qm_top STAGE=synth SLICE_VIEWS=early yosys -c flow/synth.tcl 2>&1 | tee $(TOP)/logs/synth.log

$(TOP)/floorplan.stamp: $(TOP)/1_synth.v FORCE
	@$(STAMP) $@ --text "SLICE_VIEWS=$(SLICE_VIEWS)" $< $(SLICE_ABSTRACT) flow/floorplan.tcl flow/qm_top/floorplan.tcl $(TOP_SETUP)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call openroad_stage,qm_top,floorplan)

$(TOP)/place.stamp: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl $(TOP_SETUP)
$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call openroad_stage,qm_top,place)

$(TOP)/cts.stamp: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/cts_repair.tcl flow/qm_top/clock.tcl flow/qm_top/balance.tcl flow/qm_top/eco.tcl $(TOP_SETUP)
$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(call openroad_stage,qm_top,cts)

$(TOP)/global_route.stamp: $(TOP)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/qm_top/clock_trim.tcl flow/qm_top/global_route.tcl flow/qm_top/balance.tcl flow/qm_top/long_wires.tcl flow/qm_top/eco.tcl $(TOP_SETUP)
$(TOP)/5_global_route.odb: $(TOP)/global_route.stamp
	LEVEL=qm_top STAGE=clock_trim $(OPENROAD) flow/qm_top/clock_trim.tcl 2>&1 | tee $(TOP)/logs/clock_trim.log
	LEVEL=qm_top STAGE=global_route $(OPENROAD) flow/qm_top/global_route.tcl 2>&1 | tee $(TOP)/logs/global_route.log

$(TOP)/route.stamp: $(TOP)/5_global_route.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl $(TOP_SETUP)
$(TOP)/5_route.odb: $(TOP)/route.stamp
	$(call openroad_stage,qm_top,route)

$(TOP)/eco.stamp: $(TOP)/5_route.odb FORCE
	@$(STAMP) $@ $< flow/extract.tcl flow/eco.tcl flow/qm_top/eco_route.tcl flow/qm_top/eco_touch.tcl flow/qm_top/eco_corner.tcl flow/qm_top/eco_hold.tcl flow/qm_top/reroute.tcl flow/qm_top/balance.tcl flow/qm_top/long_wires.tcl $(TOP_SETUP)
$(TOP)/6_eco.odb: $(TOP)/eco.stamp
	$(call openroad_stage,qm_top,extract)
	$(call openroad_stage,qm_top,eco)
	LEVEL=qm_top STAGE=eco_route $(OPENROAD) flow/qm_top/eco_route.tcl 2>&1 | tee $(TOP)/logs/eco_route.log
	# A last pass of Vt swaps on a new extraction, which moves no wire. The
	# second routed pass (ECO_PASS=2 of flow/qm_top/eco_route.tcl) is not
	# run: in top_route_11 it read +19.9 ps of setup on its own view and
	# -90.7 ps setup and -47.6 ps hold on the next extraction, while the first
	# pass with these swaps ended at +2.5 ps setup and +2.3 ps hold.
	LEVEL=qm_top STAGE=extract EXTRACT_STAGE=6_eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(TOP)/logs/extract_2.log
	LEVEL=qm_top STAGE=eco ECO_SOURCE=6_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(TOP)/logs/eco_swap.log
	# The targeted routed pass (port leaves, one clock pin, slew splits) on
	# that extraction. After it the Vt swaps time one corner a session, as
	# sign-off does, and leave the clock trees alone; the slice pins still
	# short of hold then get buffers, and the swaps run once more.
	LEVEL=qm_top STAGE=eco_touch ECO_SPLIT_CLOCK=1 $(OPENROAD) flow/qm_top/eco_touch.tcl 2>&1 | tee $(TOP)/logs/eco_touch.log
	LEVEL=qm_top STAGE=extract EXTRACT_STAGE=6_eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(TOP)/logs/extract_3.log
	LEVEL=qm_top STAGE=eco_corner CORNER_PASS=SS $(OPENROAD) flow/qm_top/eco_corner.tcl 2>&1 | tee $(TOP)/logs/eco_corner_ss.log
	LEVEL=qm_top STAGE=eco_corner CORNER_PASS=FF $(OPENROAD) flow/qm_top/eco_corner.tcl 2>&1 | tee $(TOP)/logs/eco_corner_ff.log
	LEVEL=qm_top STAGE=eco_hold HOLD_PASS=FF $(OPENROAD) flow/qm_top/eco_hold.tcl 2>&1 | tee $(TOP)/logs/eco_hold_ff.log
	LEVEL=qm_top STAGE=eco_hold HOLD_PASS=SS $(OPENROAD) flow/qm_top/eco_hold.tcl 2>&1 | tee $(TOP)/logs/eco_hold.log
	LEVEL=qm_top STAGE=extract EXTRACT_STAGE=6_eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(TOP)/logs/extract_4.log
	LEVEL=qm_top STAGE=eco_corner CORNER_PASS=SS $(OPENROAD) flow/qm_top/eco_corner.tcl 2>&1 | tee $(TOP)/logs/eco_corner_ss_2.log
	LEVEL=qm_top STAGE=eco_corner CORNER_PASS=FF $(OPENROAD) flow/qm_top/eco_corner.tcl 2>&1 | tee $(TOP)/logs/eco_corner_ff_2.log

$(TOP)/final.stamp: $(TOP)/6_eco.odb FORCE
	@$(STAMP) $@ $< $(SLICE)/$(SLICE_VIEWS)/qm_slice.gds flow/final.tcl flow/lib/merge_gds.py $(TOP_SETUP)
$(TOP)/final.gds: $(TOP)/final.stamp
	$(call openroad_stage,qm_top,final)

$(TOP)/views.stamp: $(TOP)/final.gds FORCE
	@$(STAMP) $@ $(TOP)/final.odb $(SLICE)/$(SLICE_VIEWS)/qm_slice.chains flow/views.tcl $(SCAN_TRACE) $(TOP_SETUP)
$(TOP)/views/qm_top.lef: $(TOP)/views.stamp
	$(call openroad_stage,qm_top,views)

# Synthesis through global placement of the slice, failing on any flow check,
# and the early views that the top is placed on
ci-place: place-slice early-slice

model:
	$(MAKE) -C model/murphi

test:
	bash .ci/run

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, an SDC
# for each mode and the scan chain list, the top laid out on the routed
# slice's views
handoff:
	$(MAKE) early-slice views-slice
	$(MAKE) SLICE_VIEWS=views views-top

# Rebuild every level from a clean tree, then sign each off
signoff:
	rm -rf $(SLICE) $(TOP)
	$(MAKE) early-slice views-slice
	$(MAKE) SLICE_VIEWS=views views-top
	@failed=""; \
	signoff run signoff/qm_slice.toml || failed="$$failed qm_slice"; \
	signoff run signoff/qm_top.toml || failed="$$failed qm_top"; \
	$(MAKE) -f flow/checks.mk check-all || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

# Draw one database for a run record: make picture ODB=... PICTURE=runs/NAME.png
picture:
	LEVEL=$(or $(LEVEL),qm_slice) STAGE=picture QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
