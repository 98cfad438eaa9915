# Hand-off views of both levels for the chip, from the final databases
# Included by the root Makefile after signoff.mk.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_FLOW := flow/handoff
HANDOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))
HANDOFF_LEVELS := $(GROUP) $(TOP_LEVEL)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The shipping design is release 1.6: the release 1.2 partition in all eight
# slots of the 32-channel top as laid out again in release 1.6.
HANDOFF_RELEASE := 1.6
HANDOFF_SDC_DIR := constraints
# The sixteen-channel derivative takes the partition's constraints from a
# folder other than the top's.
HANDOFF_PARTITION_SDC_DIR ?= $(HANDOFF_SDC_DIR)
handoff_sdc_dir = $(if $(filter $(GROUP),$(1)),$(HANDOFF_PARTITION_SDC_DIR),$(HANDOFF_SDC_DIR))
HANDOFF_PARTITION := $(GROUP)_lp1
HANDOFF_TOP := $(TOP_LEVEL)_lp1
signoff_name = $(if $(filter $(TOP_LEVEL),$(1)),$(HANDOFF_TOP),$(HANDOFF_PARTITION))
level_dir = $(BUILD)/$(call signoff_name,$(1))
final_of = $(call level_dir,$(1))/final/final
reports_of = $(call level_dir,$(1))/reports
HANDOFF_FINAL := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(call final_of,$(level)),.odb .def .v .spef .gds))

# Abstract of the shipping partition, against which the top's database is
# checked before its views are written
HANDOFF_PARTITION_LEF := $(BUILD)/$(HANDOFF_PARTITION)/views/$(GROUP).lef
HANDOFF_EXISTING := $(HANDOFF_FINAL) $(HANDOFF_PARTITION_LEF) $(BUILD)/$(HANDOFF_PARTITION)/place/5_detail.odb \
	$(PLACE_DIR)/5_detail.odb $(TOP_PLACE_DIR)/3_detail.odb
HANDOFF_SUBMAKE = $(MAKE) -f $(HANDOFF_MAKEFILE) --no-print-directory $(addprefix -o ,$(HANDOFF_EXISTING))

# Parasitics of each corner: by default the sign-off command's extraction,
# taken only while its DEF is the final one. HANDOFF_SPEF_FROM=flow takes the
# final stage's own extraction instead, for a hand-off ahead of sign-off. The
# two differed by up to 19 ps at the top's ports.
HANDOFF_SPEF_FROM ?= signoff
HANDOFF_SIGNOFF_REPORT = $(BUILD)/signoff/$(call signoff_name,$(1))/report.json
ifeq ($(HANDOFF_SPEF_FROM),flow)
HANDOFF_SPEF_SOURCE = $(call final_of,$(1)).spef
HANDOFF_SPEF_CHECK = true
HANDOFF_SPEF_NOTE := copy of the extraction of the final stage
else
HANDOFF_SPEF_SOURCE = $(BUILD)/signoff/$(call signoff_name,$(1))/parasitics/$(2).spef
HANDOFF_SPEF_CHECK = python3 $(HANDOFF_FLOW)/manifest.py fresh --report $(call HANDOFF_SIGNOFF_REPORT,$(1)) \
	--file $(call final_of,$(1)).def
HANDOFF_SPEF_NOTE := copy of the sign-off extraction of the final DEF
endif

# Tolerance of the models against the routed layouts, in ps
# A model's arc takes one derate for its whole delay: at SS the cells' 1.1235
# on its wires too, at FF the data's 1.05 on its clock tree too. That moves
# late figures by up to 8 ps. Early derates are one figure for cells and
# wires, so early figures differ only by the tables' interpolation.
HANDOFF_LATE_TOLERANCE ?= 10
HANDOFF_EARLY_TOLERANCE ?= 2

# Deliverables
HANDOFF_GDS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/gds/$(level).gds)
HANDOFF_DEF := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/def/$(level).def)
HANDOFF_NETLISTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/netlist/$(level).v $(HANDOFF_DIR)/netlist/$(level).logical.v)
HANDOFF_LEF := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/lef/$(level).lef)
HANDOFF_SPEF := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef))
HANDOFF_LIBS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(level)_$(corner).lib))
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(level).$(mode).sdc)) \
	$(HANDOFF_DIR)/sdc/derate.tcl $(HANDOFF_DIR)/sdc/transition.tcl
