# Release 1.1: the band saturation flags
# Included by the root Makefile after the top's stages. The patch in eco/
# goes onto a copy of the sources, which the later tops start from, and the
# copy is synthesized. The release 1.0 sources, scripts and databases stay as
# they are. The ECO stage that took the routed release 1.0 top to this
# netlist (flow/eco) is no longer built; see the README.

ECO_NAME := $(TOP_LEVEL)_eco1
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_PATCH := eco/band_saturation.patch
ECO_SOURCE := $(ECO_DIR)/source
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_ORIGINALS := $(wildcard rtl/*.sv model/*.sv tb/*.sv tests/reset_xcheck/*.sv)
# The files that the patch changes come from the copy, the others from rtl/.
ECO_CHANGED := $(shell sed -n 's|^+++ b/||p' $(ECO_PATCH))
ECO_FILES := $(foreach file,$(TOP_FILES),$(if $(filter $(file),$(ECO_CHANGED)),$(ECO_SOURCE)/$(file),$(file)))

.PHONY: eco-source eco-synth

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
