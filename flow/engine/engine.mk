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
ENGINE_TCL_COMMON := $(ENGINE_FLOW)/config.tcl $(ENGINE_FLOW)/load.tcl flow/scripts/stage.tcl $(ENGINE_FUNC_SDC) $(ENGINE_KIT)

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

# Spare-cell islands join after stitching, outside the chains, and are fixed in place.
$(ENGINE_DIR)/6_1_spares.stamp: $(ENGINE_DIR)/6_stitch.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/spares.tcl flow/scripts/spares.tcl $(ENGINE_TCL_COMMON),$(ENGINE_DIR)/6_1_spares.odb,\
	  $(ENGINE_ENV) $(LAYOUT) $(ENGINE_FLOW)/spares.tcl)

$(ENGINE_DIR)/7_placed.stamp: $(ENGINE_DIR)/6_1_spares.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/detail_place.tcl $(ENGINE_FLOW)/timing_report.tcl $(ENGINE_TCL_COMMON),\
	  $(ENGINE_DIR)/7_placed.odb $(ENGINE_DIR)/7_placed.def $(ENGINE_DIR)/7_placed.v,\
	  $(ENGINE_ENV) $(LAYOUT) $(ENGINE_FLOW)/detail_place.tcl)

# Stages from the tree on read the slow and fast views together, and take the
# router's own options from LAYOUT_HOOKS, which the tool layer may set.
LAYOUT_HOOKS ?= $(wildcard $(TOOLS_DIR)/layout_hooks.tcl)
ENGINE_ROUTE_ENV = $(ENGINE_ENV) LAYOUT_HOOKS='$(LAYOUT_HOOKS)'
ENGINE_ROUTE_COMMON := $(ENGINE_FLOW)/stage_report.tcl $(ENGINE_TCL_COMMON) $(LAYOUT_HOOKS)

$(ENGINE_DIR)/8_cts.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/clock_tree.tcl $(ENGINE_ROUTE_COMMON),$(ENGINE_DIR)/8_cts.odb,\
	  $(ENGINE_ROUTE_ENV) $(LAYOUT) $(ENGINE_FLOW)/clock_tree.tcl)

$(ENGINE_DIR)/9_groute.stamp: $(ENGINE_DIR)/8_cts.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/global_route.tcl $(ENGINE_ROUTE_COMMON),$(ENGINE_DIR)/9_groute.odb,\
	  $(ENGINE_ROUTE_ENV) $(LAYOUT) $(ENGINE_FLOW)/global_route.tcl)

$(ENGINE_DIR)/10_route.stamp: $(ENGINE_DIR)/9_groute.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/detail_route.tcl $(ENGINE_ROUTE_COMMON),$(ENGINE_DIR)/10_route.odb,\
	  $(ENGINE_ROUTE_ENV) $(LAYOUT) $(ENGINE_FLOW)/detail_route.tcl)

# The final stage writes the database and the DEF before extraction, which
# drops the router's patches.
ENGINE_FINAL := $(ENGINE_DIR)/11_final.odb $(ENGINE_DIR)/11_final.def $(ENGINE_DIR)/11_final.v $(ENGINE_DIR)/11_final.spef \
  $(call corner_spefs,$(ENGINE_DIR)/11_final)

$(ENGINE_DIR)/11_final.stamp: $(ENGINE_DIR)/10_route.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/finish.tcl $(ENGINE_ROUTE_COMMON) $(EXTRACTION_RULES),$(ENGINE_FINAL),\
	  $(ENGINE_ROUTE_ENV) EXTRACTION_RULES=$(EXTRACTION_RULES) $(LAYOUT) $(ENGINE_FLOW)/finish.tcl)

# GDS
ENGINE_FILL_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
# The engine draws no TopMetal2, and the density deck asks 25% of it. Its TopMetal2 fill lies in
# two rows of 10 um squares between each pair of the top's straps, which are 10 um wide with their
# centres at 10 um modulo 50 um in every engine, the mirrored north ones too (the top's strap
# width, pitch and offset). The rows keep 8 um from the straps, and the top's fill stage fails if a
# row no longer lies clear of them.
ENGINE_STRAP_BANDS := 50 10 28 42

$(eval $(call gds_stages,$(ENGINE_DIR),$(ENGINE),$(ENGINE_DIR)/11_final.def,$(ENGINE_LEFS),$(ENGINE_MACROS),,\
  FILL_LAYERS='$(ENGINE_FILL_LAYERS)' FILL_STRAP_LAYER=TopMetal2 FILL_STRAPS='$(ENGINE_STRAP_BANDS)'))

