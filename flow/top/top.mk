include flow/common.mk
include tools/tools.mk

TOP := tdec
TOP_DIR := build/$(TOP)
TOP_FLOW := flow/top
# The engine's RTL is read for its ports alone, since synthesis keeps it as a
# black box. Packages go first, because every file is read as one unit.
TOP_SOURCES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_RTL ?= $(filter %_pkg.sv,$(TOP_SOURCES)) $(filter-out %_pkg.sv,$(TOP_SOURCES))
TOP_MACROS := RM_IHPSG13_1P_1024x32_c2_bm_bist
TOP_FUNC_SDC := flow/constraints/$(TOP).func.sdc
TOP_SHIFT_SDC := flow/constraints/$(TOP).shift.sdc

# The engine's abstract, a LEF and one Liberty view per corner, as the engine
# flow writes it.
ENGINE_ABSTRACT ?= build/tdec_engine/views
ENGINE_LEF := $(ENGINE_ABSTRACT)/tdec_engine.lef
engine_lib = $(ENGINE_ABSTRACT)/tdec_engine_$(CORNER_NAME_$(1)).lib

TOP_LIBS_slow := $(CELL_LIB_slow) $(call macro_libs,$(TOP_MACROS),slow) $(call engine_lib,slow)
TOP_LIBS_typ := $(CELL_LIB_typ) $(call macro_libs,$(TOP_MACROS),typ) $(call engine_lib,typ)
TOP_LIBS_fast := $(CELL_LIB_fast) $(call macro_libs,$(TOP_MACROS),fast) $(call engine_lib,fast)
TOP_MACRO_LEFS := $(call macro_lefs,$(TOP_MACROS)) $(ENGINE_LEF)
TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS)
TOP_KIT := $(TOP_LEFS) $(TOP_LIBS_slow) $(RC_SETTINGS)

TOP_ENV = env STAGE_DIR=$(TOP_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  MACRO_LEFS='$(TOP_MACRO_LEFS)' LIBS_slow='$(TOP_LIBS_slow)' \
  LIBS_typ='$(TOP_LIBS_typ)' LIBS_fast='$(TOP_LIBS_fast)' FLOW_SDC=$(TOP_FUNC_SDC) \
  SHIFT_SDC=$(TOP_SHIFT_SDC) RC_SETTINGS=$(RC_SETTINGS)
TOP_TCL_COMMON := $(TOP_FLOW)/config.tcl $(TOP_FLOW)/load.tcl flow/scripts/stage.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_KIT)

# STAGES
# Where the engine flow is included too, its views are made first.
$(TOP_DIR)/1_synth.stamp: $(ENGINE_VIEWS) FORCE
	$(call run_stage,$@,$(TOP_RTL) $(TOP_FUNC_SDC) $(TOOLS_DIR)/synth.tcl $(TOP_LIBS_slow) $(TOP_LEFS),\
	  $(TOP_DIR)/synth/$(TOP).v,\
	  $(call synthesize,$(TOP),$(TOP_RTL),$(TOP_FUNC_SDC),$(TOP_DIR)/synth,tdec_engine,$(TOP_LIBS_slow),$(TOP_LEFS)))

$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.stamp FORCE
	$(call run_stage,$@,$< $(TOP_FLOW)/floorplan.tcl $(TOP_TCL_COMMON),$(TOP_DIR)/2_floorplan.odb,\
	  $(TOP_ENV) $(LAYOUT) $(TOP_FLOW)/floorplan.tcl)

$(TOP_DIR)/3_scan.stamp: $(TOP_DIR)/2_floorplan.stamp FORCE
	$(call run_stage,$@,$< $(TOP_FLOW)/scan_replace.tcl $(TOP_TCL_COMMON),$(TOP_DIR)/3_scan.odb,\
	  $(TOP_ENV) $(LAYOUT) $(TOP_FLOW)/scan_replace.tcl)

$(TOP_DIR)/4_grid.stamp: $(TOP_DIR)/3_scan.stamp FORCE
	$(call run_stage,$@,$< $(TOP_FLOW)/grid.tcl $(TOP_TCL_COMMON),$(TOP_DIR)/4_grid.odb,\
	  $(TOP_ENV) $(LAYOUT) $(TOP_FLOW)/grid.tcl)