HANDOFF_CLOCK_REPORTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/reports/$(level)/clock_layers.rpt \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/reports/$(level)/clock_slew_$(mode)_$(corner).rpt)))
HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_DEF) $(HANDOFF_NETLISTS) $(HANDOFF_LEF) $(HANDOFF_SPEF) $(HANDOFF_LIBS) \
	$(HANDOFF_SDC) $(HANDOFF_CLOCK_REPORTS) $(HANDOFF_DIR)/reports/own_checks.rpt

.PHONY: handoff handoff-views handoff-check handoff-readback handoff-compare test-handoff

# The final stages and the GDS merges must have finished, the top's final
# stage must hold HANDOFF_TOP_STAGE_INPUTS in its stamp (the database of the
# top's hold ECO), and the databases must not change while the views are
# written.
HANDOFF_TOP_STAGE_INPUTS ?= $(call level_dir,$(TOP_LEVEL))/route/7_hold.odb
handoff:
	@mkdir -p $(HANDOFF_LOGS)
	@for final in $(foreach level,$(HANDOFF_LEVELS),$(dir $(call final_of,$(level)))); do \
		python3 $(HANDOFF_FLOW)/manifest.py stage --stamp $$final/final.sha \
			--output $$final/final.odb --output $$final/final.def --output $$final/final.v --output $$final/final.spef \
			&& python3 $(HANDOFF_FLOW)/manifest.py stage --stamp $$final/gds.sha --output $$final/final.gds \
			--input $$final/final.odb || exit 1; \
	done
	python3 $(HANDOFF_FLOW)/manifest.py stage --stamp $(dir $(call final_of,$(TOP_LEVEL)))gds.sha \
		--output $(call final_of,$(TOP_LEVEL)).gds --input $(call final_of,$(GROUP)).gds --input $(HANDOFF_PARTITION_LEF)
	python3 $(HANDOFF_FLOW)/manifest.py stage --stamp $(dir $(call final_of,$(TOP_LEVEL)))final.sha \
		--output $(call final_of,$(TOP_LEVEL)).odb $(addprefix --input ,$(HANDOFF_TOP_STAGE_INPUTS))
	@sha256sum $(sort $(HANDOFF_FINAL) $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call HANDOFF_SPEF_SOURCE,$(level),$(corner))))) > $(HANDOFF_LOGS)/databases.sha256
	$(HANDOFF_SUBMAKE) handoff-views
	@sha256sum --quiet -c $(HANDOFF_LOGS)/databases.sha256 \
		|| { echo "handoff: the final databases changed during the hand-off; run it again"; exit 1; }

# Made through handoff, which keeps make from rebuilding the final databases
handoff-views: $(HANDOFF_DIR)/manifest.txt

# Content of each level's final databases, rewritten only when it changes,
# so that the views follow the databases without make rebuilding them
$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF_LOGS)/$(level).final.sha: $(addprefix $(call final_of,$(level)),.odb .def .v .spef .gds)))
final_stamp = $(HANDOFF_LOGS)/$(1).final.sha

# Record of a file's sources and command for the manifest: the file in the
# hand-off folder, its sources, its command
define handoff_record
	@mkdir -p $(dir $(HANDOFF_LOGS)/records/$(1))
	@{ echo 'from: $(2)'; echo 'by: $(3)'; } > $(HANDOFF_LOGS)/records/$(1).txt
endef

# One session of the view script: VIEW, LEVEL, VIEW_ENV and LOG. The top's
# sessions also check its database against the shipping partition's abstract.
define handoff_view
	@mkdir -p $(@D) $(dir $(LOG))
	env PLATFORM_DIR=$(PLATFORM_DIR) VIEW=$(VIEW) LEVEL=$(LEVEL) DATABASE=$(call final_of,$(LEVEL)).odb OUT=$@ SDC_DIR=$(call handoff_sdc_dir,$(LEVEL)) \
		$(if $(filter $(TOP_LEVEL),$(LEVEL)),PARTITION_LEF=$(HANDOFF_PARTITION_LEF)) \
		$(VIEW_ENV) $(ROUTER) $(HANDOFF_FLOW)/views.tcl > $(LOG) 2>&1 || { tail -20 $(LOG); rm -f $@; exit 1; }
	@grep "^views:" $(LOG) || true