# VIEWS
# The top reads the engine's LEF and one Liberty view per corner from views/,
# and, from the routed engine, its clock arrivals at each corner.
# They come from the newest stage that was built: the routed engine once its
# final stage has run, else the placed one, as in CI's steps before routing.
ENGINE_VIEW_STAGE ?= $(if $(wildcard $(ENGINE_DIR)/11_final.stamp),11_final,7_placed)
ENGINE_VIEW_ENV = $(ENGINE_ENV) VIEW_STAGE=$(ENGINE_VIEW_STAGE) \
  $(if $(filter 11_final,$(ENGINE_VIEW_STAGE)),VIEW_SPEF_STEM=$(ENGINE_DIR)/11_final)

$(ENGINE_DIR)/views/lef.stamp: $(ENGINE_DIR)/$(ENGINE_VIEW_STAGE).stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/views.tcl $(ENGINE_TCL_COMMON),$(ENGINE_DIR)/views/$(ENGINE).lef,\
	  $(ENGINE_VIEW_ENV) VIEW=lef $(LAYOUT) $(ENGINE_FLOW)/views.tcl)

$(ENGINE_DIR)/views/%.stamp: $(ENGINE_DIR)/$(ENGINE_VIEW_STAGE).stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/views.tcl $(ENGINE_FLOW)/stage_report.tcl $(ENGINE_TCL_COMMON),\
	  $(ENGINE_DIR)/views/$(ENGINE)_$(CORNER_NAME_$*).lib $(if $(filter 11_final,$(ENGINE_VIEW_STAGE)),$(ENGINE_DIR)/views/$(ENGINE)_$(CORNER_NAME_$*)_clock.txt),\
	  $(ENGINE_VIEW_ENV) VIEW=$* CORNER_NAME=$(CORNER_NAME_$*) $(LAYOUT) $(ENGINE_FLOW)/views.tcl)

ENGINE_VIEWS := $(ENGINE_DIR)/views/lef.stamp $(foreach corner,$(CORNERS),$(ENGINE_DIR)/views/$(corner).stamp)

# PICTURE
engine-picture-final: $(ENGINE_DIR)/11_final.stamp
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=2.5 PICTURE_LEFS='$(ENGINE_LEFS)' PICTURE_DEF=$(ENGINE_DIR)/11_final.def \
	  PICTURE_PNG=$(abspath $(ENGINE_DIR))/tdec_engine_routed.png openroad -threads $(THREADS) -no_splash flow/scripts/picture.tcl

# The unfilled GDS in the kit's colours, with every spare island framed in white.
engine-picture-gds: $(ENGINE_DIR)/12_gds.stamp
	QT_QPA_PLATFORM=offscreen PICTURE_GDS=$(ENGINE_DIR)/$(ENGINE)_unfilled.gds PICTURE_TOP=$(ENGINE) \
	  PICTURE_LYP=$(KLAYOUT_TECH)/sg13g2.lyp PICTURE_SPARE_DEF=$(ENGINE_DIR)/11_final.def PICTURE_WIDTH=900 \
	  PICTURE_PNG=$(abspath $(ENGINE_DIR))/$(ENGINE)_spares.png klayout -b -r flow/scripts/picture_gds.py

# CI CHECKS
# Constraints, macros and supply of the placed engine, in both modes.
ENGINE_CHECK_ENV = $(ENGINE_ENV) CHECK_STAGE=7_placed SDC_func=$(ENGINE_FUNC_SDC) SDC_shift=$(ENGINE_SHIFT_SDC)

$(ENGINE_DIR)/checks/%.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/ci_checks.tcl $(ENGINE_SHIFT_SDC) $(ENGINE_TCL_COMMON),,\
	  $(ENGINE_CHECK_ENV) MODE=$* $(LAYOUT) $(ENGINE_FLOW)/ci_checks.tcl)

