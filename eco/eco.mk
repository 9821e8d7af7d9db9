ifndef ECO_MK
ECO_MK := 1

# ECO DERIVATIVE
# The derivative exchanges A and B in the couples of odd natural index. The released tree stays
# as it is, and the patches are applied to a copy of its sources in ECO_SRC.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl_exchange.patch eco/model_exchange.patch eco/specification_exchange.patch
ECO_COPIED = $(sort $(wildcard rtl/*/*.sv)) $(wildcard model/*.sv) $(wildcard tb/*.sv tb/cells/*.sv) doc/specification.rst

ECO_ENGINE_RTL = $(addprefix $(ECO_SRC)/,$(ENGINE_RTL))
ECO_DESIGNS := $(ECO_DIR)/designs/tdec_engine.json $(ECO_DIR)/design.json

# PATCHES
# patch takes a hunk at an offset or with fuzz, says that it succeeded at another line and
# exits 0. Such a hunk fails here, because the patches were made on the released sources and a
# moved context means those have changed.
#
# $(call eco_patch,DIR)
eco_patch = for patch in $(ECO_PATCHES); do \
    output=$$(patch -p1 -d $(1) --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch 2>&1); status=$$?; \
    printf '%s\n' "$$output"; \
    if [ $$status != 0 ] || printf '%s\n' "$$output" | grep -q 'succeeded at'; then \
      echo "$$patch does not apply cleanly to $(1)"; exit 1; \
    fi; \
  done

# $(call eco_copy,DIR)
eco_copy = rm -rf $(1) && mkdir -p $(1) && cp --parents $(ECO_COPIED) $(1)

$(ECO_DIR)/src.stamp: FORCE
	$(call run_stage,$@,$(ECO_COPIED) $(ECO_PATCHES),$(addprefix $(ECO_SRC)/,$(ECO_COPIED)),\
	  $(call eco_copy,$(ECO_SRC)) && $(call eco_patch,$(ECO_SRC)))

# The patches must fail on a copy whose control file has one line more at its head (an offset)
# and on one whose exchange line already reads as patched.
ECO_STALE := $(ECO_DIR)/stale
eco-patch-stale:
	$(call bad_input_check,$@,$(call eco_copy,$(ECO_STALE)) && sed -i '1i //' $(ECO_STALE)/rtl/engine/tdec_engine_control.sv && \
	  ( $(call eco_patch,$(ECO_STALE)) ),does not apply cleanly)
	$(call bad_input_check,$@-applied,$(call eco_copy,$(ECO_STALE)) && \
	  sed -i 's/second_code && !address/second_code \&\& address/' $(ECO_STALE)/rtl/engine/tdec_engine_control.sv && \
	  ( $(call eco_patch,$(ECO_STALE)) ),does not apply cleanly)

# DESIGN DESCRIPTIONS
# RTL, bench, model and specification are taken from the patched copy.
$(ECO_DIR)/designs.stamp: $(ECO_DIR)/src.stamp FORCE
	$(call run_stage,$@,$< eco/eco_design.py designs/tdec_engine.json design.json,$(ECO_DESIGNS),\
	  python3 eco/eco_design.py designs/tdec_engine.json $(ECO_DIR)/designs/tdec_engine.json $(ECO_SRC) && \
	  python3 eco/eco_design.py design.json $(ECO_DIR)/design.json $(ECO_SRC))

# TESTBENCH RUNS
eco-model-test: $(ECO_DIR)/src.stamp
	$(call bench_runs,tdec_model_tb,$(ECO_SRC)/model/tdec_model_pkg.sv $(ECO_SRC)/tb/tdec_model_tb.sv,selftest:1,eco-model)

eco-engine-bench: $(ECO_DIR)/src.stamp
	$(call bench_runs,tdec_engine_tb,$(addprefix $(ECO_SRC)/,$(ENGINE_BENCH_FILES)),$(ENGINE_BENCH_RUNS),eco-engine)

eco-top-bench: $(ECO_DIR)/src.stamp
	$(call bench_runs,tdec_tb,$(addprefix $(ECO_SRC)/,$(TOP_BENCH_FILES)),$(TOP_BENCH_RUNS),eco-top)

# CONVENTION
# The engine bench must see the convention: with the model and the RTL of different conventions
# it fails. A run with no verdict (a build error, a crash) fails this check, since it shows nothing.
#
# $(call eco_bench_fails,FILES,NAME)
define eco_bench_fails
	@mkdir -p $(SIM_DIR)/$(2); failed=0; undecided=0; \
	for run in $(ENGINE_BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_DIR)/$(2)/$$test.$$seed.log; \
	  $(call simulate,tdec_engine_tb,$(1),+test=$$test +seed=$$seed +period_ns=9.615) > $$log 2>&1; \
	  verdict=$$(grep '^BENCH' $$log | tail -n 1); \
	  case "$$verdict" in \
	    "BENCH PASS") echo "$(2) $$test $$seed: pass";; \
	    "BENCH FAIL") failed=$$((failed + 1)); echo "$(2) $$test $$seed: fails, $$(grep -m 1 '^ERROR' $$log)";; \
	    *) undecided=$$((undecided + 1)); echo "$(2) $$test $$seed: NO VERDICT, log in $$log";; \
	  esac; \
	done; \
	if [ $$undecided = 0 ] && [ $$failed != 0 ]; then \
	  echo "$(2): the bench fails, in $$failed of $(words $(ENGINE_BENCH_RUNS)) runs"; \
	else \
	  echo "$(2): FAILED, $$failed runs fail and $$undecided give no verdict"; exit 1; \
	fi
endef

eco-convention-check: $(ECO_DIR)/src.stamp
	$(call eco_bench_fails,$(patsubst model/%,$(ECO_SRC)/model/%,$(ENGINE_BENCH_FILES)),eco-model-released-rtl)
	$(call eco_bench_fails,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(ENGINE_BENCH_FILES)),eco-rtl-released-model)

# SYNTHESIS
# The patched engine with the settings of the engine's own synthesis stage.
ECO_ENGINE_DIR := $(ECO_DIR)/$(ENGINE)

$(ECO_ENGINE_DIR)/1_synth.stamp: $(ECO_DIR)/src.stamp FORCE
	$(call run_stage,$@,$(ECO_ENGINE_RTL) $(ENGINE_FUNC_SDC) $(SYNTHESIS_INPUTS) $(ENGINE_LIBS_slow) $(ENGINE_LEFS),\
	  $(ECO_ENGINE_DIR)/synth/$(ENGINE).v,\
	  $(call synthesize,$(ENGINE),$(ECO_ENGINE_RTL),$(ENGINE_FUNC_SDC),$(ECO_ENGINE_DIR)/synth,,$(ENGINE_LIBS_slow),$(ENGINE_LEFS)))

# TARGETS
.PHONY: eco-sources eco-patch-stale eco-designs eco-model-test eco-engine-bench eco-top-bench eco-bench
.PHONY: eco-convention-check eco-engine-synth
eco-sources: $(ECO_DIR)/src.stamp
eco-designs: $(ECO_DIR)/designs.stamp
eco-bench: eco-model-test eco-engine-bench eco-top-bench
eco-engine-synth: $(ECO_ENGINE_DIR)/1_synth.stamp

endif