endef

# Layouts and netlists as the final stages wrote them
.SECONDEXPANSION:
$(HANDOFF_DIR)/gds/%.gds: $$(call final_of,$$*).gds $(HANDOFF_LOGS)/%.final.sha
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,gds/$*.gds,$<,copy of the GDS merge of the final stage)

$(HANDOFF_DIR)/def/%.def: $$(call final_of,$$*).def $(HANDOFF_LOGS)/%.final.sha
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,def/$*.def,$<,copy of the final DEF)

$(HANDOFF_DIR)/netlist/%.v: $$(call final_of,$$*).v $(HANDOFF_LOGS)/%.final.sha
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,netlist/$*.v,$<,copy of the final netlist as routed with scan and with taps and fill)

$(HANDOFF_DIR)/netlist/%.logical.v: $$(call final_of,$$*).odb $(HANDOFF_LOGS)/%.final.sha $(HANDOFF_FLOW)/views.tcl
	$(handoff_view)
	$(call handoff_record,netlist/$*.logical.v,$<,$$(ROUTER) $(HANDOFF_FLOW)/views.tcl VIEW=netlist: final netlist without taps and fill)
$(HANDOFF_DIR)/netlist/%.logical.v: VIEW := netlist
$(HANDOFF_DIR)/netlist/%.logical.v: LEVEL = $*
$(HANDOFF_DIR)/netlist/%.logical.v: LOG = $(HANDOFF_LOGS)/netlist/$*.logical.log

$(HANDOFF_DIR)/lef/%.lef: $$(call final_of,$$*).odb $(HANDOFF_LOGS)/%.final.sha $(HANDOFF_FLOW)/views.tcl
	$(handoff_view)
	$(call handoff_record,lef/$*.lef,$<,$$(ROUTER) $(HANDOFF_FLOW)/views.tcl VIEW=lef: write_abstract_lef -bloat_occupied_layers)
$(HANDOFF_DIR)/lef/%.lef: VIEW := lef
$(HANDOFF_DIR)/lef/%.lef: LEVEL = $*
$(HANDOFF_DIR)/lef/%.lef: LOG = $(HANDOFF_LOGS)/lef/$*.log

$(HANDOFF_DIR)/lef/$(TOP_LEVEL).lef $(HANDOFF_DIR)/netlist/$(TOP_LEVEL).logical.v: $(HANDOFF_PARTITION_LEF)

# Parasitics
define handoff_spef
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: $(call HANDOFF_SPEF_SOURCE,$(1),$(2)) $(call final_stamp,$(1)) $(HANDOFF_FLOW)/manifest.py \
	$(if $(filter-out flow,$(HANDOFF_SPEF_FROM)),$(call HANDOFF_SIGNOFF_REPORT,$(1)))
	@mkdir -p $$(@D)
	@$(call HANDOFF_SPEF_CHECK,$(1))
	cp $$< $$@
	$$(call handoff_record,spef/$(1)_$(2).spef,$$<,$(HANDOFF_SPEF_NOTE) for $(2))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))
ifneq ($(HANDOFF_SPEF_FROM),flow)
$(foreach level,$(HANDOFF_LEVELS),$(call HANDOFF_SIGNOFF_REPORT,$(level)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SPEF_SOURCE,$(level),$(corner)))):
	@echo "handoff: $@ is missing; run the sign-off first, or set HANDOFF_SPEF_FROM=flow"; exit 1
endif

# Timing models, one corner a session
HANDOFF_TIMING := $(HANDOFF_FLOW)/views.tcl constraints/derate.tcl constraints/transition.tcl

