# Build of the partition and of the top's netlist, and the project's own checks
# Results go to build/. A stage runs again only when the content of one of its
# inputs changes: each stage hangs on a stamp of its inputs' hashes, and the
# stamp is rewritten only when those hashes change.

include tools/tools.mk

.DEFAULT_GOAL := all
.PHONY: all ci synth-group place-group check-floorplan equivalence-group early-group \
	synth-top early-top check-constraints check-scripts check-units FORCE
.DELETE_ON_ERROR:

BUILD := build
GROUP := channel_group
GROUP_DIR := $(BUILD)/$(GROUP)
GROUP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(GROUP).json"))["files"]))')
GROUP_SDC := constraints/$(GROUP).func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc) constraints/derate.tcl constraints/transition.tcl
GROUP_FLOW := flow/$(GROUP)
TOP_LEVEL := propagation_emulator
TOP_DIR := $(BUILD)/$(TOP_LEVEL)
TOP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP_LEVEL).json"))["files"]))')

%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

all: place-group check-floorplan equivalence-group early-group early-top

# Synthesis

SYNTH_DIR := $(GROUP_DIR)/synth

$(SYNTH_DIR)/inputs.sha: $(GROUP_FILES) $(CONSTRAINTS) tools/synth.tcl designs/$(GROUP).json

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha
	$(synthesize)

synth-group: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: TOP := $(GROUP)
$(SYNTH_DIR)/synth.v: OUT_DIR := $(SYNTH_DIR)
$(SYNTH_DIR)/synth.v: SDC := $(GROUP_SDC)
$(SYNTH_DIR)/synth.v: SOURCES := $(GROUP_FILES)

# Layout through detailed placement

PLACE_DIR := $(GROUP_DIR)/place
VIEWS := $(GROUP_FLOW)/views.tcl $(GROUP_FLOW)/timing.tcl $(CONSTRAINTS)

$(PLACE_DIR)/%.odb: TOP := $(GROUP)
$(PLACE_DIR)/%.odb: SDC := $(GROUP_SDC)
$(PLACE_DIR)/%.odb: NETLIST := $(SYNTH_DIR)/synth.v
$(PLACE_DIR)/%.odb: REPORTS := $(GROUP_DIR)/reports
$(PLACE_DIR)/%.odb: STAGE_OUT = $(basename $@)

$(PLACE_DIR)/1_floorplan.sha: $(SYNTH_DIR)/synth.v $(GROUP_FLOW)/floorplan.tcl $(VIEWS)
$(PLACE_DIR)/1_floorplan.odb: $(PLACE_DIR)/1_floorplan.sha
	$(layout_stage)
$(PLACE_DIR)/1_floorplan.odb: SCRIPT := $(GROUP_FLOW)/floorplan.tcl

$(PLACE_DIR)/2_grid.sha: $(PLACE_DIR)/1_floorplan.odb $(GROUP_FLOW)/pdn.tcl
$(PLACE_DIR)/2_grid.odb: $(PLACE_DIR)/2_grid.sha
	$(layout_stage)
$(PLACE_DIR)/2_grid.odb: SCRIPT := $(GROUP_FLOW)/pdn.tcl
$(PLACE_DIR)/2_grid.odb: STAGE_IN := $(PLACE_DIR)/1_floorplan

$(PLACE_DIR)/3_scan.sha: $(PLACE_DIR)/2_grid.odb $(GROUP_FLOW)/scan_swap.tcl
$(PLACE_DIR)/3_scan.odb: $(PLACE_DIR)/3_scan.sha
	$(layout_stage)
$(PLACE_DIR)/3_scan.odb: SCRIPT := $(GROUP_FLOW)/scan_swap.tcl
$(PLACE_DIR)/3_scan.odb: STAGE_IN := $(PLACE_DIR)/2_grid

$(PLACE_DIR)/4_global.sha: $(PLACE_DIR)/3_scan.odb $(GROUP_FLOW)/place.tcl $(GROUP_FLOW)/scan_stitch.tcl $(VIEWS)
$(PLACE_DIR)/4_global.odb: $(PLACE_DIR)/4_global.sha
	$(layout_stage)
$(PLACE_DIR)/4_global.odb: SCRIPT := $(GROUP_FLOW)/place.tcl
$(PLACE_DIR)/4_global.odb: STAGE_IN := $(PLACE_DIR)/3_scan

$(PLACE_DIR)/5_detail.sha: $(PLACE_DIR)/4_global.odb $(GROUP_FLOW)/detail.tcl $(GROUP_FLOW)/report.tcl $(VIEWS)
$(PLACE_DIR)/5_detail.odb: $(PLACE_DIR)/5_detail.sha
	$(layout_stage)
	@cat $(GROUP_DIR)/reports/summary.rpt
$(PLACE_DIR)/5_detail.odb: SCRIPT := $(GROUP_FLOW)/detail.tcl
$(PLACE_DIR)/5_detail.odb: STAGE_IN := $(PLACE_DIR)/4_global

place-group: $(PLACE_DIR)/5_detail.odb

# Checks of the layout

check-floorplan check-scripts: PLACED := $(PLACE_DIR)/5_detail.odb
check-floorplan check-scripts: NETLIST := $(PLACE_DIR)/3_scan.def

