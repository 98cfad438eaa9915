# Release 1.3: the 900 MHz speed grade of both levels
# Included by the root Makefile after the other fragments. The grade's
# sources are a copy of the RTL with the release patches of 1.1 and 1.2 and
# the grade's timing patch; its constraints stand in constraints/speed_900.
# The partition is laid out with the release 1.2 scripts and the grade's own
# placement, tree and routing scripts, and the top with the release scripts
# and the grade's own where they differ. The earlier releases' sources,
# scripts and databases stay as they are.

SG_DIR := $(BUILD)/speed_900
SG_SDC_DIR := constraints/speed_900
SG_GROUP_SDC := $(SG_SDC_DIR)/$(GROUP).func.sdc
SG_TOP_SDC := $(SG_SDC_DIR)/$(TOP_LEVEL).func.sdc
SG_CONSTRAINTS := $(wildcard $(SG_SDC_DIR)/*.sdc) constraints/derate.tcl constraints/transition.tcl
SG_GROUP_VIEWS_INPUTS := $(GROUP_FLOW)/views.tcl $(GROUP_FLOW)/timing.tcl $(SG_CONSTRAINTS)
SG_FLOW := flow/$(GROUP)_900
SG_TOP_FLOW := flow/$(TOP_LEVEL)_900

# Partition placement: the release outline, macros and taps with the release
# pins, the release grid and scan swap, global placement from PLACE_FLOW and
# the release detailed placement.
# $(1): the level's folder, $(2): its netlist, $(3): its floorplan script,
# $(4): its global placement script
define sg_group_place
$(1)/place/%.odb: TOP := $(GROUP)
$(1)/place/%.odb: SDC := $(SG_GROUP_SDC)
$(1)/place/%.odb: NETLIST := $(2)
$(1)/place/%.odb: REPORTS := $(1)/reports
$(1)/place/%.odb: STAGE_OUT = $$(basename $$@)

$(1)/place/1_floorplan.sha: $(2) $(3) $(FINAL_DIR)/final.def $(SG_GROUP_VIEWS_INPUTS)
$(1)/place/1_floorplan.odb: $(1)/place/1_floorplan.sha
	$$(layout_stage)
	@grep "^floorplan:" $$(STAGE_OUT).log
$(1)/place/1_floorplan.odb: SCRIPT := $(3)
$(1)/place/1_floorplan.odb: export RELEASE_DEF := $(FINAL_DIR)/final.def

$(1)/place/2_grid.sha: $(1)/place/1_floorplan.odb $(GROUP_FLOW)/pdn.tcl
$(1)/place/2_grid.odb: $(1)/place/2_grid.sha
	$$(layout_stage)
$(1)/place/2_grid.odb: SCRIPT := $(GROUP_FLOW)/pdn.tcl
$(1)/place/2_grid.odb: STAGE_IN := $(1)/place/1_floorplan

$(1)/place/3_scan.sha: $(1)/place/2_grid.odb $(GROUP_FLOW)/scan_swap.tcl
$(1)/place/3_scan.odb: $(1)/place/3_scan.sha
	$$(layout_stage)
$(1)/place/3_scan.odb: SCRIPT := $(GROUP_FLOW)/scan_swap.tcl
$(1)/place/3_scan.odb: STAGE_IN := $(1)/place/2_grid

$(1)/place/4_global.sha: $(1)/place/3_scan.odb $(4) $(GROUP_FLOW)/scan_stitch.tcl $(SG_GROUP_VIEWS_INPUTS)
$(1)/place/4_global.odb: $(1)/place/4_global.sha
	$$(layout_stage)
$(1)/place/4_global.odb: SCRIPT := $(4)
$(1)/place/4_global.odb: STAGE_IN := $(1)/place/3_scan

$(1)/place/5_detail.sha: $(1)/place/4_global.odb $(GROUP_FLOW)/detail.tcl $(GROUP_FLOW)/report.tcl $(SG_GROUP_VIEWS_INPUTS)
$(1)/place/5_detail.odb: $(1)/place/5_detail.sha
	$$(layout_stage)
	@cat $(1)/reports/summary.rpt
$(1)/place/5_detail.odb: SCRIPT := $(GROUP_FLOW)/detail.tcl
$(1)/place/5_detail.odb: STAGE_IN := $(1)/place/4_global
endef

# Top placement: floorplan with the bumps and pins, global and detailed
# placement, with the partition's views from PARTITION_VIEWS.
# $(1): the level's folder, $(2): its netlist, $(3): the partition's views,
# $(4): its floorplan script and the scripts that it sources for pins,
# $(5): its global placement script
define sg_top_place
$(1)/%.odb: TOP := $(TOP_LEVEL)
$(1)/%.odb: SDC := $(SG_TOP_SDC)
$(1)/%.odb: NETLIST := $(2)
$(1)/%.odb: REPORTS := $(1)/reports
$(1)/%.odb: STAGE_OUT = $$(basename $$@)
$(1)/%.odb: export PARTITION_LEF := $(3)/$(GROUP).lef
$(1)/%.odb: export PARTITION_LIB := $(3)/$(GROUP)_slow.lib
$(1)/%.odb: export PARTITION_VIEWS := $(3)
$(1)/%.odb: export LAYOUT_HOOKS := $(LAYOUT_HOOKS)

$(1)/floorplan/1_floorplan.sha: $(2) $(3)/$(GROUP).lef $(3)/$(GROUP)_slow.lib $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/timing.tcl \
	$(SG_CONSTRAINTS) $(4) $(addprefix $(TOP_FLOW)/,scan_swap.tcl pdn.tcl bumps.tcl)
$(1)/floorplan/1_floorplan.odb: $(1)/floorplan/1_floorplan.sha
	$$(layout_stage)
	@cat $(1)/reports/floorplan.rpt
$(1)/floorplan/1_floorplan.odb: SCRIPT := $(firstword $(4))
$(1)/floorplan/1_floorplan.odb: export RELEASE_DEF := $(TOP_FINAL_DIR)/final.def

$(1)/place/2_global.sha: $(1)/floorplan/1_floorplan.odb $(5) $(TOP_FLOW)/scan_stitch.tcl \
	$(3)/$(GROUP)_slow.lib $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/timing.tcl $(SG_CONSTRAINTS)
$(1)/place/2_global.odb: $(1)/place/2_global.sha
	$$(layout_stage)
$(1)/place/2_global.odb: SCRIPT := $(5)
$(1)/place/2_global.odb: STAGE_IN := $(1)/floorplan/1_floorplan

$(1)/place/3_detail.sha: $(1)/place/2_global.odb $(TOP_FLOW)/detail.tcl $(3)/$(GROUP)_slow.lib $(TOP_FLOW)/libraries.tcl \
	$(TOP_FLOW)/timing.tcl $(SG_CONSTRAINTS)
$(1)/place/3_detail.odb: $(1)/place/3_detail.sha
	$$(layout_stage)
	@cat $(1)/reports/summary.rpt
$(1)/place/3_detail.odb: SCRIPT := $(TOP_FLOW)/detail.tcl
$(1)/place/3_detail.odb: STAGE_IN := $(1)/place/2_global
endef

# Placement study
# The release 1.2 partition's netlist and the release 1.1 top's netlist,
# each placed on its floorplan with the grade's constraints, and their paths
# at the slow corner sorted into classes by unit.
SG_STUDY := $(SG_DIR)/study
SG_STUDY_GROUP := $(SG_STUDY)/$(GROUP)
SG_STUDY_TOP := $(SG_STUDY)/$(TOP_LEVEL)

$(eval $(call sg_group_place,$(SG_STUDY_GROUP),$(LP_SYNTH_DIR)/synth.v,$(LP_FLOW)/floorplan.tcl,$(LP_FLOW)/place.tcl))
$(eval $(call sg_top_place,$(SG_STUDY_TOP),$(ECO_SYNTH_DIR)/synth.v,$(LP_VIEWS_DIR),$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl,$(TOP_FLOW)/global.tcl))

.PHONY: study-900 study-900-group study-900-top
study-900-group: $(SG_STUDY_GROUP)/reports/path_classes.rpt
study-900-top: $(SG_STUDY_TOP)/reports/path_classes.rpt
study-900: study-900-group study-900-top

# Path classes of a placed level at the slow corner
$(SG_STUDY_GROUP)/reports/path_classes.rpt: $(SG_STUDY_GROUP)/place/5_detail.odb scripts/path_classes.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) STAGE_IN=$(basename $<) SDC=$(SG_GROUP_SDC) LEVEL=partition \
		REPORT=$@ $(ROUTER) scripts/path_classes.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@head -40 $@

$(SG_STUDY_TOP)/reports/path_classes.rpt: $(SG_STUDY_TOP)/place/3_detail.odb scripts/path_classes.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) STAGE_IN=$(basename $<) SDC=$(SG_TOP_SDC) LEVEL=top PARTITION_VIEWS=$(LP_VIEWS_DIR) \
		REPORT=$@ $(ROUTER) scripts/path_classes.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@head -40 $@

# Sources of the grade
# A copy of the RTL, model, testbench and the four-state reset check's bench
# with the release 1.1 patch (band saturation flags, ID 2), the release 1.2
# patch (macro clock gates) and the grade's timing patch.
SG_SOURCE := $(SG_DIR)/source
SG_PATCHES := $(ECO_PATCH) $(LP_PATCH) speed_900/timing.patch speed_900/bench_period.patch
SG_GROUP_NAME := $(GROUP)_900
SG_TOP_NAME := $(TOP_LEVEL)_900
SG_GROUP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(SG_GROUP_NAME).json"))["files"]))')
SG_TOP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(SG_TOP_NAME).json"))["files"]))')

.PHONY: sg-source sg-synth sg-place sg-cts sg-route sg-final sg-views sg-equivalence \
	sg-top-synth sg-top-place sg-top-cts sg-top-route sg-top-final

# The grade's extra testbench is the testbench with its reset sweep stepped
# by the run's core period, so that at 1.111 ns no core cycle of a transfer
# is skipped (the testbench steps it by 1.25 ns).
SG_SWEEP_PATCH := speed_900/reset_sweep.patch

$(SG_SOURCE)/inputs.sha: $(SG_PATCHES) $(SG_SWEEP_PATCH) $(ECO_ORIGINALS)
$(SG_SOURCE)/applied: $(SG_SOURCE)/inputs.sha
	rm -rf $(SG_SOURCE)/rtl $(SG_SOURCE)/model $(SG_SOURCE)/tb $(SG_SOURCE)/tests
	mkdir -p $(SG_SOURCE)/tests
	cp -r rtl model tb $(SG_SOURCE)/
	cp -r tests/reset_xcheck $(SG_SOURCE)/tests/
	for patch in $(SG_PATCHES); do patch -s -p1 -d $(SG_SOURCE) < $$patch || exit 1; done
	cp $(SG_SOURCE)/tb/propagation_emulator_tb.sv $(SG_SOURCE)/tb/reset_sweep_tb.sv
	patch -s -p1 -d $(SG_SOURCE) < $(SG_SWEEP_PATCH)
	@touch $@

$(sort $(filter $(SG_SOURCE)/%,$(SG_GROUP_FILES) $(SG_TOP_FILES))): $(SG_SOURCE)/applied ;

sg-source: $(SG_SOURCE)/applied

# Partition
SG_GROUP_DIR := $(BUILD)/$(SG_GROUP_NAME)
SG_SYNTH_DIR := $(SG_GROUP_DIR)/synth
SG_PLACE_DIR := $(SG_GROUP_DIR)/place
SG_ROUTE_DIR := $(SG_GROUP_DIR)/route
SG_FINAL_DIR := $(SG_GROUP_DIR)/final
SG_REPORTS := $(SG_GROUP_DIR)/reports
SG_HOOKS := tools/grade_900_hooks.tcl
SG_BACKEND := $(GROUP_FLOW)/corners.tcl $(GROUP_FLOW)/timing.tcl $(GROUP_FLOW)/stage_report.tcl $(SG_CONSTRAINTS) $(SG_HOOKS) $(LAYOUT_HOOKS)

$(SG_SYNTH_DIR)/inputs.sha: $(SG_SOURCE)/applied $(SG_GROUP_FILES) $(SG_CONSTRAINTS) tools/synth.tcl designs/$(SG_GROUP_NAME).json
$(SG_SYNTH_DIR)/synth.v: $(SG_SYNTH_DIR)/inputs.sha
	$(synthesize)
$(SG_SYNTH_DIR)/synth.v: TOP := $(GROUP)
$(SG_SYNTH_DIR)/synth.v: OUT_DIR := $(SG_SYNTH_DIR)
$(SG_SYNTH_DIR)/synth.v: SDC := $(SG_GROUP_SDC)
$(SG_SYNTH_DIR)/synth.v: SOURCES := $(SG_GROUP_FILES)

sg-synth: $(SG_SYNTH_DIR)/synth.v

$(eval $(call sg_group_place,$(SG_GROUP_DIR),$(SG_SYNTH_DIR)/synth.v,$(LP_FLOW)/floorplan.tcl,$(SG_FLOW)/place.tcl))

sg-place: $(SG_PLACE_DIR)/5_detail.odb

$(SG_ROUTE_DIR)/%.odb $(SG_FINAL_DIR)/%.odb: TOP := $(GROUP)
$(SG_ROUTE_DIR)/%.odb $(SG_FINAL_DIR)/%.odb: SDC := $(SG_GROUP_SDC)
$(SG_ROUTE_DIR)/%.odb $(SG_FINAL_DIR)/%.odb: NETLIST := $(SG_SYNTH_DIR)/synth.v
$(SG_ROUTE_DIR)/%.odb $(SG_FINAL_DIR)/%.odb: REPORTS := $(SG_REPORTS)
$(SG_ROUTE_DIR)/%.odb $(SG_FINAL_DIR)/%.odb: STAGE_OUT = $(basename $@)
$(SG_ROUTE_DIR)/%.odb $(SG_FINAL_DIR)/%.odb: export LAYOUT_HOOKS := $(SG_HOOKS)

$(SG_ROUTE_DIR)/6_cts.sha: $(SG_PLACE_DIR)/5_detail.odb $(SG_FLOW)/cts.tcl $(GROUP_FLOW)/clock_nets.tcl \
	$(GROUP_FLOW)/scan_restitch.tcl $(SG_BACKEND)
$(SG_ROUTE_DIR)/6_cts.odb: $(SG_ROUTE_DIR)/6_cts.sha
	$(layout_stage)
	@cat $(SG_REPORTS)/6_cts_summary.rpt
$(SG_ROUTE_DIR)/6_cts.odb: SCRIPT := $(SG_FLOW)/cts.tcl
$(SG_ROUTE_DIR)/6_cts.odb: STAGE_IN := $(SG_PLACE_DIR)/5_detail

sg-cts: $(SG_ROUTE_DIR)/6_cts.odb

$(SG_ROUTE_DIR)/7_route.sha: $(SG_ROUTE_DIR)/6_cts.odb $(SG_FLOW)/route.tcl $(GROUP_FLOW)/clock_nets.tcl $(SG_BACKEND)
$(SG_ROUTE_DIR)/7_route.odb: $(SG_ROUTE_DIR)/7_route.sha
	$(layout_stage)
	@cat $(SG_REPORTS)/7_global_summary.rpt $(SG_REPORTS)/7_route_summary.rpt
$(SG_ROUTE_DIR)/7_route.odb: SCRIPT := $(SG_FLOW)/route.tcl
$(SG_ROUTE_DIR)/7_route.odb: STAGE_IN := $(SG_ROUTE_DIR)/6_cts

sg-route: $(SG_ROUTE_DIR)/7_route.odb

$(SG_FINAL_DIR)/final.sha: $(SG_ROUTE_DIR)/7_route.odb $(GROUP_FLOW)/final.tcl $(SG_BACKEND)
$(SG_FINAL_DIR)/final.odb: $(SG_FINAL_DIR)/final.sha
	$(layout_stage)
	@cat $(SG_REPORTS)/final_summary.rpt
$(SG_FINAL_DIR)/final.odb: SCRIPT := $(GROUP_FLOW)/final.tcl
$(SG_FINAL_DIR)/final.odb: STAGE_IN := $(SG_ROUTE_DIR)/7_route
$(SG_FINAL_DIR)/final.def $(SG_FINAL_DIR)/final.v $(SG_FINAL_DIR)/final.spef: $(SG_FINAL_DIR)/final.odb ;

$(SG_FINAL_DIR)/gds.sha: $(SG_FINAL_DIR)/final.odb $(GROUP_FLOW)/stream.py
$(SG_FINAL_DIR)/final.gds: $(SG_FINAL_DIR)/gds.sha
	$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(SG_FINAL_DIR)/final.def -rd out=$@ \
		-r $(GROUP_FLOW)/stream.py > $(SG_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(SG_FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(SG_FINAL_DIR)/gds.log

sg-final: $(SG_FINAL_DIR)/final.gds

# Abstract and timing views, one session for each view
SG_VIEWS_DIR := $(SG_GROUP_DIR)/views
SG_LIBS := $(foreach corner,$(GROUP_VIEW_CORNERS),$(SG_VIEWS_DIR)/$(GROUP)_$(corner).lib)
SG_VIEW_FILES := $(SG_VIEWS_DIR)/$(GROUP).lef $(SG_LIBS)

$(SG_VIEWS_DIR)/views.sha: $(SG_FINAL_DIR)/final.odb $(SG_FINAL_DIR)/final.spef $(GROUP_FLOW)/abstract.tcl $(SG_GROUP_SDC) \
	constraints/derate.tcl constraints/transition.tcl

$(SG_VIEWS_DIR)/$(GROUP).lef: $(SG_VIEWS_DIR)/views.sha
	$(layout_stage)
$(SG_VIEWS_DIR)/$(GROUP).lef: export VIEW := lef

$(SG_LIBS): $(SG_VIEWS_DIR)/$(GROUP)_%.lib: $(SG_VIEWS_DIR)/views.sha
	$(layout_stage)
	@grep "^abstract:" $(STAGE_OUT).log
$(SG_LIBS): export VIEW = $*

$(SG_VIEW_FILES): TOP := $(GROUP)
$(SG_VIEW_FILES): SDC := $(SG_GROUP_SDC)
$(SG_VIEW_FILES): SCRIPT := $(GROUP_FLOW)/abstract.tcl
$(SG_VIEW_FILES): STAGE_IN := $(SG_FINAL_DIR)/final
$(SG_VIEW_FILES): STAGE_OUT = $(basename $@)
$(SG_VIEW_FILES): REPORTS := $(SG_REPORTS)

sg-views: $(SG_VIEW_FILES)

# Equivalence of the grade's netlist with its RTL, synthesized and placed
SG_EQ_DIR := $(SG_GROUP_DIR)/equivalence

$(SG_EQ_DIR)/%: TOP := $(GROUP)
$(SG_EQ_DIR)/%: SOURCES := $(SG_GROUP_FILES)
$(SG_EQ_DIR)/%: CLOCKS := clk_core
$(SG_EQ_DIR)/%: RESET := rst_n

$(SG_EQ_DIR)/synth.sha: $(SG_SYNTH_DIR)/synth.v
$(SG_EQ_DIR)/synth.pass: $(SG_EQ_DIR)/synth.sha
	$(equivalence)
	@touch $@
$(SG_EQ_DIR)/synth.pass: JOB_DIR := $(SG_EQ_DIR)/synth
$(SG_EQ_DIR)/synth.pass: REFERENCE := $(SG_SYNTH_DIR)/reference.v
$(SG_EQ_DIR)/synth.pass: CANDIDATE := $(SG_SYNTH_DIR)/synth.v
$(SG_EQ_DIR)/synth.pass: HINTS := $(SG_SYNTH_DIR)/stages

$(SG_EQ_DIR)/functional.sha: $(SG_SOURCE)/applied $(SG_GROUP_FILES)
$(SG_EQ_DIR)/functional.v: $(SG_EQ_DIR)/functional.sha
	$(reference)
$(SG_EQ_DIR)/functional.v: REMOVED := scan_out

$(SG_EQ_DIR)/placed.v: $(SG_PLACE_DIR)/5_detail.odb
	$(drop_scan_outputs)
$(SG_EQ_DIR)/placed.v: NETLIST := $(SG_PLACE_DIR)/5_detail.v

$(SG_EQ_DIR)/placed.sha: $(SG_EQ_DIR)/functional.v $(SG_EQ_DIR)/placed.v $(SG_SYNTH_DIR)/synth.v
$(SG_EQ_DIR)/placed.pass: $(SG_EQ_DIR)/placed.sha
	$(equivalence)
	@touch $@
$(SG_EQ_DIR)/placed.pass: JOB_DIR := $(SG_EQ_DIR)/placed
$(SG_EQ_DIR)/placed.pass: REFERENCE := $(SG_EQ_DIR)/functional.v
$(SG_EQ_DIR)/placed.pass: CANDIDATE := $(SG_EQ_DIR)/placed.v
$(SG_EQ_DIR)/placed.pass: HINTS := $(SG_SYNTH_DIR)/stages
$(SG_EQ_DIR)/placed.pass: CONSTANTS := scan_en: 0
$(SG_EQ_DIR)/placed.pass: IGNORED := TAPCELL_ASAP7_75t_L

sg-equivalence: $(SG_EQ_DIR)/synth.pass $(SG_EQ_DIR)/placed.pass

# Top
SG_TOP_DIR := $(BUILD)/$(SG_TOP_NAME)
SG_TOP_SYNTH_DIR := $(SG_TOP_DIR)/synth
SG_TOP_ROUTE_DIR := $(SG_TOP_DIR)/route
SG_TOP_FINAL_DIR := $(SG_TOP_DIR)/final
SG_TOP_REPORTS := $(SG_TOP_DIR)/reports
SG_TOP_BACKEND := $(addprefix $(TOP_FLOW)/,corners.tcl clock_arrival.tcl clock_report.tcl) \
	flow/channel_group/clock_nets.tcl flow/channel_group/stage_report.tcl \
	$(SG_VIEWS_DIR)/$(GROUP)_slow.lib $(SG_VIEWS_DIR)/$(GROUP)_fast.lib $(SG_CONSTRAINTS) $(LAYOUT_HOOKS)

$(SG_TOP_SYNTH_DIR)/inputs.sha: $(SG_SOURCE)/applied $(SG_TOP_FILES) $(SG_CONSTRAINTS) tools/synth.tcl designs/$(SG_TOP_NAME).json \
	$(SG_VIEWS_DIR)/$(GROUP)_slow.lib
$(SG_TOP_SYNTH_DIR)/synth.v: $(SG_TOP_SYNTH_DIR)/inputs.sha
	$(synthesize)
$(SG_TOP_SYNTH_DIR)/synth.v: TOP := $(TOP_LEVEL)
$(SG_TOP_SYNTH_DIR)/synth.v: OUT_DIR := $(SG_TOP_SYNTH_DIR)
$(SG_TOP_SYNTH_DIR)/synth.v: SDC := $(SG_TOP_SDC)
$(SG_TOP_SYNTH_DIR)/synth.v: SOURCES := $(SG_TOP_FILES)
$(SG_TOP_SYNTH_DIR)/synth.v: export HARDENED := $(GROUP)
$(SG_TOP_SYNTH_DIR)/synth.v: export HARDENED_VIEWS := $(SG_VIEWS_DIR)

sg-top-synth: $(SG_TOP_SYNTH_DIR)/synth.v

$(eval $(call sg_top_place,$(SG_TOP_DIR),$(SG_TOP_SYNTH_DIR)/synth.v,$(SG_VIEWS_DIR),$(SG_TOP_FLOW)/floorplan.tcl $(SG_TOP_FLOW)/pins.tcl $(TOP_FINAL_DIR)/final.def,$(TOP_FLOW)/global.tcl))

sg-top-place: $(SG_TOP_DIR)/place/3_detail.odb

$(SG_TOP_ROUTE_DIR)/4_cts.sha: $(SG_TOP_DIR)/place/3_detail.odb $(SG_TOP_FLOW)/cts.tcl $(GROUP_FLOW)/scan_restitch.tcl $(SG_TOP_BACKEND)
$(SG_TOP_ROUTE_DIR)/4_cts.odb: $(SG_TOP_ROUTE_DIR)/4_cts.sha
	$(layout_stage)
	@cat $(SG_TOP_REPORTS)/4_cts_summary.rpt $(SG_TOP_REPORTS)/4_cts_clock_tree.rpt
$(SG_TOP_ROUTE_DIR)/4_cts.odb: SCRIPT := $(SG_TOP_FLOW)/cts.tcl
$(SG_TOP_ROUTE_DIR)/4_cts.odb: STAGE_IN := $(SG_TOP_DIR)/place/3_detail

sg-top-cts: $(SG_TOP_ROUTE_DIR)/4_cts.odb

$(SG_TOP_ROUTE_DIR)/5_route.sha: $(SG_TOP_ROUTE_DIR)/4_cts.odb $(TOP_FLOW)/route.tcl $(SG_TOP_BACKEND)
$(SG_TOP_ROUTE_DIR)/5_route.odb: $(SG_TOP_ROUTE_DIR)/5_route.sha
	$(layout_stage)
	@cat $(SG_TOP_REPORTS)/5_global_summary.rpt $(SG_TOP_REPORTS)/5_route_summary.rpt
$(SG_TOP_ROUTE_DIR)/5_route.odb: SCRIPT := $(TOP_FLOW)/route.tcl
$(SG_TOP_ROUTE_DIR)/5_route.odb: STAGE_IN := $(SG_TOP_ROUTE_DIR)/4_cts

sg-top-route: $(SG_TOP_ROUTE_DIR)/5_route.odb

$(SG_TOP_ROUTE_DIR)/6_eco.sha: $(SG_TOP_ROUTE_DIR)/5_route.odb $(TOP_FLOW)/eco.tcl $(SG_TOP_BACKEND)
$(SG_TOP_ROUTE_DIR)/6_eco.odb: $(SG_TOP_ROUTE_DIR)/6_eco.sha
	$(layout_stage)
	@cat $(SG_TOP_REPORTS)/6_eco.rpt
$(SG_TOP_ROUTE_DIR)/6_eco.odb: SCRIPT := $(TOP_FLOW)/eco.tcl
$(SG_TOP_ROUTE_DIR)/6_eco.odb: STAGE_IN := $(SG_TOP_ROUTE_DIR)/5_route

# Hold repair on the extracted routed database, for what the global route's
# wire estimates left short of sign-off's extraction
$(SG_TOP_ROUTE_DIR)/7_hold.sha: $(SG_TOP_ROUTE_DIR)/6_eco.odb $(SG_TOP_FLOW)/hold_eco.tcl $(SG_TOP_BACKEND)
$(SG_TOP_ROUTE_DIR)/7_hold.odb: $(SG_TOP_ROUTE_DIR)/7_hold.sha
	$(layout_stage)
	@cat $(SG_TOP_REPORTS)/7_hold.rpt
$(SG_TOP_ROUTE_DIR)/7_hold.odb: SCRIPT := $(SG_TOP_FLOW)/hold_eco.tcl
$(SG_TOP_ROUTE_DIR)/7_hold.odb: STAGE_IN := $(SG_TOP_ROUTE_DIR)/6_eco

$(SG_TOP_FINAL_DIR)/final.sha: $(SG_TOP_ROUTE_DIR)/7_hold.odb $(TOP_FLOW)/final.tcl $(SG_TOP_BACKEND)
$(SG_TOP_FINAL_DIR)/final.odb: $(SG_TOP_FINAL_DIR)/final.sha
	$(layout_stage)
	@cat $(SG_TOP_REPORTS)/final_summary.rpt $(SG_TOP_REPORTS)/final_clock_tree.rpt
$(SG_TOP_FINAL_DIR)/final.odb: SCRIPT := $(TOP_FLOW)/final.tcl
$(SG_TOP_FINAL_DIR)/final.odb: STAGE_IN := $(SG_TOP_ROUTE_DIR)/7_hold
$(SG_TOP_FINAL_DIR)/final.def $(SG_TOP_FINAL_DIR)/final.v $(SG_TOP_FINAL_DIR)/final.spef: $(SG_TOP_FINAL_DIR)/final.odb ;

$(SG_TOP_FINAL_DIR)/gds.sha: $(SG_TOP_FINAL_DIR)/final.odb $(TOP_FLOW)/stream.py $(SG_VIEWS_DIR)/$(GROUP).lef $(SG_FINAL_DIR)/final.gds
$(SG_TOP_FINAL_DIR)/final.gds: $(SG_TOP_FINAL_DIR)/gds.sha
	$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(SG_TOP_FINAL_DIR)/final.def -rd partition_lef=$(SG_VIEWS_DIR)/$(GROUP).lef \
		-rd partition_gds=$(SG_FINAL_DIR)/final.gds -rd out=$@ -r $(TOP_FLOW)/stream.py > $(SG_TOP_FINAL_DIR)/gds.log 2>&1 \
		|| { tail -20 $(SG_TOP_FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(SG_TOP_FINAL_DIR)/gds.log

sg-top-final: $(SG_TOP_FINAL_DIR)/final.gds

# Path classes of the grade's own placed levels, as in the study
.PHONY: sg-classes sg-top-classes
$(SG_REPORTS)/path_classes.rpt: $(SG_PLACE_DIR)/5_detail.odb scripts/path_classes.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) STAGE_IN=$(basename $<) SDC=$(SG_GROUP_SDC) LEVEL=partition \
		REPORT=$@ $(ROUTER) scripts/path_classes.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@head -40 $@

$(SG_TOP_REPORTS)/path_classes.rpt: $(SG_TOP_DIR)/place/3_detail.odb scripts/path_classes.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) STAGE_IN=$(basename $<) SDC=$(SG_TOP_SDC) LEVEL=top PARTITION_VIEWS=$(SG_VIEWS_DIR) \
		REPORT=$@ $(ROUTER) scripts/path_classes.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@head -40 $@

sg-classes: $(SG_REPORTS)/path_classes.rpt
sg-top-classes: $(SG_TOP_REPORTS)/path_classes.rpt

# Own checks of the grade
# The checks that take the levels by variable run again with the grade's
# levels and constraints; the layout checks below read their databases
# directly.
SG_OWN_CHECKS := scan-shift reset-xcheck flat-timing slvt-share ir-split check-sg-floorplan check-sg-clock-layers \
	check-sg-clock-slew check-sg-top-floorplan check-sg-top-clock-layers check-sg-top-clock-slew prove-bus-protocol
SG_CHECK_VARIABLES := GROUP_FINAL=$(SG_FINAL_DIR)/final TOP_FINAL=$(SG_TOP_FINAL_DIR)/final TOP_SHIP=$(SG_TOP_NAME) \
	GROUP_SIGNOFF=$(SG_GROUP_NAME) CHECKS_DIR=$(BUILD)/checks/900 SDC_DIR=$(SG_SDC_DIR) XCHECK_SOURCE=$(SG_SOURCE)
SG_EXISTING := $(SG_PLACE_DIR)/5_detail.odb $(SG_FINAL_DIR)/final.odb $(SG_TOP_DIR)/place/3_detail.odb \
	$(SG_TOP_FINAL_DIR)/final.odb $(SG_VIEW_FILES)

.PHONY: own-checks-900 prove-bus-protocol check-sg-floorplan check-sg-clock-layers check-sg-clock-slew check-sg-top-floorplan \
	check-sg-top-clock-layers check-sg-top-clock-slew

own-checks-900:
	@failed=""; \
	for check in $(filter-out $(OWN_DEFERRED),$(SG_OWN_CHECKS)); do \
		echo "== $$check"; \
		$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $(addprefix -o ,$(EXISTING) $(SG_EXISTING)) \
			$(SG_CHECK_VARIABLES) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks of the 900 MHz grade failed:$${failed:- none}"; \
	[ -z "$$failed" ]

reset-xcheck: $(SG_SOURCE)/applied

# The register port holds the configuration bus still while a request is
# high, which the grade's early decode in the partition relies on: proved
# formally on the grade's register port
prove-bus-protocol: $(SG_SOURCE)/applied
	@mkdir -p $(BUILD)/checks/900/bus_protocol
	$(PIN) python3 scripts/prove_bus_protocol.py --rtl $(SG_SOURCE)/rtl --work $(BUILD)/checks/900/bus_protocol/formal \
		| tee $(BUILD)/checks/900/bus_protocol/prove_bus_protocol.log
prove-bus-protocol: SHELL := /bin/bash -o pipefail

check-sg-floorplan: SCRIPT := scripts/check_floorplan.tcl
check-sg-floorplan: PLACED := $(SG_PLACE_DIR)/5_detail.odb
check-sg-floorplan: NETLIST := $(SG_PLACE_DIR)/3_scan.def
check-sg-floorplan: $(SG_PLACE_DIR)/5_detail.odb
	$(layout_check)

check-sg-clock-layers: $(SG_FINAL_DIR)/final.odb
	env ROUTED=$(SG_FINAL_DIR)/final.odb REPORT=$(SG_REPORTS)/clock_layers.rpt \
		$(ROUTER) scripts/clock_trunk_layers.tcl

check-sg-clock-slew: $(SG_FINAL_DIR)/final.odb
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		env PLATFORM_DIR=$(PLATFORM_DIR) ROUTED=$(SG_FINAL_DIR)/final.odb SPEF=$(SG_FINAL_DIR)/final.spef SDC_DIR=$(SG_SDC_DIR) \
			CORNER=$$corner MODE=$$mode REPORT=$(SG_REPORTS)/clock_slew_$${mode}_$$corner.rpt \
			$(ROUTER) scripts/clock_slew.tcl > $(SG_REPORTS)/clock_slew_$${mode}_$$corner.log 2>&1 || status=1; \
		tail -1 $(SG_REPORTS)/clock_slew_$${mode}_$$corner.rpt; \
	done; done; exit $$status

check-sg-top-floorplan: SCRIPT := scripts/check_top_floorplan.tcl
check-sg-top-floorplan: PLACED := $(SG_TOP_DIR)/place/3_detail.odb
check-sg-top-floorplan: $(SG_TOP_DIR)/place/3_detail.odb
	$(layout_check)

check-sg-top-clock-layers: $(SG_TOP_FINAL_DIR)/final.odb
	@mkdir -p $(SG_TOP_REPORTS)
	env ROUTED=$(SG_TOP_FINAL_DIR)/final.odb REPORT=$(SG_TOP_REPORTS)/clock_layers.rpt \
		$(ROUTER) scripts/clock_trunk_layers.tcl

check-sg-top-clock-slew: $(SG_TOP_FINAL_DIR)/final.odb $(SG_VIEW_FILES)
	@mkdir -p $(SG_TOP_REPORTS)
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		env PLATFORM_DIR=$(PLATFORM_DIR) ROUTED=$(SG_TOP_FINAL_DIR)/final.odb SPEF=$(SG_TOP_FINAL_DIR)/final.spef SDC_DIR=$(SG_SDC_DIR) \
			PARTITION_VIEWS=$(SG_VIEWS_DIR) CORNER=$$corner MODE=$$mode REPORT=$(SG_TOP_REPORTS)/clock_slew_$${mode}_$$corner.rpt \
			$(ROUTER) scripts/clock_slew.tcl > $(SG_TOP_REPORTS)/clock_slew_$${mode}_$$corner.log 2>&1 || status=1; \
		tail -1 $(SG_TOP_REPORTS)/clock_slew_$${mode}_$$corner.rpt; \
	done; done; exit $$status

# Sign-off configuration of the top, from the partition's run
.PHONY: grade900-config check-grade900-config
grade900-config: $(BUILD)/signoff/$(SG_GROUP_NAME)/report.json scripts/grade900_top_config.py
	python3 scripts/grade900_top_config.py --out signoff/$(SG_TOP_NAME).toml

check-grade900-config: $(BUILD)/signoff/$(SG_GROUP_NAME)/report.json scripts/grade900_top_config.py
	@mkdir -p $(SG_TOP_DIR)
	python3 scripts/grade900_top_config.py --out $(SG_TOP_DIR)/config.toml
	diff signoff/$(SG_TOP_NAME).toml $(SG_TOP_DIR)/config.toml

# Power by unit and by class of the grade's partition and of release 1.2's,
# from their sign-off power runs
.PHONY: power-breakdown-900
SG_CELL_LEFS := $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeram_256x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef)
power-breakdown-900:
	@for name in $(SG_GROUP_NAME) $(LP_NAME); do \
		python3 scripts/power_breakdown.py --netlist $(BUILD)/$$name/final/final.v $(SG_CELL_LEFS) \
			--instances $(BUILD)/signoff/$$name/power/instances.tsv --activity $(BUILD)/signoff/$$name/activity/activity.tcl \
			--macro-mw fakeregfile_128x64=1.5 --macro-mw fakeram_256x64=0.8 --title "$$name" \
			> $(BUILD)/$$name/reports/power_breakdown.rst || exit 1; \
		echo "power breakdown: $(BUILD)/$$name/reports/power_breakdown.rst"; \
	done

# Pictures of the grade's routed levels
.PHONY: picture-900
picture-900: $(SG_FINAL_DIR)/final.odb $(SG_TOP_FINAL_DIR)/final.odb
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(SG_FINAL_DIR)/final.def \
		PICTURE=runs/$(SG_GROUP_NAME).png $(PIN) openroad -no_init -exit $(LP_FLOW)/picture.tcl > $(SG_REPORTS)/picture.log 2>&1 \
		|| { tail -20 $(SG_REPORTS)/picture.log; exit 1; }
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LEF=$(SG_VIEWS_DIR)/$(GROUP).lef DEF=$(SG_TOP_FINAL_DIR)/final.def \
		PICTURE=runs/$(SG_TOP_NAME).png $(PIN) openroad -no_init -exit $(TOP_FLOW)/picture.tcl > $(SG_TOP_REPORTS)/picture.log 2>&1 \
		|| { tail -20 $(SG_TOP_REPORTS)/picture.log; exit 1; }

# The routed top timed once with the specification's absolute west and east
# budgets, flat across the hierarchy at SS
.PHONY: absolute-budgets-900
absolute-budgets-900: $(SG_TOP_FINAL_DIR)/final.odb $(SG_FINAL_DIR)/final.odb
	@mkdir -p $(BUILD)/checks/900/flat
	env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS MODE=func TOP=$(TOP_LEVEL) PARTITION=$(GROUP) \
		TOP_NETLIST=$(SG_TOP_FINAL_DIR)/final.v TOP_SPEF=$(SG_TOP_FINAL_DIR)/final.spef TOP_TREE=built \
		PARTITION_NETLIST=$(SG_FINAL_DIR)/final.v PARTITION_SPEF=$(SG_FINAL_DIR)/final.spef \
		SDC=$(SG_SDC_DIR)/checks/absolute_budgets.sdc REPORT=$(BUILD)/checks/900/flat/absolute_budgets_SS.rpt \
		$(TIMER) scripts/flat_timing.tcl > $(BUILD)/checks/900/flat/absolute_budgets_SS.log 2>&1 \
		|| { tail -5 $(BUILD)/checks/900/flat/absolute_budgets_SS.log; exit 1; }
	@grep "^flat_timing:" $(BUILD)/checks/900/flat/absolute_budgets_SS.log

# The partition's port budgets as the routed top needs them, flat across the
# hierarchy at SS
.PHONY: port-budgets-900
port-budgets-900: $(SG_TOP_FINAL_DIR)/final.odb $(SG_FINAL_DIR)/final.odb
	env PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(SG_TOP_FINAL_DIR)/final.v TOP_SPEF=$(SG_TOP_FINAL_DIR)/final.spef \
		PARTITION_NETLIST=$(SG_FINAL_DIR)/final.v PARTITION_SPEF=$(SG_FINAL_DIR)/final.spef SDC=$(SG_TOP_SDC) \
		REPORT=$(SG_TOP_REPORTS)/port_budgets.rpt $(TIMER) scripts/port_budgets.tcl > $(SG_TOP_REPORTS)/port_budgets.log 2>&1 \
		|| { tail -5 $(SG_TOP_REPORTS)/port_budgets.log; exit 1; }
	@cat $(SG_TOP_REPORTS)/port_budgets.rpt