# EQUIVALENCE
# The placed and the final netlist against the RTL, with scan shift held off
# and the scan outputs left out of both. The checker wants a real path with its
# inputs one folder down.
ENGINE_EQ_ROOT = $(abspath $(or $(realpath build),build))/$(ENGINE)
ENGINE_EQ_DIR = $(ENGINE_EQ_ROOT)/equivalence
ENGINE_EQ_LIBS := $(subst $(space),$(comma) ,$(foreach lib,$(ENGINE_LIBS_slow),'$(lib)'))
ENGINE_EQ_INPUTS := $(ENGINE_RTL) $(ENGINE_FLOW)/remove_outputs.tcl $(EQUIVALENCE_INPUTS) $(ENGINE_LIBS_slow)

# $(call engine_equivalence,NETLIST,DIR)
engine_equivalence = rm -rf $(2) && mkdir -p $(2)/inputs && \
  $(call equivalence_reference,$(ENGINE),$(ENGINE_RTL),$(ENGINE_LIBS_slow),$(2)/inputs/reference.v,scan_out) && \
  tclsh $(ENGINE_FLOW)/remove_outputs.tcl $(1) $(2)/inputs/netlist.v scan_out && \
  cp -r $(ENGINE_DIR)/synth/stages $(2)/inputs/stages && \
  $(call equivalence_job,$(ENGINE),$(ENGINE_EQ_LIBS),scan_en: 0,900) > $(2)/job.yaml && \
  $(call equivalence,$(2))

$(ENGINE_DIR)/equivalence.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_EQ_INPUTS),,$(call engine_equivalence,$(ENGINE_DIR)/7_placed.v,$(ENGINE_EQ_DIR)))

$(ENGINE_DIR)/equivalence_final.stamp: $(ENGINE_DIR)/11_final.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_EQ_INPUTS),,$(call engine_equivalence,$(ENGINE_DIR)/11_final.v,$(ENGINE_EQ_ROOT)/equivalence_final))

# FLOORPLAN, SCAN AND SPARE TARGETS
# The check must pass on the placed engine, and fail on a copy with the LLR
# memory turned and on one with a spare cell moved.
ENGINE_SPARE_LIST := $(ENGINE_DIR)/reports/6_1_spares.txt
ENGINE_FLOORPLAN_CHECK = $(ENGINE_ENV) CHECK_SPARES=$(ENGINE_SPARE_LIST) $(LAYOUT) flow/checks/floorplan_check.tcl
ENGINE_FLOORPLAN_INPUTS := flow/checks/floorplan_check.tcl flow/checks/floorplan_design.tcl flow/checks/spare_check.tcl \
  $(ENGINE_FLOW)/config.tcl

$(ENGINE_DIR)/checks/floorplan.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOORPLAN_INPUTS),,\
	  CHECK_DEF=$(ENGINE_DIR)/7_placed.def $(ENGINE_FLOORPLAN_CHECK))

$(ENGINE_DIR)/checks/floorplan_bad.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOORPLAN_INPUTS) flow/checks/turn_memory.tcl,,\
	  tclsh flow/checks/turn_memory.tcl $(ENGINE_DIR)/7_placed.def $(ENGINE_DIR)/checks/turned.def u_llr_ram.u_macro && \
	  ! CHECK_DEF=$(ENGINE_DIR)/checks/turned.def $(ENGINE_FLOORPLAN_CHECK) > $(ENGINE_DIR)/checks/turned.log 2>&1 && \
	  grep 'FAIL: u_llr_ram.u_macro is placed R90' $(ENGINE_DIR)/checks/turned.log)

$(ENGINE_DIR)/checks/floorplan_bad_spare.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOORPLAN_INPUTS) tests/break_def.py,,\
	  python3 tests/break_def.py $(ENGINE_DIR)/7_placed.def $(ENGINE_DIR)/checks/spare_moved.def --move spare05_inv_0 0.48 0 && \
	  ! CHECK_DEF=$(ENGINE_DIR)/checks/spare_moved.def $(ENGINE_FLOORPLAN_CHECK) > $(ENGINE_DIR)/checks/spare_moved.log 2>&1 && \
	  grep 'FAIL: spares: spare spare05_inv_0 is at' $(ENGINE_DIR)/checks/spare_moved.log)

# A clock gate with a port in its enable, and one whose gated clock reaches the memories.
ENGINE_BAD_GATE := u_start_metrics.g_bank\[0\].u_gate.u_cell

