# Tool commands and the recipes that call them

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 4
CPUS ?= 0-3
PIN := taskset -c $(CPUS)

GATESYN := $(PIN) gatesyn
LAYPNR := $(PIN) laypnr -threads $(THREADS) -exit
# The layout tool under a neutral name, for the make fragments outside tools/
ROUTER := $(LAYPNR)
EQCHECK := $(PIN) eqcheck
SIGNOFF := signoff

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null; eqcheck --version 2>/dev/null)

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(if $(filter SLVT-SEQ,$(vt)-$(group)),,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
	$(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x64.lib

# Synthesis: TOP, OUT_DIR, SDC and the sources
define synthesize
	@mkdir -p $(OUT_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(TOP) $(OUT_DIR) $(SDC) $(SOURCES) > $(OUT_DIR)/synth.log 2>&1 \
		|| { tail -20 $(OUT_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|^worst|^total" $(OUT_DIR)/synth.log
endef

# One layout stage: SCRIPT, with STAGE_IN and STAGE_OUT as database paths
# without their suffix
define layout_stage
	@mkdir -p $(dir $(STAGE_OUT))
	env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DESIGN=$(TOP) NETLIST=$(NETLIST) SDC=$(SDC) \
		STAGE_IN=$(STAGE_IN) STAGE_OUT=$(STAGE_OUT) REPORTS=$(REPORTS) \
		$(LAYPNR) $(SCRIPT) > $(STAGE_OUT).log 2>&1 || { tail -20 $(STAGE_OUT).log; exit 1; }
endef

# A check script on a placed database: SCRIPT, PLACED and NETLIST
define layout_check
	env PLACED=$(PLACED) NETLIST=$(NETLIST) $(LAYPNR) $(SCRIPT)
endef

# Reference for the equivalence checker, without the ports named in
# REMOVED: TOP, SOURCES, and the target as the file
define reference
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		$(foreach port,$(REMOVED),--remove-port $(port)) -o $@ $(SOURCES) > $@.log 2>&1 \
		|| { tail -5 $@.log; exit 1; }
endef

# Equivalence of CANDIDATE with REFERENCE: TOP, CLOCKS, RESET, and where
# they apply HINTS (a folder of synthesis stages), CONSTANTS (name: value)
# and IGNORED cells. The checker refuses links in its paths and inputs in its
# own folder, so it runs in the real folder of JOB_DIR with copies of its
# inputs one level below.
define equivalence
	rm -rf $(JOB_DIR) && mkdir -p $(JOB_DIR)/in
	cp $(REFERENCE) $(JOB_DIR)/in/reference.v
	cp $(REFERENCE).boxes $(JOB_DIR)/in/reference.v.boxes
	cp $(CANDIDATE) $(JOB_DIR)/in/candidate.v
	$(if $(HINTS),cp -r $(HINTS) $(JOB_DIR)/in/hints)
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(CLOCKS)]"; \
	  echo "reset: {$(RESET): 0}"; \
	  echo "reset_cycles: 4"; \
	  $(if $(HINTS),echo "hints: [in/hints]";) \
	  $(if $(CONSTANTS),echo "constants: {$(CONSTANTS)}";) \
	  $(if $(IGNORED),echo "ignored_cells: [$(IGNORED)]";) \
	  echo "report_json: report.json"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; } > $(JOB_DIR)/job.yaml
	cd "$$(realpath $(JOB_DIR))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
		|| { grep -i -A3 "verdict\|diagnosis" eqcheck.log; exit 1; }
	@grep -o "Verdict: [A-Z]* ([^)]*)" $(JOB_DIR)/eqcheck.log
endef
comma := ,

# A copy of a laid-out netlist without its scan outputs, which the RTL ties
# low: NETLIST, and the target as the copy
define drop_scan_outputs
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/output \[(\d+):0\] scan_out;/wire [$$1:0] scan_out;/' $(NETLIST) > $@
endef

# Four-state simulation for the project's own checks. The calling script
# fills in {top} and {files}, a file list.
POPPY := $(PIN) poppy
SIMULATE := $(POPPY) sim --threads $(THREADS) --timescale 1ns/1ps --seed 1 --top {top} -f {files}