$(TOP_DIR)/5_global_place.stamp: $(TOP_DIR)/4_grid.stamp FORCE
	$(call run_stage,$@,$< $(TOP_FLOW)/global_place.tcl $(TOP_TCL_COMMON),$(TOP_DIR)/5_global_place.odb,\
	  $(TOP_ENV) $(LAYOUT) $(TOP_FLOW)/global_place.tcl)

# Spare-cell islands join after placement and stitching, outside the chains, and are fixed in place.
$(TOP_DIR)/5_1_spares.stamp: $(TOP_DIR)/5_global_place.stamp FORCE
	$(call run_stage,$@,$< $(TOP_FLOW)/spares.tcl flow/scripts/spares.tcl $(TOP_TCL_COMMON),$(TOP_DIR)/5_1_spares.odb,\
	  $(TOP_ENV) $(LAYOUT) $(TOP_FLOW)/spares.tcl)

$(TOP_DIR)/6_detail_place.stamp: $(TOP_DIR)/5_1_spares.stamp FORCE
	$(call run_stage,$@,$< $(TOP_FLOW)/detail_place.tcl $(TOP_TCL_COMMON),$(TOP_DIR)/6_detail_place.odb,\
	  $(TOP_ENV) $(LAYOUT) $(TOP_FLOW)/detail_place.tcl)

$(TOP_DIR)/7_def.stamp: $(TOP_DIR)/6_detail_place.stamp FORCE
	$(call run_stage,$@,$< $(TOP_FLOW)/write_def.tcl $(TOP_TCL_COMMON),$(TOP_DIR)/$(TOP)_placed.def $(TOP_DIR)/$(TOP)_placed.v,\
	  $(TOP_ENV) $(LAYOUT) $(TOP_FLOW)/write_def.tcl)

# Stages from the tree on read the slow and fast views together, and the engine's own clock
# arrivals from its clk pin, written with its views, which the tree adds to its taps.
ENGINE_CLOCK_FIGURES ?= $(foreach corner,slow fast,$(ENGINE_ABSTRACT)/tdec_engine_$(CORNER_NAME_$(corner))_clock.txt)
TOP_ROUTE_ENV = $(TOP_ENV) ENGINE_CLOCK_FIGURES='$(ENGINE_CLOCK_FIGURES)'
TOP_ROUTE_COMMON := $(TOP_FLOW)/clock_report.tcl $(TOP_FLOW)/tap_delay.tcl $(TOP_TCL_COMMON) $(TOP_LIBS_fast) $(ENGINE_CLOCK_FIGURES)

$(TOP_DIR)/8_cts.stamp: $(TOP_DIR)/6_detail_place.stamp FORCE
	$(call run_stage,$@,$< $(TOP_FLOW)/clock_tree.tcl $(TOP_ROUTE_COMMON),$(TOP_DIR)/8_cts.odb,\
	  $(TOP_ROUTE_ENV) $(LAYOUT) $(TOP_FLOW)/clock_tree.tcl)

$(TOP_DIR)/9_groute.stamp: $(TOP_DIR)/8_cts.stamp FORCE
	$(call run_stage,$@,$< $(TOP_FLOW)/global_route.tcl $(TOP_ROUTE_COMMON),$(TOP_DIR)/9_groute.odb,\
	  $(TOP_ROUTE_ENV) $(LAYOUT) $(TOP_FLOW)/global_route.tcl)

$(TOP_DIR)/10_route.stamp: $(TOP_DIR)/9_groute.stamp FORCE
	$(call run_stage,$@,$< $(TOP_FLOW)/detail_route.tcl $(TOP_ROUTE_COMMON),$(TOP_DIR)/10_route.odb,\
	  $(TOP_ROUTE_ENV) $(LAYOUT) $(TOP_FLOW)/detail_route.tcl)

# SPINE TAP
# The spine's registers must meet the engines' at the same mean clock arrival, which the tap's chain
# sized on estimates misses once the top is routed. This stage measures both in flat timing, with
# the engines' final netlists and parasitics, one corner a session: first on the routed top, then
# on the top with the chain changed and its nets alone routed again. It fails where the spine's
# mean stays further than SPINE_TAP_LIMIT ns from the engines' at either corner.
SPINE_TAP_LIMIT := 0.025
SPINE_TAP_WORK := $(TOP_DIR)/10_1_spine_tap
SPINE_TAP_REPORT := $(TOP_DIR)/reports/10_1_spine_tap.txt
# The top's engine instances, for flat timing and the engines' power at the top's activity.
ENGINE_INSTANCES := u_engine0 u_engine1 u_engine2 u_engine3
# The engine's final netlist is STEM.v and its parasitics STEM.CORNER.spef. Its memories are those
# of the engine flow (ENGINE_MACROS).
ENGINE_FINAL_STEM ?= build/tdec_engine/11_final
SPINE_FLAT_MACROS = $(sort $(ENGINE_MACROS) $(TOP_MACROS))
SPINE_FLAT_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(SPINE_FLAT_MACROS))
spine_flat_libs = $(CELL_LIB_$(1)) $(call macro_libs,$(SPINE_FLAT_MACROS),$(1))

