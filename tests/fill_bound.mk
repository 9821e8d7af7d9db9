# FILL BOUND
# Fill lies in the GDS alone, so no timing sees it. Each level's final DEF is copied with its own
# fill added as special wiring of the ground net, which makes the extractor count all coupling to
# fill as capacitance to ground, the pessimistic bound for floating fill. Both levels are then
# extracted with and without fill in the same way as the sign-off's extraction, and timed at the
# slow and the fast corner. The table under doc/generated is written again only by this target.
FILL_WORK ?= $(CHECKS_DIR)/fill_bound
FILL_REPORT ?= $(CHECKS_DIR)/fill_bound.txt
FILL_TABLE ?= doc/generated/fill_bound.rst
FILL_STAGES ?= $(ENGINE_DIR)/13_fill.stamp $(TOP_DIR)/13_fill.stamp
FILL_SECONDS ?= 2400

# LAYOUTS
FILL_ENGINE_GDS ?= $(ENGINE_DIR)/$(ENGINE).gds
FILL_ENGINE_DEF ?= $(ENGINE_DIR)/11_final.def
FILL_ENGINE_ODB ?= $(ENGINE_DIR)/11_final.odb
FILL_TOP_GDS ?= $(TOP_DIR)/$(TOP).gds
FILL_TOP_DEF ?= $(TOP_DIR)/$(TOP)_final.def
FILL_TOP_ODB ?= $(TOP_DIR)/11_final.odb
FILL_ENGINE_CELL := $(ENGINE)
FILL_TOP_CELL := $(TOP)
FILL_ENGINE_LEFS := $(ENGINE_LEFS)
FILL_TOP_LEFS := $(TOP_LEFS)

# EXTRACTION
# Each cut layer takes the technology LEF's RESISTANCE, which the sign-off's extraction sets before
# it extracts. The kit's rules are nominal, and the extraction script writes each corner's copy
# with the capacitance scale of the flows' final stage (1.12 at slow, 0.88 at fast).
FILL_VARIANTS := base fill
fill_nominal = $(FILL_WORK)/$(FILL_$(1)_CELL)_$(2).spef

# The parasitics that timing reads, one file for each level, variant and corner. By default they
# are this target's own extractions, scaled.
FILL_ENGINE_SPEF_base_slow ?= $(FILL_WORK)/$(ENGINE)_base.slow.spef
FILL_ENGINE_SPEF_base_fast ?= $(FILL_WORK)/$(ENGINE)_base.fast.spef
FILL_ENGINE_SPEF_fill_slow ?= $(FILL_WORK)/$(ENGINE)_fill.slow.spef
FILL_ENGINE_SPEF_fill_fast ?= $(FILL_WORK)/$(ENGINE)_fill.fast.spef
FILL_TOP_SPEF_base_slow ?= $(FILL_WORK)/$(TOP)_base.slow.spef
FILL_TOP_SPEF_base_fast ?= $(FILL_WORK)/$(TOP)_base.fast.spef
FILL_TOP_SPEF_fill_slow ?= $(FILL_WORK)/$(TOP)_fill.slow.spef
FILL_TOP_SPEF_fill_fast ?= $(FILL_WORK)/$(TOP)_fill.fast.spef
fill_spef = $(FILL_$(1)_SPEF_$(2)_$(3))

FILL_INPUTS = $(FILL_ENGINE_GDS) $(FILL_ENGINE_DEF) $(FILL_ENGINE_ODB) $(FILL_TOP_GDS) $(FILL_TOP_DEF) $(FILL_TOP_ODB) \
  $(FILL_ENGINE_LEFS) $(FILL_TOP_LEFS) $(FLAT_ENGINE_NETLIST) $(FLAT_TOP_NETLIST) $(EXTRACTION_RULES)

# $(call fill_step,NAME,COMMAND)
#   Runs one command with its output in FILL_WORK/NAME.log and adds its run time and peak memory to
#   FILL_WORK/steps.txt. A failed step sets failed, and the recipe goes on to the next one.
fill_step = log=$(FILL_WORK)/$(1).log; \
  if /usr/bin/time -o $$log.time -f '%e %M' $(2) > $$log 2>&1; then \
    read seconds memory < $$log.time; echo "$(1) $$seconds s $$((memory / 1024)) MB" >> $(FILL_WORK)/steps.txt; \
    echo "fill bound: $(1) done in $$seconds s, $$((memory / 1024)) MB"; \
  else \
    tail -n 20 $$log; echo "FAIL fill bound: $(1), log in $$log"; failed=1; \
  fi;