check-floorplan: SCRIPT := scripts/check_floorplan.tcl
check-floorplan: $(PLACE_DIR)/5_detail.odb
	$(layout_check)

early-group: $(PLACE_DIR)/5_detail.odb
	$(SIGNOFF) run signoff/$(GROUP).toml --early $(PLACE_DIR)/5_detail.def

# Equivalence with the RTL: the synthesized netlist and the placed netlist
# in functional mode, with its scan chains and repairs, both guided by the
# stages of synthesis. Without that guide the placed check's search depended
# on its thread count: 4 threads found no answer in 30 minutes, 8 threads
# proved it in 42 s on one run and found no answer in an hour on another.

EQ_DIR := $(GROUP_DIR)/equivalence

$(EQ_DIR)/%: TOP := $(GROUP)
$(EQ_DIR)/%: SOURCES := $(GROUP_FILES)
$(EQ_DIR)/%: CLOCKS := clk_core
$(EQ_DIR)/%: RESET := rst_n

$(EQ_DIR)/synth.sha: $(SYNTH_DIR)/synth.v
$(EQ_DIR)/synth.pass: $(EQ_DIR)/synth.sha
	$(equivalence)
	@touch $@
$(EQ_DIR)/synth.pass: JOB_DIR := $(EQ_DIR)/synth
$(EQ_DIR)/synth.pass: REFERENCE := $(SYNTH_DIR)/reference.v
$(EQ_DIR)/synth.pass: CANDIDATE := $(SYNTH_DIR)/synth.v
$(EQ_DIR)/synth.pass: HINTS := $(SYNTH_DIR)/stages

$(EQ_DIR)/functional.sha: $(GROUP_FILES)
$(EQ_DIR)/functional.v: $(EQ_DIR)/functional.sha
	$(reference)
$(EQ_DIR)/functional.v: REMOVED := scan_out

$(EQ_DIR)/placed.v: $(PLACE_DIR)/5_detail.odb
	$(drop_scan_outputs)
$(EQ_DIR)/placed.v: NETLIST := $(PLACE_DIR)/5_detail.v

$(EQ_DIR)/placed.sha: $(EQ_DIR)/functional.v $(EQ_DIR)/placed.v $(SYNTH_DIR)/synth.v
$(EQ_DIR)/placed.pass: $(EQ_DIR)/placed.sha
	$(equivalence)
	@touch $@
$(EQ_DIR)/placed.pass: JOB_DIR := $(EQ_DIR)/placed
$(EQ_DIR)/placed.pass: REFERENCE := $(EQ_DIR)/functional.v
$(EQ_DIR)/placed.pass: CANDIDATE := $(EQ_DIR)/placed.v
$(EQ_DIR)/placed.pass: HINTS := $(SYNTH_DIR)/stages
$(EQ_DIR)/placed.pass: CONSTANTS := scan_en: 0
$(EQ_DIR)/placed.pass: IGNORED := TAPCELL_ASAP7_75t_L

equivalence-group: $(EQ_DIR)/synth.pass $(EQ_DIR)/placed.pass

# Top level, with the partition as a black box
# Its constraints are held to the limits on the synthesized netlist until the
# top has a layout.

TOP_SYNTH_DIR := $(TOP_DIR)/synth

$(TOP_SYNTH_DIR)/inputs.sha: $(TOP_FILES) $(CONSTRAINTS) tools/synth.tcl designs/$(TOP_LEVEL).json
$(TOP_SYNTH_DIR)/synth.v: $(TOP_SYNTH_DIR)/inputs.sha
	$(synthesize)
$(TOP_SYNTH_DIR)/synth.v: TOP := $(TOP_LEVEL)
$(TOP_SYNTH_DIR)/synth.v: OUT_DIR := $(TOP_SYNTH_DIR)
$(TOP_SYNTH_DIR)/synth.v: SDC := constraints/$(TOP_LEVEL).func.sdc
$(TOP_SYNTH_DIR)/synth.v: SOURCES := $(TOP_FILES)
$(TOP_SYNTH_DIR)/synth.v: export HARDENED := $(GROUP)

synth-top: $(TOP_SYNTH_DIR)/synth.v

# The early run reads the partition's views at every corner.
early-top: $(TOP_SYNTH_DIR)/synth.v views-group
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml --early $(TOP_SYNTH_DIR)/synth.v

# Checks of the project's own scripts

check-constraints:
	env PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit tests/scripts/constraints.tcl
	for level in $(GROUP) $(TOP_LEVEL); do for folder in constraints constraints/speed_900; do \
		env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$$level SDC_DIR=$$folder sta -no_init -exit tests/scripts/sdc_load.tcl || exit 1; \
	done; done

check-scripts: SCRIPT := tests/scripts/floorplan.tcl
check-scripts: check-constraints $(PLACE_DIR)/5_detail.odb
	$(layout_check)

check-units:
	$(if $(wildcard tests/units/run.sh),tests/units/run.sh)

ci: check-constraints check-scripts check-units test-own-checks all
include flow/channel_group/views.mk
include flow/channel_group/backend.mk
include flow/propagation_emulator/top.mk
include signoff.mk
include eco.mk
include handoff.mk
include recovery.mk
include speed900.mk
include spare.mk
include derivative.mk
include reset_ack.mk
