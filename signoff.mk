# Sign-off of both levels and the project's own checks
# Included by the root Makefile after the stage fragments.

CHECKS_DIR ?= $(BUILD)/checks
ROOT_MAKEFILE := $(firstword $(MAKEFILE_LIST))
TIMER ?= $(PIN) sta -no_init -exit -threads $(THREADS)
CELL_LIBERTY := $(foreach group,SEQ INVBUF SIMPLE AO OA,--liberty '$(LIB_DIR)/asap7sc7p5t_$(group)_*VT_TT_nldm_*.lib*')
MACRO_MODELS := $(foreach macro,fakeram_256x64 fakeregfile_128x64,--model sim/$(macro).sv)

# By default the checks take release 1.0 of both levels; each later release
# names its own levels.
GROUP_FINAL := $(GROUP_DIR)/final/final
TOP_FINAL := $(TOP_FINAL_DIR)/final
TOP_SHIP := $(TOP_LEVEL)

# The top's stage for the checks: final once it is routed, or place, the
# placed top with wires estimated from the placement
TOP_CHECK_STAGE ?= final
ifeq ($(TOP_CHECK_STAGE),final)
TOP_CHECK := $(TOP_FINAL)
TOP_CHECK_SPEF := $(TOP_FINAL).spef
TOP_CHECK_TREE := built
else
TOP_CHECK := $(TOP_PLACE_DIR)/3_detail
TOP_CHECK_SPEF := $(CHECKS_DIR)/flat/$(TOP_LEVEL)_estimate.spef
TOP_CHECK_TREE := none
endif

OWN_CHECKS := scan-shift reset-xcheck flat-timing slvt-share ir-split \
	check-floorplan check-top-floorplan check-clock-layers check-clock-slew \
	check-top-clock-layers check-top-clock-slew
OWN_TESTS := scan_shift spare_field reset_xcheck flat_timing slvt_share ir_split hold_scripts integration_tables power_breakdown compare_wrappers prove_wrappers prove_bus_protocol \
	handoff_compare handoff_readback netlist_diff

# The own checks take the databases as they are: none is rebuilt for them.
EXISTING := $(PLACE_DIR)/5_detail.odb $(TOP_PLACE_DIR)/3_detail.odb $(FINAL_DIR)/final.odb $(TOP_FINAL_DIR)/final.odb

.PHONY: signoff own-checks ir-split-all test-own-checks $(filter-out check-%,$(OWN_CHECKS))
.NOTPARALLEL: signoff own-checks ir-split-all

# Whole sign-off
# The layouts are built first, one stage at a time: the patched copies of
# the sources are made as a side effect of the first stage that needs them,
# and parallel stages met their files before they stood. Then three lanes
# run side by side. The first signs off release 1.0 of both levels, the
# release 1.2 partition and the 32-channel top with it, and the
# sixteen-channel derivative; the second both levels of the 900 MHz grade,
# its spare base at both levels and the grade's delivered top; the third
# runs every
# release's own scripts, one at a time, since they share the stamps of the
# sources, on the layouts as built. The later tops' configurations take the
# partition's power from the partition's run, so each committed file is
# compared with what that run gives before its top is signed off. The drop
# split reads sign-off's reports, so it runs once both sign-off lanes have
# ended. Two sign-off runs at a time on SIGNOFF_JOBS
# cores each: two top runs together took 24 GB. SIGNOFF_FLAGS=--record
# writes the figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
LAYOUT_JOBS ?= 1
SIGNOFF_LAYOUTS := synth-group place-group final-group views-group synth-top place-top final-top lp-final \
	lp-views lp-top sg-final sg-views sg-top-final sg-equivalence sp-final sp-views sp-top-final sp-eco-final dv-final
SIGNOFF_OWN_SCRIPTS := own-checks own-checks-lp1 own-checks-900 own-checks-spare own-checks-metal-eco test-spare-field \
	own-checks-16
