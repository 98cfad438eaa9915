# Release 1.2: power and area recovery in channel_group, at the frozen
# abstract of release 1.0
# Included by the root Makefile after the partition's stages. The patch in
# recovery/ goes onto a copy of the partition's RTL, and the copy is laid
# out in its own folder with the release grid and scan scripts, a floorplan
# that keeps the release pins, and the recovered placement, tree and routing
# scripts. The release 1.0
# sources, scripts and databases stay as they are.

LP_NAME := $(GROUP)_lp1
LP_DIR := $(BUILD)/$(LP_NAME)
LP_PATCH := recovery/macro_clock_gates.patch
LP_SOURCE := $(LP_DIR)/source
LP_FLOW := flow/$(LP_NAME)
LP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(LP_NAME).json"))["files"]))')
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_PLACE_DIR := $(LP_DIR)/place
LP_ROUTE_DIR := $(LP_DIR)/route
LP_FINAL_DIR := $(LP_DIR)/final
LP_REPORTS := $(LP_DIR)/reports

.PHONY: lp-source lp-synth lp-place lp-cts lp-route lp-final lp-views lp-equivalence

# Patched copy of the partition's RTL
$(LP_SOURCE)/inputs.sha: $(LP_PATCH) $(GROUP_FILES)
$(LP_SOURCE)/applied: $(LP_SOURCE)/inputs.sha
	rm -rf $(LP_SOURCE)/rtl
	mkdir -p $(LP_SOURCE)
	cp -r rtl $(LP_SOURCE)/
	patch -s -p1 -d $(LP_SOURCE) < $(LP_PATCH)
	@touch $@

$(filter $(LP_SOURCE)/%,$(LP_FILES)): $(LP_SOURCE)/applied ;

lp-source: $(LP_SOURCE)/applied

# Synthesis with the release script
$(LP_SYNTH_DIR)/inputs.sha: $(LP_SOURCE)/applied $(LP_FILES) $(CONSTRAINTS) tools/synth.tcl designs/$(LP_NAME).json
$(LP_SYNTH_DIR)/synth.v: $(LP_SYNTH_DIR)/inputs.sha
	$(synthesize)
$(LP_SYNTH_DIR)/synth.v: TOP := $(GROUP)
$(LP_SYNTH_DIR)/synth.v: OUT_DIR := $(LP_SYNTH_DIR)
$(LP_SYNTH_DIR)/synth.v: SDC := $(GROUP_SDC)
$(LP_SYNTH_DIR)/synth.v: SOURCES := $(LP_FILES)

lp-synth: $(LP_SYNTH_DIR)/synth.v

# Placement: the release outline, macros and taps with the release pins, the
# release grid and scan swap, and the recovered global placement
$(LP_PLACE_DIR)/%.odb $(LP_ROUTE_DIR)/%.odb $(LP_FINAL_DIR)/%.odb: TOP := $(GROUP)
$(LP_PLACE_DIR)/%.odb $(LP_ROUTE_DIR)/%.odb $(LP_FINAL_DIR)/%.odb: SDC := $(GROUP_SDC)
$(LP_PLACE_DIR)/%.odb $(LP_ROUTE_DIR)/%.odb $(LP_FINAL_DIR)/%.odb: NETLIST := $(LP_SYNTH_DIR)/synth.v
$(LP_PLACE_DIR)/%.odb $(LP_ROUTE_DIR)/%.odb $(LP_FINAL_DIR)/%.odb: REPORTS := $(LP_REPORTS)
$(LP_PLACE_DIR)/%.odb $(LP_ROUTE_DIR)/%.odb $(LP_FINAL_DIR)/%.odb: STAGE_OUT = $(basename $@)
$(LP_ROUTE_DIR)/%.odb $(LP_FINAL_DIR)/%.odb: export LAYOUT_HOOKS := $(LAYOUT_HOOKS)

