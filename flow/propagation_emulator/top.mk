# Layout of propagation_emulator from its netlist to the GDS, and the checks
# of its clock tree
# Included by the root Makefile, after the rule for the top's netlist. The
# partition's abstract, views and GDS come from its own run, and the bumps'
# sign-off sources land in floorplan/bumps.toml.

BUILD ?= build
TOP_LEVEL ?= propagation_emulator
TOP_DIR ?= $(BUILD)/$(TOP_LEVEL)
TOP_SYNTH_DIR ?= $(TOP_DIR)/synth
TOP_FLOW := flow/$(TOP_LEVEL)
TOP_SDC := constraints/$(TOP_LEVEL).func.sdc
TOP_REPORTS := $(TOP_DIR)/reports
TOP_FLOORPLAN_DIR := $(TOP_DIR)/floorplan
TOP_PLACE_DIR := $(TOP_DIR)/place

TOP_ROUTE_DIR := $(TOP_DIR)/route
TOP_FINAL_DIR := $(TOP_DIR)/final

PARTITION_VIEWS ?= $(BUILD)/channel_group/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/channel_group.lef
PARTITION_LIB ?= $(PARTITION_VIEWS)/channel_group_slow.lib
PARTITION_GDS ?= $(BUILD)/channel_group/final/final.gds
LAYOUT_HOOKS ?= tools/layout_hooks.tcl