# Own scripts that read sign-off's reports
OWN_DEFERRED ?=

signoff:
	@start=$$(date +%s); \
	echo "make signoff: layouts from $$(date -u +%H:%M:%S)"; \
	$(MAKE) -f $(ROOT_MAKEFILE) -j $(LAYOUT_JOBS) $(SIGNOFF_LAYOUTS) || exit 1; \
	echo "make signoff: layouts built in $$(( ($$(date +%s) - start) / 60 )) min"; \
	run() { $(SIGNOFF) run signoff/$$1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); }; \
	check() { $(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $$1; }; \
	stamp() { echo "make signoff: $$1 at $$(( ($$(date +%s) - start) / 60 )) min"; }; \
	releases() { \
		failed=0; \
		run $(GROUP) || failed=1; \
		run $(TOP_LEVEL) || failed=1; \
		run $(LP_NAME) || failed=1; \
		check check-release12-config || failed=1; \
		run $(LP_TOP_NAME) || failed=1; \
		check check-derivative-config || failed=1; \
		run $(DV_NAME) || failed=1; \
		stamp "first lane ended, status $$failed"; \
		return $$failed; \
	}; \
	grade() { \
		failed=0; \
		run $(SG_GROUP_NAME) || failed=1; \
		check check-grade900-config || failed=1; \
		run $(SG_TOP_NAME) || failed=1; \
		run $(SP_GROUP_NAME) || failed=1; \
		check check-spare-configs || failed=1; \
		run $(SP_TOP_NAME) || failed=1; \
		run $(SP_ECO_NAME) || failed=1; \
		stamp "second lane ended, status $$failed"; \
		return $$failed; \
	}; \
	scripts() { \
		failed=0; \
		for checks in $(SIGNOFF_OWN_SCRIPTS); do \
			$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory OWN_DEFERRED=ir-split $$checks || failed=1; \
			stamp "$$checks ended"; \
		done; \
		stamp "own scripts lane ended, status $$failed"; \
		return $$failed; \
	}; \
	status=0; \
	releases > $(BUILD)/signoff_releases.log 2>&1 & first=$$!; \
	grade > $(BUILD)/signoff_grade.log 2>&1 & second=$$!; \
	scripts > $(BUILD)/signoff_own_scripts.log 2>&1 & third=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	wait $$third || status=1; \
	cat $(BUILD)/signoff_releases.log $(BUILD)/signoff_grade.log $(BUILD)/signoff_own_scripts.log; \
	$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory ir-split-all || status=1; \
	echo "make signoff: status $$status after $$(( ($$(date +%s) - start) / 60 )) min"; \
	exit $$status

# The drop split of every release, from the sign-off reports
ir-split-all:
	@failed=""; \
	for vars in "" "$(LP_CHECK_VARIABLES)" "$(SG_CHECK_VARIABLES)" "$(SP_CHECK_VARIABLES)" "$(SP_ECO_CHECK_VARIABLES)" \
		"$(DV_CHECK_VARIABLES)"; do \
		$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $$vars ir-split || failed="$$failed [$$vars]"; \
	done; \
	echo "drop split failed:$${failed:- none}"; \
	[ -z "$$failed" ]

own-checks:
	@failed=""; \
	for check in $(filter-out $(OWN_DEFERRED),$(OWN_CHECKS)); do \
		echo "== $$check"; \
		$(MAKE) -f $(ROOT_MAKEFILE) --no-print-directory $(addprefix -o ,$(EXISTING)) $$check \
			|| failed="$$failed $$check"; \
	done; \
	echo "own checks failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Scan shift through every chain of each level's netlist

scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	$(PIN) python3 scripts/scan_shift.py --top $(GROUP) --netlist $(GROUP_FINAL).v $(CELL_LIBERTY) $(MACRO_MODELS) \
		--work $(CHECKS_DIR)/scan_shift/$(GROUP) | tee $(CHECKS_DIR)/scan_shift/$(GROUP).log
	$(PIN) python3 scripts/scan_shift.py --top $(TOP_LEVEL) --netlist $(TOP_CHECK).v --netlist $(GROUP_FINAL).v \
		$(CELL_LIBERTY) $(MACRO_MODELS) --work $(CHECKS_DIR)/scan_shift/$(TOP_LEVEL) | tee $(CHECKS_DIR)/scan_shift/$(TOP_LEVEL).log

# Four-state reset of the top-level RTL
XCHECK_SOURCE ?= .

reset-xcheck:
	@mkdir -p $(CHECKS_DIR)/reset_xcheck
	python3 scripts/reset_xcheck.py --design designs/$(TOP_SHIP).json --bench $(XCHECK_SOURCE)/tests/reset_xcheck/reset_xcheck_tb.sv \
		--model sim/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS) \
		--work $(CHECKS_DIR)/reset_xcheck | tee $(CHECKS_DIR)/reset_xcheck/reset_xcheck.log