define handoff_lib
$(HANDOFF_DIR)/lib/$(1)_$(2).lib: $(call final_of,$(1)).odb $(call final_stamp,$(1)) $(HANDOFF_DIR)/spef/$(1)_$(2).spef \
	$(call handoff_sdc_dir,$(1))/$(1).func.sdc $(HANDOFF_TIMING) $(if $(filter $(TOP_LEVEL),$(1)),$(HANDOFF_DIR)/lib/$(GROUP)_$(2).lib $(HANDOFF_PARTITION_LEF))
	$$(handoff_view)
	$$(call handoff_record,lib/$(1)_$(2).lib,$$(filter-out $(HANDOFF_TIMING) %.sha %.lef,$$^),$$$$(ROUTER) $(HANDOFF_FLOW)/views.tcl VIEW=lib CORNER=$(2): write_timing_model from $(call handoff_sdc_dir,$(1))/$(1).func.sdc without set_driving_cell and with the test pins free)
$(HANDOFF_DIR)/lib/$(1)_$(2).lib: VIEW := lib
$(HANDOFF_DIR)/lib/$(1)_$(2).lib: LEVEL := $(1)
$(HANDOFF_DIR)/lib/$(1)_$(2).lib: LOG := $(HANDOFF_LOGS)/lib/$(1)_$(2).log
$(HANDOFF_DIR)/lib/$(1)_$(2).lib: VIEW_ENV := CORNER=$(2) SPEF=$(HANDOFF_DIR)/spef/$(1)_$(2).spef \
	SDC_COPY=$(HANDOFF_LOGS)/lib/$(1)_$(2).sdc $(if $(filter $(TOP_LEVEL),$(1)),PARTITION_LIB=$(HANDOFF_DIR)/lib/$(GROUP)_$(2).lib)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib,$(level),$(corner)))))

# Constraints by level and mode, with their derate and slew scripts
define handoff_sdc
$(HANDOFF_DIR)/sdc/$(1).$(2).sdc: $(call final_of,$(1)).odb $(call final_stamp,$(1)) $(HANDOFF_DIR)/spef/$(1)_SS.spef \
	$(call handoff_sdc_dir,$(1))/$(1).$(2).sdc $(HANDOFF_TIMING) $(if $(filter $(TOP_LEVEL),$(1)),$(HANDOFF_DIR)/lib/$(GROUP)_SS.lib $(HANDOFF_PARTITION_LEF))
	$$(handoff_view)
	$$(call handoff_record,sdc/$(1).$(2).sdc,$$(filter-out $(HANDOFF_TIMING) %.sha %.lef,$$^),$$$$(ROUTER) $(HANDOFF_FLOW)/views.tcl VIEW=sdc MODE=$(2): write_sdc at SS with derates and slew limits left to the scripts)
$(HANDOFF_DIR)/sdc/$(1).$(2).sdc: VIEW := sdc
$(HANDOFF_DIR)/sdc/$(1).$(2).sdc: LEVEL := $(1)
$(HANDOFF_DIR)/sdc/$(1).$(2).sdc: LOG := $(HANDOFF_LOGS)/sdc/$(1).$(2).log
$(HANDOFF_DIR)/sdc/$(1).$(2).sdc: VIEW_ENV := CORNER=SS MODE=$(2) SPEF=$(HANDOFF_DIR)/spef/$(1)_SS.spef \
	$(if $(filter $(TOP_LEVEL),$(1)),PARTITION_LIB=$(HANDOFF_DIR)/lib/$(GROUP)_SS.lib)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

$(HANDOFF_DIR)/sdc/%.tcl: constraints/%.tcl
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,sdc/$*.tcl,$<,copy)

# Clock tree reports of the project's own checks, as they stand
# The own checks of release 1.2 keep their logs apart from those of 1.1.
HANDOFF_OWN_CHECKS := own-checks-lp1
HANDOFF_CHECKS_DIR := $(BUILD)/checks/lp1
HANDOFF_PARTITION_PREFIX := check-lp-
HANDOFF_TOP_PREFIX := check-lp-top-
define handoff_report
$(HANDOFF_DIR)/reports/$(1)/$(2): $(call reports_of,$(1))/$(2)
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(call handoff_record,reports/$(1)/$(2),$$<,copy of the report of the own check)
$(call reports_of,$(1))/$(2):
	@echo "handoff: $$@ is missing; run make $(HANDOFF_OWN_CHECKS) first"; exit 1
