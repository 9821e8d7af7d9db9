ifndef ENGINE_DIR
include flow/engine/engine.mk
endif
ifndef TOP_DIR
include flow/top/top.mk
endif

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_MODES := func shift
ENGINE_HANDOFF := $(HANDOFF_DIR)/$(ENGINE)
TOP_HANDOFF := $(HANDOFF_DIR)/$(TOP)
# The constraints source the sign-off command's procedures for the mean clock arrival. The hand-off
# constraints are written with them resolved, so their file counts as an input.
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# Each corner's SPEF is named by the corner and its RC, as sign-off times it.
HANDOFF_RC_slow := rcmax
HANDOFF_RC_typ := rcnom
HANDOFF_RC_fast := rcmin
handoff_spef = $(HANDOFF_DIR)/$(1)/$(1)_$(CORNER_NAME_$(2))_$(HANDOFF_RC_$(2)).spef

# $(call handoff_copy,STAMP,INPUTS,FILE,TARGET)
handoff_copy = $(call run_stage,$(1),$(2) $(3),$(4),mkdir -p $(dir $(4)) && cp $(3) $(4))

# ENGINE
# The engine's LEF and Liberty views are those that the top is built against, from its view
# stage, so they must come from the routed engine.
$(HANDOFF_WORK)/$(ENGINE)/gds.stamp: $(ENGINE_DIR)/13_fill.stamp FORCE
	$(call handoff_copy,$@,$<,$(ENGINE_DIR)/$(ENGINE).gds,$(ENGINE_HANDOFF)/$(ENGINE).gds)

$(HANDOFF_WORK)/$(ENGINE)/lef.stamp: $(ENGINE_DIR)/views/lef.stamp FORCE
	$(call handoff_copy,$@,$<,$(ENGINE_DIR)/views/$(ENGINE).lef,$(ENGINE_HANDOFF)/$(ENGINE).lef)

$(HANDOFF_WORK)/$(ENGINE)/lib_%.stamp: $(ENGINE_DIR)/views/%.stamp FORCE
	$(call handoff_copy,$@,$<,$(call engine_lib,$*),$(ENGINE_HANDOFF)/$(notdir $(call engine_lib,$*)))

$(HANDOFF_WORK)/$(ENGINE)/netlist.stamp: $(ENGINE_DIR)/11_final.stamp FORCE
	$(call handoff_copy,$@,$<,$(ENGINE_DIR)/11_final.v,$(ENGINE_HANDOFF)/$(ENGINE).v)

$(HANDOFF_WORK)/$(ENGINE)/spef_%.stamp: $(ENGINE_DIR)/11_final.stamp FORCE
	$(call handoff_copy,$@,$<,$(ENGINE_DIR)/11_final.$*.spef,$(call handoff_spef,$(ENGINE),$*))

ENGINE_HANDOFF_SDC_INPUTS := flow/handoff/write_sdc.tcl flow/scripts/stage.tcl $(SIGNOFF_SDC) $(ENGINE_LEFS) $(foreach corner,$(CORNERS),$(ENGINE_LIBS_$(corner)))

$(HANDOFF_WORK)/$(ENGINE)/sdc_%.stamp: $(ENGINE_DIR)/11_final.stamp FORCE
	$(call run_stage,$@,$< flow/constraints/$(ENGINE).$*.sdc $(ENGINE_HANDOFF_SDC_INPUTS),$(ENGINE_HANDOFF)/$(ENGINE).$*.sdc,\
	  mkdir -p $(ENGINE_HANDOFF) && $(ENGINE_ENV) MODE_SDC=flow/constraints/$(ENGINE).$*.sdc \
	  HANDOFF_SDC=$(ENGINE_HANDOFF)/$(ENGINE).$*.sdc $(LAYOUT) flow/handoff/write_sdc.tcl)