$(ENGINE_DIR)/checks/floorplan_bad_gate.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOORPLAN_INPUTS) tests/break_def.py,,\
	  python3 tests/break_def.py $(ENGINE_DIR)/7_placed.def $(ENGINE_DIR)/checks/gate_port.def --reconnect '$(ENGINE_BAD_GATE)' GATE in_valid && \
	  ! CHECK_DEF=$(ENGINE_DIR)/checks/gate_port.def $(ENGINE_FLOORPLAN_CHECK) > $(ENGINE_DIR)/checks/gate_port.log 2>&1 && \
	  grep 'FAIL: clock gate .* has the port in_valid in its enable' $(ENGINE_DIR)/checks/gate_port.log && \
	  python3 tests/break_def.py $(ENGINE_DIR)/7_placed.def $(ENGINE_DIR)/checks/gate_memory.def --reconnect '$(ENGINE_BAD_GATE)' GCLK clk && \
	  ! CHECK_DEF=$(ENGINE_DIR)/checks/gate_memory.def $(ENGINE_FLOORPLAN_CHECK) > $(ENGINE_DIR)/checks/gate_memory.log 2>&1 && \
	  grep 'FAIL: memory u_llr_ram.u_macro is clocked below the clock gate' $(ENGINE_DIR)/checks/gate_memory.log)

# A plain register among the scan flops.
$(ENGINE_DIR)/checks/floorplan_bad_register.stamp: $(ENGINE_DIR)/7_placed.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOORPLAN_INPUTS) tests/break_def.py,,\
	  python3 tests/break_def.py $(ENGINE_DIR)/7_placed.def $(ENGINE_DIR)/checks/plain_register.def --add-cells 1 sg13g2_dfrbpq_1 plain_register && \
	  ! CHECK_DEF=$(ENGINE_DIR)/checks/plain_register.def $(ENGINE_FLOORPLAN_CHECK) > $(ENGINE_DIR)/checks/plain_register.log 2>&1 && \
	  grep 'FAIL: plain_register0 .* is a register without scan' $(ENGINE_DIR)/checks/plain_register.log)

# TARGETS
# Run from the repository root, with make -f flow/engine/engine.mk or through
# an include.
.PHONY: engine-synth engine-floorplan engine-scan engine-grid engine-global engine-stitch engine-spares engine-place engine-views
.PHONY: engine-checks engine-equivalence engine-equivalence-final engine-floorplan-check engine-ci
.PHONY: engine-cts engine-groute engine-route engine-final engine-unfilled engine-gds engine-views-placed engine-views-final engine-picture-final
.PHONY: engine-picture-gds
engine-synth: $(ENGINE_DIR)/1_synth.stamp
engine-floorplan: $(ENGINE_DIR)/2_floorplan.stamp
engine-scan: $(ENGINE_DIR)/3_scan.stamp
engine-grid: $(ENGINE_DIR)/4_grid.stamp
engine-global: $(ENGINE_DIR)/5_global.stamp
engine-stitch: $(ENGINE_DIR)/6_stitch.stamp
engine-spares: $(ENGINE_DIR)/6_1_spares.stamp
engine-place: $(ENGINE_DIR)/7_placed.stamp
engine-cts: $(ENGINE_DIR)/8_cts.stamp
engine-groute: $(ENGINE_DIR)/9_groute.stamp
engine-route: $(ENGINE_DIR)/10_route.stamp
engine-final: $(ENGINE_DIR)/11_final.stamp
engine-unfilled: $(ENGINE_DIR)/12_gds.stamp
engine-gds: $(ENGINE_DIR)/13_fill.stamp
engine-views: $(ENGINE_VIEWS)
engine-views-placed:
	$(MAKE) --no-print-directory engine-views ENGINE_VIEW_STAGE=7_placed
engine-views-final:
	$(MAKE) --no-print-directory engine-views ENGINE_VIEW_STAGE=11_final
engine-checks: $(ENGINE_DIR)/checks/func.stamp $(ENGINE_DIR)/checks/shift.stamp
engine-equivalence: $(ENGINE_DIR)/equivalence.stamp
engine-equivalence-final: $(ENGINE_DIR)/equivalence_final.stamp
engine-floorplan-check: $(ENGINE_DIR)/checks/floorplan.stamp $(ENGINE_DIR)/checks/floorplan_bad.stamp \
  $(ENGINE_DIR)/checks/floorplan_bad_spare.stamp $(ENGINE_DIR)/checks/floorplan_bad_gate.stamp \
  $(ENGINE_DIR)/checks/floorplan_bad_register.stamp

# Placement with its checks, the floorplan and scan targets, then equivalence.
engine-ci: engine-checks engine-floorplan-check engine-equivalence
