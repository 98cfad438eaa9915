# Release 1.4: spare-cell base of the 900 MHz grade and its first metal change
# Included by the root Makefile after speed900.mk. The spare base takes the
# grade's sources, netlists and scripts, and adds spare modules after the
# first global placement at sites that cover the release 1.3 layout's logic
# cells. The metal change is a stage on the spare top's final database.

SP_DIR := $(BUILD)/spare
SP_GROUP_NAME := $(GROUP)_900_spare
SP_TOP_NAME := $(TOP_LEVEL)_900_spare
SP_ECO_NAME := $(TOP_LEVEL)_900_metal_eco
SP_FLOW := flow/$(GROUP)_900_spare
SP_TOP_FLOW := flow/$(TOP_LEVEL)_900_spare
SP_INSERT := flow/spare/insert.tcl
SP_REACH := 16
SP_TOP_REACH := 17
SP_LEFS := $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeram_256x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef)

# Partition
SP_GROUP_DIR := $(BUILD)/$(SP_GROUP_NAME)
SP_PLACE_DIR := $(SP_GROUP_DIR)/place
SP_ROUTE_DIR := $(SP_GROUP_DIR)/route
SP_FINAL_DIR := $(SP_GROUP_DIR)/final
SP_REPORTS := $(SP_GROUP_DIR)/reports

.PHONY: sp-sites sp-place sp-cts sp-route sp-final sp-views sp-equivalence

$(SP_GROUP_DIR)/sites.sha: $(SG_FINAL_DIR)/final.def scripts/spare_sites.py
$(SP_GROUP_DIR)/spare_sites.txt: $(SP_GROUP_DIR)/sites.sha
	python3 scripts/spare_sites.py --def $(SG_FINAL_DIR)/final.def $(SP_LEFS) --reach $(SP_REACH) --out $@

sp-sites: $(SP_GROUP_DIR)/spare_sites.txt

$(eval $(call sg_group_place,$(SP_GROUP_DIR),$(SG_SYNTH_DIR)/synth.v,$(LP_FLOW)/floorplan.tcl,$(SP_FLOW)/place.tcl))

$(SP_PLACE_DIR)/4_global.sha: $(SP_GROUP_DIR)/spare_sites.txt $(SP_INSERT)
$(SP_PLACE_DIR)/4_global.odb: export SPARE_SITES := $(SP_GROUP_DIR)/spare_sites.txt
$(SP_PLACE_DIR)/4_global.odb: export SPARE_CLOCKS := clk_core

sp-place: $(SP_PLACE_DIR)/5_detail.odb

$(SP_ROUTE_DIR)/%.odb $(SP_FINAL_DIR)/%.odb: TOP := $(GROUP)
$(SP_ROUTE_DIR)/%.odb $(SP_FINAL_DIR)/%.odb: SDC := $(SG_GROUP_SDC)
$(SP_ROUTE_DIR)/%.odb $(SP_FINAL_DIR)/%.odb: NETLIST := $(SG_SYNTH_DIR)/synth.v
$(SP_ROUTE_DIR)/%.odb $(SP_FINAL_DIR)/%.odb: REPORTS := $(SP_REPORTS)
$(SP_ROUTE_DIR)/%.odb $(SP_FINAL_DIR)/%.odb: STAGE_OUT = $(basename $@)
$(SP_ROUTE_DIR)/%.odb $(SP_FINAL_DIR)/%.odb: export LAYOUT_HOOKS := $(SG_HOOKS)

$(SP_ROUTE_DIR)/6_cts.sha: $(SP_PLACE_DIR)/5_detail.odb $(SP_FLOW)/cts.tcl $(GROUP_FLOW)/clock_nets.tcl \
	$(GROUP_FLOW)/scan_restitch.tcl flow/spare/restitch.tcl $(SG_BACKEND)
$(SP_ROUTE_DIR)/6_cts.odb: $(SP_ROUTE_DIR)/6_cts.sha
	$(layout_stage)
	@cat $(SP_REPORTS)/6_cts_summary.rpt