# TOP
# The top's GDS is assembled with the engine's, which must be streamed first.
$(HANDOFF_WORK)/$(TOP)/gds.stamp: $(ENGINE_DIR)/13_fill.stamp $(TOP_DIR)/13_fill.stamp FORCE
	$(call handoff_copy,$@,$(TOP_DIR)/13_fill.stamp,$(TOP_DIR)/$(TOP).gds,$(TOP_HANDOFF)/$(TOP).gds)

TOP_VIEW_ENV = $(TOP_ENV) VIEW_DIR=$(TOP_HANDOFF) VIEW_WORK=$(HANDOFF_WORK)/$(TOP)

$(HANDOFF_WORK)/$(TOP)/lef.stamp: $(TOP_DIR)/11_final.stamp FORCE
	$(call run_stage,$@,$< flow/handoff/top_views.tcl $(TOP_TCL_COMMON),$(TOP_HANDOFF)/$(TOP).lef,\
	  $(TOP_VIEW_ENV) VIEW=lef $(LAYOUT) flow/handoff/top_views.tcl)

$(HANDOFF_WORK)/$(TOP)/lib_%.stamp: $(TOP_DIR)/11_final.stamp FORCE
	$(call run_stage,$@,$< flow/handoff/top_views.tcl $(TOP_TCL_COMMON) $(SIGNOFF_SDC) $(TOP_LIBS_$*),\
	  $(TOP_HANDOFF)/$(TOP)_$(CORNER_NAME_$*).lib $(HANDOFF_WORK)/$(TOP)/$(TOP).$*.sdc,\
	  $(TOP_VIEW_ENV) VIEW=$* CORNER_NAME=$(CORNER_NAME_$*) $(LAYOUT) flow/handoff/top_views.tcl)

# One file holds the top and the engine it places four times.
$(HANDOFF_WORK)/$(TOP)/netlist.stamp: $(ENGINE_DIR)/11_final.stamp $(TOP_DIR)/11_final.stamp FORCE
	$(call run_stage,$@,$(TOP_DIR)/11_final.stamp $(TOP_DIR)/$(TOP)_final.v $(ENGINE_DIR)/11_final.v,$(TOP_HANDOFF)/$(TOP).v,\
	  mkdir -p $(TOP_HANDOFF) && cat $(TOP_DIR)/$(TOP)_final.v $(ENGINE_DIR)/11_final.v > $(TOP_HANDOFF)/$(TOP).v)

$(HANDOFF_WORK)/$(TOP)/spef_%.stamp: $(TOP_DIR)/11_final.stamp FORCE
	$(call handoff_copy,$@,$<,$(TOP_DIR)/11_final.$*.spef,$(call handoff_spef,$(TOP),$*))

TOP_HANDOFF_SDC_INPUTS := flow/handoff/write_sdc.tcl flow/scripts/stage.tcl $(SIGNOFF_SDC) $(TOP_LEFS) $(foreach corner,$(CORNERS),$(TOP_LIBS_$(corner)))

$(HANDOFF_WORK)/$(TOP)/sdc_%.stamp: $(TOP_DIR)/11_final.stamp FORCE
	$(call run_stage,$@,$< flow/constraints/$(TOP).$*.sdc $(TOP_HANDOFF_SDC_INPUTS),$(TOP_HANDOFF)/$(TOP).$*.sdc,\
	  mkdir -p $(TOP_HANDOFF) && $(TOP_ENV) MODE_SDC=flow/constraints/$(TOP).$*.sdc \
	  HANDOFF_SDC=$(TOP_HANDOFF)/$(TOP).$*.sdc $(LAYOUT) flow/handoff/write_sdc.tcl)

HANDOFF_VIEWS := $(foreach level,$(ENGINE) $(TOP),\
  $(foreach view,gds lef netlist $(addprefix spef_,$(CORNERS)) $(addprefix lib_,$(CORNERS)) $(addprefix sdc_,$(HANDOFF_MODES)),\
  $(HANDOFF_WORK)/$(level)/$(view).stamp))