endef
$(foreach report,$(HANDOFF_CLOCK_REPORTS),$(eval $(call handoff_report,$(word 1,$(subst /, ,$(patsubst $(HANDOFF_DIR)/reports/%,%,$(report)))),$(notdir $(report)))))

# Summary of the project's own checks. The checks that keep no log of their
# own run again here, on the databases as they stand, with the shipping
# databases and sign-off runs in place of those of release 1.1.
HANDOFF_RERUN_CHECKS := slvt-share ir-split $(HANDOFF_PARTITION_PREFIX)floorplan $(HANDOFF_TOP_PREFIX)floorplan
HANDOFF_RERUN_FLAGS ?= CHECKS_DIR=$(HANDOFF_CHECKS_DIR) GROUP_FINAL=$(call final_of,$(GROUP)) \
	TOP_FINAL=$(call final_of,$(TOP_LEVEL)) TOP_SHIP=$(HANDOFF_TOP) GROUP_SIGNOFF=$(HANDOFF_PARTITION)
$(HANDOFF_DIR)/reports/own_checks.rpt: $(HANDOFF_FLOW)/own_checks.py $(foreach level,$(HANDOFF_LEVELS),$(call final_stamp,$(level))) FORCE
	@mkdir -p $(@D) $(HANDOFF_LOGS)/own_checks
	@for check in $(HANDOFF_RERUN_CHECKS); do \
		$(HANDOFF_SUBMAKE) $(HANDOFF_RERUN_FLAGS) $$check > $(HANDOFF_LOGS)/own_checks/$$check.log 2>&1; \
		echo "exit $$?" >> $(HANDOFF_LOGS)/own_checks/$$check.log; \
	done
	python3 $(HANDOFF_FLOW)/own_checks.py --build $(BUILD) --checks $(HANDOFF_CHECKS_DIR) --logs $(HANDOFF_LOGS)/own_checks \
		$(foreach level,$(HANDOFF_LEVELS),--final $(call final_of,$(level)).odb) --report $@ \
		--partition-reports $(call reports_of,$(GROUP)) --partition-prefix $(HANDOFF_PARTITION_PREFIX) \
		--top-reports $(call reports_of,$(TOP_LEVEL)) --top-prefix $(HANDOFF_TOP_PREFIX) $(addprefix --rerun ,$(HANDOFF_RERUN_CHECKS))
	$(call handoff_record,reports/own_checks.rpt,$(HANDOFF_CHECKS_DIR) and the reports of the own checks,python3 $(HANDOFF_FLOW)/own_checks.py)

# Manifest
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_FLOW)/manifest.py
	python3 $(HANDOFF_FLOW)/manifest.py write --folder $(HANDOFF_DIR) --records $(HANDOFF_LOGS)/records \
		--release $(HANDOFF_RELEASE) --tools "$(TOOL_VERSIONS)" --parasitics "$(HANDOFF_SPEF_NOTE)" \
		$(foreach level,$(HANDOFF_LEVELS),--signoff $(call HANDOFF_SIGNOFF_REPORT,$(level))) \
		$(foreach file,$(HANDOFF_FINAL),--database $(file)) $(foreach file,$(HANDOFF_FILES),--file $(file)) --out $@
	@tail -1 $@

# Read-back and comparison
# Each check leaves its log in the check folder, and a stamp when it passes.

handoff-check: handoff
	$(HANDOFF_SUBMAKE) handoff-readback handoff-compare

HANDOFF_READBACK := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECK_DIR)/gds_$(level).pass \
	$(HANDOFF_CHECK_DIR)/layout_$(level).pass \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/timing_$(level)_$(corner)_func.pass) \
	$(HANDOFF_CHECK_DIR)/timing_$(level)_SS_shift.pass)
HANDOFF_COMPARE := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECK_DIR)/compare/$(level).pass)

# The top's partitions (eight, or four in the derivative), from their hand-off views
handoff_blocks = $(if $(filter $(TOP_LEVEL),$(1)),$(2))
HANDOFF_PARTITIONS ?= 8

handoff-readback: $(HANDOFF_READBACK)
handoff-compare: $(HANDOFF_COMPARE)

