SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/engine/engine.mk
include flow/top/top.mk
include flow/handoff/handoff.mk
include tools/simulate.mk
include tests/tests.mk
include flow/handoff/power.mk
include tests/correlation.mk
include tests/gds_layers.mk
include eco/eco.mk

SIM_DIR := build/sim
SIGNOFF_DIR := build/signoff-runs

# TESTBENCH RUNS
# Each run is TEST:SEED, as the design descriptions list them for sign-off.
ENGINE_BENCH_RUNS := workload:1 sizes:2 backpressure:3 reset:4 fullscale:5 training:6 sizes:7 backpressure:8 \
  reset:9 training:10 start_metrics:11
TOP_BENCH_RUNS := workload:1 threshold:1 resets:1 reset_fetch:1 reset_snapshot:1 first_access:1 table_rewrite:1 \
  order:1 dispatch:1 rates:1 errors:1 backpressure:2
ENGINE_BENCH_FILES := model/tdec_model_pkg.sv $(ENGINE_RTL) tb/tdec_engine_tb.sv
TOP_BENCH_FILES := model/tdec_model_pkg.sv $(TOP_RTL) tb/tdec_tb.sv

# $(call bench_runs,TOP,FILES,RUNS,NAME)
define bench_runs
	@mkdir -p $(SIM_DIR)/$(4); failed=0; \
	for run in $(3); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_DIR)/$(4)/$$test.log; \
	  if $(call simulate,$(1),$(2),+test=$$test +seed=$$seed +period_ns=9.615) > $$log 2>&1 \
	     && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "$(4) $$test: pass"; \
	  else \
	    echo "$(4) $$test: FAIL, log in $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed = 0 ]
endef

.PHONY: help model-test engine-bench top-bench bench signoff-function signoff-early signoff routed-ci ci pictures

help:
	@echo "make bench           every testbench run in the simulator"
	@echo "make ci              what CI runs: model self-test, sign-off of function, engine flow with its checks, early sign-off,"
	@echo "                     own checks on the placed layouts, then both levels routed with the routed checks"
	@echo "make engine-place    engine flow through placement (flow/engine/engine.mk lists its stages)"
	@echo "make top-def         top flow through placement (flow/top/top.mk lists its stages)"
	@echo "make pictures        layout pictures of both placed levels"
	@echo "make signoff         both levels to GDS, the whole sign-off of each, the own checks on the final stage and the routed checks,"
	@echo "                     then the ECO derivative's layouts, sign-off and checks"
	@echo "make eco-layout      the ECO derivative: patched sources, the engine's metal-only ECO and both levels' GDS (eco/eco.mk)"
	@echo "make eco-checks      the ECO's equivalence, layers below Metal1, flat timing, tree report and Liberty check"
	@echo "make own-checks      scan shift, outputs after reset, top floorplan and layout figures, placed layouts by default"
	@echo "make routed-checks   flat timing across both levels, the tree report and the Liberty check on the routed layouts"
	@echo "make gds-checks      the kit's antenna deck, in a stricter copy, on the filled top GDS"
	@echo "make port-budgets    the engine's and the top's port budgets against flat timing, into doc/generated"
	@echo "make handoff         views of both routed levels for chip integration, checked, with their manifest in build/handoff"
	@echo "                     (HANDOFF_RELEASE=1: a release manifest, refused from a tree with uncommitted changes)"
	@echo "make power-split     the power check's split by group and kind at both levels, from the sign-off output folders,"
	@echo "                     into doc/generated (POWER_ENGINE_SIGNOFF, POWER_TOP_SIGNOFF, POWER_RUN; POWER_IN_TOP=1 adds"
	@echo "                     the engines at the top's activity)"
	@echo "make engine-power-in-top  the engine's power check with the top's workload, once for each engine instance"
	@echo "make power-units     the power check's split by unit, register group and planned measure at both levels, with the"
	@echo "                     enable counts of RTL runs of the power check's bench, into doc/generated (POWER_ENGINE_SIGNOFF,"
	@echo "                     POWER_TOP_SIGNOFF, POWER_RUN, POWER_UNITS_ENABLES_RUN; POWER_UNITS_LEVELS=tdec_engine for the"
	@echo "                     engine alone, ENABLES_RELEASE=1.1 for release 1.1's RTL and table)"
	@echo "make correlation     the flow's final timing against the sign-off's, path by path, into doc/generated"
	@echo "make fill-bound      both levels extracted with their fill as grounded metal and timed, into doc/generated"