$(LP_PLACE_DIR)/1_floorplan.sha: $(LP_SYNTH_DIR)/synth.v $(LP_FLOW)/floorplan.tcl $(FINAL_DIR)/final.def $(VIEWS)
$(LP_PLACE_DIR)/1_floorplan.odb: $(LP_PLACE_DIR)/1_floorplan.sha
	$(layout_stage)
	@grep "^floorplan:" $(STAGE_OUT).log
$(LP_PLACE_DIR)/1_floorplan.odb: SCRIPT := $(LP_FLOW)/floorplan.tcl
$(LP_PLACE_DIR)/1_floorplan.odb: export RELEASE_DEF := $(FINAL_DIR)/final.def

$(LP_PLACE_DIR)/2_grid.sha: $(LP_PLACE_DIR)/1_floorplan.odb $(GROUP_FLOW)/pdn.tcl
$(LP_PLACE_DIR)/2_grid.odb: $(LP_PLACE_DIR)/2_grid.sha
	$(layout_stage)
$(LP_PLACE_DIR)/2_grid.odb: SCRIPT := $(GROUP_FLOW)/pdn.tcl
$(LP_PLACE_DIR)/2_grid.odb: STAGE_IN := $(LP_PLACE_DIR)/1_floorplan

$(LP_PLACE_DIR)/3_scan.sha: $(LP_PLACE_DIR)/2_grid.odb $(GROUP_FLOW)/scan_swap.tcl
$(LP_PLACE_DIR)/3_scan.odb: $(LP_PLACE_DIR)/3_scan.sha
	$(layout_stage)
$(LP_PLACE_DIR)/3_scan.odb: SCRIPT := $(GROUP_FLOW)/scan_swap.tcl
$(LP_PLACE_DIR)/3_scan.odb: STAGE_IN := $(LP_PLACE_DIR)/2_grid

$(LP_PLACE_DIR)/4_global.sha: $(LP_PLACE_DIR)/3_scan.odb $(LP_FLOW)/place.tcl $(GROUP_FLOW)/scan_stitch.tcl $(VIEWS)
$(LP_PLACE_DIR)/4_global.odb: $(LP_PLACE_DIR)/4_global.sha
	$(layout_stage)
$(LP_PLACE_DIR)/4_global.odb: SCRIPT := $(LP_FLOW)/place.tcl
$(LP_PLACE_DIR)/4_global.odb: STAGE_IN := $(LP_PLACE_DIR)/3_scan

$(LP_PLACE_DIR)/5_detail.sha: $(LP_PLACE_DIR)/4_global.odb $(GROUP_FLOW)/detail.tcl $(GROUP_FLOW)/report.tcl $(VIEWS)
$(LP_PLACE_DIR)/5_detail.odb: $(LP_PLACE_DIR)/5_detail.sha
	$(layout_stage)
	@cat $(LP_REPORTS)/summary.rpt
$(LP_PLACE_DIR)/5_detail.odb: SCRIPT := $(GROUP_FLOW)/detail.tcl
$(LP_PLACE_DIR)/5_detail.odb: STAGE_IN := $(LP_PLACE_DIR)/4_global

lp-place: $(LP_PLACE_DIR)/5_detail.odb

# Clock tree with the macro clock gates beside their macros, then routing
# with power recovery at global route
$(LP_ROUTE_DIR)/6_cts.sha: $(LP_PLACE_DIR)/5_detail.odb $(LP_FLOW)/cts.tcl $(GROUP_FLOW)/clock_nets.tcl \
	$(GROUP_FLOW)/scan_restitch.tcl $(BACKEND_TIMING)
$(LP_ROUTE_DIR)/6_cts.odb: $(LP_ROUTE_DIR)/6_cts.sha
	$(layout_stage)
	@cat $(LP_REPORTS)/6_cts_summary.rpt
$(LP_ROUTE_DIR)/6_cts.odb: SCRIPT := $(LP_FLOW)/cts.tcl
$(LP_ROUTE_DIR)/6_cts.odb: STAGE_IN := $(LP_PLACE_DIR)/5_detail

lp-cts: $(LP_ROUTE_DIR)/6_cts.odb

