# Abstract and timing views of channel_group for the top
# Included by the root Makefile after the partition's and the top's rules.
# The views come from GROUP_VIEW_STAGE, a database path without its suffix:
# by default the routed partition with its extracted parasitics and its clock
# tree. The placed database (build/channel_group/place/5_detail) still serves
# for a quick look at the top before the partition is routed.

GROUP_VIEWS_DIR := $(GROUP_DIR)/views
GROUP_VIEW_STAGE ?= $(GROUP_DIR)/final/final
GROUP_VIEW_CORNERS := slow fast typical
GROUP_LIBS := $(foreach corner,$(GROUP_VIEW_CORNERS),$(GROUP_VIEWS_DIR)/$(GROUP)_$(corner).lib)
GROUP_VIEW_FILES := $(GROUP_VIEWS_DIR)/$(GROUP).lef $(GROUP_LIBS)

.PHONY: views-group

$(GROUP_VIEWS_DIR)/views.sha: $(GROUP_VIEW_STAGE).odb $(wildcard $(GROUP_VIEW_STAGE).spef) $(GROUP_FLOW)/abstract.tcl $(GROUP_SDC) \
	constraints/derate.tcl constraints/transition.tcl

# One session for each view, so that each Liberty view sees its own corner alone
$(GROUP_VIEWS_DIR)/$(GROUP).lef: $(GROUP_VIEWS_DIR)/views.sha
	$(layout_stage)
$(GROUP_VIEWS_DIR)/$(GROUP).lef: export VIEW := lef

$(GROUP_LIBS): $(GROUP_VIEWS_DIR)/$(GROUP)_%.lib: $(GROUP_VIEWS_DIR)/views.sha
	$(layout_stage)
	@grep "^abstract:" $(STAGE_OUT).log
$(GROUP_LIBS): export VIEW = $*

$(GROUP_VIEW_FILES): TOP := $(GROUP)
$(GROUP_VIEW_FILES): SDC := $(GROUP_SDC)
$(GROUP_VIEW_FILES): SCRIPT := $(GROUP_FLOW)/abstract.tcl
$(GROUP_VIEW_FILES): STAGE_IN := $(GROUP_VIEW_STAGE)
$(GROUP_VIEW_FILES): STAGE_OUT = $(basename $@)
$(GROUP_VIEW_FILES): REPORTS := $(GROUP_DIR)/reports

views-group: $(GROUP_VIEW_FILES)

# The top's netlist times the partition by its slow view, so it is built
# again whenever that view changes.
$(TOP_SYNTH_DIR)/inputs.sha: $(GROUP_VIEWS_DIR)/$(GROUP)_slow.lib
