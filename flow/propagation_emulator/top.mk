# Layout of propagation_emulator through detailed placement
# Included by the root Makefile, after the rule for the top's netlist. The
# partition's abstract and slow-corner view come from its own run, and the
# bumps' sign-off sources land in floorplan/bumps.toml.

BUILD ?= build
TOP_LEVEL ?= propagation_emulator
TOP_DIR ?= $(BUILD)/$(TOP_LEVEL)
TOP_SYNTH_DIR ?= $(TOP_DIR)/synth
TOP_FLOW := flow/$(TOP_LEVEL)
TOP_SDC := constraints/$(TOP_LEVEL).func.sdc
TOP_REPORTS := $(TOP_DIR)/reports
TOP_FLOORPLAN_DIR := $(TOP_DIR)/floorplan
TOP_PLACE_DIR := $(TOP_DIR)/place

PARTITION_LEF ?= $(BUILD)/channel_group/views/channel_group.lef
PARTITION_LIB ?= $(BUILD)/channel_group/views/channel_group_slow.lib

TOP_TIMING := $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/timing.tcl $(PARTITION_LIB) \
	$(wildcard constraints/*.sdc) constraints/derate.tcl constraints/transition.tcl

.PHONY: floorplan-top place-top ir-top check-top-floorplan test-top-floorplan

$(TOP_DIR)/%.odb: TOP := $(TOP_LEVEL)
$(TOP_DIR)/%.odb: SDC := $(TOP_SDC)
$(TOP_DIR)/%.odb: NETLIST := $(TOP_SYNTH_DIR)/synth.v
$(TOP_DIR)/%.odb: REPORTS := $(TOP_REPORTS)
$(TOP_DIR)/%.odb: STAGE_OUT = $(basename $@)
$(TOP_DIR)/%.odb: export PARTITION_LEF := $(PARTITION_LEF)
$(TOP_DIR)/%.odb: export PARTITION_LIB := $(PARTITION_LIB)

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

# Drop estimate on the placed top, with a power budget for the partitions

ir-top: $(TOP_PLACE_DIR)/3_detail.odb
	@mkdir -p $(TOP_REPORTS)
	env PLATFORM_DIR=$(PLATFORM_DIR) STAGE_IN=$(TOP_PLACE_DIR)/3_detail BUMP_DIR=$(TOP_FLOORPLAN_DIR) \
		SDC=$(TOP_SDC) REPORTS=$(TOP_REPORTS) PARTITION_LIB=$(PARTITION_LIB) \
		$(LAYPNR) $(TOP_FLOW)/ir_estimate.tcl > $(TOP_REPORTS)/ir.log 2>&1 || { tail -20 $(TOP_REPORTS)/ir.log; exit 1; }
	@grep -E "^Net|Total power|Percentage drop" $(TOP_REPORTS)/ir.log

# Checks

check-top-floorplan: SCRIPT := scripts/check_top_floorplan.tcl
check-top-floorplan: PLACED := $(TOP_PLACE_DIR)/3_detail.odb
check-top-floorplan: $(TOP_PLACE_DIR)/3_detail.odb
	$(layout_check)

test-top-floorplan:
	PNR="$(LAYPNR)" tests/scripts/test_check_top_floorplan.sh