model-test:
	$(call bench_runs,tdec_model_tb,model/tdec_model_pkg.sv tb/tdec_model_tb.sv,selftest:1,model)

engine-bench:
	$(call bench_runs,tdec_engine_tb,$(ENGINE_BENCH_FILES),$(ENGINE_BENCH_RUNS),engine)

top-bench:
	$(call bench_runs,tdec_tb,$(TOP_BENCH_FILES),$(TOP_BENCH_RUNS),top)

bench: model-test engine-bench top-bench

# SIGN-OFF
# Each sign-off run gets a folder of its own, since a run empties it first. The function runs need
# only the sources.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: signoff-function-engine signoff-function-top signoff-early-engine signoff-early-top
signoff-function: signoff-function-engine signoff-function-top

signoff-function-engine:
	signoff run signoff/tdec_engine.toml -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_DIR)/tdec_engine.function

signoff-function-top:
	signoff run signoff/tdec.toml -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_DIR)/tdec.function

# The two early runs go side by side once both placed levels are built, each shown whole.
EARLY_STAGES := $(ENGINE_DIR)/7_placed.stamp $(TOP_DIR)/7_def.stamp
signoff-early: $(EARLY_STAGES)
	$(MAKE) --no-print-directory -j 2 -k -O $(addprefix -o ,$(EARLY_STAGES)) signoff-early-engine signoff-early-top

signoff-early-engine: $(ENGINE_DIR)/7_placed.stamp
	signoff run signoff/tdec_engine.toml -j $(SIGNOFF_THREADS) --early $(ENGINE_DIR)/7_placed.def --out $(SIGNOFF_DIR)/tdec_engine.early

signoff-early-top: $(TOP_DIR)/7_def.stamp
	signoff run signoff/tdec.toml -j $(SIGNOFF_THREADS) --early $(TOP_DIR)/tdec_placed.def --out $(SIGNOFF_DIR)/tdec.early

# WHOLE SIGN-OFF
# Rebuilds both levels to GDS, runs the sign-off command on the engine and then
# on the top, which needs the engine's passing run under build/signoff, and
# the project's own checks on the routed layouts and the filled GDS. Then the
# ECO derivative on the same layouts, signed off at both levels with its own
# checks (eco/eco.mk). It runs outside CI.
# SIGNOFF_FLAGS passes --record, to renew runs/signoff.csv, or --release. A failed top run still
# lets the own checks run, and the target fails at its end.
SIGNOFF_FLAGS ?=
# The sign-off command's cores. The layouts are built on THREADS, which they repeat exactly at.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_FAILED := $(SIGNOFF_DIR)/signoff.failed
signoff:
	@mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory engine-gds engine-views-final
	signoff run signoff/tdec_engine.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory top-gds
	signoff run signoff/tdec.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || echo tdec >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory own-checks \
	  CHECK_ENGINE_STAGE=$(ENGINE_DIR)/11_final.stamp CHECK_ENGINE_NETLIST=$(ENGINE_DIR)/11_final.v \
	  CHECK_ENGINE_DEF=$(ENGINE_DIR)/11_final.def CHECK_TOP_STAGE=$(TOP_DIR)/11_final.stamp \
	  CHECK_TOP_NETLIST=$(TOP_DIR)/tdec_final.v CHECK_TOP_DEF=$(TOP_DIR)/tdec_final.def
	$(MAKE) --no-print-directory routed-checks
	$(MAKE) --no-print-directory gds-checks
	$(MAKE) --no-print-directory eco-layout eco-engine-synth
	signoff run signoff/tdec_engine_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || echo tdec_engine_eco >> $(SIGNOFF_FAILED)
	signoff run signoff/tdec_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || echo tdec_eco >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco-checks
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: the sign-off of $$(cat $(SIGNOFF_FAILED)) failed"; exit 1; fi