# $(call spine_views,STAGE,SIDE)
#   The stage's netlist and extraction as SPINE_TAP_WORK/SIDE.v and SIDE.CORNER.spef.
spine_views = $(TOP_ROUTE_ENV) EXTRACTION_RULES=$(EXTRACTION_RULES) SPINE_VIEW_STAGE=$(1) \
  SPINE_VIEW_STEM=$(SPINE_TAP_WORK)/$(2) $(LAYOUT) $(TOP_FLOW)/spine_views.tcl

# $(call spine_arrivals,STEM,CORNER,FIGURES)
#   Flat figures of the top's STEM.v and STEM.CORNER.spef at one corner, written to FIGURES.
spine_arrivals = FLAT_MODE=func FLAT_CORNER=$(2) FLAT_LEFS='$(SPINE_FLAT_LEFS)' FLAT_LIBS='$(call spine_flat_libs,$(2))' \
  FLAT_NETLISTS='$(ENGINE_FINAL_STEM).v $(1).v' FLAT_TOP=$(TOP) FLAT_BLOCK=tdec_engine FLAT_SPEF=$(1).$(2).spef \
  FLAT_BLOCK_SPEFS='$(foreach engine,$(ENGINE_INSTANCES),$(engine)=$(ENGINE_FINAL_STEM).$(2).spef)' \
  FLAT_SDC=$(TOP_FUNC_SDC) SPINE_FIGURES=$(3) $(LAYOUT) $(TOP_FLOW)/spine_arrivals.tcl

# $(call spine_report,BEFORE,AFTER,LIMIT,REPORT)
#   Both sides' figures, BEFORE_CORNER.txt and AFTER_CORNER.txt, in REPORT, and the verdict.
spine_report = SPINE_TAP_BEFORE=$(1) SPINE_TAP_AFTER=$(2) SPINE_TAP_CHAIN=$(SPINE_TAP_WORK)/chain.txt \
  SPINE_TAP_LIMIT=$(3) SPINE_TAP_REPORT=$(4) $(LAYOUT) $(TOP_FLOW)/spine_report.tcl

SPINE_TAP_INPUTS = $(addprefix $(TOP_FLOW)/,spine_tap.tcl spine_views.tcl spine_arrivals.tcl spine_report.tcl) \
  flow/checks/flat_design.tcl $(TOP_ROUTE_COMMON) $(EXTRACTION_RULES) $(ENGINE_FINAL_STEM).v \
  $(ENGINE_FINAL_STEM).slow.spef $(ENGINE_FINAL_STEM).fast.spef $(SPINE_FLAT_LEFS) $(call spine_flat_libs,slow) \
  $(call spine_flat_libs,fast)

$(TOP_DIR)/10_1_spine_tap.stamp: $(TOP_DIR)/10_route.stamp FORCE
	$(call run_stage,$@,$< $(SPINE_TAP_INPUTS),$(TOP_DIR)/10_1_spine_tap.odb $(SPINE_TAP_REPORT),\
	  rm -rf $(SPINE_TAP_WORK) && $(call spine_views,10_route,before) && \
	  $(foreach corner,slow fast,$(call spine_arrivals,$(SPINE_TAP_WORK)/before,$(corner),$(SPINE_TAP_WORK)/before_$(corner).txt) &&) \
	  $(TOP_ROUTE_ENV) SPINE_TAP_LIMIT=$(SPINE_TAP_LIMIT) $(LAYOUT) $(TOP_FLOW)/spine_tap.tcl && $(call spine_views,10_1_spine_tap,after) && \
	  $(foreach corner,slow fast,$(call spine_arrivals,$(SPINE_TAP_WORK)/after,$(corner),$(SPINE_TAP_WORK)/after_$(corner).txt) &&) \
	  $(call spine_report,$(SPINE_TAP_WORK)/before,$(SPINE_TAP_WORK)/after,$(SPINE_TAP_LIMIT),$(SPINE_TAP_REPORT)))