TOP_TIMING := $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/timing.tcl $(PARTITION_LIB) \
	$(wildcard constraints/*.sdc) constraints/derate.tcl constraints/transition.tcl

TOP_BACKEND := $(addprefix $(TOP_FLOW)/,corners.tcl clock_arrival.tcl clock_report.tcl) \
	flow/channel_group/clock_nets.tcl flow/channel_group/stage_report.tcl \
	$(PARTITION_VIEWS)/channel_group_slow.lib $(PARTITION_VIEWS)/channel_group_fast.lib \
	$(wildcard constraints/*.sdc) constraints/derate.tcl constraints/transition.tcl $(LAYOUT_HOOKS)

.PHONY: floorplan-top place-top ir-top check-top-floorplan test-top-floorplan cts-top route-top eco-top final-top \
	check-top-clock-layers check-top-clock-slew check-top-clock-scripts picture-top

$(TOP_DIR)/%.odb: TOP := $(TOP_LEVEL)
$(TOP_DIR)/%.odb: SDC := $(TOP_SDC)
$(TOP_DIR)/%.odb: NETLIST := $(TOP_SYNTH_DIR)/synth.v
$(TOP_DIR)/%.odb: REPORTS := $(TOP_REPORTS)
$(TOP_DIR)/%.odb: STAGE_OUT = $(basename $@)
$(TOP_DIR)/%.odb: export PARTITION_LEF := $(PARTITION_LEF)
$(TOP_DIR)/%.odb: export PARTITION_LIB := $(PARTITION_LIB)
$(TOP_DIR)/%.odb: export PARTITION_VIEWS := $(PARTITION_VIEWS)
$(TOP_DIR)/%.odb: export LAYOUT_HOOKS := $(LAYOUT_HOOKS)

$(TOP_FLOORPLAN_DIR)/1_floorplan.sha: $(TOP_SYNTH_DIR)/synth.v $(PARTITION_LEF) $(TOP_TIMING) \
	$(addprefix $(TOP_FLOW)/,floorplan.tcl scan_swap.tcl pdn.tcl bumps.tcl pins.tcl)
$(TOP_FLOORPLAN_DIR)/1_floorplan.odb: $(TOP_FLOORPLAN_DIR)/1_floorplan.sha
	$(layout_stage)
	@cat $(TOP_REPORTS)/floorplan.rpt
$(TOP_FLOORPLAN_DIR)/1_floorplan.odb: SCRIPT := $(TOP_FLOW)/floorplan.tcl

$(TOP_PLACE_DIR)/2_global.sha: $(TOP_FLOORPLAN_DIR)/1_floorplan.odb $(TOP_FLOW)/global.tcl $(TOP_FLOW)/scan_stitch.tcl \
	$(TOP_TIMING)
$(TOP_PLACE_DIR)/2_global.odb: $(TOP_PLACE_DIR)/2_global.sha
	$(layout_stage)
$(TOP_PLACE_DIR)/2_global.odb: SCRIPT := $(TOP_FLOW)/global.tcl
$(TOP_PLACE_DIR)/2_global.odb: STAGE_IN := $(TOP_FLOORPLAN_DIR)/1_floorplan

$(TOP_PLACE_DIR)/3_detail.sha: $(TOP_PLACE_DIR)/2_global.odb $(TOP_FLOW)/detail.tcl $(TOP_TIMING)
$(TOP_PLACE_DIR)/3_detail.odb: $(TOP_PLACE_DIR)/3_detail.sha
	$(layout_stage)
	@cat $(TOP_REPORTS)/summary.rpt
$(TOP_PLACE_DIR)/3_detail.odb: SCRIPT := $(TOP_FLOW)/detail.tcl
$(TOP_PLACE_DIR)/3_detail.odb: STAGE_IN := $(TOP_PLACE_DIR)/2_global

floorplan-top: $(TOP_FLOORPLAN_DIR)/1_floorplan.odb
place-top: $(TOP_PLACE_DIR)/3_detail.odb

# Clock trees, with timing and hold repair behind them

$(TOP_ROUTE_DIR)/4_cts.sha: $(TOP_PLACE_DIR)/3_detail.odb $(TOP_FLOW)/cts.tcl $(GROUP_FLOW)/scan_restitch.tcl $(TOP_BACKEND)
$(TOP_ROUTE_DIR)/4_cts.odb: $(TOP_ROUTE_DIR)/4_cts.sha
	$(layout_stage)
	@cat $(TOP_REPORTS)/4_cts_summary.rpt $(TOP_REPORTS)/4_cts_clock_tree.rpt
$(TOP_ROUTE_DIR)/4_cts.odb: SCRIPT := $(TOP_FLOW)/cts.tcl
$(TOP_ROUTE_DIR)/4_cts.odb: STAGE_IN := $(TOP_PLACE_DIR)/3_detail

cts-top: $(TOP_ROUTE_DIR)/4_cts.odb

# Global route with repair, detailed route and fillers; the global route's
# database stands beside the routed one as 5_global.odb

$(TOP_ROUTE_DIR)/5_route.sha: $(TOP_ROUTE_DIR)/4_cts.odb $(TOP_FLOW)/route.tcl $(TOP_BACKEND)
$(TOP_ROUTE_DIR)/5_route.odb: $(TOP_ROUTE_DIR)/5_route.sha
	$(layout_stage)
	@cat $(TOP_REPORTS)/5_global_summary.rpt $(TOP_REPORTS)/5_route_summary.rpt
$(TOP_ROUTE_DIR)/5_route.odb: SCRIPT := $(TOP_FLOW)/route.tcl
$(TOP_ROUTE_DIR)/5_route.odb: STAGE_IN := $(TOP_ROUTE_DIR)/4_cts

route-top: $(TOP_ROUTE_DIR)/5_route.odb

# ECO on the routed database: slew repair on its own extraction, with the
# test inputs free (see the script)

$(TOP_ROUTE_DIR)/6_eco.sha: $(TOP_ROUTE_DIR)/5_route.odb $(TOP_FLOW)/eco.tcl $(TOP_BACKEND)
$(TOP_ROUTE_DIR)/6_eco.odb: $(TOP_ROUTE_DIR)/6_eco.sha
	$(layout_stage)
	@cat $(TOP_REPORTS)/6_eco.rpt
$(TOP_ROUTE_DIR)/6_eco.odb: SCRIPT := $(TOP_FLOW)/eco.tcl
$(TOP_ROUTE_DIR)/6_eco.odb: STAGE_IN := $(TOP_ROUTE_DIR)/5_route

eco-top: $(TOP_ROUTE_DIR)/6_eco.odb

# Final database, DEF, netlist and parasitics, then the GDS merged from the
# DEF, the cells' layouts and the partition's GDS

$(TOP_FINAL_DIR)/final.sha: $(TOP_ROUTE_DIR)/6_eco.odb $(TOP_FLOW)/final.tcl $(TOP_BACKEND)
$(TOP_FINAL_DIR)/final.odb: $(TOP_FINAL_DIR)/final.sha
	$(layout_stage)
	@cat $(TOP_REPORTS)/final_summary.rpt $(TOP_REPORTS)/final_clock_tree.rpt
$(TOP_FINAL_DIR)/final.odb: SCRIPT := $(TOP_FLOW)/final.tcl
$(TOP_FINAL_DIR)/final.odb: STAGE_IN := $(TOP_ROUTE_DIR)/6_eco

$(TOP_FINAL_DIR)/gds.sha: $(TOP_FINAL_DIR)/final.odb $(TOP_FLOW)/stream.py $(PARTITION_LEF) $(PARTITION_GDS)
$(TOP_FINAL_DIR)/final.gds: $(TOP_FINAL_DIR)/gds.sha
	$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(TOP_FINAL_DIR)/final.def -rd partition_lef=$(PARTITION_LEF) \
		-rd partition_gds=$(PARTITION_GDS) -rd out=$@ -r $(TOP_FLOW)/stream.py > $(TOP_FINAL_DIR)/gds.log 2>&1 \
		|| { tail -20 $(TOP_FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(TOP_FINAL_DIR)/gds.log

final-top: $(TOP_FINAL_DIR)/final.gds

# Picture of the routed top
picture-top: $(TOP_FINAL_DIR)/final.odb
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LEF=$(PARTITION_LEF) DEF=$(TOP_FINAL_DIR)/final.def \
		PICTURE=runs/$(TOP_LEVEL)_routed.png $(PIN) openroad -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_REPORTS)/picture.log 2>&1 \
		|| { tail -20 $(TOP_REPORTS)/picture.log; exit 1; }

# Drop estimate on the placed top, with a power budget for the partitions

ir-top: $(TOP_PLACE_DIR)/3_detail.odb
	@mkdir -p $(TOP_REPORTS)
	env PLATFORM_DIR=$(PLATFORM_DIR) STAGE_IN=$(TOP_PLACE_DIR)/3_detail BUMP_DIR=$(TOP_FLOORPLAN_DIR) \
		SDC=$(TOP_SDC) REPORTS=$(TOP_REPORTS) PARTITION_LIB=$(PARTITION_LIB) \
		$(ROUTER) $(TOP_FLOW)/ir_estimate.tcl > $(TOP_REPORTS)/ir.log 2>&1 || { tail -20 $(TOP_REPORTS)/ir.log; exit 1; }
	@grep -E "^Net|Total power|Percentage drop" $(TOP_REPORTS)/ir.log

# Checks

check-top-floorplan: SCRIPT := scripts/check_top_floorplan.tcl
check-top-floorplan: PLACED := $(TOP_PLACE_DIR)/3_detail.odb
check-top-floorplan: $(TOP_PLACE_DIR)/3_detail.odb
	$(layout_check)

test-top-floorplan:
	PNR="$(ROUTER)" tests/scripts/test_check_top_floorplan.sh

# Checks of the final layout's clock tree: trunk layers, and clock slew at
# every corner in both modes

check-top-clock-layers: $(TOP_FINAL_DIR)/final.odb
	env ROUTED=$(TOP_FINAL_DIR)/final.odb REPORT=$(TOP_REPORTS)/clock_layers.rpt \
		$(ROUTER) scripts/clock_trunk_layers.tcl

check-top-clock-slew: $(TOP_FINAL_DIR)/final.odb
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		env PLATFORM_DIR=$(PLATFORM_DIR) ROUTED=$(TOP_FINAL_DIR)/final.odb SPEF=$(TOP_FINAL_DIR)/final.spef \
			PARTITION_VIEWS=$(PARTITION_VIEWS) CORNER=$$corner MODE=$$mode REPORT=$(TOP_REPORTS)/clock_slew_$${mode}_$$corner.rpt \
			$(ROUTER) scripts/clock_slew.tcl > $(TOP_REPORTS)/clock_slew_$${mode}_$$corner.log 2>&1 || status=1; \
		tail -1 $(TOP_REPORTS)/clock_slew_$${mode}_$$corner.rpt; \
	done; done; exit $$status

# Each check passes the final layout and fails a copy spoiled to break it
check-top-clock-scripts: $(TOP_FINAL_DIR)/final.odb
	env ROUTED=$(TOP_FINAL_DIR)/final.odb REPORT=$(TOP_REPORTS)/test_clock_layers.rpt \
		$(ROUTER) tests/scripts/clock_trunk_layers.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) ROUTED=$(TOP_FINAL_DIR)/final.odb SPEF=$(TOP_FINAL_DIR)/final.spef \
		PARTITION_VIEWS=$(PARTITION_VIEWS) CORNER=SS MODE=func REPORT=$(TOP_REPORTS)/test_clock_slew.rpt \
		$(ROUTER) tests/scripts/clock_slew.tcl