$(LP_ROUTE_DIR)/7_route.sha: $(LP_ROUTE_DIR)/6_cts.odb $(LP_FLOW)/route.tcl $(GROUP_FLOW)/clock_nets.tcl $(BACKEND_TIMING)
$(LP_ROUTE_DIR)/7_route.odb: $(LP_ROUTE_DIR)/7_route.sha
	$(layout_stage)
	@cat $(LP_REPORTS)/7_global_summary.rpt $(LP_REPORTS)/7_route_summary.rpt
$(LP_ROUTE_DIR)/7_route.odb: SCRIPT := $(LP_FLOW)/route.tcl
$(LP_ROUTE_DIR)/7_route.odb: STAGE_IN := $(LP_ROUTE_DIR)/6_cts

lp-route: $(LP_ROUTE_DIR)/7_route.odb

# Final database with the release script, and the GDS merge
$(LP_FINAL_DIR)/final.sha: $(LP_ROUTE_DIR)/7_route.odb $(GROUP_FLOW)/final.tcl $(BACKEND_TIMING)
$(LP_FINAL_DIR)/final.odb: $(LP_FINAL_DIR)/final.sha
	$(layout_stage)
	@cat $(LP_REPORTS)/final_summary.rpt
$(LP_FINAL_DIR)/final.odb: SCRIPT := $(GROUP_FLOW)/final.tcl
$(LP_FINAL_DIR)/final.odb: STAGE_IN := $(LP_ROUTE_DIR)/7_route

