ifndef ECO_MK
ECO_MK := 1

# ECO DERIVATIVE
# The derivative exchanges A and B in the couples of odd natural index. The released tree stays
# as it is, and the patches are applied to a copy of its sources in ECO_SRC.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_EDITS := eco/edits.toml
ECO_PATCH_DIR := $(ECO_DIR)/patches
ECO_PATCH_NAMES := rtl_exchange model_exchange specification_exchange
ECO_PATCHES := $(foreach name,$(ECO_PATCH_NAMES),$(ECO_PATCH_DIR)/$(name).patch)
ECO_COPIED = $(sort $(wildcard rtl/*/*.sv)) $(wildcard model/*.sv) $(wildcard tb/*.sv tb/cells/*.sv) doc/specification.rst

ECO_ENGINE_RTL = $(addprefix $(ECO_SRC)/,$(ENGINE_RTL))
ECO_DESIGNS := $(ECO_DIR)/designs/tdec_engine.json $(ECO_DIR)/design.json

# PATCHES
# The patches are written from the edits on the sources that they are applied to, so a released
# file may change anywhere but on the edited lines. The derivation fails when an edited line is
# missing, found twice, patched already or no longer reads as released.
#
# $(call eco_derive,ROOT,PATCH_DIR)
eco_derive = rm -rf $(2) && python3 eco/derive_patches.py $(1) $(ECO_EDITS) $(2)

# patch takes a hunk at an offset or with fuzz, says that it succeeded at another line and
# exits 0. Such a hunk fails here, since a patch written for the same file has neither.
#
# $(call eco_patch,DIR,PATCH_DIR)
eco_patch = for name in $(ECO_PATCH_NAMES); do \
    patch=$(2)/$$name.patch; \
    output=$$(patch -p1 -d $(1) --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch 2>&1); status=$$?; \
    printf '%s\n' "$$output"; \
    if [ $$status != 0 ] || printf '%s\n' "$$output" | grep -q 'succeeded at'; then \
      echo "$$patch does not apply cleanly to $(1)"; exit 1; \
    fi; \
  done

# $(call eco_copy,DIR)
eco_copy = rm -rf $(1) && mkdir -p $(1) && cp --parents $(ECO_COPIED) $(1)

$(ECO_DIR)/src.stamp: FORCE
	$(call run_stage,$@,$(ECO_COPIED) $(ECO_EDITS) eco/derive_patches.py,$(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(ECO_PATCHES),\
	  $(call eco_copy,$(ECO_SRC)) && $(call eco_derive,.,$(ECO_PATCH_DIR)) && $(call eco_patch,$(ECO_SRC),$(ECO_PATCH_DIR)))

# STALE SOURCES
# Each bad input is a copy of the sources with the control file's exchange line broken, and the
# derivation must refuse it. A patch derived from the release must still refuse a copy with one
# line more at the head of the control file, since it is applied with no offset.
ECO_STALE := $(ECO_DIR)/stale
ECO_STALE_CONTROL := $(ECO_STALE)/rtl/engine/tdec_engine_control.sv
ECO_EXCHANGE_LINE := exchange <= {exchange\[3:2\],

# $(call eco_stale,NAME,SED,EXPECTED)
define eco_stale
	$(call bad_input_check,eco-patch-stale-$(1),$(call eco_copy,$(ECO_STALE)) && sed -i '$(2)' $(ECO_STALE_CONTROL) && \
	  $(call eco_derive,$(ECO_STALE),$(ECO_STALE)/patches),$(3))

endef

eco-patch-stale: $(ECO_DIR)/src.stamp
	$(call eco_stale,missing,/$(ECO_EXCHANGE_LINE)/d,^FAIL derive_patches: .* has no line with)
	$(call eco_stale,twice,/$(ECO_EXCHANGE_LINE)/p,^FAIL derive_patches: .* on 2 lines)
	$(call eco_stale,applied,s/second_code && !address/second_code \&\& address/,^FAIL derive_patches: .* is patched already)
	$(call eco_stale,changed,s/second_code && !address\[1\]\[0\]/second_code \& ~address[1][0]/,^FAIL derive_patches: .* does not read as released)
	$(call bad_input_check,eco-patch-stale-offset,$(call eco_copy,$(ECO_STALE)) && sed -i '1i //' $(ECO_STALE_CONTROL) && \
	  ( $(call eco_patch,$(ECO_STALE),$(ECO_PATCH_DIR)) ),does not apply cleanly)

# MOVED SOURCES
# Lines added above the exchange line move it, and the patches derived on that copy must give the
# ECO's control file with the same lines added. The bad input adds a second exchange line among
# them, which the derivation refuses.
ECO_MOVED := $(ECO_DIR)/moved
ECO_MOVED_LINES := 3i // moved by three lines\n// for the derivation\n//
ECO_MOVED_TWICE := 3i // moved by three lines\n// exchange <= {exchange[3:2], second_code \&\& !address[1][0]};\n//

# $(call eco_moved,SED)
eco_moved = $(call eco_copy,$(ECO_MOVED)) && sed -i '$(1)' $(ECO_MOVED)/rtl/engine/tdec_engine_control.sv && \
  $(call eco_derive,$(ECO_MOVED),$(ECO_MOVED)/patches) && ( $(call eco_patch,$(ECO_MOVED),$(ECO_MOVED)/patches) ) && \
  sed '$(1)' $(ECO_SRC)/rtl/engine/tdec_engine_control.sv | cmp - $(ECO_MOVED)/rtl/engine/tdec_engine_control.sv && \
  echo "PASS eco-patch-moved: the control file moved by three lines is patched as the release's"

eco-patch-moved: $(ECO_DIR)/src.stamp
	$(call own_check,$@,$(call eco_moved,$(ECO_MOVED_LINES)))
	$(call bad_input_check,$@-twice,$(call eco_moved,$(ECO_MOVED_TWICE)),^FAIL derive_patches: .* on 2 lines)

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
.PHONY: eco-sources eco-patch-stale eco-patch-moved eco-designs eco-model-test eco-engine-bench eco-top-bench eco-bench
.PHONY: eco-convention-check eco-engine-synth
eco-sources: $(ECO_DIR)/src.stamp
eco-designs: $(ECO_DIR)/designs.stamp
eco-bench: eco-model-test eco-engine-bench eco-top-bench
eco-engine-synth: $(ECO_ENGINE_DIR)/1_synth.stamp

endif

# LAYOUT ECO OF THE ENGINE
# A metal-only change on the released engine's final database: the flag gate takes the address bit
# through a spare inverter. Every layer below Metal1 stays as released, and every net but the
# changed ones keeps its released wiring. The start is kept as a file of its own for [frozen].
ECO_START_DB := $(ENGINE_DIR)/11_final.odb
ECO_START_DEF := $(ENGINE_DIR)/11_final.def
ECO_ENGINE_ENV = $(ENGINE_ENV) STAGE_DIR=$(ECO_ENGINE_DIR)
ECO_ENGINE_CONFIG := signoff/tdec_engine_eco.toml
ECO_EDIT_REPORT := $(ECO_ENGINE_DIR)/reports/eco_edit.txt

$(ECO_ENGINE_DIR)/eco_edit.stamp: $(ENGINE_DIR)/11_final.stamp FORCE
	$(call run_stage,$@,$< eco/engine_edit.tcl $(ENGINE_TCL_COMMON),\
	  $(ECO_ENGINE_DIR)/eco_edit.odb $(ECO_ENGINE_DIR)/eco_edit.def $(ECO_ENGINE_DIR)/eco_nets.txt $(ECO_EDIT_REPORT),\
	  mkdir -p $(ECO_ENGINE_DIR)/start && cp $(ECO_START_DEF) $(ECO_ENGINE_DIR)/start/11_final.def && \
	  $(ECO_ENGINE_ENV) ECO_START=$(ECO_START_DB) $(LAYOUT) eco/engine_edit.tcl)

# The except list, its reason and the goals of the engine's sign-off, written from the edit's
# report and included by its configuration, which must hold none of them itself.
ECO_FROZEN := $(ECO_ENGINE_DIR)/eco_frozen.toml
ECO_TOP_CONFIG := signoff/tdec_eco.toml
eco_frozen_check = python3 eco/eco_except.py engine $(1) $(2) $(ECO_FROZEN)

$(ECO_ENGINE_DIR)/eco_frozen.stamp: $(ECO_ENGINE_DIR)/eco_edit.stamp FORCE
	$(call run_stage,$@,$< $(ECO_EDIT_REPORT) eco/eco_except.py $(ECO_ENGINE_CONFIG) $(ECO_TOP_CONFIG),$(ECO_FROZEN),\
	  python3 eco/eco_except.py write $(ECO_EDIT_REPORT) $(ECO_FROZEN) && \
	  $(call eco_frozen_check,$(ECO_ENGINE_CONFIG),$(ECO_EDIT_REPORT)) && python3 eco/eco_except.py top $(ECO_TOP_CONFIG))

$(ECO_ENGINE_DIR)/eco_route.stamp: $(ECO_ENGINE_DIR)/eco_edit.stamp FORCE
	$(call run_stage,$@,$< eco/hold_nets.py eco/def_nets.py eco/engine_route.tcl $(ENGINE_TCL_COMMON),$(ECO_ENGINE_DIR)/eco_route.def,\
	  python3 eco/hold_nets.py $(ECO_ENGINE_DIR)/eco_edit.def $(ECO_ENGINE_DIR)/eco_scratch.def --lef $(TECH_LEF) \
	    --nets $(ECO_ENGINE_DIR)/eco_nets.txt && \
	  $(ECO_ENGINE_ENV) $(LAYOUT) eco/engine_route.tcl)

# The spliced DEF becomes the ECO's 10_route database, and the engine's own final stage takes it.
$(ECO_ENGINE_DIR)/10_route.stamp: $(ECO_ENGINE_DIR)/eco_route.stamp FORCE
	$(call run_stage,$@,$< eco/splice_nets.py eco/def_nets.py eco/engine_splice.tcl $(ENGINE_TCL_COMMON) $(LAYOUT_HOOKS),\
	  $(ECO_ENGINE_DIR)/10_route.odb,\
	  python3 eco/splice_nets.py $(ECO_ENGINE_DIR)/eco_edit.def $(ECO_ENGINE_DIR)/eco_route.def $(ECO_ENGINE_DIR)/eco_spliced.def \
	    --nets $(ECO_ENGINE_DIR)/eco_nets.txt --report $(ECO_ENGINE_DIR)/reports/eco_splice.txt && \
	  $(ECO_ENGINE_ENV) LAYOUT_HOOKS='$(LAYOUT_HOOKS)' $(LAYOUT) eco/engine_splice.tcl)

ECO_ENGINE_FINAL := $(ECO_ENGINE_DIR)/11_final.odb $(ECO_ENGINE_DIR)/11_final.def $(ECO_ENGINE_DIR)/11_final.v \
  $(ECO_ENGINE_DIR)/11_final.spef $(call corner_spefs,$(ECO_ENGINE_DIR)/11_final)

$(ECO_ENGINE_DIR)/11_final.stamp: $(ECO_ENGINE_DIR)/10_route.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/finish.tcl $(ENGINE_ROUTE_COMMON) $(EXTRACTION_RULES),$(ECO_ENGINE_FINAL),\
	  $(ECO_ENGINE_ENV) LAYOUT_HOOKS='$(LAYOUT_HOOKS)' EXTRACTION_RULES=$(EXTRACTION_RULES) $(LAYOUT) $(ENGINE_FLOW)/finish.tcl)

# The GDS and fill stages are the engine's own, on the ECO's DEF. Fill on the device layers keeps
# only to the cells, so it comes out as released, and the metal fill changes only in the windows
# around the rerouted nets.
$(eval $(call gds_stages,$(ECO_ENGINE_DIR),$(ENGINE),$(ECO_ENGINE_DIR)/11_final.def,$(ENGINE_LEFS),$(ENGINE_MACROS),,\
  FILL_LAYERS='$(ENGINE_FILL_LAYERS)' FILL_STRAP_LAYER=TopMetal2 FILL_STRAPS='$(ENGINE_STRAP_BANDS)'))

# Views of the ECO's engine for the top, as the engine's views of its final stage.
ECO_ENGINE_VIEW_ENV = $(ECO_ENGINE_ENV) VIEW_STAGE=11_final VIEW_SPEF_STEM=$(ECO_ENGINE_DIR)/11_final

$(ECO_ENGINE_DIR)/views/lef.stamp: $(ECO_ENGINE_DIR)/11_final.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/views.tcl $(ENGINE_TCL_COMMON),$(ECO_ENGINE_DIR)/views/$(ENGINE).lef,\
	  $(ECO_ENGINE_VIEW_ENV) VIEW=lef $(LAYOUT) $(ENGINE_FLOW)/views.tcl)

$(ECO_ENGINE_DIR)/views/%.stamp: $(ECO_ENGINE_DIR)/11_final.stamp FORCE
	$(call run_stage,$@,$< $(ENGINE_FLOW)/views.tcl $(ENGINE_FLOW)/stage_report.tcl $(ENGINE_TCL_COMMON),\
	  $(ECO_ENGINE_DIR)/views/$(ENGINE)_$(CORNER_NAME_$*).lib $(ECO_ENGINE_DIR)/views/$(ENGINE)_$(CORNER_NAME_$*)_clock.txt,\
	  $(ECO_ENGINE_VIEW_ENV) VIEW=$* CORNER_NAME=$(CORNER_NAME_$*) $(LAYOUT) $(ENGINE_FLOW)/views.tcl)

ECO_ENGINE_VIEWS := $(ECO_ENGINE_DIR)/views/lef.stamp $(foreach corner,$(CORNERS),$(ECO_ENGINE_DIR)/views/$(corner).stamp)

# The ECO's final netlist against the patched RTL, as the engine's own equivalence stage does it.
$(ECO_ENGINE_DIR)/equivalence.stamp: $(ECO_ENGINE_DIR)/11_final.stamp $(ECO_ENGINE_DIR)/1_synth.stamp FORCE
	$(call run_stage,$@,$< $(ECO_ENGINE_RTL) $(ENGINE_FLOW)/remove_outputs.tcl $(EQUIVALENCE_INPUTS) $(ENGINE_LIBS_slow),,\
	  rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/inputs && \
	  $(call equivalence_reference,$(ENGINE),$(ECO_ENGINE_RTL),$(ENGINE_LIBS_slow),$(ECO_EQ_DIR)/inputs/reference.v,scan_out) && \
	  tclsh $(ENGINE_FLOW)/remove_outputs.tcl $(ECO_ENGINE_DIR)/11_final.v $(ECO_EQ_DIR)/inputs/netlist.v scan_out && \
	  cp -r $(ECO_ENGINE_DIR)/synth/stages $(ECO_EQ_DIR)/inputs/stages && \
	  $(call equivalence_job,$(ENGINE),$(ENGINE_EQ_LIBS),scan_en: 0,900) > $(ECO_EQ_DIR)/job.yaml && \
	  $(call equivalence,$(ECO_EQ_DIR)))
ECO_EQ_DIR = $(abspath $(or $(realpath build),build))/eco/equivalence

# THE TOP WITH THE ECO'S ENGINES
# The top's database is release 1.1's, unchanged: its final files are copied and compared. Its
# netlist is kept apart as the start of [frozen], and its GDS is merged again with the ECO's engine.
ECO_TOP_DIR := $(ECO_DIR)/$(TOP)
ECO_TOP_FILES := 11_final.odb $(TOP)_final.def $(TOP)_final.v 11_final.spef $(foreach corner,$(CORNERS),11_final.$(corner).spef)

$(ECO_TOP_DIR)/11_final.stamp: $(TOP_DIR)/11_final.stamp FORCE
	$(call run_stage,$@,$< $(addprefix $(TOP_DIR)/,$(ECO_TOP_FILES)),$(addprefix $(ECO_TOP_DIR)/,$(ECO_TOP_FILES)),\
	  mkdir -p $(ECO_TOP_DIR)/start && cp $(addprefix $(TOP_DIR)/,$(ECO_TOP_FILES)) $(ECO_TOP_DIR) && \
	  cp $(TOP_DIR)/$(TOP)_final.v $(ECO_TOP_DIR)/start/$(TOP)_final.v && \
	  for file in $(ECO_TOP_FILES); do cmp $(TOP_DIR)/$$file $(ECO_TOP_DIR)/$$file || exit 1; done)

$(eval $(call gds_stages,$(ECO_TOP_DIR),$(TOP),$(ECO_TOP_DIR)/$(TOP)_final.def,$(TOP_LEFS),$(TOP_MACROS),$(ECO_ENGINE_DIR)/$(ENGINE).gds,\
  FILL_LAYERS='$(TOP_FILL_LAYERS)' FILL_BLOCKS=tdec_engine FILL_OVER_BLOCKS=TopMetal2))

# The top's GDS stage needs the ECO's engine GDS first.
$(ECO_TOP_DIR)/12_gds.stamp: $(ECO_ENGINE_DIR)/13_fill.stamp

.PHONY: eco-engine-edit eco-engine-frozen eco-engine-route eco-engine-final eco-engine-gds eco-engine-views eco-engine-equivalence
.PHONY: eco-top-final eco-top-gds eco-layout
eco-engine-edit: $(ECO_ENGINE_DIR)/eco_edit.stamp
eco-engine-frozen: $(ECO_ENGINE_DIR)/eco_frozen.stamp
eco-engine-route: $(ECO_ENGINE_DIR)/eco_route.stamp
eco-engine-final: $(ECO_ENGINE_DIR)/11_final.stamp
eco-engine-gds: $(ECO_ENGINE_DIR)/13_fill.stamp
eco-engine-views: $(ECO_ENGINE_VIEWS)
eco-engine-equivalence: $(ECO_ENGINE_DIR)/equivalence.stamp
eco-top-final: $(ECO_TOP_DIR)/11_final.stamp
eco-top-gds: $(ECO_TOP_DIR)/13_fill.stamp
eco-layout: eco-designs eco-engine-frozen eco-engine-gds eco-engine-views eco-top-gds

# CHECKS OF THE ECO
# The top's Liberty views with the ECO's engines, from the copied top database, where the checks
# below look for them (HANDOFF_DIR of their make).
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_TOP_LIBS = $(CELL_LIB_$(1)) $(call macro_libs,$(TOP_MACROS),$(1)) $(ECO_ENGINE_DIR)/views/$(ENGINE)_$(CORNER_NAME_$(1)).lib
ECO_TOP_VIEW_ENV = $(TOP_ENV) STAGE_DIR=$(ECO_TOP_DIR) MACRO_LEFS='$(call macro_lefs,$(TOP_MACROS)) $(ECO_ENGINE_DIR)/views/$(ENGINE).lef' \
  LIBS_slow='$(call ECO_TOP_LIBS,slow)' LIBS_typ='$(call ECO_TOP_LIBS,typ)' LIBS_fast='$(call ECO_TOP_LIBS,fast)' \
  VIEW_DIR=$(ECO_HANDOFF_DIR)/$(TOP) VIEW_WORK=$(ECO_HANDOFF_DIR)/work/$(TOP)

$(ECO_HANDOFF_DIR)/work/$(TOP)/lib_%.stamp: $(ECO_TOP_DIR)/11_final.stamp $(ECO_ENGINE_VIEWS) FORCE
	$(call run_stage,$@,$< flow/handoff/top_views.tcl $(TOP_TCL_COMMON) $(SIGNOFF_SDC) $(call ECO_TOP_LIBS,$*),\
	  $(ECO_HANDOFF_DIR)/$(TOP)/$(TOP)_$(CORNER_NAME_$*).lib $(ECO_HANDOFF_DIR)/work/$(TOP)/$(TOP).$*.sdc,\
	  $(ECO_TOP_VIEW_ENV) VIEW=$* CORNER_NAME=$(CORNER_NAME_$*) $(LAYOUT) flow/handoff/top_views.tcl)

# Flat timing, the tree report and the Liberty check on the top with the ECO's engines, each in a
# make of its own on the ECO's views and netlists. Every stage list is empty there, so that no
# stage of the release is made again against the ECO's views.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_ROUTED_CHECKS := check-flat-timing check-tree check-liberty
ECO_CHECK_MAKE = $(MAKE) --no-print-directory CHECKS_DIR=$(ECO_CHECKS_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  ENGINE_ABSTRACT=$(ECO_ENGINE_DIR)/views FLAT_STAGES= TREE_STAGE= LIBERTY_STAGES= \
  FLAT_ENGINE_NETLIST=$(ECO_ENGINE_DIR)/11_final.v FLAT_ENGINE_SPEF=$(ECO_ENGINE_DIR)/11_final \
  FLAT_TOP_NETLIST=$(ECO_TOP_DIR)/$(TOP)_final.v FLAT_TOP_SPEF=$(ECO_TOP_DIR)/11_final

.PHONY: eco-edit-bad eco-frozen-check eco-record-check
.PHONY: eco-routed-checks eco-tree-compare eco-tree-compare-bad eco-gds-layers eco-checks
eco-routed-checks: $(ECO_ENGINE_DIR)/11_final.stamp $(ECO_ENGINE_VIEWS) $(ECO_TOP_DIR)/11_final.stamp \
  $(ECO_HANDOFF_DIR)/work/$(TOP)/lib_slow.stamp $(ECO_HANDOFF_DIR)/work/$(TOP)/lib_fast.stamp
	$(ECO_CHECK_MAKE) _eco-routed-checks
.PHONY: _eco-routed-checks
_eco-routed-checks:
	$(call run_checks,$(ECO_ROUTED_CHECKS),ECO routed checks)

# The engine taps and the engines' sinks, at both corners, within 2 ps of release 1.1's tree report,
# since the ECO holds the engine's clock wiring and the top's tree is balanced to it. A copy of the
# ECO's report with u_engine2's slow tap 3 ps later must fail.
ECO_TAP_LIMIT_NS := 0.002
eco-tree-compare:
	$(call own_check,$@,python3 tests/tree_compare.py $(CHECKS_DIR)/tree.txt $(ECO_CHECKS_DIR)/tree.txt --limit-ns $(ECO_TAP_LIMIT_NS))

eco-tree-compare-bad:
	$(call bad_input_check,$@,python3 tests/shift_tree_report.py $(ECO_CHECKS_DIR)/tree.txt $(ECO_CHECKS_DIR)/tree_shifted.txt \
	  slow 'tap u_engine2' 0.003 && \
	  python3 tests/tree_compare.py $(CHECKS_DIR)/tree.txt $(ECO_CHECKS_DIR)/tree_shifted.txt --limit-ns $(ECO_TAP_LIMIT_NS),\
	  ^FAIL tree compare: slow tap u_engine2 moved)

# Every layer below Metal1 of both levels' filled GDS against release 1.1's.
eco-gds-layers: $(ECO_ENGINE_DIR)/13_fill.stamp $(ECO_TOP_DIR)/13_fill.stamp
	$(call own_check,$@,status=0; \
	  $(call gds_layers,$(ENGINE_DIR)/$(ENGINE).gds,$(ECO_ENGINE_DIR)/$(ENGINE).gds,$(ENGINE)) || status=1; \
	  $(call gds_layers,$(TOP_DIR)/$(TOP).gds,$(ECO_TOP_DIR)/$(TOP).gds,$(TOP)) || status=1; \
	  exit $$status)

# THE EDIT AND ITS RECORD
# The edit must refuse a copy of the released engine whose flag gate has another function.
ECO_BAD_DIR := $(ECO_DIR)/bad
eco-edit-bad: $(ECO_ENGINE_DIR)/eco_edit.stamp
	$(call bad_input_check,$@,mkdir -p $(ECO_BAD_DIR)/edit && \
	  $(ECO_ENGINE_ENV) ECO_START=$(ECO_START_DB) ECO_REPORT=$(ECO_EDIT_REPORT) ECO_BROKEN=$(ECO_BAD_DIR)/gate_changed.odb \
	    $(LAYOUT) eco/break_flag.tcl && \
	  $(ECO_ENGINE_ENV) STAGE_DIR=$(ECO_BAD_DIR)/edit ECO_START=$(ECO_BAD_DIR)/gate_changed.odb $(LAYOUT) eco/engine_edit.tcl,\
	  no gate in the cone of .* computes the released exchange flag)

# The configurations against the edit's report. The bad inputs are a copy of the engine's with an
# except list of its own, one that does not include the written file, the report with another
# spare, and a copy of the top's with an except list.
eco-frozen-check: $(ECO_ENGINE_DIR)/eco_frozen.stamp
	$(call own_check,$@,$(call eco_frozen_check,$(ECO_ENGINE_CONFIG),$(ECO_EDIT_REPORT)) && \
	  python3 eco/eco_except.py top $(ECO_TOP_CONFIG))
	$(call bad_input_check,$@-own-except,mkdir -p $(ECO_BAD_DIR) && \
	  sed '/^layers = /a except = ["eco_exchange_odd"]' $(ECO_ENGINE_CONFIG) > $(ECO_BAD_DIR)/own_except.toml && \
	  $(call eco_frozen_check,$(ECO_BAD_DIR)/own_except.toml,$(ECO_EDIT_REPORT)),\
	  ^FAIL eco_except: frozen.except is set in)
	$(call bad_input_check,$@-not-included,mkdir -p $(ECO_BAD_DIR) && \
	  sed 's|$(comma) "$(ECO_FROZEN)"||' $(ECO_ENGINE_CONFIG) > $(ECO_BAD_DIR)/not_included.toml && \
	  $(call eco_frozen_check,$(ECO_BAD_DIR)/not_included.toml,$(ECO_EDIT_REPORT)),\
	  ^FAIL eco_except: .* does not include)
	$(call bad_input_check,$@-other-spare,mkdir -p $(ECO_BAD_DIR) && \
	  sed -E 's/\<(spare[0-9]+_inv_)([0-9]+)\>/\19\2/g' $(ECO_EDIT_REPORT) > $(ECO_BAD_DIR)/other_spare.txt && \
	  $(call eco_frozen_check,$(ECO_ENGINE_CONFIG),$(ECO_BAD_DIR)/other_spare.txt),\
	  ^FAIL eco_except: spare[0-9]+_inv_9[0-9]+ changed$(comma) not in)
	$(call bad_input_check,$@-top,mkdir -p $(ECO_BAD_DIR) && \
	  sed '/^keep = /a except = ["u_engine0"]' $(ECO_TOP_CONFIG) > $(ECO_BAD_DIR)/top_except.toml && \
	  python3 eco/eco_except.py top $(ECO_BAD_DIR)/top_except.toml,\
	  ^FAIL eco_except: .* lists \[frozen\] except)

# The ECO levels' rows of the sign-off record: with no cell added, removed or resized, areas,
# outline and clock are the release's. The bad input records the engine's cell area with a digit
# more.
ECO_RECORD_LEVELS := --level tdec_engine tdec_engine_eco --level tdec tdec_eco
eco-record-check: $(ECO_ENGINE_DIR)/eco_edit.stamp
	$(call own_check,$@,python3 eco/eco_except.py record runs/signoff.csv $(ECO_EDIT_REPORT) $(ECO_RECORD_LEVELS))
	$(call bad_input_check,$@-bad,mkdir -p $(ECO_BAD_DIR) && \
	  sed -E 's/^(tdec_engine_eco$(comma)cell_area_um2$(comma).*)$$/\19/' runs/signoff.csv > $(ECO_BAD_DIR)/signoff.csv && \
	  python3 eco/eco_except.py record $(ECO_BAD_DIR)/signoff.csv $(ECO_EDIT_REPORT) $(ECO_RECORD_LEVELS),\
	  ^FAIL eco_except: tdec_engine_eco cell_area_um2 is [0-9.e+]+9$(comma))

# The ECO's own checks: the patches' derivation, the edit and the configurations, equivalence with
# the patched RTL, the layers below Metal1, and the assembly's timing, tree and Liberty with the taps
# against release 1.1's.
ECO_OWN_CHECKS := eco-patch-stale eco-patch-moved eco-edit-bad eco-frozen-check eco-record-check \
  eco-engine-equivalence eco-gds-layers eco-routed-checks eco-tree-compare eco-tree-compare-bad
eco-checks:
	$(call run_checks,$(ECO_OWN_CHECKS),ECO checks)
