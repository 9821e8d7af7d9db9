include flow/common.mk
include tools/tools.mk

ENGINE := tdec_engine
ENGINE_DIR := build/$(ENGINE)
ENGINE_FLOW := flow/engine
# Packages go first, because every file is read as one compilation unit.
ENGINE_SOURCES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
ENGINE_RTL ?= $(filter %_pkg.sv,$(ENGINE_SOURCES)) $(filter-out %_pkg.sv,$(ENGINE_SOURCES))
ENGINE_MACROS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
ENGINE_FUNC_SDC := flow/constraints/$(ENGINE).func.sdc
ENGINE_SHIFT_SDC := flow/constraints/$(ENGINE).shift.sdc

ENGINE_LIBS_slow := $(CELL_LIB_slow) $(call macro_libs,$(ENGINE_MACROS),slow)
ENGINE_LIBS_typ := $(CELL_LIB_typ) $(call macro_libs,$(ENGINE_MACROS),typ)
ENGINE_LIBS_fast := $(CELL_LIB_fast) $(call macro_libs,$(ENGINE_MACROS),fast)
ENGINE_LEFS := $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(ENGINE_MACROS))
ENGINE_KIT := $(ENGINE_LEFS) $(ENGINE_LIBS_slow) $(ENGINE_LIBS_typ) $(ENGINE_LIBS_fast) $(RC_SETTINGS)

ENGINE_ENV = env STAGE_DIR=$(ENGINE_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  MACRO_LEFS='$(call macro_lefs,$(ENGINE_MACROS))' LIBS_slow='$(ENGINE_LIBS_slow)' \
  LIBS_typ='$(ENGINE_LIBS_typ)' LIBS_fast='$(ENGINE_LIBS_fast)' FLOW_SDC=$(ENGINE_FUNC_SDC) \
  RC_SETTINGS=$(RC_SETTINGS)
ENGINE_TCL_COMMON := $(ENGINE_FLOW)/config.tcl $(ENGINE_FLOW)/load.tcl $(ENGINE_FUNC_SDC) $(ENGINE_KIT)

# STAGES
$(ENGINE_DIR)/1_synth.stamp: FORCE
	$(call run_stage,$@,$(ENGINE_RTL) $(ENGINE_FUNC_SDC) $(SYNTHESIS_INPUTS) $(ENGINE_LIBS_slow) $(ENGINE_LEFS),\
	  $(ENGINE_DIR)/synth/$(ENGINE).v,\
	  $(call synthesize,$(ENGINE),$(ENGINE_RTL),$(ENGINE_FUNC_SDC),$(ENGINE_DIR)/synth,,$(ENGINE_LIBS_slow),$(ENGINE_LEFS)))

$(ENGINE_DIR)/2_floorplan.stamp: $(ENGINE_DIR)/1_synth.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/floorplan.tcl $(ENGINE_TCL_COMMON),$(ENGINE_DIR)/2_floorplan.odb,\
	  $(ENGINE_ENV) $(LAYOUT) $(ENGINE_FLOW)/floorplan.tcl)

$(ENGINE_DIR)/3_scan.stamp: $(ENGINE_DIR)/2_floorplan.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/scan_replace.tcl $(ENGINE_TCL_COMMON),$(ENGINE_DIR)/3_scan.odb,\
	  $(ENGINE_ENV) $(LAYOUT) $(ENGINE_FLOW)/scan_replace.tcl)

$(ENGINE_DIR)/4_grid.stamp: $(ENGINE_DIR)/3_scan.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/grid.tcl $(ENGINE_TCL_COMMON),$(ENGINE_DIR)/4_grid.odb,\
	  $(ENGINE_ENV) $(LAYOUT) $(ENGINE_FLOW)/grid.tcl)

$(ENGINE_DIR)/5_global.stamp: $(ENGINE_DIR)/4_grid.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/global_place.tcl $(ENGINE_TCL_COMMON),$(ENGINE_DIR)/5_global.odb,\
	  $(ENGINE_ENV) $(LAYOUT) $(ENGINE_FLOW)/global_place.tcl)

$(ENGINE_DIR)/6_stitch.stamp: $(ENGINE_DIR)/5_global.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/scan_stitch.tcl $(ENGINE_TCL_COMMON),$(ENGINE_DIR)/6_stitch.odb,\
	  $(ENGINE_ENV) $(LAYOUT) $(ENGINE_FLOW)/scan_stitch.tcl)

$(ENGINE_DIR)/7_placed.stamp: $(ENGINE_DIR)/6_stitch.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/detail_place.tcl $(ENGINE_FLOW)/timing_report.tcl $(ENGINE_TCL_COMMON),\
	  $(ENGINE_DIR)/7_placed.odb $(ENGINE_DIR)/7_placed.def $(ENGINE_DIR)/7_placed.v,\
	  $(ENGINE_ENV) $(LAYOUT) $(ENGINE_FLOW)/detail_place.tcl)

$(ENGINE_DIR)/views/lef.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/views.tcl $(ENGINE_TCL_COMMON),$(ENGINE_DIR)/views/$(ENGINE).lef,\
	  $(ENGINE_ENV) VIEW=lef $(LAYOUT) $(ENGINE_FLOW)/views.tcl)