# $(call fill_extract,LEVEL,VARIANT,DEF)
fill_extract = $(call fill_step,extract_$(FILL_$(1)_CELL)_$(2),env EXTRACT_LEFS='$(FILL_$(1)_LEFS)' EXTRACT_DEF=$(3) \
  TECH_LEF=$(TECH_LEF) EXTRACT_GROUND=VSS EXTRACT_RULES=$(EXTRACTION_RULES) \
  EXTRACT_SPEF=$(call fill_nominal,$(1),$(2)) timeout $(FILL_SECONDS) $(CHECK_LAYOUT) flow/scripts/extract.tcl)

# $(call fill_capacitance,LEVEL)
fill_capacitance = $(call fill_step,capacitance_$(FILL_$(1)_CELL),python3 tests/spef_capacitance.py \
  --name $(FILL_$(1)_CELL) --def $(FILL_$(1)_DEF) --figures $(FILL_WORK)/capacitance_$(FILL_$(1)_CELL).json \
  --pair nominal $(call fill_nominal,$(1),base) $(call fill_nominal,$(1),fill) \
  $(foreach corner,slow fast,--pair $(corner) $(call fill_spef,$(1),base,$(corner)) $(call fill_spef,$(1),fill,$(corner)))) \
  grep -E '^(PASS|FAIL)' $(FILL_WORK)/capacitance_$(FILL_$(1)_CELL).log;

# $(call fill_engine_timing,VARIANT,CORNER)
fill_engine_timing = $(call fill_step,engine_$(1)_$(2),env ENGINE_CORNER=$(2) ENGINE_LEFS='$(ENGINE_LEFS)' \
  ENGINE_LIBS='$(ENGINE_LIBS_$(2))' ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) ENGINE_TOP=$(ENGINE) \
  ENGINE_SPEF=$(call fill_spef,ENGINE,$(1),$(2)) ENGINE_SDC=$(ENGINE_FUNC_SDC) ENGINE_REPORT=$(FILL_WORK)/engine_$(1)_$(2).txt \
  timeout $(CHECK_SECONDS) $(CHECK_LAYOUT) flow/checks/engine_timing.tcl)

# $(call fill_flat_timing,VARIANT,MODE,CORNER)
#   Flat timing reads the top's parasitics of the corner from FLAT_TOP_SPEF_CORNER, which foreach
#   binds to this variant's and corner's file while the command is expanded.
fill_flat_timing = $(foreach FLAT_TOP_SPEF_$(3),$(call fill_spef,TOP,$(1),$(3)),$(call fill_step,flat_$(1)_$(2)_$(3),env \
  $(call flat_timing,$(2),$(3),$(call flat_spefs,$(call fill_spef,ENGINE,$(1),$(3))),$(FILL_WORK)/flat_$(1)_$(2)_$(3).txt)))

# $(call fill_clock_figures,VARIANT,CORNER)
#   The engine's own clock arrivals from its clk pin, which the tree report adds to its taps,
#   written by the engine's view script into a stage folder of this variant.
fill_clock_figures = mkdir -p $(FILL_WORK)/engine_$(1); ln -sfn $(abspath $(FILL_ENGINE_ODB)) $(FILL_WORK)/engine_$(1)/11_final.odb; \
  ln -sfn $(abspath $(call fill_spef,ENGINE,$(1),$(2))) $(FILL_WORK)/engine_$(1)/11_final.$(2).spef; \
  $(call fill_step,clock_figures_$(1)_$(2),$(ENGINE_ENV) STAGE_DIR=$(FILL_WORK)/engine_$(1) VIEW_STAGE=11_final \
  VIEW_SPEF_STEM=$(FILL_WORK)/engine_$(1)/11_final VIEW=$(2) CORNER_NAME=$(CORNER_NAME_$(2)) \
  timeout $(CHECK_SECONDS) $(CHECK_LAYOUT) $(ENGINE_FLOW)/views.tcl)
fill_engine_figures = $(foreach corner,slow fast,$(FILL_WORK)/engine_$(1)/views/$(ENGINE)_$(CORNER_NAME_$(corner))_clock.txt)