$(SP_ROUTE_DIR)/6_cts.odb: SCRIPT := $(SP_FLOW)/cts.tcl
$(SP_ROUTE_DIR)/6_cts.odb: STAGE_IN := $(SP_PLACE_DIR)/5_detail

sp-cts: $(SP_ROUTE_DIR)/6_cts.odb

$(SP_ROUTE_DIR)/7_route.sha: $(SP_ROUTE_DIR)/6_cts.odb $(SG_FLOW)/route.tcl $(GROUP_FLOW)/clock_nets.tcl $(SG_BACKEND)
$(SP_ROUTE_DIR)/7_route.odb: $(SP_ROUTE_DIR)/7_route.sha
	$(layout_stage)
	@cat $(SP_REPORTS)/7_global_summary.rpt $(SP_REPORTS)/7_route_summary.rpt
$(SP_ROUTE_DIR)/7_route.odb: SCRIPT := $(SG_FLOW)/route.tcl
$(SP_ROUTE_DIR)/7_route.odb: STAGE_IN := $(SP_ROUTE_DIR)/6_cts

sp-route: $(SP_ROUTE_DIR)/7_route.odb

$(SP_FINAL_DIR)/final.sha: $(SP_ROUTE_DIR)/7_route.odb $(GROUP_FLOW)/final.tcl $(SG_BACKEND)
$(SP_FINAL_DIR)/final.odb: $(SP_FINAL_DIR)/final.sha
	$(layout_stage)
	@cat $(SP_REPORTS)/final_summary.rpt
$(SP_FINAL_DIR)/final.odb: SCRIPT := $(GROUP_FLOW)/final.tcl
$(SP_FINAL_DIR)/final.odb: STAGE_IN := $(SP_ROUTE_DIR)/7_route
$(SP_FINAL_DIR)/final.def $(SP_FINAL_DIR)/final.v $(SP_FINAL_DIR)/final.spef: $(SP_FINAL_DIR)/final.odb ;