$(LP_FINAL_DIR)/gds.sha: $(LP_FINAL_DIR)/final.odb $(GROUP_FLOW)/stream.py
$(LP_FINAL_DIR)/final.gds: $(LP_FINAL_DIR)/gds.sha
	$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(LP_FINAL_DIR)/final.def -rd out=$@ \
		-r $(GROUP_FLOW)/stream.py > $(LP_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(LP_FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(LP_FINAL_DIR)/gds.log

$(LP_FINAL_DIR)/final.def $(LP_FINAL_DIR)/final.v $(LP_FINAL_DIR)/final.spef: $(LP_FINAL_DIR)/final.odb ;

lp-final: $(LP_FINAL_DIR)/final.gds

# Abstract and timing views, one session for each view
LP_VIEWS_DIR := $(LP_DIR)/views
LP_LIBS := $(foreach corner,$(GROUP_VIEW_CORNERS),$(LP_VIEWS_DIR)/$(GROUP)_$(corner).lib)
LP_VIEW_FILES := $(LP_VIEWS_DIR)/$(GROUP).lef $(LP_LIBS)

$(LP_VIEWS_DIR)/views.sha: $(LP_FINAL_DIR)/final.odb $(LP_FINAL_DIR)/final.spef $(GROUP_FLOW)/abstract.tcl $(GROUP_SDC) \
	constraints/derate.tcl constraints/transition.tcl

$(LP_VIEWS_DIR)/$(GROUP).lef: $(LP_VIEWS_DIR)/views.sha
	$(layout_stage)
$(LP_VIEWS_DIR)/$(GROUP).lef: export VIEW := lef

$(LP_LIBS): $(LP_VIEWS_DIR)/$(GROUP)_%.lib: $(LP_VIEWS_DIR)/views.sha
	$(layout_stage)
	@grep "^abstract:" $(STAGE_OUT).log
$(LP_LIBS): export VIEW = $*

$(LP_VIEW_FILES): TOP := $(GROUP)
$(LP_VIEW_FILES): SDC := $(GROUP_SDC)
$(LP_VIEW_FILES): SCRIPT := $(GROUP_FLOW)/abstract.tcl
$(LP_VIEW_FILES): STAGE_IN := $(LP_FINAL_DIR)/final
$(LP_VIEW_FILES): STAGE_OUT = $(basename $@)
$(LP_VIEW_FILES): REPORTS := $(LP_REPORTS)

lp-views: $(LP_VIEW_FILES)

# Equivalence of the new netlist with the new RTL, synthesized and placed
LP_EQ_DIR := $(LP_DIR)/equivalence

$(LP_EQ_DIR)/%: TOP := $(GROUP)
$(LP_EQ_DIR)/%: SOURCES := $(LP_FILES)
$(LP_EQ_DIR)/%: CLOCKS := clk_core
$(LP_EQ_DIR)/%: RESET := rst_n

$(LP_EQ_DIR)/synth.sha: $(LP_SYNTH_DIR)/synth.v
$(LP_EQ_DIR)/synth.pass: $(LP_EQ_DIR)/synth.sha
	$(equivalence)
	@touch $@
$(LP_EQ_DIR)/synth.pass: JOB_DIR := $(LP_EQ_DIR)/synth
$(LP_EQ_DIR)/synth.pass: REFERENCE := $(LP_SYNTH_DIR)/reference.v
$(LP_EQ_DIR)/synth.pass: CANDIDATE := $(LP_SYNTH_DIR)/synth.v
$(LP_EQ_DIR)/synth.pass: HINTS := $(LP_SYNTH_DIR)/stages

$(LP_EQ_DIR)/functional.sha: $(LP_SOURCE)/applied $(LP_FILES)
$(LP_EQ_DIR)/functional.v: $(LP_EQ_DIR)/functional.sha
	$(reference)
$(LP_EQ_DIR)/functional.v: REMOVED := scan_out

$(LP_EQ_DIR)/placed.v: $(LP_PLACE_DIR)/5_detail.odb
	$(drop_scan_outputs)
$(LP_EQ_DIR)/placed.v: NETLIST := $(LP_PLACE_DIR)/5_detail.v

$(LP_EQ_DIR)/placed.sha: $(LP_EQ_DIR)/functional.v $(LP_EQ_DIR)/placed.v $(LP_SYNTH_DIR)/synth.v
$(LP_EQ_DIR)/placed.pass: $(LP_EQ_DIR)/placed.sha
	$(equivalence)
	@touch $@
$(LP_EQ_DIR)/placed.pass: JOB_DIR := $(LP_EQ_DIR)/placed
$(LP_EQ_DIR)/placed.pass: REFERENCE := $(LP_EQ_DIR)/functional.v
$(LP_EQ_DIR)/placed.pass: CANDIDATE := $(LP_EQ_DIR)/placed.v
$(LP_EQ_DIR)/placed.pass: HINTS := $(LP_SYNTH_DIR)/stages
$(LP_EQ_DIR)/placed.pass: CONSTANTS := scan_en: 0
$(LP_EQ_DIR)/placed.pass: IGNORED := TAPCELL_ASAP7_75t_L

lp-equivalence: $(LP_EQ_DIR)/synth.pass $(LP_EQ_DIR)/placed.pass

# The 32-channel top with the recovered partition in all eight slots. From
# release 1.6 it has a layout of its own, in reset_ack.mk.
LP_TOP_NAME := $(TOP_LEVEL)_lp1
LP_TOP_DIR := $(BUILD)/$(LP_TOP_NAME)
LP_TOP_FINAL_DIR := $(LP_TOP_DIR)/final
LP_PARTITION_VIEWS := $(LP_VIEWS_DIR)
LP_PARTITION_LEF := $(LP_VIEWS_DIR)/$(GROUP).lef
LP_PARTITION_GDS := $(LP_FINAL_DIR)/final.gds
LP_TOP_COPIES := $(addprefix $(LP_TOP_FINAL_DIR)/final,.odb .def .v .spef)

.PHONY: release12-config check-release12-config

# The top's configuration takes the partition's power from the partition's
# sign-off report. release12-config writes the committed file again after a
# partition run; check-release12-config fails where the committed file is
# not what the run gives.
release12-config: $(BUILD)/signoff/$(LP_NAME)/report.json scripts/release12_top_config.py
	python3 scripts/release12_top_config.py --out signoff/$(LP_TOP_NAME).toml

check-release12-config: $(BUILD)/signoff/$(LP_NAME)/report.json scripts/release12_top_config.py
	@mkdir -p $(LP_TOP_DIR)
	python3 scripts/release12_top_config.py --out $(LP_TOP_DIR)/config.toml
	diff signoff/$(LP_TOP_NAME).toml $(LP_TOP_DIR)/config.toml

# Own checks of release 1.2
# The checks that take the levels by variable run again with the recovered
# partition and the release 1.2 top; the layout checks below read their
# databases directly.
LP_REPORTS_TOP := $(LP_TOP_DIR)/reports
LP_OWN_CHECKS := scan-shift reset-xcheck flat-timing slvt-share ir-split check-lp-floorplan \
	check-lp-clock-layers check-lp-clock-slew check-lp-top-floorplan check-lp-top-clock-layers check-lp-top-clock-slew \
	compare-wrappers prove-wrappers test-compare-views
LP_CHECK_VARIABLES := GROUP_FINAL=$(LP_FINAL_DIR)/final TOP_FINAL=$(LP_TOP_FINAL_DIR)/final TOP_SHIP=$(LP_TOP_NAME) \
	GROUP_SIGNOFF=$(LP_NAME) CHECKS_DIR=$(BUILD)/checks/lp1 XCHECK_SOURCE=$(LP_TOP_DIR)/source
LP_EXISTING := $(LP_PLACE_DIR)/5_detail.odb $(LP_FINAL_DIR)/final.odb $(LP_TOP_COPIES) $(GROUP_VIEW_FILES) $(LP_VIEW_FILES)

.PHONY: own-checks-lp1 compare-wrappers prove-wrappers compare-views test-compare-views check-lp-floorplan check-lp-clock-layers check-lp-clock-slew \
	check-lp-top-floorplan check-lp-top-clock-layers check-lp-top-clock-slew

own-checks-lp1:
	@failed=""; \
	for check in $(filter-out $(OWN_DEFERRED),$(LP_OWN_CHECKS)); do \
		echo "== $$check"; \
		$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $(addprefix -o ,$(EXISTING) $(LP_EXISTING)) \
			$(LP_CHECK_VARIABLES) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks of release 1.2 failed:$${failed:- none}"; \
	[ -z "$$failed" ]

reset-xcheck: $(LP_SOURCE)/applied $(LP_TOP_DIR)/source/applied

# The memory wrappers of releases 1.0 and 1.2 in lockstep on random inputs
compare-wrappers: $(LP_SOURCE)/applied
	@mkdir -p $(CHECKS_DIR)/wrappers
	env SIMULATE='$(SIMULATE)' $(PIN) python3 scripts/compare_wrappers.py --before rtl --after $(LP_SOURCE)/rtl \
		--models sim --bench tests/wrappers/compare_wrappers_tb.sv --work $(CHECKS_DIR)/wrappers/build \
		| tee $(CHECKS_DIR)/wrappers/compare_wrappers.log
compare-wrappers: SHELL := /bin/bash -o pipefail

# The same wrappers proved equal at their ports, the macros by their
# simulation models
prove-wrappers: $(LP_SOURCE)/applied
	@mkdir -p $(CHECKS_DIR)/wrappers
	$(PIN) python3 scripts/prove_wrappers.py --before rtl --after $(LP_SOURCE)/rtl --models sim \
		--work $(CHECKS_DIR)/wrappers/formal | tee $(CHECKS_DIR)/wrappers/prove_wrappers.log
prove-wrappers: SHELL := /bin/bash -o pipefail

# Pin-by-pin comparison of the partition's timing views of releases 1.0 and
# 1.2, a report for the run record: the top's sign-off and flat timing judge
# what the moves cost. Its test reads the release 1.0 views, so it runs here
# and not among the tests of the own checks.
compare-views: $(GROUP_VIEW_FILES) $(LP_VIEW_FILES)
	python3 scripts/compare_views.py --before $(GROUP_VIEWS_DIR) --after $(LP_VIEWS_DIR) --corners $(GROUP_VIEW_CORNERS) \
		--limit-ps 2.0 --report $(LP_REPORTS)/views_compare.tsv > $(LP_REPORTS)/views_compare.rpt; \
		status=$$?; tail -4 $(LP_REPORTS)/views_compare.rpt; [ $$status -le 1 ]

test-compare-views: $(GROUP_VIEW_FILES)
	env VIEWS=$(GROUP_VIEWS_DIR) bash tests/scripts/test_compare_views.sh

check-lp-floorplan: SCRIPT := scripts/check_floorplan.tcl
check-lp-floorplan: PLACED := $(LP_PLACE_DIR)/5_detail.odb
check-lp-floorplan: NETLIST := $(LP_PLACE_DIR)/3_scan.def
check-lp-floorplan: $(LP_PLACE_DIR)/5_detail.odb
	$(layout_check)

check-lp-clock-layers: $(LP_FINAL_DIR)/final.odb
	env ROUTED=$(LP_FINAL_DIR)/final.odb REPORT=$(LP_REPORTS)/clock_layers.rpt \
		$(ROUTER) scripts/clock_trunk_layers.tcl

check-lp-clock-slew: $(LP_FINAL_DIR)/final.odb
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		env PLATFORM_DIR=$(PLATFORM_DIR) ROUTED=$(LP_FINAL_DIR)/final.odb SPEF=$(LP_FINAL_DIR)/final.spef \
			CORNER=$$corner MODE=$$mode REPORT=$(LP_REPORTS)/clock_slew_$${mode}_$$corner.rpt \
			$(ROUTER) scripts/clock_slew.tcl > $(LP_REPORTS)/clock_slew_$${mode}_$$corner.log 2>&1 || status=1; \
		tail -1 $(LP_REPORTS)/clock_slew_$${mode}_$$corner.rpt; \
	done; done; exit $$status

check-lp-top-floorplan: SCRIPT := scripts/check_top_floorplan.tcl
check-lp-top-floorplan: PLACED := $(LP_TOP_FINAL_DIR)/final.odb
check-lp-top-floorplan: $(LP_TOP_FINAL_DIR)/final.odb
	$(layout_check)

check-lp-top-clock-layers: $(LP_TOP_FINAL_DIR)/final.odb
	@mkdir -p $(LP_REPORTS_TOP)
	env ROUTED=$(LP_TOP_FINAL_DIR)/final.odb REPORT=$(LP_REPORTS_TOP)/clock_layers.rpt \
		$(ROUTER) scripts/clock_trunk_layers.tcl

check-lp-top-clock-slew: $(LP_TOP_FINAL_DIR)/final.odb $(LP_VIEW_FILES)
	@mkdir -p $(LP_REPORTS_TOP)
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		env PLATFORM_DIR=$(PLATFORM_DIR) ROUTED=$(LP_TOP_FINAL_DIR)/final.odb SPEF=$(LP_TOP_FINAL_DIR)/final.spef \
			PARTITION_VIEWS=$(LP_VIEWS_DIR) CORNER=$$corner MODE=$$mode REPORT=$(LP_REPORTS_TOP)/clock_slew_$${mode}_$$corner.rpt \
			$(ROUTER) scripts/clock_slew.tcl > $(LP_REPORTS_TOP)/clock_slew_$${mode}_$$corner.log 2>&1 || status=1; \
		tail -1 $(LP_REPORTS_TOP)/clock_slew_$${mode}_$$corner.rpt; \
	done; done; exit $$status

# Picture of the routed recovered partition
.PHONY: picture-lp
picture-lp: $(LP_FINAL_DIR)/final.odb
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(LP_FINAL_DIR)/final.def \
		PICTURE=runs/$(LP_NAME).png $(PIN) openroad -no_init -exit $(LP_FLOW)/picture.tcl > $(LP_REPORTS)/picture.log 2>&1 \
		|| { tail -20 $(LP_REPORTS)/picture.log; exit 1; }