$(ENGINE_DIR)/views/%.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/views.tcl $(ENGINE_TCL_COMMON),$(ENGINE_DIR)/views/$(ENGINE)_$(CORNER_NAME_$*).lib,\
	  $(ENGINE_ENV) VIEW=$* CORNER_NAME=$(CORNER_NAME_$*) $(LAYOUT) $(ENGINE_FLOW)/views.tcl)

ENGINE_VIEWS := $(ENGINE_DIR)/views/lef.stamp $(foreach corner,$(CORNERS),$(ENGINE_DIR)/views/$(corner).stamp)

# CI CHECKS
# Constraints, macros and supply of the placed engine, in both modes.
ENGINE_CHECK_ENV = $(ENGINE_ENV) CHECK_STAGE=7_placed SDC_func=$(ENGINE_FUNC_SDC) SDC_shift=$(ENGINE_SHIFT_SDC)

$(ENGINE_DIR)/checks/%.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/ci_checks.tcl $(ENGINE_SHIFT_SDC) $(ENGINE_TCL_COMMON),,\
	  $(ENGINE_CHECK_ENV) MODE=$* $(LAYOUT) $(ENGINE_FLOW)/ci_checks.tcl)

# EQUIVALENCE
# The placed netlist against the RTL, with scan shift held off and the scan
# outputs left out of both. The checker wants a real path with its inputs one
# folder down.
ENGINE_EQ_DIR = $(abspath $(or $(realpath build),build))/$(ENGINE)/equivalence
ENGINE_EQ_LIBS := $(subst $(space),$(comma) ,$(foreach lib,$(ENGINE_LIBS_slow),'$(lib)'))

$(ENGINE_DIR)/equivalence.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_RTL) $(ENGINE_FLOW)/remove_outputs.tcl $(EQUIVALENCE_INPUTS) $(ENGINE_LIBS_slow),,\
	  rm -rf $(ENGINE_EQ_DIR) && mkdir -p $(ENGINE_EQ_DIR)/inputs && \
	  $(call equivalence_reference,$(ENGINE),$(ENGINE_RTL),$(ENGINE_LIBS_slow),$(ENGINE_EQ_DIR)/inputs/reference.v,scan_out) && \
	  tclsh $(ENGINE_FLOW)/remove_outputs.tcl $(ENGINE_DIR)/7_placed.v $(ENGINE_EQ_DIR)/inputs/netlist.v scan_out && \
	  cp -r $(ENGINE_DIR)/synth/stages $(ENGINE_EQ_DIR)/inputs/stages && \
	  $(call equivalence_job,$(ENGINE),$(ENGINE_EQ_LIBS),scan_en: 0,900) > $(ENGINE_EQ_DIR)/job.yaml && \
	  $(call equivalence,$(ENGINE_EQ_DIR)))

# FLOORPLAN AND SCAN TARGETS
# The check must pass on the placed engine and fail on a copy with the LLR
# memory turned.
ENGINE_FLOORPLAN_CHECK = $(ENGINE_ENV) $(LAYOUT) flow/checks/floorplan_check.tcl

$(ENGINE_DIR)/checks/floorplan.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< flow/checks/floorplan_check.tcl $(ENGINE_FLOW)/config.tcl,,\
	  CHECK_DEF=$(ENGINE_DIR)/7_placed.def $(ENGINE_FLOORPLAN_CHECK))

$(ENGINE_DIR)/checks/floorplan_bad.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< flow/checks/floorplan_check.tcl flow/checks/turn_memory.tcl $(ENGINE_FLOW)/config.tcl,,\
	  tclsh flow/checks/turn_memory.tcl $(ENGINE_DIR)/7_placed.def $(ENGINE_DIR)/checks/turned.def u_llr_ram.u_macro && \
	  ! CHECK_DEF=$(ENGINE_DIR)/checks/turned.def $(ENGINE_FLOORPLAN_CHECK) > $(ENGINE_DIR)/checks/turned.log 2>&1 && \
	  grep 'FAIL: u_llr_ram.u_macro is placed R90' $(ENGINE_DIR)/checks/turned.log)

# TARGETS
# Run from the repository root, with make -f flow/engine/engine.mk or through
# an include.
.PHONY: engine-synth engine-floorplan engine-scan engine-grid engine-global engine-stitch engine-place engine-views
.PHONY: engine-checks engine-equivalence engine-floorplan-check engine-ci
engine-synth: $(ENGINE_DIR)/1_synth.stamp
engine-floorplan: $(ENGINE_DIR)/2_floorplan.stamp
engine-scan: $(ENGINE_DIR)/3_scan.stamp
engine-grid: $(ENGINE_DIR)/4_grid.stamp
engine-global: $(ENGINE_DIR)/5_global.stamp
engine-stitch: $(ENGINE_DIR)/6_stitch.stamp
engine-place: $(ENGINE_DIR)/7_placed.stamp
engine-views: $(ENGINE_VIEWS)
engine-checks: $(ENGINE_DIR)/checks/func.stamp $(ENGINE_DIR)/checks/shift.stamp
engine-equivalence: $(ENGINE_DIR)/equivalence.stamp
engine-floorplan-check: $(ENGINE_DIR)/checks/floorplan.stamp $(ENGINE_DIR)/checks/floorplan_bad.stamp

# Placement with its checks, the floorplan and scan targets, then equivalence.
engine-ci: engine-checks engine-floorplan-check engine-equivalence
