# Release 1.6: the register port's acknowledge held low while the core is in
# reset, in each delivered top, each laid out again from its sources
# Included by the root Makefile after the other fragments. The mend is one
# patch of the register port and of its instance in the top. It goes onto
# the sources of the 32-channel top at 800 MHz here, and onto those of the
# 900 MHz grade's delivered top and of the derivative in their own fragments,
# each with its bench's test of the mend.

RA_PATCH := reset_ack/register_port.patch

# 32-channel top at 800 MHz: the release 1.2 top's sources (the RTL with the
# release 1.1 patch) with the mend, laid out with the release 1.0 top's
# scripts, and its pins, against the release 1.2 partition's views
LP_TOP_SOURCE := $(LP_TOP_DIR)/source
LP_TOP_PATCHES := $(RA_PATCH) reset_ack/bench_32.patch
LP_TOP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(LP_TOP_NAME).json"))["files"]))')
LP_TOP_SYNTH_DIR := $(LP_TOP_DIR)/synth
LP_TOP_FLOORPLAN_DIR := $(LP_TOP_DIR)/floorplan
LP_TOP_PLACE_DIR := $(LP_TOP_DIR)/place
LP_TOP_ROUTE_DIR := $(LP_TOP_DIR)/route
LP_TOP_FLOW := flow/$(LP_TOP_NAME)
LP_TOP_TIMING := $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/timing.tcl $(LP_VIEWS_DIR)/$(GROUP)_slow.lib $(CONSTRAINTS)
LP_TOP_BACKEND := $(addprefix $(TOP_FLOW)/,corners.tcl clock_arrival.tcl clock_report.tcl) \
	flow/channel_group/clock_nets.tcl flow/channel_group/stage_report.tcl \
	$(LP_VIEWS_DIR)/$(GROUP)_slow.lib $(LP_VIEWS_DIR)/$(GROUP)_fast.lib $(CONSTRAINTS) $(LAYOUT_HOOKS)

.PHONY: lp-top-source lp-top-synth lp-top-place lp-top-cts lp-top-route lp-top

