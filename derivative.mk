# Release 1.5: the sixteen-channel derivative, four release 1.2 partitions
# under a new top
# Included by the root Makefile after the other fragments. The top's sources
# are a copy of the release 1.2 top's (the RTL with the release 1.1 patch)
# with the derivative's patches of the RTL and of the testbench, model and
# four-state reset bench. The partition is release 1.2's, used as built.

DV_NAME := $(TOP_LEVEL)_16
DV_DIR := $(BUILD)/$(DV_NAME)
DV_SOURCE := $(DV_DIR)/source
DV_PATCHES := derivative_16/rtl.patch derivative_16/bench.patch reset_ack/register_port.patch reset_ack/bench_16.patch
DV_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DV_NAME).json"))["files"]))')

.PHONY: dv-source

# Patched copy of the sources
$(DV_SOURCE)/inputs.sha: $(ECO_SOURCE)/applied $(DV_PATCHES) $(ECO_PATCH) $(ECO_ORIGINALS)
$(DV_SOURCE)/applied: $(DV_SOURCE)/inputs.sha
	rm -rf $(DV_SOURCE)/rtl $(DV_SOURCE)/model $(DV_SOURCE)/tb $(DV_SOURCE)/tests
	mkdir -p $(DV_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(DV_SOURCE)/
	for patch in $(DV_PATCHES); do patch -s -p1 -d $(DV_SOURCE) < $$patch || exit 1; done
	@touch $@

$(sort $(filter $(DV_SOURCE)/%,$(DV_FILES))): $(DV_SOURCE)/applied ;

dv-source: $(DV_SOURCE)/applied

# Release 1.5's sources and floorplan, whose pins the later revisions keep:
# the same copy without release 1.6's patches, synthesized and floorplanned
# as in release 1.5
DV15_DIR := $(DV_DIR)/release_15
DV15_SOURCE := $(DV15_DIR)/source
DV15_PATCHES := derivative_16/rtl.patch derivative_16/bench.patch
DV15_FILES := $(patsubst $(DV_SOURCE)/%,$(DV15_SOURCE)/%,$(DV_FILES))

$(DV15_SOURCE)/inputs.sha: $(ECO_SOURCE)/applied $(DV15_PATCHES) $(ECO_PATCH) $(ECO_ORIGINALS)
$(DV15_SOURCE)/applied: $(DV15_SOURCE)/inputs.sha
	rm -rf $(DV15_SOURCE)/rtl $(DV15_SOURCE)/model $(DV15_SOURCE)/tb $(DV15_SOURCE)/tests
	mkdir -p $(DV15_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(DV15_SOURCE)/
	for patch in $(DV15_PATCHES); do patch -s -p1 -d $(DV15_SOURCE) < $$patch || exit 1; done
	@touch $@

$(sort $(filter $(DV15_SOURCE)/%,$(DV15_FILES))): $(DV15_SOURCE)/applied ;

# Top layout
# The derivative's own floorplan, pins, placement, tree and hold scripts, with
# the 32-channel top's grid, bumps, scan swap, detailed placement, routing,
# routed repair, final stage and GDS merge. The partition's views and GDS are
# release 1.2's.
DV_SDC_DIR := constraints/derivative_16
DV_SDC := $(DV_SDC_DIR)/$(TOP_LEVEL).func.sdc
DV_CONSTRAINTS := $(wildcard $(DV_SDC_DIR)/*.sdc) constraints/derate.tcl constraints/transition.tcl
DV_FLOW := flow/$(DV_NAME)
DV_SYNTH_DIR := $(DV_DIR)/synth
DV_FLOORPLAN_DIR := $(DV_DIR)/floorplan
DV_PLACE_DIR := $(DV_DIR)/place
DV_ROUTE_DIR := $(DV_DIR)/route
DV_FINAL_DIR := $(DV_DIR)/final
DV_REPORTS := $(DV_DIR)/reports
DV_REACH := 17
DV_LEFS := $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(LP_VIEWS_DIR)/$(GROUP).lef
DV_TIMING := $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/timing.tcl $(LP_VIEWS_DIR)/$(GROUP)_slow.lib $(DV_CONSTRAINTS)
DV_BACKEND := $(addprefix $(TOP_FLOW)/,corners.tcl clock_arrival.tcl clock_report.tcl) \
	flow/channel_group/clock_nets.tcl flow/channel_group/stage_report.tcl \
	$(LP_VIEWS_DIR)/$(GROUP)_slow.lib $(LP_VIEWS_DIR)/$(GROUP)_fast.lib $(DV_CONSTRAINTS) $(LAYOUT_HOOKS)

.PHONY: dv-synth dv-floorplan dv-place dv-cts dv-route dv-final

$(DV_SYNTH_DIR)/inputs.sha: $(DV_SOURCE)/applied $(DV_FILES) $(DV_CONSTRAINTS) tools/synth.tcl designs/$(DV_NAME).json \
	$(LP_VIEWS_DIR)/$(GROUP)_slow.lib
$(DV_SYNTH_DIR)/synth.v: $(DV_SYNTH_DIR)/inputs.sha
	$(synthesize)
$(DV_SYNTH_DIR)/synth.v: TOP := $(TOP_LEVEL)
$(DV_SYNTH_DIR)/synth.v: OUT_DIR := $(DV_SYNTH_DIR)
$(DV_SYNTH_DIR)/synth.v: SDC := $(DV_SDC)
$(DV_SYNTH_DIR)/synth.v: SOURCES := $(DV_FILES)
$(DV_SYNTH_DIR)/synth.v: export HARDENED := $(GROUP)
$(DV_SYNTH_DIR)/synth.v: export HARDENED_VIEWS := $(LP_VIEWS_DIR)

dv-synth: $(DV_SYNTH_DIR)/synth.v

$(DV15_DIR)/synth/inputs.sha: $(DV15_SOURCE)/applied $(DV15_FILES) $(DV_CONSTRAINTS) tools/synth.tcl designs/$(DV_NAME).json \
	$(LP_VIEWS_DIR)/$(GROUP)_slow.lib
$(DV15_DIR)/synth/synth.v: $(DV15_DIR)/synth/inputs.sha
	$(synthesize)
$(DV15_DIR)/synth/synth.v: TOP := $(TOP_LEVEL)
$(DV15_DIR)/synth/synth.v: OUT_DIR := $(DV15_DIR)/synth
$(DV15_DIR)/synth/synth.v: SDC := $(DV_SDC)
$(DV15_DIR)/synth/synth.v: SOURCES := $(DV15_FILES)
$(DV15_DIR)/synth/synth.v: export HARDENED := $(GROUP)
$(DV15_DIR)/synth/synth.v: export HARDENED_VIEWS := $(LP_VIEWS_DIR)

$(DV_DIR)/%.odb: TOP := $(TOP_LEVEL)
$(DV_DIR)/%.odb: SDC := $(DV_SDC)
$(DV_DIR)/%.odb: NETLIST := $(DV_SYNTH_DIR)/synth.v
$(DV_DIR)/%.odb: REPORTS := $(DV_REPORTS)
$(DV_DIR)/%.odb: STAGE_OUT = $(basename $@)
$(DV_DIR)/%.odb: export PARTITION_LEF := $(LP_VIEWS_DIR)/$(GROUP).lef
$(DV_DIR)/%.odb: export PARTITION_LIB := $(LP_VIEWS_DIR)/$(GROUP)_slow.lib
$(DV_DIR)/%.odb: export PARTITION_VIEWS := $(LP_VIEWS_DIR)
$(DV_DIR)/%.odb: export LAYOUT_HOOKS := $(LAYOUT_HOOKS)

$(DV_FLOORPLAN_DIR)/1_floorplan.sha: $(DV_SYNTH_DIR)/synth.v $(LP_VIEWS_DIR)/$(GROUP).lef $(DV_TIMING) \
	$(DV_FLOW)/floorplan.tcl $(DV_FLOW)/pins.tcl $(addprefix $(TOP_FLOW)/,scan_swap.tcl pdn.tcl bumps.tcl)
$(DV_FLOORPLAN_DIR)/1_floorplan.odb: $(DV_FLOORPLAN_DIR)/1_floorplan.sha
	$(layout_stage)
	@cat $(DV_REPORTS)/floorplan.rpt
$(DV_FLOORPLAN_DIR)/1_floorplan.odb: SCRIPT := $(DV_FLOW)/floorplan.tcl
$(DV_FLOORPLAN_DIR)/1_floorplan.def: $(DV_FLOORPLAN_DIR)/1_floorplan.odb ;

# From release 1.6 the floorplan keeps release 1.5's pins.
$(DV_FLOORPLAN_DIR)/1_floorplan.sha: $(DV15_DIR)/floorplan/1_floorplan.def $(SG_TOP_FLOW)/pins.tcl
$(DV_FLOORPLAN_DIR)/1_floorplan.odb: export RELEASE_DEF := $(DV15_DIR)/floorplan/1_floorplan.def

$(DV15_DIR)/%.odb: TOP := $(TOP_LEVEL)
$(DV15_DIR)/%.odb: SDC := $(DV_SDC)
$(DV15_DIR)/%.odb: NETLIST := $(DV15_DIR)/synth/synth.v
$(DV15_DIR)/%.odb: REPORTS := $(DV15_DIR)/reports
$(DV15_DIR)/%.odb: STAGE_OUT = $(basename $@)
$(DV15_DIR)/%.odb: export PARTITION_LEF := $(LP_VIEWS_DIR)/$(GROUP).lef
$(DV15_DIR)/%.odb: export PARTITION_LIB := $(LP_VIEWS_DIR)/$(GROUP)_slow.lib
$(DV15_DIR)/%.odb: export PARTITION_VIEWS := $(LP_VIEWS_DIR)
$(DV15_DIR)/%.odb: export LAYOUT_HOOKS := $(LAYOUT_HOOKS)

$(DV15_DIR)/floorplan/1_floorplan.sha: $(DV15_DIR)/synth/synth.v $(LP_VIEWS_DIR)/$(GROUP).lef $(DV_TIMING) \
	$(DV_FLOW)/floorplan.tcl $(DV_FLOW)/pins.tcl $(addprefix $(TOP_FLOW)/,scan_swap.tcl pdn.tcl bumps.tcl)
$(DV15_DIR)/floorplan/1_floorplan.odb: $(DV15_DIR)/floorplan/1_floorplan.sha
	$(layout_stage)
$(DV15_DIR)/floorplan/1_floorplan.odb: SCRIPT := $(DV_FLOW)/floorplan.tcl
$(DV15_DIR)/floorplan/1_floorplan.odb: export RELEASE_DEF :=
$(DV15_DIR)/floorplan/1_floorplan.def: $(DV15_DIR)/floorplan/1_floorplan.odb ;

dv-floorplan: $(DV_FLOORPLAN_DIR)/1_floorplan.odb

# Spare module sites, covering every row of the top
$(DV_DIR)/sites.sha: $(DV_FLOORPLAN_DIR)/1_floorplan.def $(LP_VIEWS_DIR)/$(GROUP).lef scripts/spare_sites.py
$(DV_DIR)/spare_sites.txt: $(DV_DIR)/sites.sha
	python3 scripts/spare_sites.py --def $(DV_FLOORPLAN_DIR)/1_floorplan.def $(DV_LEFS) \
		--reach $(DV_REACH) --rows-only --out $@

$(DV_PLACE_DIR)/2_global.sha: $(DV_FLOORPLAN_DIR)/1_floorplan.odb $(DV_FLOW)/global.tcl $(DV_FLOW)/scan_stitch.tcl \
	$(DV_DIR)/spare_sites.txt $(SP_INSERT) $(DV_TIMING)
$(DV_PLACE_DIR)/2_global.odb: $(DV_PLACE_DIR)/2_global.sha
	$(layout_stage)
$(DV_PLACE_DIR)/2_global.odb: SCRIPT := $(DV_FLOW)/global.tcl
$(DV_PLACE_DIR)/2_global.odb: STAGE_IN := $(DV_FLOORPLAN_DIR)/1_floorplan
$(DV_PLACE_DIR)/2_global.odb: export SPARE_SITES := $(DV_DIR)/spare_sites.txt
$(DV_PLACE_DIR)/2_global.odb: export SPARE_CLOCKS := clk_core clk_reg

$(DV_PLACE_DIR)/3_detail.sha: $(DV_PLACE_DIR)/2_global.odb $(TOP_FLOW)/detail.tcl $(DV_TIMING)
$(DV_PLACE_DIR)/3_detail.odb: $(DV_PLACE_DIR)/3_detail.sha
	$(layout_stage)
	@cat $(DV_REPORTS)/summary.rpt
$(DV_PLACE_DIR)/3_detail.odb: SCRIPT := $(TOP_FLOW)/detail.tcl
$(DV_PLACE_DIR)/3_detail.odb: STAGE_IN := $(DV_PLACE_DIR)/2_global

dv-place: $(DV_PLACE_DIR)/3_detail.odb

$(DV_ROUTE_DIR)/4_cts.sha: $(DV_PLACE_DIR)/3_detail.odb $(DV_FLOW)/cts.tcl $(TOP_FLOW)/clock_copy.tcl $(GROUP_FLOW)/scan_restitch.tcl \
	flow/spare/restitch.tcl $(DV_BACKEND)
$(DV_ROUTE_DIR)/4_cts.odb: $(DV_ROUTE_DIR)/4_cts.sha
	$(layout_stage)
	@cat $(DV_REPORTS)/4_cts_summary.rpt $(DV_REPORTS)/4_cts_clock_tree.rpt
$(DV_ROUTE_DIR)/4_cts.odb: SCRIPT := $(DV_FLOW)/cts.tcl
$(DV_ROUTE_DIR)/4_cts.odb: STAGE_IN := $(DV_PLACE_DIR)/3_detail

dv-cts: $(DV_ROUTE_DIR)/4_cts.odb

$(DV_ROUTE_DIR)/5_route.sha: $(DV_ROUTE_DIR)/4_cts.odb $(TOP_FLOW)/route.tcl $(DV_BACKEND)
$(DV_ROUTE_DIR)/5_route.odb: $(DV_ROUTE_DIR)/5_route.sha
	$(layout_stage)
	@cat $(DV_REPORTS)/5_global_summary.rpt $(DV_REPORTS)/5_route_summary.rpt
$(DV_ROUTE_DIR)/5_route.odb: SCRIPT := $(TOP_FLOW)/route.tcl
$(DV_ROUTE_DIR)/5_route.odb: STAGE_IN := $(DV_ROUTE_DIR)/4_cts

dv-route: $(DV_ROUTE_DIR)/5_route.odb

$(DV_ROUTE_DIR)/6_eco.sha: $(DV_ROUTE_DIR)/5_route.odb $(TOP_FLOW)/eco.tcl $(DV_BACKEND)
$(DV_ROUTE_DIR)/6_eco.odb: $(DV_ROUTE_DIR)/6_eco.sha
	$(layout_stage)
	@cat $(DV_REPORTS)/6_eco.rpt
$(DV_ROUTE_DIR)/6_eco.odb: SCRIPT := $(TOP_FLOW)/eco.tcl
$(DV_ROUTE_DIR)/6_eco.odb: STAGE_IN := $(DV_ROUTE_DIR)/5_route

$(DV_ROUTE_DIR)/7_hold.sha: $(DV_ROUTE_DIR)/6_eco.odb $(DV_FLOW)/hold_eco.tcl $(DV_BACKEND)
$(DV_ROUTE_DIR)/7_hold.odb: $(DV_ROUTE_DIR)/7_hold.sha
	$(layout_stage)
	@cat $(DV_REPORTS)/7_hold.rpt
$(DV_ROUTE_DIR)/7_hold.odb: SCRIPT := $(DV_FLOW)/hold_eco.tcl
$(DV_ROUTE_DIR)/7_hold.odb: export SHIFT_SDC := $(DV_SDC_DIR)/$(TOP_LEVEL).shift.sdc
$(DV_ROUTE_DIR)/7_hold.odb: STAGE_IN := $(DV_ROUTE_DIR)/6_eco

$(DV_FINAL_DIR)/final.sha: $(DV_ROUTE_DIR)/7_hold.odb $(TOP_FLOW)/final.tcl $(DV_BACKEND)
$(DV_FINAL_DIR)/final.odb: $(DV_FINAL_DIR)/final.sha
	$(layout_stage)
	@cat $(DV_REPORTS)/final_summary.rpt $(DV_REPORTS)/final_clock_tree.rpt
$(DV_FINAL_DIR)/final.odb: SCRIPT := $(TOP_FLOW)/final.tcl
$(DV_FINAL_DIR)/final.odb: STAGE_IN := $(DV_ROUTE_DIR)/7_hold
$(DV_FINAL_DIR)/final.def $(DV_FINAL_DIR)/final.v $(DV_FINAL_DIR)/final.spef: $(DV_FINAL_DIR)/final.odb ;

$(DV_FINAL_DIR)/gds.sha: $(DV_FINAL_DIR)/final.odb $(TOP_FLOW)/stream.py $(LP_VIEWS_DIR)/$(GROUP).lef $(LP_FINAL_DIR)/final.gds
$(DV_FINAL_DIR)/final.gds: $(DV_FINAL_DIR)/gds.sha
	$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(DV_FINAL_DIR)/final.def -rd partition_lef=$(LP_VIEWS_DIR)/$(GROUP).lef \
		-rd partition_gds=$(LP_FINAL_DIR)/final.gds -rd out=$@ -r $(TOP_FLOW)/stream.py > $(DV_FINAL_DIR)/gds.log 2>&1 \
		|| { tail -20 $(DV_FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(DV_FINAL_DIR)/gds.log

dv-final: $(DV_FINAL_DIR)/final.gds

# Sign-off configuration, from the release 1.2 top's, the bumps and the
# partition's run
derivative-config: $(BUILD)/signoff/$(LP_NAME)/report.json $(DV_FLOORPLAN_DIR)/1_floorplan.odb scripts/derivative_config.py
	python3 scripts/derivative_config.py --out signoff/$(DV_NAME).toml

check-derivative-config: $(BUILD)/signoff/$(LP_NAME)/report.json $(DV_FLOORPLAN_DIR)/1_floorplan.odb scripts/derivative_config.py
	@mkdir -p $(DV_DIR)
	python3 scripts/derivative_config.py --out $(DV_DIR)/config.toml
	diff signoff/$(DV_NAME).toml $(DV_DIR)/config.toml

.PHONY: derivative-config check-derivative-config

# Own checks of the derivative
# The checks that take the levels by variable run again with the release 1.2
# partition and the derivative's top; the layout checks below read their
# databases directly.
DV_OWN_CHECKS := scan-shift reset-xcheck flat-timing slvt-share ir-split check-dv-floorplan check-dv-clock-layers \
	check-dv-clock-slew spare-field-dv test-dv-floorplan
DV_CHECK_VARIABLES := GROUP_FINAL=$(LP_FINAL_DIR)/final TOP_FINAL=$(DV_FINAL_DIR)/final TOP_SHIP=$(DV_NAME) \
	GROUP_SIGNOFF=$(LP_NAME) CHECKS_DIR=$(BUILD)/checks/derivative_16 SDC_DIR=$(DV_SDC_DIR) XCHECK_SOURCE=$(DV_SOURCE)
DV_EXISTING := $(DV_PLACE_DIR)/3_detail.odb $(DV_FINAL_DIR)/final.odb $(LP_PLACE_DIR)/5_detail.odb $(LP_FINAL_DIR)/final.odb \
	$(LP_VIEW_FILES)

.PHONY: own-checks-16 check-dv-clock-layers check-dv-clock-slew spare-field-dv

own-checks-16:
	@failed=""; \
	for check in $(filter-out $(OWN_DEFERRED),$(DV_OWN_CHECKS)); do \
		echo "== $$check"; \
		$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $(addprefix -o ,$(EXISTING) $(LP_EXISTING) $(DV_EXISTING)) \
			$(DV_CHECK_VARIABLES) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks of the derivative failed:$${failed:- none}"; \
	[ -z "$$failed" ]

reset-xcheck: $(DV_SOURCE)/applied

check-dv-clock-layers: $(DV_FINAL_DIR)/final.odb
	@mkdir -p $(DV_REPORTS)
	env ROUTED=$(DV_FINAL_DIR)/final.odb REPORT=$(DV_REPORTS)/clock_layers.rpt $(ROUTER) scripts/clock_trunk_layers.tcl

check-dv-clock-slew: $(DV_FINAL_DIR)/final.odb
	@mkdir -p $(DV_REPORTS)
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		env PLATFORM_DIR=$(PLATFORM_DIR) ROUTED=$(DV_FINAL_DIR)/final.odb SPEF=$(DV_FINAL_DIR)/final.spef SDC_DIR=$(DV_SDC_DIR) \
			PARTITION_VIEWS=$(LP_VIEWS_DIR) CORNER=$$corner MODE=$$mode REPORT=$(DV_REPORTS)/clock_slew_$${mode}_$$corner.rpt \
			$(ROUTER) scripts/clock_slew.tcl > $(DV_REPORTS)/clock_slew_$${mode}_$$corner.log 2>&1 || status=1; \
		tail -1 $(DV_REPORTS)/clock_slew_$${mode}_$$corner.rpt; \
	done; done; exit $$status

# Spare modules of the top: members, ties, scan and clock hook-up, and reach
spare-field-dv: $(DV_FINAL_DIR)/final.def
	python3 scripts/spare_field.py --def $(DV_FINAL_DIR)/final.def $(DV_LEFS)

# Floorplan targets of the placed top, and the check's test on spoiled
# copies of the same database
check-dv-floorplan: SCRIPT := scripts/check_derivative_floorplan.tcl
check-dv-floorplan: PLACED := $(DV_PLACE_DIR)/3_detail.odb
check-dv-floorplan: $(DV_PLACE_DIR)/3_detail.odb
	$(layout_check)

test-dv-floorplan: $(DV_PLACE_DIR)/3_detail.odb
	PNR="$(ROUTER)" PLACED=$(DV_PLACE_DIR)/3_detail.odb PLATFORM_DIR=$(PLATFORM_DIR) \
		PARTITION_LEF=$(LP_VIEWS_DIR)/$(GROUP).lef tests/scripts/test_check_derivative_floorplan.sh

.PHONY: check-dv-floorplan test-dv-floorplan

# Picture of the routed top, with its spare modules
.PHONY: picture-16
picture-16: $(DV_FINAL_DIR)/final.odb
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(DV_FINAL_DIR)/final.def RESOLUTION=0.45 AREA="0 0 335.124 170.37" \
		PARTITION_LEF=$(LP_VIEWS_DIR)/$(GROUP).lef PICTURE=runs/$(DV_NAME).png $(PIN) openroad -gui -no_init -exit \
		flow/spare/picture.tcl > $(DV_REPORTS)/picture.log 2>&1 || { tail -20 $(DV_REPORTS)/picture.log; exit 1; }
	@grep "^picture:" $(DV_REPORTS)/picture.log

# Hand-off of the derivative: the release 1.2 partition's views as built for
# it, and the derivative's top
.PHONY: handoff-16
handoff-16:
	$(MAKE) -f $(HANDOFF_MAKEFILE) --no-print-directory HANDOFF_RELEASE=1.6 HANDOFF_PARTITION=$(LP_NAME) \
		HANDOFF_TOP=$(DV_NAME) HANDOFF_DIR=$(BUILD)/handoff_16 HANDOFF_SDC_DIR=$(DV_SDC_DIR) HANDOFF_PARTITION_SDC_DIR=constraints \
		HANDOFF_OWN_CHECKS=own-checks-16 HANDOFF_CHECKS_DIR=$(BUILD)/checks/derivative_16 HANDOFF_PARTITION_PREFIX=check-lp- \
		HANDOFF_TOP_PREFIX=check-dv- HANDOFF_PARTITIONS=4 HANDOFF_TOP_STAGE_INPUTS=$(DV_ROUTE_DIR)/7_hold.odb \
		handoff handoff-check

# The spare map of the integration notes covers the derivative's top too.
spare-map: $(DV_FINAL_DIR)/final.def