scan-shift reset-xcheck: SHELL := /bin/bash -o pipefail
scan-shift reset-xcheck: export SIMULATE := $(SIMULATE)

# Flat timing across the hierarchy, each mode at each corner in a session
# of its own

FLAT_MODES := func shift
SDC_DIR ?= constraints
FLAT_CORNERS := SS FF TT

# A placed top gets its wires estimated first, as its SPEF.
ifeq ($(TOP_CHECK_TREE),none)
define estimate_top_wires
	env PLATFORM_DIR=$(PLATFORM_DIR) PLACED=$(TOP_CHECK).odb LIBRARIES=$(TOP_FLOW)/libraries.tcl \
		PARTITION_LIB=$(PARTITION_LIB) TOP_SPEF=$(TOP_CHECK_SPEF) \
		$(ROUTER) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/estimate.log 2>&1 \
		|| { tail -20 $(CHECKS_DIR)/flat/estimate.log; exit 1; }
endef
endif

flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat
	$(estimate_top_wires)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner MODE=$$mode TOP=$(TOP_LEVEL) PARTITION=$(GROUP) \
			TOP_NETLIST=$(TOP_CHECK).v TOP_SPEF=$(TOP_CHECK_SPEF) TOP_TREE=$(TOP_CHECK_TREE) \
			PARTITION_NETLIST=$(GROUP_FINAL).v PARTITION_SPEF=$(GROUP_FINAL).spef \
			SDC=$(SDC_DIR)/$(TOP_LEVEL).$$mode.sdc REPORT=$(CHECKS_DIR)/flat/$${mode}_$$corner.rpt \
			$(TIMER) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
		grep "^flat_timing:" $(CHECKS_DIR)/flat/$${mode}_$$corner.log \
			|| { echo "flat_timing: $$mode $$corner did not finish"; tail -5 $(CHECKS_DIR)/flat/$${mode}_$$corner.log; }; \
	done; done; exit $$status

# SLVT share of each level and of the whole design

slvt-share:
	python3 scripts/slvt_share.py --lef '$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
		--def $(TOP_CHECK).def --def $(GROUP_FINAL).def

# Static drop of the levels against their shares

GROUP_SIGNOFF ?= $(GROUP)

ir-split:
	python3 scripts/ir_split.py --partition $(BUILD)/signoff/$(GROUP_SIGNOFF)/report.json \
		--top $(BUILD)/signoff/$(TOP_SHIP)/report.json

# Each own check passes a good input and fails a faulty one

test-own-checks:
	@failed=""; \
	for test in $(OWN_TESTS); do \
		echo "== $$test"; \
		env PLATFORM_DIR=$(PLATFORM_DIR) SIMULATE='$(SIMULATE)' TIMER='$(TIMER)' PNR='$(ROUTER)' \
			$(PIN) bash tests/scripts/test_$$test.sh || failed="$$failed $$test"; \
	done; \
	echo "own check tests failed:$${failed:- none}"; \
	[ -z "$$failed" ]