$(LP_TOP_SOURCE)/inputs.sha: $(ECO_SOURCE)/applied $(LP_TOP_PATCHES) $(ECO_PATCH) $(ECO_ORIGINALS)
$(LP_TOP_SOURCE)/applied: $(LP_TOP_SOURCE)/inputs.sha
	rm -rf $(LP_TOP_SOURCE)/rtl $(LP_TOP_SOURCE)/model $(LP_TOP_SOURCE)/tb $(LP_TOP_SOURCE)/tests
	mkdir -p $(LP_TOP_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(LP_TOP_SOURCE)/
	for patch in $(LP_TOP_PATCHES); do patch -s -p1 -d $(LP_TOP_SOURCE) < $$patch || exit 1; done
	@touch $@

$(sort $(filter $(LP_TOP_SOURCE)/%,$(LP_TOP_FILES))): $(LP_TOP_SOURCE)/applied ;

lp-top-source: $(LP_TOP_SOURCE)/applied

reset-xcheck: $(LP_TOP_SOURCE)/applied

$(LP_TOP_SYNTH_DIR)/inputs.sha: $(LP_TOP_SOURCE)/applied $(LP_TOP_FILES) $(CONSTRAINTS) tools/synth.tcl \
	designs/$(LP_TOP_NAME).json $(LP_VIEWS_DIR)/$(GROUP)_slow.lib
$(LP_TOP_SYNTH_DIR)/synth.v: $(LP_TOP_SYNTH_DIR)/inputs.sha
	$(synthesize)
$(LP_TOP_SYNTH_DIR)/synth.v: TOP := $(TOP_LEVEL)
$(LP_TOP_SYNTH_DIR)/synth.v: OUT_DIR := $(LP_TOP_SYNTH_DIR)
$(LP_TOP_SYNTH_DIR)/synth.v: SDC := $(TOP_SDC)
$(LP_TOP_SYNTH_DIR)/synth.v: SOURCES := $(LP_TOP_FILES)
$(LP_TOP_SYNTH_DIR)/synth.v: export HARDENED := $(GROUP)
$(LP_TOP_SYNTH_DIR)/synth.v: export HARDENED_VIEWS := $(LP_VIEWS_DIR)

lp-top-synth: $(LP_TOP_SYNTH_DIR)/synth.v

$(LP_TOP_DIR)/%.odb: TOP := $(TOP_LEVEL)
$(LP_TOP_DIR)/%.odb: SDC := $(TOP_SDC)
$(LP_TOP_DIR)/%.odb: NETLIST := $(LP_TOP_SYNTH_DIR)/synth.v
$(LP_TOP_DIR)/%.odb: REPORTS := $(LP_REPORTS_TOP)
$(LP_TOP_DIR)/%.odb: STAGE_OUT = $(basename $@)
$(LP_TOP_DIR)/%.odb: export PARTITION_LEF := $(LP_PARTITION_LEF)
$(LP_TOP_DIR)/%.odb: export PARTITION_LIB := $(LP_VIEWS_DIR)/$(GROUP)_slow.lib
$(LP_TOP_DIR)/%.odb: export PARTITION_VIEWS := $(LP_VIEWS_DIR)
$(LP_TOP_DIR)/%.odb: export LAYOUT_HOOKS := $(LAYOUT_HOOKS)

# The floorplan takes the release 1.0 top's pin shapes from its final DEF, so
# that the chip's wires end on them unchanged, as the 900 MHz grade's does;
# that grade's floorplan script is the release one with those pins.
$(LP_TOP_FLOORPLAN_DIR)/1_floorplan.sha: $(LP_TOP_SYNTH_DIR)/synth.v $(LP_PARTITION_LEF) $(LP_TOP_TIMING) \
	$(SG_TOP_FLOW)/floorplan.tcl $(SG_TOP_FLOW)/pins.tcl $(TOP_FINAL_DIR)/final.def \
	$(addprefix $(TOP_FLOW)/,scan_swap.tcl pdn.tcl bumps.tcl)
$(LP_TOP_FLOORPLAN_DIR)/1_floorplan.odb: $(LP_TOP_FLOORPLAN_DIR)/1_floorplan.sha
	$(layout_stage)
	@cat $(LP_REPORTS_TOP)/floorplan.rpt
$(LP_TOP_FLOORPLAN_DIR)/1_floorplan.odb: SCRIPT := $(SG_TOP_FLOW)/floorplan.tcl
$(LP_TOP_FLOORPLAN_DIR)/1_floorplan.odb: export RELEASE_DEF := $(TOP_FINAL_DIR)/final.def

$(LP_TOP_PLACE_DIR)/2_global.sha: $(LP_TOP_FLOORPLAN_DIR)/1_floorplan.odb $(TOP_FLOW)/global.tcl $(TOP_FLOW)/scan_stitch.tcl \
	$(LP_TOP_TIMING)
$(LP_TOP_PLACE_DIR)/2_global.odb: $(LP_TOP_PLACE_DIR)/2_global.sha
	$(layout_stage)
$(LP_TOP_PLACE_DIR)/2_global.odb: SCRIPT := $(TOP_FLOW)/global.tcl
$(LP_TOP_PLACE_DIR)/2_global.odb: STAGE_IN := $(LP_TOP_FLOORPLAN_DIR)/1_floorplan

$(LP_TOP_PLACE_DIR)/3_detail.sha: $(LP_TOP_PLACE_DIR)/2_global.odb $(TOP_FLOW)/detail.tcl $(LP_TOP_TIMING)
$(LP_TOP_PLACE_DIR)/3_detail.odb: $(LP_TOP_PLACE_DIR)/3_detail.sha
	$(layout_stage)
	@cat $(LP_REPORTS_TOP)/summary.rpt
$(LP_TOP_PLACE_DIR)/3_detail.odb: SCRIPT := $(TOP_FLOW)/detail.tcl
$(LP_TOP_PLACE_DIR)/3_detail.odb: STAGE_IN := $(LP_TOP_PLACE_DIR)/2_global

lp-top-place: $(LP_TOP_PLACE_DIR)/3_detail.odb

# The release 1.0 top's tree with the repair of clock nets near the
# transition limit (flow/propagation_emulator_lp1/cts.tcl)
$(LP_TOP_ROUTE_DIR)/4_cts.sha: $(LP_TOP_PLACE_DIR)/3_detail.odb $(LP_TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_copy.tcl \
	$(GROUP_FLOW)/scan_restitch.tcl $(LP_TOP_BACKEND)
$(LP_TOP_ROUTE_DIR)/4_cts.odb: $(LP_TOP_ROUTE_DIR)/4_cts.sha
	$(layout_stage)
	@cat $(LP_REPORTS_TOP)/4_cts_summary.rpt $(LP_REPORTS_TOP)/4_cts_clock_tree.rpt
$(LP_TOP_ROUTE_DIR)/4_cts.odb: SCRIPT := $(LP_TOP_FLOW)/cts.tcl
$(LP_TOP_ROUTE_DIR)/4_cts.odb: STAGE_IN := $(LP_TOP_PLACE_DIR)/3_detail

lp-top-cts: $(LP_TOP_ROUTE_DIR)/4_cts.odb

$(LP_TOP_ROUTE_DIR)/5_route.sha: $(LP_TOP_ROUTE_DIR)/4_cts.odb $(TOP_FLOW)/route.tcl $(LP_TOP_BACKEND)
$(LP_TOP_ROUTE_DIR)/5_route.odb: $(LP_TOP_ROUTE_DIR)/5_route.sha
	$(layout_stage)
	@cat $(LP_REPORTS_TOP)/5_global_summary.rpt $(LP_REPORTS_TOP)/5_route_summary.rpt
$(LP_TOP_ROUTE_DIR)/5_route.odb: SCRIPT := $(TOP_FLOW)/route.tcl
$(LP_TOP_ROUTE_DIR)/5_route.odb: STAGE_IN := $(LP_TOP_ROUTE_DIR)/4_cts

lp-top-route: $(LP_TOP_ROUTE_DIR)/5_route.odb

$(LP_TOP_ROUTE_DIR)/6_eco.sha: $(LP_TOP_ROUTE_DIR)/5_route.odb $(TOP_FLOW)/eco.tcl $(LP_TOP_BACKEND)
$(LP_TOP_ROUTE_DIR)/6_eco.odb: $(LP_TOP_ROUTE_DIR)/6_eco.sha
	$(layout_stage)
	@cat $(LP_REPORTS_TOP)/6_eco.rpt
$(LP_TOP_ROUTE_DIR)/6_eco.odb: SCRIPT := $(TOP_FLOW)/eco.tcl
$(LP_TOP_ROUTE_DIR)/6_eco.odb: STAGE_IN := $(LP_TOP_ROUTE_DIR)/5_route

# Hold repair on the extracted routed top in both modes, with the slew of
# the repaired nets mended, as in the derivative: the release 1.0 stages
# repair hold in the functional constraints only, and sign-off of the first
# layout found scan_en 10.4 ps short of hold at one register port flop's SE
# pin in shift.
$(LP_TOP_ROUTE_DIR)/7_hold.sha: $(LP_TOP_ROUTE_DIR)/6_eco.odb $(DV_FLOW)/hold_eco.tcl $(LP_TOP_BACKEND)
$(LP_TOP_ROUTE_DIR)/7_hold.odb: $(LP_TOP_ROUTE_DIR)/7_hold.sha
	$(layout_stage)
	@cat $(LP_REPORTS_TOP)/7_hold.rpt
$(LP_TOP_ROUTE_DIR)/7_hold.odb: SCRIPT := $(DV_FLOW)/hold_eco.tcl
$(LP_TOP_ROUTE_DIR)/7_hold.odb: export SHIFT_SDC := constraints/$(TOP_LEVEL).shift.sdc
$(LP_TOP_ROUTE_DIR)/7_hold.odb: STAGE_IN := $(LP_TOP_ROUTE_DIR)/6_eco

$(LP_TOP_FINAL_DIR)/final.sha: $(LP_TOP_ROUTE_DIR)/7_hold.odb $(TOP_FLOW)/final.tcl $(LP_TOP_BACKEND)
$(LP_TOP_FINAL_DIR)/final.odb: $(LP_TOP_FINAL_DIR)/final.sha
	$(layout_stage)
	@cat $(LP_REPORTS_TOP)/final_summary.rpt $(LP_REPORTS_TOP)/final_clock_tree.rpt
$(LP_TOP_FINAL_DIR)/final.odb: SCRIPT := $(TOP_FLOW)/final.tcl
$(LP_TOP_FINAL_DIR)/final.odb: STAGE_IN := $(LP_TOP_ROUTE_DIR)/7_hold
$(filter-out %.odb,$(LP_TOP_COPIES)): $(LP_TOP_FINAL_DIR)/final.odb ;

$(LP_TOP_FINAL_DIR)/gds.sha: $(LP_TOP_FINAL_DIR)/final.odb $(TOP_FLOW)/stream.py $(LP_PARTITION_LEF) $(LP_PARTITION_GDS)
$(LP_TOP_FINAL_DIR)/final.gds: $(LP_TOP_FINAL_DIR)/gds.sha
	$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(LP_TOP_FINAL_DIR)/final.def -rd partition_lef=$(LP_PARTITION_LEF) \
		-rd partition_gds=$(LP_PARTITION_GDS) -rd out=$@ -r $(TOP_FLOW)/stream.py > $(LP_TOP_FINAL_DIR)/gds.log 2>&1 \
		|| { tail -20 $(LP_TOP_FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(LP_TOP_FINAL_DIR)/gds.log

lp-top: $(LP_TOP_FINAL_DIR)/final.gds

# 900 MHz grade: the metal change's sources (the grade's with the ID patch)
# with the mend, laid out with the spare top's scripts and spare sites
# against the spare partition's views. The spare top's floorplan takes its
# pins from the release 1.3 top, as the spare top's does.
SP_ECO_PLACE_DIR := $(SP_ECO_DIR)/place
SP_ECO_ROUTE_DIR := $(SP_ECO_DIR)/route
SP_ECO_FLOW := flow/$(SP_ECO_NAME)

.PHONY: sp-eco-place sp-eco-cts sp-eco-route

$(eval $(call sg_top_place,$(SP_ECO_DIR),$(SP_ECO_SYNTH_DIR)/synth.v,$(SP_VIEWS_DIR),$(SG_TOP_FLOW)/floorplan.tcl $(SG_TOP_FLOW)/pins.tcl $(TOP_FINAL_DIR)/final.def,$(SP_TOP_FLOW)/global.tcl))

$(SP_ECO_PLACE_DIR)/2_global.sha: $(SP_TOP_DIR)/spare_sites.txt $(SP_INSERT)
$(SP_ECO_PLACE_DIR)/2_global.odb: export SPARE_SITES := $(SP_TOP_DIR)/spare_sites.txt
$(SP_ECO_PLACE_DIR)/2_global.odb: export SPARE_CLOCKS := clk_core clk_reg

sp-eco-place: $(SP_ECO_PLACE_DIR)/3_detail.odb

# The spare top's tree with its repair of clock nets near the transition
# limit tightened (flow/propagation_emulator_900_metal_eco/cts.tcl)
$(SP_ECO_ROUTE_DIR)/4_cts.sha: $(SP_ECO_PLACE_DIR)/3_detail.odb $(SP_ECO_FLOW)/cts.tcl $(TOP_FLOW)/clock_copy.tcl $(GROUP_FLOW)/scan_restitch.tcl \
	flow/spare/restitch.tcl $(SP_TOP_BACKEND)
$(SP_ECO_ROUTE_DIR)/4_cts.odb: $(SP_ECO_ROUTE_DIR)/4_cts.sha
	$(layout_stage)
	@cat $(SP_ECO_REPORTS)/4_cts_summary.rpt $(SP_ECO_REPORTS)/4_cts_clock_tree.rpt
$(SP_ECO_ROUTE_DIR)/4_cts.odb: SCRIPT := $(SP_ECO_FLOW)/cts.tcl
$(SP_ECO_ROUTE_DIR)/4_cts.odb: STAGE_IN := $(SP_ECO_PLACE_DIR)/3_detail

sp-eco-cts: $(SP_ECO_ROUTE_DIR)/4_cts.odb

$(SP_ECO_ROUTE_DIR)/5_route.sha: $(SP_ECO_ROUTE_DIR)/4_cts.odb $(TOP_FLOW)/route.tcl $(SP_TOP_BACKEND)
$(SP_ECO_ROUTE_DIR)/5_route.odb: $(SP_ECO_ROUTE_DIR)/5_route.sha
	$(layout_stage)
	@cat $(SP_ECO_REPORTS)/5_global_summary.rpt $(SP_ECO_REPORTS)/5_route_summary.rpt
$(SP_ECO_ROUTE_DIR)/5_route.odb: SCRIPT := $(TOP_FLOW)/route.tcl
$(SP_ECO_ROUTE_DIR)/5_route.odb: STAGE_IN := $(SP_ECO_ROUTE_DIR)/4_cts

sp-eco-route: $(SP_ECO_ROUTE_DIR)/5_route.odb

$(SP_ECO_ROUTE_DIR)/6_eco.sha: $(SP_ECO_ROUTE_DIR)/5_route.odb $(TOP_FLOW)/eco.tcl $(SP_TOP_BACKEND)
$(SP_ECO_ROUTE_DIR)/6_eco.odb: $(SP_ECO_ROUTE_DIR)/6_eco.sha
	$(layout_stage)
	@cat $(SP_ECO_REPORTS)/6_eco.rpt
$(SP_ECO_ROUTE_DIR)/6_eco.odb: SCRIPT := $(TOP_FLOW)/eco.tcl
$(SP_ECO_ROUTE_DIR)/6_eco.odb: STAGE_IN := $(SP_ECO_ROUTE_DIR)/5_route

$(SP_ECO_ROUTE_DIR)/7_hold.sha: $(SP_ECO_ROUTE_DIR)/6_eco.odb $(SP_TOP_FLOW)/hold_eco.tcl $(SP_TOP_BACKEND)
$(SP_ECO_ROUTE_DIR)/7_hold.odb: $(SP_ECO_ROUTE_DIR)/7_hold.sha
	$(layout_stage)
	@cat $(SP_ECO_REPORTS)/7_hold.rpt
$(SP_ECO_ROUTE_DIR)/7_hold.odb: SCRIPT := $(SP_TOP_FLOW)/hold_eco.tcl
$(SP_ECO_ROUTE_DIR)/7_hold.odb: export SHIFT_SDC := $(SG_SDC_DIR)/$(TOP_LEVEL).shift.sdc
$(SP_ECO_ROUTE_DIR)/7_hold.odb: STAGE_IN := $(SP_ECO_ROUTE_DIR)/6_eco

$(SP_ECO_FINAL_DIR)/final.sha: $(SP_ECO_ROUTE_DIR)/7_hold.odb $(TOP_FLOW)/final.tcl $(SP_TOP_BACKEND)
$(SP_ECO_FINAL_DIR)/final.odb: $(SP_ECO_FINAL_DIR)/final.sha
	$(layout_stage)
	@cat $(SP_ECO_REPORTS)/final_summary.rpt $(SP_ECO_REPORTS)/final_clock_tree.rpt
$(SP_ECO_FINAL_DIR)/final.odb: SCRIPT := $(TOP_FLOW)/final.tcl
$(SP_ECO_FINAL_DIR)/final.odb: STAGE_IN := $(SP_ECO_ROUTE_DIR)/7_hold
$(SP_ECO_FINAL_DIR)/final.def $(SP_ECO_FINAL_DIR)/final.v $(SP_ECO_FINAL_DIR)/final.spef: $(SP_ECO_FINAL_DIR)/final.odb ;

$(SP_ECO_FINAL_DIR)/gds.sha: $(SP_ECO_FINAL_DIR)/final.odb $(TOP_FLOW)/stream.py $(SP_VIEWS_DIR)/$(GROUP).lef $(SP_FINAL_DIR)/final.gds
$(SP_ECO_FINAL_DIR)/final.gds: $(SP_ECO_FINAL_DIR)/gds.sha
	$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(SP_ECO_FINAL_DIR)/final.def -rd partition_lef=$(SP_VIEWS_DIR)/$(GROUP).lef \
		-rd partition_gds=$(SP_FINAL_DIR)/final.gds -rd out=$@ -r $(TOP_FLOW)/stream.py > $(SP_ECO_FINAL_DIR)/gds.log 2>&1 \
		|| { tail -20 $(SP_ECO_FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(SP_ECO_FINAL_DIR)/gds.log

sp-eco-final: $(SP_ECO_FINAL_DIR)/final.gds $(SP_ECO_SYNTH_DIR)/synth.v

# Pictures of the two tops laid out here
.PHONY: picture-delivered
picture-delivered: $(LP_TOP_FINAL_DIR)/final.odb $(SP_ECO_FINAL_DIR)/final.odb
	@mkdir -p $(LP_REPORTS_TOP)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LEF=$(LP_PARTITION_LEF) DEF=$(LP_TOP_FINAL_DIR)/final.def \
		PICTURE=runs/$(LP_TOP_NAME).png $(PIN) openroad -no_init -exit $(TOP_FLOW)/picture.tcl > $(LP_REPORTS_TOP)/picture.log 2>&1 \
		|| { tail -20 $(LP_REPORTS_TOP)/picture.log; exit 1; }
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(SP_ECO_FINAL_DIR)/final.def RESOLUTION=0.6 AREA="0 0 472.446 250.29" \
		PARTITION_LEF=$(SP_VIEWS_DIR)/$(GROUP).lef PICTURE=runs/$(SP_ECO_NAME)_r16.png $(PIN) openroad -gui -no_init -exit \
		flow/spare/picture.tcl > $(SP_ECO_REPORTS)/picture.log 2>&1 || { tail -20 $(SP_ECO_REPORTS)/picture.log; exit 1; }
	@grep "^picture:" $(SP_ECO_REPORTS)/picture.log