# Both levels through routing, and the checks that need them routed: flat timing, the tree report
# and the Liberty check, each with its bad inputs, CHECK_JOBS at a time. The top is built again
# against the routed engine's views.
routed-ci:
	$(MAKE) --no-print-directory engine-final engine-views-final
	$(MAKE) --no-print-directory top-final
	$(call run_checks_side_by_side,$(ROUTED_CHECKS),routed checks,$(CHECK_JOBS),$(sort $(LIBERTY_STAGES) $(TREE_STAGE) $(ENGINE_LATCH_STAGE) $(SPINE_TAP_STAGE)))

# CI
# Three lanes run side by side: the model's self-test with the engine's sign-off of function, the
# top's sign-off of function, and the layout steps, which run in order because each reads the
# layouts that the one before has built. Every step runs, with its output in build/ci/STEP.log,
# whose end is shown if the step fails, and the last line counts the steps.
CI_DIR := build/ci
CI_LANES := engine top layout
CI_LANE_engine := model-test signoff-function-engine
CI_LANE_top := signoff-function-top
CI_LANE_layout := engine-ci signoff-early own-checks routed-ci
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

# Each step's cores are pinned, as the layouts' THREADS is, so that CI repeats on any machine.
# The top's run takes 6, with which two of its three simulator builds run together: the sign-off
# command gives each build four cores, of which it keeps one busy for minutes.
CI_SETTINGS_signoff-function-top := SIGNOFF_THREADS=6
CI_SETTINGS_signoff-function-engine := SIGNOFF_THREADS=2
CI_SETTINGS_signoff-early := SIGNOFF_THREADS=2
CI_SETTINGS_own-checks := CHECK_JOBS=2 CHECK_THREADS=2
CI_SETTINGS_routed-ci := CHECK_JOBS=2 CHECK_THREADS=2

# $(call ci_step,STEP)
ci_step = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(1) $(CI_SETTINGS_$(1)) > $(CI_DIR)/$(1).log 2>&1; then result=passed; else result=FAILED; fi; \
  echo $$result > $(CI_DIR)/$(1).result; \
  echo "ci step $(1): $$result in $$(( $$(date +%s) - start )) s, log in $(CI_DIR)/$(1).log"

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); \
	$(foreach lane,$(CI_LANES),( $(foreach step,$(CI_LANE_$(lane)),$(call ci_step,$(step));) ) & ) \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.result 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); continue; fi; \
	  failed=$$((failed + 1)); \
	  echo "ci step $$step FAILED, the end of $(CI_DIR)/$$step.log:"; tail -n 60 $(CI_DIR)/$$step.log; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# PICTURES
PICTURE_ENV = QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=2
pictures: $(ENGINE_DIR)/7_placed.stamp $(TOP_DIR)/7_def.stamp
	$(PICTURE_ENV) PICTURE_LEFS='$(ENGINE_LEFS)' PICTURE_DEF=$(ENGINE_DIR)/7_placed.def \
	  PICTURE_PNG=$(abspath $(ENGINE_DIR))/tdec_engine_placed.png openroad -no_splash flow/scripts/picture.tcl
	$(PICTURE_ENV) PICTURE_LEFS='$(TOP_LEFS)' PICTURE_DEF=$(TOP_DIR)/tdec_placed.def PICTURE_RESOLUTION=4 \
	  PICTURE_PNG=$(abspath $(TOP_DIR))/tdec_placed.png openroad -no_splash flow/scripts/picture.tcl