# $(call fill_tree,VARIANT,CORNER)
#   The tree report reads each corner's parasitics from its stage folder. It runs once for each
#   corner, and only that corner's lines of each report are used.
fill_tree = mkdir -p $(FILL_WORK)/top_$(1)_$(2); ln -sfn $(abspath $(FILL_TOP_ODB)) $(FILL_WORK)/top_$(1)_$(2)/11_final.odb; \
  $(foreach corner,slow fast,ln -sfn $(abspath $(call fill_spef,TOP,$(1),$(corner))) $(FILL_WORK)/top_$(1)_$(2)/11_final.$(corner).spef;) \
  $(call fill_step,tree_$(1)_$(2),$(call TREE_CHECK,$(FILL_WORK)/tree_$(1)_$(2).txt,STAGE_DIR=$(FILL_WORK)/top_$(1)_$(2) \
  ENGINE_CLOCK_FIGURES='$(call fill_engine_figures,$(1))'))

.PHONY: fill-bound fill-bound-bad
fill-bound: $(FILL_STAGES)
	@rm -rf $(FILL_WORK) && mkdir -p $(FILL_WORK) $(dir $(FILL_TABLE)) $(dir $(FILL_REPORT)); failed=0; \
	for file in $(FILL_INPUTS); do [ -f "$$file" ] || { echo "FAIL fill bound: missing input $$file"; exit 1; }; done; \
	$(foreach level,ENGINE TOP,$(call fill_step,fill_into_def_$(FILL_$(level)_CELL),timeout $(FILL_SECONDS) $(PYTHON_EXE) flow/scripts/fill_into_def.py \
	  --gds $(FILL_$(level)_GDS) --top $(FILL_$(level)_CELL) --def $(FILL_$(level)_DEF) \
	  --out $(FILL_WORK)/$(FILL_$(level)_CELL)_fill.def) \
	  $(call fill_extract,$(level),base,$(FILL_$(level)_DEF)) \
	  $(call fill_extract,$(level),fill,$(FILL_WORK)/$(FILL_$(level)_CELL)_fill.def)) \
	[ $$failed = 0 ] || exit 1; \
	for file in $(foreach level,ENGINE TOP,$(foreach variant,$(FILL_VARIANTS),$(foreach corner,slow fast,\
	  $(call fill_spef,$(level),$(variant),$(corner))))); do \
	  [ -f "$$file" ] || { echo "FAIL fill bound: missing parasitics $$file"; exit 1; }; \
	done; \
	$(foreach level,ENGINE TOP,$(call fill_capacitance,$(level))) \
	[ $$failed = 0 ] || exit 1; \
	$(foreach variant,$(FILL_VARIANTS),$(foreach corner,slow fast,$(call fill_engine_timing,$(variant),$(corner)))) \
	$(foreach variant,$(FILL_VARIANTS),$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call fill_flat_timing,$(variant),$(mode),$(corner))))) \
	$(foreach variant,$(FILL_VARIANTS),$(foreach corner,slow fast,$(call fill_clock_figures,$(variant),$(corner)))) \
	$(foreach variant,$(FILL_VARIANTS),$(foreach corner,slow fast,$(call fill_tree,$(variant),$(corner)))) \
	python3 tests/fill_bound_table.py --work $(FILL_WORK) --engine $(ENGINE) --top $(TOP) \
	  --report $(FILL_REPORT) --table $(FILL_TABLE) \
	  --inputs $(FILL_ENGINE_GDS) $(FILL_ENGINE_DEF) $(FILL_TOP_GDS) $(FILL_TOP_DEF) || failed=1; \
	[ $$failed = 0 ] || { echo "FAIL fill bound: a step failed, logs in $(FILL_WORK)"; exit 1; }; \
	echo "PASS fill bound: table in $(FILL_TABLE), report in $(FILL_REPORT)"

# The engine's unfilled GDS, in which the engine's top cell holds no fill. The with-fill
# extraction then has no more capacitance than the one without, and the run must stop there.
fill-bound-bad: $(FILL_STAGES)
	$(call bad_input_check,$@,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory fill-bound FILL_STAGES= \
	  FILL_ENGINE_GDS=$(ENGINE_DIR)/$(ENGINE)_unfilled.gds FILL_WORK=$(CHECKS_DIR)/fill_bound_bad \
	  FILL_REPORT=$(CHECKS_DIR)/fill_bound_bad/fill_bound.txt FILL_TABLE=$(CHECKS_DIR)/fill_bound_bad/fill_bound.rst,\
	  ^FAIL fill capacitance $(ENGINE) nominal: )
