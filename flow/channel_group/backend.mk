# Layout of channel_group from the placed database to the GDS, and the
# checks of its clock tree
# Each stage saves its database and hangs on a stamp of its inputs' hashes,
# as the placement stages do.

ROUTE_DIR := $(GROUP_DIR)/route
FINAL_DIR := $(GROUP_DIR)/final
GROUP_REPORTS := $(GROUP_DIR)/reports
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
BACKEND_TIMING := $(GROUP_FLOW)/corners.tcl $(GROUP_FLOW)/timing.tcl $(GROUP_FLOW)/stage_report.tcl \
	$(CONSTRAINTS) $(LAYOUT_HOOKS)
KLAYOUT := $(PIN) klayout

.PHONY: cts-group route-group final-group check-clock-layers check-clock-slew check-clock-scripts

$(ROUTE_DIR)/%.odb $(FINAL_DIR)/%.odb: TOP := $(GROUP)
$(ROUTE_DIR)/%.odb $(FINAL_DIR)/%.odb: SDC := $(GROUP_SDC)
$(ROUTE_DIR)/%.odb $(FINAL_DIR)/%.odb: NETLIST := $(SYNTH_DIR)/synth.v
$(ROUTE_DIR)/%.odb $(FINAL_DIR)/%.odb: REPORTS := $(GROUP_REPORTS)
$(ROUTE_DIR)/%.odb $(FINAL_DIR)/%.odb: STAGE_OUT = $(basename $@)
$(ROUTE_DIR)/%.odb $(FINAL_DIR)/%.odb: export LAYOUT_HOOKS := $(LAYOUT_HOOKS)

# Clock tree, with timing and hold repair behind it

$(ROUTE_DIR)/6_cts.sha: $(PLACE_DIR)/5_detail.odb $(GROUP_FLOW)/cts.tcl $(GROUP_FLOW)/clock_nets.tcl $(GROUP_FLOW)/scan_restitch.tcl $(BACKEND_TIMING)
$(ROUTE_DIR)/6_cts.odb: $(ROUTE_DIR)/6_cts.sha
	$(layout_stage)
	@cat $(GROUP_REPORTS)/6_cts_summary.rpt
$(ROUTE_DIR)/6_cts.odb: SCRIPT := $(GROUP_FLOW)/cts.tcl
$(ROUTE_DIR)/6_cts.odb: STAGE_IN := $(PLACE_DIR)/5_detail

cts-group: $(ROUTE_DIR)/6_cts.odb

# Global route with repair, detailed route and fillers; the global route's
# database stands beside the routed one as 7_global.odb

$(ROUTE_DIR)/7_route.sha: $(ROUTE_DIR)/6_cts.odb $(GROUP_FLOW)/route.tcl $(GROUP_FLOW)/clock_nets.tcl $(BACKEND_TIMING)
$(ROUTE_DIR)/7_route.odb: $(ROUTE_DIR)/7_route.sha
	$(layout_stage)
	@cat $(GROUP_REPORTS)/7_global_summary.rpt $(GROUP_REPORTS)/7_route_summary.rpt
$(ROUTE_DIR)/7_route.odb: SCRIPT := $(GROUP_FLOW)/route.tcl
$(ROUTE_DIR)/7_route.odb: STAGE_IN := $(ROUTE_DIR)/6_cts

route-group: $(ROUTE_DIR)/7_route.odb

# Final database, DEF, netlist and parasitics, then the GDS merged from the
# DEF and the cells' layouts

$(FINAL_DIR)/final.sha: $(ROUTE_DIR)/7_route.odb $(GROUP_FLOW)/final.tcl $(BACKEND_TIMING)
$(FINAL_DIR)/final.odb: $(FINAL_DIR)/final.sha
	$(layout_stage)
	@cat $(GROUP_REPORTS)/final_summary.rpt
$(FINAL_DIR)/final.odb: SCRIPT := $(GROUP_FLOW)/final.tcl
$(FINAL_DIR)/final.odb: STAGE_IN := $(ROUTE_DIR)/7_route

$(FINAL_DIR)/gds.sha: $(FINAL_DIR)/final.odb $(GROUP_FLOW)/stream.py
$(FINAL_DIR)/final.gds: $(FINAL_DIR)/gds.sha
	$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(FINAL_DIR)/final.def -rd out=$@ \
		-r $(GROUP_FLOW)/stream.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

final-group: $(FINAL_DIR)/final.gds

# Checks of the final layout's clock tree

check-clock-layers: $(FINAL_DIR)/final.odb
	env ROUTED=$(FINAL_DIR)/final.odb REPORT=$(GROUP_REPORTS)/clock_layers.rpt \
		$(ROUTER) scripts/clock_trunk_layers.tcl

CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func shift

check-clock-slew: $(FINAL_DIR)/final.odb
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		env PLATFORM_DIR=$(PLATFORM_DIR) ROUTED=$(FINAL_DIR)/final.odb SPEF=$(FINAL_DIR)/final.spef \
			CORNER=$$corner MODE=$$mode REPORT=$(GROUP_REPORTS)/clock_slew_$${mode}_$$corner.rpt \
			$(ROUTER) scripts/clock_slew.tcl > $(GROUP_REPORTS)/clock_slew_$${mode}_$$corner.log 2>&1 || status=1; \
		tail -1 $(GROUP_REPORTS)/clock_slew_$${mode}_$$corner.rpt; \
	done; done; exit $$status

# Each check passes the final layout and fails a copy spoiled to break it
check-clock-scripts: $(FINAL_DIR)/final.odb
	env ROUTED=$(FINAL_DIR)/final.odb REPORT=$(GROUP_REPORTS)/test_clock_layers.rpt \
		$(ROUTER) tests/scripts/clock_trunk_layers.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) ROUTED=$(FINAL_DIR)/final.odb SPEF=$(FINAL_DIR)/final.spef \
		CORNER=SS MODE=func REPORT=$(GROUP_REPORTS)/test_clock_slew.rpt $(ROUTER) tests/scripts/clock_slew.tcl