# CONSTRAINTS CHECK
# Each written SDC must hold only constraint commands with literal values, and must read without
# a message in a fresh session from the hand-off netlist alone, with none of the sign-off command's
# procedures loaded.
HANDOFF_CHECK_LIBS := $(CELL_LIB_slow) $(call macro_libs,$(sort $(ENGINE_MACROS) $(TOP_MACROS)),slow)
handoff_sdc_check = CHECK_SDC=$(1) CHECK_NETLIST=$(2) CHECK_TOP=$(3) CHECK_LIBS='$(HANDOFF_CHECK_LIBS)' \
  timeout $(CHECK_SECONDS) $(CHECK_LAYOUT) flow/handoff/sdc_check.tcl

.PHONY: check-handoff-sdc check-handoff-sdc-bad
check-handoff-sdc: $(filter %/netlist.stamp %/sdc_func.stamp %/sdc_shift.stamp,$(HANDOFF_VIEWS))
	$(call own_check,$@,status=0; \
	  $(foreach level,$(ENGINE) $(TOP),$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_sdc_check,$(HANDOFF_DIR)/$(level)/$(level).$(mode).sdc,$(HANDOFF_DIR)/$(level)/$(level).v,$(level)) || status=1;)) \
	  exit $$status)

# A copy of the top's func constraints that sources the sign-off command's procedures again.
check-handoff-sdc-bad: $(HANDOFF_WORK)/$(TOP)/netlist.stamp $(HANDOFF_WORK)/$(TOP)/sdc_func.stamp
	$(call bad_input_check,$@,mkdir -p $(CHECKS_DIR) && \
	  { echo 'source $(SIGNOFF_SDC)'; cat $(TOP_HANDOFF)/$(TOP).func.sdc; } > $(CHECKS_DIR)/handoff_sourced.sdc && \
	  $(call handoff_sdc_check,$(CHECKS_DIR)/handoff_sourced.sdc,$(TOP_HANDOFF)/$(TOP).v,$(TOP)),\
	  ^FAIL hand-off constraints handoff_sourced\.sdc: line 1 runs source)

# The engine's views must come from its final stage. In a checkout without it, the default is the
# placed stage, so these targets stop before anything is built.
ifneq ($(filter handoff-views check-handoff-sdc check-handoff-sdc-bad,$(MAKECMDGOALS)),)
ifneq ($(ENGINE_VIEW_STAGE),11_final)
$(error the hand-off needs the routed engine's views, so run make handoff or set ENGINE_VIEW_STAGE=11_final)
endif
endif

# MANIFEST
# HANDOFF_RELEASE=1 asks for a release manifest, which the manifest script writes only from a tree
# without uncommitted changes.
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.rst
HANDOFF_RELEASE ?=
HANDOFF_RELEASE_FLAG := $(if $(filter-out 0,$(HANDOFF_RELEASE)),--release)
HANDOFF_TREE_CHECK := $(if $(HANDOFF_RELEASE_FLAG),python3 flow/handoff/manifest.py --release --tree-only &&)

.PHONY: handoff handoff-views handoff-manifest
handoff-views: $(HANDOFF_VIEWS)

handoff-manifest:
	python3 flow/handoff/manifest.py --views $(HANDOFF_DIR) --levels $(ENGINE) $(TOP) \
	  $(foreach corner,$(CORNERS),--corner $(corner)=$(CORNER_NAME_$(corner)):$(HANDOFF_RC_$(corner))) --modes $(HANDOFF_MODES) \
	  $(HANDOFF_RELEASE_FLAG) --out $(HANDOFF_MANIFEST)

# Both levels are built through their final stages with the engine's routed views, as for the
# whole sign-off, then the views are written and checked, and the manifest comes last. A release
# hand-off judges the tree before it builds anything, and the manifest judges it again at the end.
handoff:
	@start=$$(date +%s); \
	$(HANDOFF_TREE_CHECK) $(MAKE) --no-print-directory handoff-views check-handoff-sdc check-handoff-sdc-bad handoff-manifest \
	  ENGINE_VIEW_STAGE=11_final && \
	echo "handoff: views and manifest in $(HANDOFF_DIR), $$(( $$(date +%s) - start )) s"