# A check's command, with the stamp as the target
define handoff_checked
	@mkdir -p $(@D)
	$(1) > $(basename $@).log 2>&1 || { grep -h "FAIL\|rror" $(basename $@).log | tail -20; exit 1; }
	@grep -h "^[a-z_]*: .*\(PASS\|:\)" $(basename $@).log | grep -v FAIL | tail -4
	@touch $@
endef

$(HANDOFF_CHECK_DIR)/gds_%.pass: $(HANDOFF_DIR)/gds/%.gds $(HANDOFF_LEF) $(HANDOFF_FLOW)/gds_check.py
	$(call handoff_checked,$(KLAYOUT) -zz -rd gds=$< -rd lef=$(HANDOFF_DIR)/lef/$*.lef -rd level=$* \
		$(call handoff_blocks,$*,-rd block=$(GROUP) -rd block_lef=$(HANDOFF_DIR)/lef/$(GROUP).lef -rd instances=$(HANDOFF_PARTITIONS)) \
		-r $(HANDOFF_FLOW)/gds_check.py)

$(HANDOFF_CHECK_DIR)/layout_%.pass: $(HANDOFF_DIR)/def/%.def $(HANDOFF_LEF) $(HANDOFF_FLOW)/layout_check.tcl
	$(call handoff_checked,env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$* DEF=$< LEF=$(HANDOFF_DIR)/lef/$*.lef \
		BLOCKS="$(call handoff_blocks,$*,$(HANDOFF_DIR)/lef/$(GROUP).lef)" INSTANCES="$(call handoff_blocks,$*,$(GROUP):$(HANDOFF_PARTITIONS))" \
		$(ROUTER) $(HANDOFF_FLOW)/layout_check.tcl)

# Each model and SPEF with the logical netlist and the functional constraints
# at its corner, and the routed netlist with the shift constraints at SS
define handoff_timing_check
$(HANDOFF_CHECK_DIR)/timing_$(1)_$(2)_$(3).pass: $(HANDOFF_DIR)/netlist/$(1).$(4) $(HANDOFF_DIR)/lib/$(1)_$(2).lib \
	$(call handoff_blocks,$(1),$(HANDOFF_DIR)/lib/$(GROUP)_$(2).lib) $(HANDOFF_DIR)/spef/$(1)_$(2).spef \
	$(HANDOFF_DIR)/sdc/$(1).$(3).sdc $(HANDOFF_DIR)/sdc/derate.tcl $(HANDOFF_DIR)/sdc/transition.tcl $(HANDOFF_FLOW)/timing_check.tcl
	$$(call handoff_checked,env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(2) NETLIST=$(HANDOFF_DIR)/netlist/$(1).$(4) \
		MODEL=$(HANDOFF_DIR)/lib/$(1)_$(2).lib BLOCKS="$(call handoff_blocks,$(1),$(HANDOFF_DIR)/lib/$(GROUP)_$(2).lib)" \
		SPEF=$(HANDOFF_DIR)/spef/$(1)_$(2).spef SDC=$(HANDOFF_DIR)/sdc/$(1).$(3).sdc SCRIPTS=$(HANDOFF_DIR)/sdc \
		$(TIMER) $(HANDOFF_FLOW)/timing_check.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_timing_check,$(level),$(corner),func,logical.v))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_timing_check,$(level),SS,shift,v)))

# Comparison
# The routed side runs in the router, which wrote the models, and the model
# side in the timer, as a chip reads it.
HANDOFF_COMPARE_DIR := $(HANDOFF_CHECK_DIR)/compare

$(HANDOFF_COMPARE_DIR)/%.sdc: $(HANDOFF_DIR)/sdc/%.func.sdc $(HANDOFF_FLOW)/compare.py
	@mkdir -p $(@D)
	python3 $(HANDOFF_FLOW)/compare.py sdc --sdc $< --out $@

$(HANDOFF_COMPARE_DIR)/%_wrapper.v: $(HANDOFF_DIR)/netlist/%.logical.v $(HANDOFF_FLOW)/compare.py
	@mkdir -p $(@D)
	python3 $(HANDOFF_FLOW)/compare.py wrapper --netlist $< --level $* --out $@