$(SP_FINAL_DIR)/gds.sha: $(SP_FINAL_DIR)/final.odb $(GROUP_FLOW)/stream.py
$(SP_FINAL_DIR)/final.gds: $(SP_FINAL_DIR)/gds.sha
	$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(SP_FINAL_DIR)/final.def -rd out=$@ \
		-r $(GROUP_FLOW)/stream.py > $(SP_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(SP_FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(SP_FINAL_DIR)/gds.log

sp-final: $(SP_FINAL_DIR)/final.gds

# Abstract and timing views, one session for each view
SP_VIEWS_DIR := $(SP_GROUP_DIR)/views
SP_LIBS := $(foreach corner,$(GROUP_VIEW_CORNERS),$(SP_VIEWS_DIR)/$(GROUP)_$(corner).lib)
SP_VIEW_FILES := $(SP_VIEWS_DIR)/$(GROUP).lef $(SP_LIBS)

$(SP_VIEWS_DIR)/views.sha: $(SP_FINAL_DIR)/final.odb $(SP_FINAL_DIR)/final.spef $(GROUP_FLOW)/abstract.tcl $(SG_GROUP_SDC) \
	constraints/derate.tcl constraints/transition.tcl

$(SP_VIEWS_DIR)/$(GROUP).lef: $(SP_VIEWS_DIR)/views.sha
	$(layout_stage)
$(SP_VIEWS_DIR)/$(GROUP).lef: export VIEW := lef

$(SP_LIBS): $(SP_VIEWS_DIR)/$(GROUP)_%.lib: $(SP_VIEWS_DIR)/views.sha
	$(layout_stage)
	@grep "^abstract:" $(STAGE_OUT).log
$(SP_LIBS): export VIEW = $*

$(SP_VIEW_FILES): TOP := $(GROUP)
$(SP_VIEW_FILES): SDC := $(SG_GROUP_SDC)
$(SP_VIEW_FILES): SCRIPT := $(GROUP_FLOW)/abstract.tcl
$(SP_VIEW_FILES): STAGE_IN := $(SP_FINAL_DIR)/final
$(SP_VIEW_FILES): STAGE_OUT = $(basename $@)
$(SP_VIEW_FILES): REPORTS := $(SP_REPORTS)

sp-views: $(SP_VIEW_FILES)

# Top
# The spare top is synthesized against the spare partition's views and laid
# out with the grade's scripts, with the spare modules entering in global
# placement.
SP_TOP_DIR := $(BUILD)/$(SP_TOP_NAME)
SP_TOP_SYNTH_DIR := $(SP_TOP_DIR)/synth
SP_TOP_ROUTE_DIR := $(SP_TOP_DIR)/route
SP_TOP_FINAL_DIR := $(SP_TOP_DIR)/final
SP_TOP_REPORTS := $(SP_TOP_DIR)/reports
SP_TOP_BACKEND := $(addprefix $(TOP_FLOW)/,corners.tcl clock_arrival.tcl clock_report.tcl) \
	flow/channel_group/clock_nets.tcl flow/channel_group/stage_report.tcl \
	$(SP_VIEWS_DIR)/$(GROUP)_slow.lib $(SP_VIEWS_DIR)/$(GROUP)_fast.lib $(SG_CONSTRAINTS) $(LAYOUT_HOOKS)

.PHONY: sp-top-synth sp-top-place sp-top-cts sp-top-route sp-top-final

$(SP_TOP_SYNTH_DIR)/inputs.sha: $(SG_SOURCE)/applied $(SG_TOP_FILES) $(SG_CONSTRAINTS) tools/synth.tcl designs/$(SG_TOP_NAME).json \
	$(SP_VIEWS_DIR)/$(GROUP)_slow.lib
$(SP_TOP_SYNTH_DIR)/synth.v: $(SP_TOP_SYNTH_DIR)/inputs.sha
	$(synthesize)
$(SP_TOP_SYNTH_DIR)/synth.v: TOP := $(TOP_LEVEL)
$(SP_TOP_SYNTH_DIR)/synth.v: OUT_DIR := $(SP_TOP_SYNTH_DIR)
$(SP_TOP_SYNTH_DIR)/synth.v: SDC := $(SG_TOP_SDC)
$(SP_TOP_SYNTH_DIR)/synth.v: SOURCES := $(SG_TOP_FILES)
$(SP_TOP_SYNTH_DIR)/synth.v: export HARDENED := $(GROUP)
$(SP_TOP_SYNTH_DIR)/synth.v: export HARDENED_VIEWS := $(SP_VIEWS_DIR)

sp-top-synth: $(SP_TOP_SYNTH_DIR)/synth.v

$(SP_TOP_DIR)/sites.sha: $(SG_TOP_FINAL_DIR)/final.def $(SG_VIEWS_DIR)/$(GROUP).lef scripts/spare_sites.py
$(SP_TOP_DIR)/spare_sites.txt: $(SP_TOP_DIR)/sites.sha
	python3 scripts/spare_sites.py --def $(SG_TOP_FINAL_DIR)/final.def $(SP_LEFS) --lef $(SG_VIEWS_DIR)/$(GROUP).lef \
		--reach $(SP_TOP_REACH) --rows --out $@

$(eval $(call sg_top_place,$(SP_TOP_DIR),$(SP_TOP_SYNTH_DIR)/synth.v,$(SP_VIEWS_DIR),$(SG_TOP_FLOW)/floorplan.tcl $(SG_TOP_FLOW)/pins.tcl $(TOP_FINAL_DIR)/final.def,$(SP_TOP_FLOW)/global.tcl))

$(SP_TOP_DIR)/place/2_global.sha: $(SP_TOP_DIR)/spare_sites.txt $(SP_INSERT)
$(SP_TOP_DIR)/place/2_global.odb: export SPARE_SITES := $(SP_TOP_DIR)/spare_sites.txt
$(SP_TOP_DIR)/place/2_global.odb: export SPARE_CLOCKS := clk_core clk_reg

sp-top-place: $(SP_TOP_DIR)/place/3_detail.odb

$(SP_TOP_ROUTE_DIR)/4_cts.sha: $(SP_TOP_DIR)/place/3_detail.odb $(SP_TOP_FLOW)/cts.tcl $(GROUP_FLOW)/scan_restitch.tcl \
	flow/spare/restitch.tcl $(SP_TOP_BACKEND)
$(SP_TOP_ROUTE_DIR)/4_cts.odb: $(SP_TOP_ROUTE_DIR)/4_cts.sha
	$(layout_stage)
	@cat $(SP_TOP_REPORTS)/4_cts_summary.rpt $(SP_TOP_REPORTS)/4_cts_clock_tree.rpt
$(SP_TOP_ROUTE_DIR)/4_cts.odb: SCRIPT := $(SP_TOP_FLOW)/cts.tcl
$(SP_TOP_ROUTE_DIR)/4_cts.odb: STAGE_IN := $(SP_TOP_DIR)/place/3_detail

sp-top-cts: $(SP_TOP_ROUTE_DIR)/4_cts.odb

$(SP_TOP_ROUTE_DIR)/5_route.sha: $(SP_TOP_ROUTE_DIR)/4_cts.odb $(TOP_FLOW)/route.tcl $(SP_TOP_BACKEND)
$(SP_TOP_ROUTE_DIR)/5_route.odb: $(SP_TOP_ROUTE_DIR)/5_route.sha
	$(layout_stage)
	@cat $(SP_TOP_REPORTS)/5_global_summary.rpt $(SP_TOP_REPORTS)/5_route_summary.rpt
$(SP_TOP_ROUTE_DIR)/5_route.odb: SCRIPT := $(TOP_FLOW)/route.tcl
$(SP_TOP_ROUTE_DIR)/5_route.odb: STAGE_IN := $(SP_TOP_ROUTE_DIR)/4_cts

sp-top-route: $(SP_TOP_ROUTE_DIR)/5_route.odb

$(SP_TOP_ROUTE_DIR)/6_eco.sha: $(SP_TOP_ROUTE_DIR)/5_route.odb $(TOP_FLOW)/eco.tcl $(SP_TOP_BACKEND)
$(SP_TOP_ROUTE_DIR)/6_eco.odb: $(SP_TOP_ROUTE_DIR)/6_eco.sha
	$(layout_stage)
	@cat $(SP_TOP_REPORTS)/6_eco.rpt
$(SP_TOP_ROUTE_DIR)/6_eco.odb: SCRIPT := $(TOP_FLOW)/eco.tcl
$(SP_TOP_ROUTE_DIR)/6_eco.odb: STAGE_IN := $(SP_TOP_ROUTE_DIR)/5_route

$(SP_TOP_ROUTE_DIR)/7_hold.sha: $(SP_TOP_ROUTE_DIR)/6_eco.odb $(SP_TOP_FLOW)/hold_eco.tcl $(SP_TOP_BACKEND)
$(SP_TOP_ROUTE_DIR)/7_hold.odb: $(SP_TOP_ROUTE_DIR)/7_hold.sha
	$(layout_stage)
	@cat $(SP_TOP_REPORTS)/7_hold.rpt
$(SP_TOP_ROUTE_DIR)/7_hold.odb: SCRIPT := $(SP_TOP_FLOW)/hold_eco.tcl
$(SP_TOP_ROUTE_DIR)/7_hold.odb: export SHIFT_SDC := $(SG_SDC_DIR)/$(TOP_LEVEL).shift.sdc
$(SP_TOP_ROUTE_DIR)/7_hold.odb: STAGE_IN := $(SP_TOP_ROUTE_DIR)/6_eco

$(SP_TOP_FINAL_DIR)/final.sha: $(SP_TOP_ROUTE_DIR)/7_hold.odb $(TOP_FLOW)/final.tcl $(SP_TOP_BACKEND)
$(SP_TOP_FINAL_DIR)/final.odb: $(SP_TOP_FINAL_DIR)/final.sha
	$(layout_stage)
	@cat $(SP_TOP_REPORTS)/final_summary.rpt $(SP_TOP_REPORTS)/final_clock_tree.rpt
$(SP_TOP_FINAL_DIR)/final.odb: SCRIPT := $(TOP_FLOW)/final.tcl
$(SP_TOP_FINAL_DIR)/final.odb: STAGE_IN := $(SP_TOP_ROUTE_DIR)/7_hold
$(SP_TOP_FINAL_DIR)/final.def $(SP_TOP_FINAL_DIR)/final.v $(SP_TOP_FINAL_DIR)/final.spef: $(SP_TOP_FINAL_DIR)/final.odb ;

$(SP_TOP_FINAL_DIR)/gds.sha: $(SP_TOP_FINAL_DIR)/final.odb $(TOP_FLOW)/stream.py $(SP_VIEWS_DIR)/$(GROUP).lef $(SP_FINAL_DIR)/final.gds
$(SP_TOP_FINAL_DIR)/final.gds: $(SP_TOP_FINAL_DIR)/gds.sha
	$(KLAYOUT) -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(SP_TOP_FINAL_DIR)/final.def -rd partition_lef=$(SP_VIEWS_DIR)/$(GROUP).lef \
		-rd partition_gds=$(SP_FINAL_DIR)/final.gds -rd out=$@ -r $(TOP_FLOW)/stream.py > $(SP_TOP_FINAL_DIR)/gds.log 2>&1 \
		|| { tail -20 $(SP_TOP_FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(SP_TOP_FINAL_DIR)/gds.log

sp-top-final: $(SP_TOP_FINAL_DIR)/final.gds

# Configurations of the spare top and of the metal change, from the spare
# partition's run
.PHONY: spare-configs check-spare-configs
SP_CONFIGS := $(SP_TOP_NAME) $(SP_ECO_NAME)

spare-configs: $(BUILD)/signoff/$(SP_GROUP_NAME)/report.json scripts/spare_top_config.py
	python3 scripts/spare_top_config.py --variant spare --out signoff/$(SP_TOP_NAME).toml
	python3 scripts/spare_top_config.py --variant metal_eco --out signoff/$(SP_ECO_NAME).toml

check-spare-configs: $(BUILD)/signoff/$(SP_GROUP_NAME)/report.json scripts/spare_top_config.py
	@mkdir -p $(SP_DIR)
	python3 scripts/spare_top_config.py --variant spare --out $(SP_DIR)/$(SP_TOP_NAME).toml
	python3 scripts/spare_top_config.py --variant metal_eco --out $(SP_DIR)/$(SP_ECO_NAME).toml
	diff signoff/$(SP_TOP_NAME).toml $(SP_DIR)/$(SP_TOP_NAME).toml
	diff signoff/$(SP_ECO_NAME).toml $(SP_DIR)/$(SP_ECO_NAME).toml

# The grade's delivered top
# Sources: the grade's with the ID patch of the release 1.4 metal change and
# release 1.6's mend of the register port with its bench's test, synthesized
# against the spare partition's views.
SP_ECO_SOURCE := $(BUILD)/metal_eco/source
SP_ECO_PATCH := metal_eco/id_three.patch
SP_ECO_PATCHES := $(SP_ECO_PATCH) reset_ack/register_port.patch reset_ack/bench_900.patch
SP_ECO_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(SP_ECO_NAME).json"))["files"]))')
SP_ECO_COPIED := $(SG_TOP_FILES) $(SG_SOURCE)/model/propagation_model.sv $(SG_SOURCE)/tb/propagation_emulator_tb.sv \
	$(SG_SOURCE)/tb/reset_sweep_tb.sv

$(SP_ECO_SOURCE)/inputs.sha: $(SP_ECO_PATCHES) $(SP_ECO_COPIED)
$(SP_ECO_SOURCE)/applied: $(SP_ECO_SOURCE)/inputs.sha
	rm -rf $(SP_ECO_SOURCE)/rtl $(SP_ECO_SOURCE)/model $(SP_ECO_SOURCE)/tb $(SP_ECO_SOURCE)/tests
	cp -r $(SG_SOURCE)/rtl $(SG_SOURCE)/model $(SG_SOURCE)/tb $(SG_SOURCE)/tests $(SP_ECO_SOURCE)/
	for patch in $(SP_ECO_PATCHES); do patch -s -p1 -d $(SP_ECO_SOURCE) < $$patch || exit 1; done
	@touch $@

$(sort $(filter $(SP_ECO_SOURCE)/%,$(SP_ECO_FILES))): $(SP_ECO_SOURCE)/applied ;

.PHONY: sp-eco-source sp-eco-synth sp-eco-final
sp-eco-source: $(SP_ECO_SOURCE)/applied

SP_ECO_DIR := $(BUILD)/$(SP_ECO_NAME)
SP_ECO_SYNTH_DIR := $(SP_ECO_DIR)/synth
SP_ECO_FINAL_DIR := $(SP_ECO_DIR)/final
SP_ECO_REPORTS := $(SP_ECO_DIR)/reports

$(SP_ECO_SYNTH_DIR)/inputs.sha: $(SP_ECO_SOURCE)/applied $(SP_ECO_FILES) $(SG_CONSTRAINTS) tools/synth.tcl designs/$(SP_ECO_NAME).json \
	$(SP_VIEWS_DIR)/$(GROUP)_slow.lib
$(SP_ECO_SYNTH_DIR)/synth.v: $(SP_ECO_SYNTH_DIR)/inputs.sha
	$(synthesize)
$(SP_ECO_SYNTH_DIR)/synth.v: TOP := $(TOP_LEVEL)
$(SP_ECO_SYNTH_DIR)/synth.v: OUT_DIR := $(SP_ECO_SYNTH_DIR)
$(SP_ECO_SYNTH_DIR)/synth.v: SDC := $(SG_TOP_SDC)
$(SP_ECO_SYNTH_DIR)/synth.v: SOURCES := $(SP_ECO_FILES)
$(SP_ECO_SYNTH_DIR)/synth.v: export HARDENED := $(GROUP)
$(SP_ECO_SYNTH_DIR)/synth.v: export HARDENED_VIEWS := $(SP_VIEWS_DIR)

sp-eco-synth: $(SP_ECO_SYNTH_DIR)/synth.v

# Its layout is release 1.6's, in reset_ack.mk.

# Own checks of the spare base and of the metal change
# The checks that take the levels by variable run again with each
# configuration's levels; the layout checks below read their databases
# directly, and the spare-field report reads both final DEFs.
SP_TOP_LEFS := $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(SP_VIEWS_DIR)/$(GROUP).lef
SP_OWN_CHECKS := scan-shift reset-xcheck flat-timing slvt-share ir-split check-sp-floorplan check-sp-clock-layers \
	check-sp-clock-slew check-sp-top-floorplan check-sp-top-clock-layers check-sp-top-clock-slew spare-field
SP_ECO_OWN_CHECKS := scan-shift reset-xcheck flat-timing slvt-share ir-split check-sp-eco-floorplan check-sp-eco-clock-layers \
	check-sp-eco-clock-slew spare-field-eco
SP_CHECK_VARIABLES := GROUP_FINAL=$(SP_FINAL_DIR)/final TOP_FINAL=$(SP_TOP_FINAL_DIR)/final TOP_SHIP=$(SP_TOP_NAME) \
	GROUP_SIGNOFF=$(SP_GROUP_NAME) CHECKS_DIR=$(BUILD)/checks/spare SDC_DIR=$(SG_SDC_DIR) XCHECK_SOURCE=$(SG_SOURCE)
SP_ECO_CHECK_VARIABLES := GROUP_FINAL=$(SP_FINAL_DIR)/final TOP_FINAL=$(SP_ECO_FINAL_DIR)/final TOP_SHIP=$(SP_ECO_NAME) \
	GROUP_SIGNOFF=$(SP_GROUP_NAME) CHECKS_DIR=$(BUILD)/checks/metal_eco SDC_DIR=$(SG_SDC_DIR) XCHECK_SOURCE=$(SP_ECO_SOURCE)
SP_EXISTING := $(SP_PLACE_DIR)/5_detail.odb $(SP_FINAL_DIR)/final.odb $(SP_TOP_DIR)/place/3_detail.odb \
	$(SP_TOP_FINAL_DIR)/final.odb $(SP_VIEW_FILES) $(SP_ECO_DIR)/place/3_detail.odb $(SP_ECO_FINAL_DIR)/final.odb

.PHONY: own-checks-spare own-checks-metal-eco spare-field spare-field-eco test-spare-field check-sp-floorplan \
	check-sp-clock-layers check-sp-clock-slew check-sp-top-floorplan check-sp-top-clock-layers check-sp-top-clock-slew \
	check-sp-eco-floorplan check-sp-eco-clock-layers check-sp-eco-clock-slew

own-checks-spare:
	@failed=""; \
	for check in $(filter-out $(OWN_DEFERRED),$(SP_OWN_CHECKS)); do \
		echo "== $$check"; \
		$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $(addprefix -o ,$(EXISTING) $(SG_EXISTING) $(SP_EXISTING)) \
			$(SP_CHECK_VARIABLES) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks of the spare base failed:$${failed:- none}"; \
	[ -z "$$failed" ]

own-checks-metal-eco:
	@failed=""; \
	for check in $(filter-out $(OWN_DEFERRED),$(SP_ECO_OWN_CHECKS)); do \
		echo "== $$check"; \
		$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $(addprefix -o ,$(EXISTING) $(SG_EXISTING) $(SP_EXISTING)) \
			$(SP_ECO_CHECK_VARIABLES) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks of the metal change failed:$${failed:- none}"; \
	[ -z "$$failed" ]

reset-xcheck: $(SP_ECO_SOURCE)/applied

# Spare modules: members, ties, scan and clock hook-up, and reach
spare-field: $(SP_FINAL_DIR)/final.def $(SP_TOP_FINAL_DIR)/final.def $(SP_VIEW_FILES)
	python3 scripts/spare_field.py --def $(SP_FINAL_DIR)/final.def $(SP_LEFS)
	python3 scripts/spare_field.py --def $(SP_TOP_FINAL_DIR)/final.def $(SP_TOP_LEFS)

spare-field-eco: $(SP_ECO_FINAL_DIR)/final.def $(SP_VIEW_FILES)
	python3 scripts/spare_field.py --def $(SP_ECO_FINAL_DIR)/final.def $(SP_TOP_LEFS)

test-spare-field:
	env PLATFORM_DIR=$(PLATFORM_DIR) bash tests/spare_field/run_tests.sh

check-sp-floorplan: SCRIPT := scripts/check_floorplan.tcl
check-sp-floorplan: PLACED := $(SP_PLACE_DIR)/5_detail.odb
check-sp-floorplan: NETLIST := $(SP_PLACE_DIR)/3_scan.def
check-sp-floorplan: $(SP_PLACE_DIR)/5_detail.odb
	$(layout_check)

check-sp-top-floorplan: SCRIPT := scripts/check_top_floorplan.tcl
check-sp-top-floorplan: PLACED := $(SP_TOP_DIR)/place/3_detail.odb
check-sp-top-floorplan: $(SP_TOP_DIR)/place/3_detail.odb
	$(layout_check)

check-sp-eco-floorplan: SCRIPT := scripts/check_top_floorplan.tcl
check-sp-eco-floorplan: PLACED := $(SP_ECO_DIR)/place/3_detail.odb
check-sp-eco-floorplan: $(SP_ECO_DIR)/place/3_detail.odb
	$(layout_check)

# Trunk layers and clock transition of a routed level
# $(1): target, $(2): final database without suffix, $(3): reports, $(4): partition views or empty
define sp_clock_checks
$(1)-clock-layers: $(2).odb
	@mkdir -p $(3)
	env ROUTED=$(2).odb REPORT=$(3)/clock_layers.rpt $(ROUTER) scripts/clock_trunk_layers.tcl

$(1)-clock-slew: $(2).odb
	@mkdir -p $(3)
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		env PLATFORM_DIR=$(PLATFORM_DIR) ROUTED=$(2).odb SPEF=$(2).spef SDC_DIR=$(SG_SDC_DIR) $(if $(4),PARTITION_VIEWS=$(4)) \
			CORNER=$$$$corner MODE=$$$$mode REPORT=$(3)/clock_slew_$$$${mode}_$$$$corner.rpt \
			$(ROUTER) scripts/clock_slew.tcl > $(3)/clock_slew_$$$${mode}_$$$$corner.log 2>&1 || status=1; \
		tail -1 $(3)/clock_slew_$$$${mode}_$$$$corner.rpt; \
	done; done; exit $$$$status
endef

$(eval $(call sp_clock_checks,check-sp,$(SP_FINAL_DIR)/final,$(SP_REPORTS),))
$(eval $(call sp_clock_checks,check-sp-top,$(SP_TOP_FINAL_DIR)/final,$(SP_TOP_REPORTS),$(SP_VIEWS_DIR)))
$(eval $(call sp_clock_checks,check-sp-eco,$(SP_ECO_FINAL_DIR)/final,$(SP_ECO_REPORTS),$(SP_VIEWS_DIR)))

# Pictures: the spare partition and the spare top with their modules
.PHONY: picture-spare
picture-spare: $(SP_FINAL_DIR)/final.odb $(SP_TOP_FINAL_DIR)/final.odb
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(SP_FINAL_DIR)/final.def RESOLUTION=0.25 AREA="0 0 137.322 69.93" \
		MACRO_LEFS="$(foreach macro,fakeregfile_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)" \
		PICTURE=runs/$(SP_GROUP_NAME).png $(PIN) openroad -gui -no_init -exit flow/spare/picture.tcl \
		> $(SP_REPORTS)/picture.log 2>&1 || { tail -20 $(SP_REPORTS)/picture.log; exit 1; }
	@grep "^picture:" $(SP_REPORTS)/picture.log
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(SP_TOP_FINAL_DIR)/final.def RESOLUTION=0.6 AREA="0 0 472.446 250.29" \
		PARTITION_LEF=$(SP_VIEWS_DIR)/$(GROUP).lef PICTURE=runs/$(SP_TOP_NAME).png $(PIN) openroad -gui -no_init -exit \
		flow/spare/picture.tcl > $(SP_TOP_REPORTS)/picture.log 2>&1 || { tail -20 $(SP_TOP_REPORTS)/picture.log; exit 1; }
	@grep "^picture:" $(SP_TOP_REPORTS)/picture.log

# Hand-off of the 900 MHz grade: the spare partition and the delivered top
.PHONY: handoff-spare
handoff-spare:
	$(MAKE) -f $(HANDOFF_MAKEFILE) --no-print-directory HANDOFF_RELEASE=1.6 HANDOFF_PARTITION=$(SP_GROUP_NAME) \
		HANDOFF_TOP=$(SP_ECO_NAME) HANDOFF_DIR=$(BUILD)/handoff_spare HANDOFF_SDC_DIR=constraints/speed_900 \
		HANDOFF_OWN_CHECKS=own-checks-metal-eco HANDOFF_CHECKS_DIR=$(BUILD)/checks/metal_eco HANDOFF_PARTITION_PREFIX=check-sp- \
		HANDOFF_TOP_PREFIX=check-sp-eco- HANDOFF_TOP_STAGE_INPUTS=$(SP_ECO_DIR)/route/7_hold.odb handoff handoff-check

# Tables of the spare modules for the integration notes, release 1.4's and
# the derivative's
.PHONY: spare-map
spare-map: $(SP_FINAL_DIR)/final.def $(SP_TOP_FINAL_DIR)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --level $(SP_GROUP_NAME) $(SP_FINAL_DIR)/final.def \
		--level $(SP_TOP_NAME) $(SP_TOP_FINAL_DIR)/final.def --out doc/generated/spare_modules.rst
	python3 scripts/spare_map.py --level $(DV_NAME) $(DV_FINAL_DIR)/final.def --out doc/generated/derivative_16/spare_modules.rst