# The final stage writes the database and the DEF before extraction.
TOP_FINAL := $(TOP_DIR)/11_final.odb $(TOP_DIR)/$(TOP)_final.def $(TOP_DIR)/$(TOP)_final.v $(TOP_DIR)/11_final.spef \
  $(call corner_spefs,$(TOP_DIR)/11_final)

$(TOP_DIR)/11_final.stamp: $(TOP_DIR)/10_1_spine_tap.stamp FORCE
	$(call run_stage,$@,$< $(TOP_FLOW)/finish.tcl $(TOP_ROUTE_COMMON) $(EXTRACTION_RULES),$(TOP_FINAL),\
	  $(TOP_ROUTE_ENV) EXTRACTION_RULES=$(EXTRACTION_RULES) $(LAYOUT) $(TOP_FLOW)/finish.tcl)

# GDS
# The engine's filled GDS is merged too. The top's own fill goes around the engines on every layer.
# It may go over them on TopMetal2 alone, where the engines' own TopMetal2 rows leave room, which
# they now do nowhere.
ENGINE_GDS ?= build/tdec_engine/tdec_engine.gds
TOP_FILL_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

$(eval $(call gds_stages,$(TOP_DIR),$(TOP),$(TOP_DIR)/$(TOP)_final.def,$(TOP_LEFS),$(TOP_MACROS),$(ENGINE_GDS),\
  FILL_LAYERS='$(TOP_FILL_LAYERS)' FILL_BLOCKS=tdec_engine FILL_OVER_BLOCKS=TopMetal2))

# ENGINE FEED POINTS
# The points where the top's TopMetal2 straps feed the south engines, in the engine's own
# coordinates, for the [power] table of the engine's sign-off configuration.
.PHONY: engine-feed-points
engine-feed-points: $(TOP_DIR)/11_final.stamp
	python3 flow/scripts/engine_feed_points.py --def $(TOP_DIR)/$(TOP)_final.def --lef $(ENGINE_LEF) \
	  --instance u_engine0 > $(TOP_DIR)/engine_feed_points.toml
	@echo "engine feed points in $(TOP_DIR)/engine_feed_points.toml"

# TOP FEED POINTS
# Both ends of every TopMetal2 strap, for the [power] table of the top's sign-off configuration.
.PHONY: top-feed-points
top-feed-points: $(TOP_DIR)/11_final.stamp
	python3 flow/scripts/top_feed_points.py --def $(TOP_DIR)/$(TOP)_final.def > $(TOP_DIR)/top_feed_points.toml
	@echo "top feed points in $(TOP_DIR)/top_feed_points.toml"

# PICTURE
top-picture-final: $(TOP_DIR)/11_final.stamp
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=4 PICTURE_LEFS='$(TOP_LEFS)' PICTURE_DEF=$(TOP_DIR)/$(TOP)_final.def \
	  PICTURE_PNG=$(abspath $(TOP_DIR))/$(TOP)_routed.png openroad -threads $(THREADS) -no_splash flow/scripts/picture.tcl

# TARGETS
.PHONY: top-synth top-floorplan top-scan top-grid top-global-place top-spares top-detail-place top-def
.PHONY: top-cts top-groute top-route top-spine-tap top-final top-unfilled top-gds top-picture-final
top-synth: $(TOP_DIR)/1_synth.stamp
top-floorplan: $(TOP_DIR)/2_floorplan.stamp
top-scan: $(TOP_DIR)/3_scan.stamp
top-grid: $(TOP_DIR)/4_grid.stamp
top-global-place: $(TOP_DIR)/5_global_place.stamp
top-spares: $(TOP_DIR)/5_1_spares.stamp
top-detail-place: $(TOP_DIR)/6_detail_place.stamp
top-def: $(TOP_DIR)/7_def.stamp
top-cts: $(TOP_DIR)/8_cts.stamp
top-groute: $(TOP_DIR)/9_groute.stamp
top-route: $(TOP_DIR)/10_route.stamp
top-spine-tap: $(TOP_DIR)/10_1_spine_tap.stamp
top-final: $(TOP_DIR)/11_final.stamp
top-unfilled: $(TOP_DIR)/12_gds.stamp
top-gds: $(TOP_DIR)/13_fill.stamp
