# Release 1.1: the band saturation flags, made as an ECO on the routed
# release 1.0 top
# Included by the root Makefile after the top's stages. The patch in eco/
# goes onto a copy of the sources, the copy is synthesized, and the ECO
# script changes the routed top to the new netlist. The release 1.0 sources,
# scripts and databases stay as they are.

ECO_NAME := $(TOP_LEVEL)_eco1
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_PATCH := eco/band_saturation.patch
ECO_SOURCE := $(ECO_DIR)/source
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_REPORTS := $(ECO_DIR)/reports
ECO_FLOW := flow/eco
ECO_START := $(TOP_FINAL_DIR)/final
ECO_ORIGINALS := $(wildcard rtl/*.sv model/*.sv tb/*.sv tests/reset_xcheck/*.sv)
# The files that the patch changes come from the copy, the others from rtl/.
ECO_CHANGED := $(shell sed -n 's|^+++ b/||p' $(ECO_PATCH))
ECO_FILES := $(foreach file,$(TOP_FILES),$(if $(filter $(file),$(ECO_CHANGED)),$(ECO_SOURCE)/$(file),$(file)))

.PHONY: eco-source eco-synth eco-diff eco-layout eco-final

# Patched copy of the sources: RTL, model, testbench and the four-state reset
# check's bench
$(ECO_SOURCE)/inputs.sha: $(ECO_PATCH) $(ECO_ORIGINALS)
$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sha
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model tb $(ECO_SOURCE)/
	cp -r tests/reset_xcheck $(ECO_SOURCE)/tests/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	@touch $@

eco-source: $(ECO_SOURCE)/applied

# The four-state reset check runs on the patched RTL with its patched bench.
reset-xcheck: $(ECO_SOURCE)/applied

# Synthesis of the patched RTL, with the release synthesis script
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SOURCE)/applied $(ECO_FILES) $(CONSTRAINTS) tools/synth.tcl designs/$(TOP_LEVEL).json
$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/inputs.sha
	$(synthesize)
$(ECO_SYNTH_DIR)/synth.v: TOP := $(TOP_LEVEL)
$(ECO_SYNTH_DIR)/synth.v: OUT_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/synth.v: SDC := constraints/$(TOP_LEVEL).func.sdc
$(ECO_SYNTH_DIR)/synth.v: SOURCES := $(ECO_FILES)
$(ECO_SYNTH_DIR)/synth.v: export HARDENED := $(GROUP)

eco-synth: $(ECO_SYNTH_DIR)/synth.v

# Difference of the release and the new synthesized netlists
$(ECO_REPORTS)/netlist_diff.rpt: $(TOP_SYNTH_DIR)/synth.v $(ECO_SYNTH_DIR)/synth.v scripts/netlist_diff.py
	@mkdir -p $(@D)
	python3 scripts/netlist_diff.py --top $(TOP_LEVEL) --before $(TOP_SYNTH_DIR)/synth.v \
		--after $(ECO_SYNTH_DIR)/synth.v > $@
	@head -12 $@

eco-diff: $(ECO_REPORTS)/netlist_diff.rpt

# Layout stages on the routed release top
# The scan record and the target netlist come first; the update then
# works on the routed database, and the release slew ECO and final stage
# follow as in the release flow.
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) \
	PARTITION_VIEWS=$(PARTITION_VIEWS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) DESIGN=$(TOP_LEVEL) REPORTS=$(ECO_REPORTS)

$(ECO_LAYOUT_DIR)/scan.sha: $(ECO_START).odb $(ECO_FLOW)/scan_record.tcl
$(ECO_LAYOUT_DIR)/scan.tsv: $(ECO_LAYOUT_DIR)/scan.sha
	env $(ECO_ENV) STAGE_IN=$(ECO_START) SCAN_RECORD=$@ $(ROUTER) $(ECO_FLOW)/scan_record.tcl > $(basename $@).log 2>&1 \
		|| { tail -20 $(basename $@).log; exit 1; }

$(ECO_LAYOUT_DIR)/target.sha: $(ECO_SYNTH_DIR)/synth.v $(ECO_LAYOUT_DIR)/scan.tsv $(ECO_FLOW)/target.tcl $(PARTITION_LEF) $(TOP_TIMING)
$(ECO_LAYOUT_DIR)/target.odb: $(ECO_LAYOUT_DIR)/target.sha
	env $(ECO_ENV) NETLIST=$(ECO_SYNTH_DIR)/synth.v SCAN_RECORD=$(ECO_LAYOUT_DIR)/scan.tsv TARGET=$@ \
		$(ROUTER) $(ECO_FLOW)/target.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@grep "^eco target:" $(basename $@).log

$(ECO_LAYOUT_DIR)/%.odb: TOP := $(TOP_LEVEL)
$(ECO_LAYOUT_DIR)/%.odb: SDC := $(TOP_SDC)
$(ECO_LAYOUT_DIR)/%.odb: NETLIST := $(ECO_SYNTH_DIR)/synth.v
$(ECO_LAYOUT_DIR)/%.odb: REPORTS := $(ECO_REPORTS)
$(ECO_LAYOUT_DIR)/%.odb: STAGE_OUT = $(basename $@)
$(ECO_LAYOUT_DIR)/%.odb: export PARTITION_LEF := $(PARTITION_LEF)
$(ECO_LAYOUT_DIR)/%.odb: export PARTITION_LIB := $(PARTITION_LIB)
$(ECO_LAYOUT_DIR)/%.odb: export PARTITION_VIEWS := $(PARTITION_VIEWS)
$(ECO_LAYOUT_DIR)/%.odb: export LAYOUT_HOOKS := $(LAYOUT_HOOKS)
$(ECO_LAYOUT_DIR)/%.odb: export TARGET := $(ECO_LAYOUT_DIR)/target.odb
$(ECO_LAYOUT_DIR)/%.odb: export ECO_HOOKS := tools/eco_hooks.tcl

$(ECO_LAYOUT_DIR)/7_update.sha: $(ECO_START).odb $(ECO_LAYOUT_DIR)/target.odb $(ECO_FLOW)/update.tcl tools/eco_hooks.tcl $(TOP_BACKEND)
$(ECO_LAYOUT_DIR)/7_update.odb: $(ECO_LAYOUT_DIR)/7_update.sha
	$(layout_stage)
	@cat $(ECO_REPORTS)/eco_paths.rpt | head -2; head -7 $(ECO_REPORTS)/eco_update.rpt
$(ECO_LAYOUT_DIR)/7_update.odb: SCRIPT := $(ECO_FLOW)/update.tcl
$(ECO_LAYOUT_DIR)/7_update.odb: STAGE_IN := $(ECO_START)

$(ECO_LAYOUT_DIR)/8_eco.sha: $(ECO_LAYOUT_DIR)/7_update.odb $(TOP_FLOW)/eco.tcl $(TOP_BACKEND)
$(ECO_LAYOUT_DIR)/8_eco.odb: $(ECO_LAYOUT_DIR)/8_eco.sha
	$(layout_stage)
	@cat $(ECO_REPORTS)/6_eco.rpt | tail -3
$(ECO_LAYOUT_DIR)/8_eco.odb: SCRIPT := $(TOP_FLOW)/eco.tcl
$(ECO_LAYOUT_DIR)/8_eco.odb: STAGE_IN := $(ECO_LAYOUT_DIR)/7_update

eco-layout: $(ECO_LAYOUT_DIR)/8_eco.odb

# Final database, DEF, netlist and parasitics, and the GDS merge
$(ECO_FINAL_DIR)/final.sha: $(ECO_LAYOUT_DIR)/8_eco.odb $(TOP_FLOW)/final.tcl $(TOP_BACKEND)
$(ECO_FINAL_DIR)/final.odb: $(ECO_FINAL_DIR)/final.sha
	$(layout_stage)
	@cat $(ECO_REPORTS)/final_summary.rpt
$(ECO_FINAL_DIR)/final.odb: SCRIPT := $(TOP_FLOW)/final.tcl
$(ECO_FINAL_DIR)/final.odb: STAGE_IN := $(ECO_LAYOUT_DIR)/8_eco
$(ECO_FINAL_DIR)/final.odb: TOP := $(TOP_LEVEL)
$(ECO_FINAL_DIR)/final.odb: SDC := $(TOP_SDC)
$(ECO_FINAL_DIR)/final.odb: NETLIST := $(ECO_SYNTH_DIR)/synth.v
$(ECO_FINAL_DIR)/final.odb: REPORTS := $(ECO_REPORTS)
$(ECO_FINAL_DIR)/final.odb: STAGE_OUT = $(basename $@)
$(ECO_FINAL_DIR)/final.odb: export PARTITION_LEF := $(PARTITION_LEF)
$(ECO_FINAL_DIR)/final.odb: export PARTITION_LIB := $(PARTITION_LIB)
$(ECO_FINAL_DIR)/final.odb: export PARTITION_VIEWS := $(PARTITION_VIEWS)
$(ECO_FINAL_DIR)/final.odb: export LAYOUT_HOOKS := $(LAYOUT_HOOKS)

$(ECO_FINAL_DIR)/gds.sha: $(ECO_FINAL_DIR)/final.odb $(TOP_FLOW)/stream.py $(PARTITION_LEF) $(PARTITION_GDS)
$(ECO_FINAL_DIR)/final.gds: $(ECO_FINAL_DIR)/gds.sha
	$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(ECO_FINAL_DIR)/final.def -rd partition_lef=$(PARTITION_LEF) \
		-rd partition_gds=$(PARTITION_GDS) -rd out=$@ -r $(TOP_FLOW)/stream.py > $(ECO_FINAL_DIR)/gds.log 2>&1 \
		|| { tail -20 $(ECO_FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_FINAL_DIR)/gds.log

eco-final: $(ECO_FINAL_DIR)/final.gds $(ECO_REPORTS)/netlist_diff.rpt

# The project's own checks of the ECO'd top: floorplan targets, clock trunk
# layers and clock slew at every corner in both modes

.PHONY: check-eco-floorplan check-eco-clock-layers check-eco-clock-slew

check-eco-floorplan: SCRIPT := scripts/check_top_floorplan.tcl
check-eco-floorplan: PLACED := $(ECO_FINAL_DIR)/final.odb
check-eco-floorplan: $(ECO_FINAL_DIR)/final.odb
	$(layout_check)

check-eco-clock-layers: $(ECO_FINAL_DIR)/final.odb
	env ROUTED=$(ECO_FINAL_DIR)/final.odb REPORT=$(ECO_REPORTS)/clock_layers.rpt \
		$(ROUTER) scripts/clock_trunk_layers.tcl

check-eco-clock-slew: $(ECO_FINAL_DIR)/final.odb
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		env PLATFORM_DIR=$(PLATFORM_DIR) ROUTED=$(ECO_FINAL_DIR)/final.odb SPEF=$(ECO_FINAL_DIR)/final.spef \
			PARTITION_VIEWS=$(PARTITION_VIEWS) CORNER=$$corner MODE=$$mode REPORT=$(ECO_REPORTS)/clock_slew_$${mode}_$$corner.rpt \
			$(ROUTER) scripts/clock_slew.tcl > $(ECO_REPORTS)/clock_slew_$${mode}_$$corner.log 2>&1 || status=1; \
		tail -1 $(ECO_REPORTS)/clock_slew_$${mode}_$$corner.rpt; \
	done; done; exit $$status

# Slack of the new paths at SS and FF, on the sign-off extraction of the
# ECO'd top
.PHONY: eco-paths
eco-paths: $(ECO_FINAL_DIR)/final.odb
	@for corner in SS FF; do \
		env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner PARTITION_VIEWS=$(PARTITION_VIEWS) DESIGN=$(TOP_LEVEL) \
			NETLIST=$(ECO_FINAL_DIR)/final.v SPEF=$(BUILD)/signoff/$(ECO_NAME)/parasitics/$$corner.spef \
			SDC=$(TOP_SDC) REPORT=$(ECO_REPORTS)/eco_paths_$$corner.rpt \
			$(TIMER) $(ECO_FLOW)/paths.tcl > $(ECO_REPORTS)/eco_paths_$$corner.log 2>&1 \
			|| { tail -5 $(ECO_REPORTS)/eco_paths_$$corner.log; exit 1; }; \
		cat $(ECO_REPORTS)/eco_paths_$$corner.rpt; \
	done

# Picture of the ECO'd top around the hub and the register port, new cells
# highlighted
.PHONY: picture-eco
picture-eco: $(ECO_FINAL_DIR)/final.odb
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LEF=$(PARTITION_LEF) DEF=$(ECO_FINAL_DIR)/final.def \
		ADDED=$(ECO_REPORTS)/eco_update.rpt PICTURE=runs/$(ECO_NAME).png $(PIN) openroad -gui -no_init -exit \
		$(ECO_FLOW)/picture.tcl > $(ECO_REPORTS)/picture.log 2>&1 || { tail -20 $(ECO_REPORTS)/picture.log; exit 1; }
	@grep "^picture:" $(ECO_REPORTS)/picture.log