define handoff_compare_corner
$(HANDOFF_COMPARE_DIR)/$(1)_$(2)_routed.tsv: $(HANDOFF_COMPARE_DIR)/$(1).sdc $(HANDOFF_DIR)/def/$(1).def \
	$(HANDOFF_DIR)/spef/$(1)_$(2).spef $(HANDOFF_LIBS) $(HANDOFF_LEF) $(HANDOFF_SDC) $(HANDOFF_FLOW)/compare.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) SIDE=routed LEVEL=$(1) CORNER=$(2) SDC=$$< SCRIPTS=$(HANDOFF_DIR)/sdc FIGURES=$$@ \
		LAYOUT=$(HANDOFF_DIR)/def/$(1).def SPEF=$(HANDOFF_DIR)/spef/$(1)_$(2).spef \
		LEF="$(call handoff_blocks,$(1),$(HANDOFF_DIR)/lef/$(GROUP).lef)" \
		LIBERTY="$(call handoff_blocks,$(1),$(HANDOFF_DIR)/lib/$(GROUP)_$(2).lib)" \
		$(ROUTER) $(HANDOFF_FLOW)/compare.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

$(HANDOFF_COMPARE_DIR)/$(1)_$(2)_model.tsv: $(HANDOFF_COMPARE_DIR)/$(1).sdc $(HANDOFF_COMPARE_DIR)/$(1)_wrapper.v \
	$(HANDOFF_DIR)/lib/$(1)_$(2).lib $(HANDOFF_SDC) $(HANDOFF_FLOW)/compare.tcl
	env SIDE=model LEVEL=$(1) CORNER=$(2) SDC=$$< SCRIPTS=$(HANDOFF_DIR)/sdc FIGURES=$$@ \
		MODEL=$(HANDOFF_DIR)/lib/$(1)_$(2).lib WRAPPER=$(HANDOFF_COMPARE_DIR)/$(1)_wrapper.v \
		$(TIMER) $(HANDOFF_FLOW)/compare.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_compare_corner,$(level),$(corner)))))

$(HANDOFF_COMPARE_DIR)/%.pass: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_COMPARE_DIR)/%_$(corner)_routed.tsv \
	$(HANDOFF_COMPARE_DIR)/%_$(corner)_model.tsv) $(HANDOFF_FLOW)/compare.py
	python3 $(HANDOFF_FLOW)/compare.py report --level $* --late-tolerance $(HANDOFF_LATE_TOLERANCE) \
		--early-tolerance $(HANDOFF_EARLY_TOLERANCE) $(addprefix --corner ,$(HANDOFF_CORNERS)) \
		--out $(basename $@).rpt $(filter %.tsv,$^)
	@touch $@

# Hand-off of the 900 MHz grade, release 1.3, beside that of the shipping
# 800 MHz release
.PHONY: handoff-900
handoff-900:
	$(MAKE) -f $(HANDOFF_MAKEFILE) --no-print-directory HANDOFF_RELEASE=1.3 HANDOFF_PARTITION=$(GROUP)_900 \
		HANDOFF_TOP=$(TOP_LEVEL)_900 HANDOFF_DIR=$(BUILD)/handoff_900 HANDOFF_SDC_DIR=constraints/speed_900 \
		HANDOFF_OWN_CHECKS=own-checks-900 HANDOFF_CHECKS_DIR=$(BUILD)/checks/900 HANDOFF_PARTITION_PREFIX=check-sg- \
		HANDOFF_TOP_PREFIX=check-sg-top- HANDOFF_TOP_STAGE_INPUTS=$(SG_TOP_ROUTE_DIR)/7_hold.odb handoff handoff-check

# Tests of the checks
test-handoff:
	env PLATFORM_DIR=$(PLATFORM_DIR) PNR='$(ROUTER)' TIMER='$(TIMER)' bash tests/scripts/test_handoff_compare.sh
	env PLATFORM_DIR=$(PLATFORM_DIR) PNR='$(ROUTER)' TIMER='$(TIMER)' KLAYOUT='$(KLAYOUT)' \
		bash tests/scripts/test_handoff_readback.sh
