ifndef ENGINE_DIR
include flow/engine/engine.mk
endif
ifndef TOP_DIR
include flow/top/top.mk
endif
ifndef HANDOFF_DIR
include flow/handoff/handoff.mk
endif
include tools/simulate.mk
include tools/checks.mk

CHECKS_DIR := build/checks
CHECK_SECONDS ?= 900

# LAYOUTS UNDER TEST
# The placed views by default. Point these at a later stage's outputs to measure that stage, or
# set both stage variables empty to measure the files as they are without running the flow.
CHECK_ENGINE_STAGE ?= $(ENGINE_DIR)/7_placed.stamp
CHECK_ENGINE_NETLIST ?= $(ENGINE_DIR)/7_placed.v
CHECK_ENGINE_DEF ?= $(ENGINE_DIR)/7_placed.def
CHECK_TOP_STAGE ?= $(TOP_DIR)/7_def.stamp
CHECK_TOP_NETLIST ?= $(TOP_DIR)/$(TOP)_placed.v
CHECK_TOP_DEF ?= $(TOP_DIR)/$(TOP)_placed.def

# Limits of the specification: hold buffers under 10% of standard-cell area, plain channels
# no wider than 60 um.
HOLD_LIMIT_PERCENT := 10
CHANNEL_LIMIT_UM := 60

CHECK_CELL_LEFS := $(CELL_LEF) $(call macro_lefs,$(ENGINE_MACROS))
check_lefs = $(foreach lef,$(1),--lef $(lef))

# $(call own_check,NAME,COMMAND)
#   Runs COMMAND with its output in build/checks/NAME.log and shows its PASS and FAIL lines. It
#   passes only on exit 0 with at least one PASS line and no FAIL line.
define own_check
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/$(1).log; start=$$(date +%s); \
	if ( $(2) ) > $$log 2>&1; then status=0; else status=$$?; fi; \
	grep -E '^(PASS|FAIL)' $$log; \
	if [ $$status = 0 ] && grep -q '^PASS' $$log && ! grep -q '^FAIL' $$log; then \
	  echo "$(1): passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "$(1): FAILED with exit $$status in $$(( $$(date +%s) - start )) s, log in $$log"; exit 1; \
	fi
endef

# $(call run_checks,TARGETS,LABEL)
#   Runs every target, each in its own make, and counts them on the last line as LABEL.
define run_checks
	@passed=0; failed=0; \
	for check in $(1); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
endef

# $(call run_checks_side_by_side,TARGETS,LABEL,JOBS,STAGES)
#   As run_checks, with JOBS checks at a time once STAGES, the layouts that they read, are built. The
#   checks then take STAGES as built (make -o) rather than each hashing their inputs again. Each
#   check's output is held in build/checks/NAME.out and shown whole in the order of TARGETS. Where a
#   stage fails, the checks run one at a time, so that no two of them build it again together.
define run_checks_side_by_side
	@mkdir -p $(CHECKS_DIR); jobs=$(3); export built='$(addprefix -o ,$(4))'; \
	$(if $(strip $(4)),$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(4) || { jobs=1; built=; };) \
	for check in $(1); do rm -f $(CHECKS_DIR)/$$check.out $(CHECKS_DIR)/$$check.exit; done; \
	printf '%s\n' $(1) | xargs -P $$jobs -I '{}' sh -c '$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$built {} \
	  > $(CHECKS_DIR)/{}.out 2>&1; echo $$? > $(CHECKS_DIR)/{}.exit'; \
	passed=0; failed=0; \
	for check in $(1); do \
	  cat $(CHECKS_DIR)/$$check.out; \
	  if [ "$$(cat $(CHECKS_DIR)/$$check.exit 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
endef

# $(call bad_input_check,NAME,COMMAND,EXPECTED)
#   COMMAND runs a check on a broken copy. It passes only when the check fails and its log holds
#   a line that matches the extended pattern EXPECTED.
define bad_input_check
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/$(1).log; start=$$(date +%s); \
	if ( $(2) ) > $$log 2>&1; then status=0; else status=$$?; fi; \
	if [ $$status != 0 ] && grep -qE '$(strip $(3))' $$log; then \
	  echo "PASS $(1): the check failed as it must, with: $$(grep -m 1 -E '$(strip $(3))' $$log)"; \
	  echo "$(1): passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "FAIL $(1): exit $$status, no line matching '$(strip $(3))', log in $$log"; exit 1; \
	fi
endef

# SCAN SHIFT
# The chains are traced in the netlist, and their lengths go to the simulation as plusargs.
scan_trace = python3 tests/scan_chains.py --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) \
  $(call check_lefs,$(CHECK_CELL_LEFS)) --chains $(3) --plusargs $(4)

.PHONY: check-scan-engine check-scan-top check-scan-bad
check-scan-engine: $(CHECK_ENGINE_STAGE)
	$(call own_check,$@,$(call scan_trace,$(ENGINE),$(CHECK_ENGINE_NETLIST),2,$(CHECKS_DIR)/$@.plusargs) && \
	  timeout $(CHECK_SECONDS) $(call netlist_simulate,scan_shift_tb,tests/scan_shift_tb.sv $(CHECK_ENGINE_NETLIST),\
	  $$(cat $(CHECKS_DIR)/$@.plusargs)))

check-scan-top: $(CHECK_ENGINE_STAGE) $(CHECK_TOP_STAGE)
	$(call own_check,$@,$(call scan_trace,$(TOP),$(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST),11,$(CHECKS_DIR)/$@.plusargs) && \
	  timeout $(CHECK_SECONDS) $(call netlist_simulate,scan_shift_tb,+define+TOP_LEVEL tests/scan_shift_tb.sv \
	  $(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST),$$(cat $(CHECKS_DIR)/$@.plusargs)))

# The middle flop of engine chain 0 has its scan enable tied low, so it loads functional data in
# shift while the traced chain is unchanged.
check-scan-bad: $(CHECK_ENGINE_STAGE)
	$(call bad_input_check,$@,python3 tests/break_netlist.py $(CHECK_ENGINE_NETLIST) $(CHECKS_DIR)/shift_off.v \
	  --top $(ENGINE) $(call check_lefs,$(CHECK_CELL_LEFS)) --shift-off 'scan_in[0]' && \
	  $(call scan_trace,$(ENGINE),$(CHECKS_DIR)/shift_off.v,2,$(CHECKS_DIR)/$@.plusargs) && \
	  timeout $(CHECK_SECONDS) $(call netlist_simulate,scan_shift_tb,tests/scan_shift_tb.sv $(CHECKS_DIR)/shift_off.v,\
	  $$(cat $(CHECKS_DIR)/$@.plusargs)),^FAIL scan shift chain 0:)

# CONTROL OUTPUTS AFTER RESET
.PHONY: check-known-engine-rtl check-known-engine-netlist check-known-top-rtl check-known-top-netlist check-known-bad
check-known-engine-rtl check-known-top-rtl: SIM_THREADS = $(CHECK_THREADS)

check-known-engine-rtl:
	$(call own_check,$@,timeout $(CHECK_SECONDS) $(call simulate,reset_known_engine_tb,$(ENGINE_RTL) tests/reset_known_engine_tb.sv))

check-known-engine-netlist: $(CHECK_ENGINE_STAGE)
	$(call own_check,$@,timeout $(CHECK_SECONDS) \
	  $(call netlist_simulate,reset_known_engine_tb,tests/reset_known_engine_tb.sv $(CHECK_ENGINE_NETLIST)))

check-known-top-rtl:
	$(call own_check,$@,timeout $(CHECK_SECONDS) $(call simulate,reset_known_top_tb,$(TOP_RTL) tests/reset_known_top_tb.sv))

check-known-top-netlist: $(CHECK_ENGINE_STAGE) $(CHECK_TOP_STAGE)
	$(call own_check,$@,timeout $(CHECK_SECONDS) \
	  $(call netlist_simulate,reset_known_top_tb,tests/reset_known_top_tb.sv $(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST)))

# The register that drives in_ready loses its reset and holds its value, as a register that
# nothing clears or loads would.
check-known-bad: $(CHECK_ENGINE_STAGE)
	$(call bad_input_check,$@,python3 tests/break_netlist.py $(CHECK_ENGINE_NETLIST) $(CHECKS_DIR)/no_reset.v \
	  --top $(ENGINE) $(call check_lefs,$(CHECK_CELL_LEFS)) --no-reset in_ready && \
	  timeout $(CHECK_SECONDS) $(call netlist_simulate,reset_known_engine_tb,tests/reset_known_engine_tb.sv $(CHECKS_DIR)/no_reset.v),\
	  in_ready x)

# ENGINE RTL COPIES
# $(call engine_rtl_in,DIR) is the engine's RTL list in a copy under DIR, which tests/break_rtl.py
# writes with one named fault.
engine_rtl_in = $(patsubst rtl/%,$(1)/rtl/%,$(ENGINE_RTL))

# CLOCK GATES
# The engine testbench's workload run, with a counter bound into the engine that compares every
# gate's pulses, cycle by cycle, with the strobes that read its registers, and their totals with
# the schedule of the run's bursts. An enable held at 1 changes no output, so the testbench alone
# cannot see it.
GATE_RUN := +test=workload +seed=1 +period_ns=9.615
gate_count = $(call simulate,tdec_engine_tb,model/tdec_model_pkg.sv $(1) tb/tdec_engine_tb.sv tests/clock_gate_count.sv,$(GATE_RUN))

.PHONY: check-gates check-gates-bad
check-gates check-gates-bad: SIM_THREADS = $(CHECK_THREADS)

check-gates:
	$(call own_check,$@,timeout $(CHECK_SECONDS) $(call gate_count,$(ENGINE_RTL)))

# The output pass's gate held open, then the gate of the extrinsic unit's pair registers.
check-gates-bad:
	$(call bad_input_check,$@-pass,python3 tests/break_rtl.py $(CHECKS_DIR)/gate_open_pass --fault output-pass-gate-open && \
	  timeout $(CHECK_SECONDS) $(call gate_count,$(call engine_rtl_in,$(CHECKS_DIR)/gate_open_pass)),\
	  ^FAIL clock gate u_output_pass.u_pass_gate:)
	$(call bad_input_check,$@-extrinsic,python3 tests/break_rtl.py $(CHECKS_DIR)/gate_open_extrinsic --fault extrinsic-gate-open && \
	  timeout $(CHECK_SECONDS) $(call gate_count,$(call engine_rtl_in,$(CHECKS_DIR)/gate_open_extrinsic)),\
	  ^FAIL clock gate u_extrinsic.g_gate\[2\]:)

# ADDRESS GENERATOR
# The address generator alone over random waveforms, each step address against the model's
# permutation. Every reference waveform's stored offsets stay below 256, so the engine testbench
# never sets bits 8 and 9 of an offset register.
address_run = $(call simulate,step_address_tb,model/tdec_model_pkg.sv $(1) tests/step_address_tb.sv)

.PHONY: check-address check-address-bad
check-address check-address-bad: SIM_THREADS = $(CHECK_THREADS)

check-address:
	$(call own_check,$@,timeout $(CHECK_SECONDS) $(call address_run,$(ENGINE_RTL)))

# Bit 8 of the second offset stuck at 0.
check-address-bad:
	$(call bad_input_check,$@,python3 tests/break_rtl.py $(CHECKS_DIR)/offset_bit --fault offset-bit-stuck && \
	  timeout $(CHECK_SECONDS) $(call address_run,$(call engine_rtl_in,$(CHECKS_DIR)/offset_bit)),\
	  ^FAIL address generator:)

# FULL-SCALE SEEDS
# The engine testbench's fullscale run with three seeds beside the sign-off's. Its bursts with
# wrong-sign values hold states far more than 255 below the best, whose stored form is clamped,
# while some decisions still hang on a few metric steps.
FULLSCALE_SEEDS := 15 16 18

# $(call fullscale_runs,RTL,NAME)
fullscale_runs = status=0; \
  for seed in $(FULLSCALE_SEEDS); do \
    log=$(CHECKS_DIR)/$(2).$$seed.log; \
    if timeout $(CHECK_SECONDS) $(call simulate,tdec_engine_tb,model/tdec_model_pkg.sv $(1) tb/tdec_engine_tb.sv,\
      +test=fullscale +seed=$$seed +period_ns=9.615) > $$log 2>&1 && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ]; then \
      echo "PASS engine fullscale seed $$seed"; \
    else \
      echo "FAIL engine fullscale seed $$seed: $$(grep -c '^ERROR' $$log) errors, log in $$log"; status=1; \
    fi; \
  done; \
  exit $$status

.PHONY: check-fullscale-seeds check-fullscale-seeds-bad
check-fullscale-seeds check-fullscale-seeds-bad: SIM_THREADS = $(CHECK_THREADS)

check-fullscale-seeds:
	$(call own_check,$@,$(call fullscale_runs,$(ENGINE_RTL),fullscale))

# The clamp of the stored form taken out, so that a distance of 256 or more wraps.
check-fullscale-seeds-bad:
	$(call bad_input_check,$@,python3 tests/break_rtl.py $(CHECKS_DIR)/unclamped --fault distance-unclamped && \
	  $(call fullscale_runs,$(call engine_rtl_in,$(CHECKS_DIR)/unclamped),unclamped),\
	  ^FAIL engine fullscale seed)

# TOP FLOORPLAN
TOP_FLOORPLAN_CHECK = $(TOP_ENV) CHECK_SPARES=$(TOP_DIR)/reports/5_1_spares.txt $(CHECK_LAYOUT) flow/checks/top_floorplan_check.tcl

.PHONY: check-top-floorplan check-top-floorplan-bad
check-top-floorplan: $(CHECK_TOP_STAGE)
	$(call own_check,$@,CHECK_DEF=$(CHECK_TOP_DEF) timeout $(CHECK_SECONDS) $(TOP_FLOORPLAN_CHECK))

# Three broken copies: u_engine1 turned to R0 and moved 12 um east, a data net given a wire on
# TopMetal1, which only the clock may use, and a spare cell moved by one site.
check-top-floorplan-bad: $(CHECK_TOP_STAGE)
	$(call bad_input_check,$@-moved,python3 tests/break_def.py $(CHECK_TOP_DEF) $(CHECKS_DIR)/engine_moved.def \
	  --move u_engine1 12 0 --turn u_engine1 R0 && \
	  CHECK_DEF=$(CHECKS_DIR)/engine_moved.def timeout $(CHECK_SECONDS) $(TOP_FLOORPLAN_CHECK),\
	  ^FAIL: u_engine1 is placed R0$(comma) planned MY)
	$(call bad_input_check,$@-layer,python3 tests/break_def.py $(CHECK_TOP_DEF) $(CHECKS_DIR)/data_on_clock_layer.def \
	  --route dout_valid TopMetal1 && \
	  CHECK_DEF=$(CHECKS_DIR)/data_on_clock_layer.def timeout $(CHECK_SECONDS) $(TOP_FLOORPLAN_CHECK),\
	  ^FAIL: net dout_valid is routed on TopMetal1)
	$(call bad_input_check,$@-spare,python3 tests/break_def.py $(CHECK_TOP_DEF) $(CHECKS_DIR)/top_spare_moved.def \
	  --move spare10_xor2_1 0.48 0 && \
	  CHECK_DEF=$(CHECKS_DIR)/top_spare_moved.def timeout $(CHECK_SECONDS) $(TOP_FLOORPLAN_CHECK),\
	  ^FAIL: spares: spare spare10_xor2_1 is at)

# LAYOUT FIGURES
# They read any stage's DEF. Hold repair has not run on a placed layout, whose figure is then
# that of the delay cells alone.
layout_figure = python3 tests/layout_figures.py $(1) --def $(2) $(call check_lefs,$(3))

.PHONY: check-figures check-figures-bad
check-figures: $(CHECK_ENGINE_STAGE) $(CHECK_TOP_STAGE)
	$(call own_check,$@,status=0; \
	  $(call layout_figure,hold,$(CHECK_ENGINE_DEF),$(ENGINE_LEFS)) --limit $(HOLD_LIMIT_PERCENT) || status=1; \
	  $(call layout_figure,hold,$(CHECK_TOP_DEF),$(TOP_LEFS)) --limit $(HOLD_LIMIT_PERCENT) || status=1; \
	  $(call layout_figure,utilization,$(CHECK_ENGINE_DEF),$(ENGINE_LEFS)) --settings $(ENGINE_FLOW)/config.tcl || status=1; \
	  $(call layout_figure,channels,$(CHECK_TOP_DEF),$(TOP_LEFS)) --limit $(CHANNEL_LIMIT_UM) || status=1; \
	  exit $$status)

# 9,000 delay cells of 4.32 x 3.78 um each (147,000 um2) take hold area past 10% of the engine's
# cells.
check-figures-bad: $(CHECK_ENGINE_STAGE)
	$(call bad_input_check,$@,python3 tests/break_def.py $(CHECK_ENGINE_DEF) $(CHECKS_DIR)/hold_added.def \
	  --add-cells 9000 sg13g2_dlygate4sd3_1 hold_added_ && \
	  $(call layout_figure,hold,$(CHECKS_DIR)/hold_added.def,$(ENGINE_LEFS)) --limit $(HOLD_LIMIT_PERCENT),\
	  ^FAIL hold buffers of $(ENGINE))

# FLAT TIMING
# The routed top and the routed engine's netlist, with each engine's parasitics read onto its
# instance path, in both modes at the slow and the fast corner, one session each. Its limits on
# clk insertion and skew are the top flow's settings, which the tree report judges too.
FLAT_ENGINE_NETLIST ?= $(ENGINE_DIR)/11_final.v
# The SPEF stems: each corner reads STEM.CORNER.spef, on the RC that sign-off gives the corner.
FLAT_ENGINE_SPEF ?= $(ENGINE_DIR)/11_final
FLAT_TOP_NETLIST ?= $(TOP_DIR)/$(TOP)_final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/11_final
FLAT_STAGES ?= $(ENGINE_DIR)/11_final.stamp $(TOP_DIR)/11_final.stamp
FLAT_MACROS := $(sort $(ENGINE_MACROS) $(TOP_MACROS))
FLAT_LIBS_slow := $(CELL_LIB_slow) $(call macro_libs,$(FLAT_MACROS),slow)
FLAT_LIBS_fast := $(CELL_LIB_fast) $(call macro_libs,$(FLAT_MACROS),fast)
flat_spefs = $(foreach engine,$(ENGINE_INSTANCES),$(engine)=$(1))
flat_engine_spef = $(FLAT_ENGINE_SPEF).$(1).spef
# FLAT_TOP_SPEF_CORNER names one corner's file of the top in place of the stem's.
flat_top_spef = $(or $(FLAT_TOP_SPEF_$(1)),$(FLAT_TOP_SPEF).$(1).spef)

# $(call flat_design,MODE,CORNER,ENGINE_SPEFS)
flat_design = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LEFS='$(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(FLAT_MACROS))' \
  FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_NETLISTS='$(FLAT_ENGINE_NETLIST) $(FLAT_TOP_NETLIST)' FLAT_TOP=$(TOP) \
  FLAT_BLOCK=$(ENGINE) FLAT_SPEF=$(call flat_top_spef,$(2)) FLAT_BLOCK_SPEFS='$(3)' FLAT_SDC=flow/constraints/$(TOP).$(1).sdc

# $(call flat_timing,MODE,CORNER,ENGINE_SPEFS,REPORT)
flat_timing = $(call flat_design,$(1),$(2),$(3)) FLAT_REPORT=$(4) STAGE_DIR=$(TOP_DIR) \
  timeout $(CHECK_SECONDS) $(CHECK_LAYOUT) flow/checks/flat_timing.tcl

.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing: $(FLAT_STAGES)
	$(call own_check,$@,status=0; \
	  $(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call flat_timing,$(mode),$(corner),$(call flat_spefs,$(call flat_engine_spef,$(corner))),$(CHECKS_DIR)/flat_$(mode)_$(corner).txt) || status=1;)) \
	  exit $$status)

# Three broken inputs: u_engine2's parasitics left out, every engine's capacitances multiplied by
# 25, and u_engine1's lockup latch of chain 0 with its data net loaded 2,000 times over, so that it
# borrows past its open phase.
check-flat-timing-bad: $(FLAT_STAGES)
	$(call bad_input_check,$@-missing,\
	  $(call flat_timing,func,slow,$(filter-out u_engine2=%,$(call flat_spefs,$(call flat_engine_spef,slow))),$(CHECKS_DIR)/flat_missing.txt),\
	  ^FAIL flat timing func slow: no parasitics given for u_engine2)
	$(call bad_input_check,$@-loaded,python3 tests/scale_spef.py $(call flat_engine_spef,slow) $(CHECKS_DIR)/engine_loaded.spef --factor 25 && \
	  $(call flat_timing,func,slow,$(call flat_spefs,$(CHECKS_DIR)/engine_loaded.spef),$(CHECKS_DIR)/flat_loaded.txt),\
	  ^FAIL flat timing func slow: setup WNS -)
	$(call bad_input_check,$@-borrow,python3 tests/scale_spef.py $(call flat_engine_spef,slow) $(CHECKS_DIR)/engine_late_latch.spef \
	  --factor 2000 --pin scan_lockup_in_0:D && \
	  $(call flat_timing,func,slow,$(filter-out u_engine1=%,$(call flat_spefs,$(call flat_engine_spef,slow))) \
	  u_engine1=$(CHECKS_DIR)/engine_late_latch.spef,$(CHECKS_DIR)/flat_late_latch.txt),\
	  ^FAIL flat timing func slow: u_engine1/scan_lockup_in_0 borrows [0-9.]+ ns$(comma) beyond)

# PORT BUDGETS
# The engine's port budgets and the top's own, each against what flat timing of the routed layouts
# measures on the other side (engine) or inside (top), at the slow and fast corner. Func mode
# measures every engine group and the top's own ports, shift mode the engines' scan groups.
# The table is committed under doc/generated and is written again only by this target.
PORT_BUDGET_TABLE := doc/generated/port_budgets.rst
PORT_BUDGET_MODES := func shift
PORT_BUDGET_CORNERS := slow fast
PORT_BUDGET_GROUPS_func := in_* out_* scan_*
PORT_BUDGET_GROUPS_shift := scan_*
PORT_BUDGET_TOP_PORTS_func := 1
PORT_BUDGET_TOP_PORTS_shift := 0
port_budget_figures = $(CHECKS_DIR)/port_budgets_$(1)_$(2).txt

.PHONY: port-budgets
port-budgets: $(FLAT_STAGES)
	@mkdir -p $(CHECKS_DIR) $(dir $(PORT_BUDGET_TABLE))
	@$(foreach mode,$(PORT_BUDGET_MODES),$(foreach corner,$(PORT_BUDGET_CORNERS),\
	  log=$(CHECKS_DIR)/port_budgets_$(mode)_$(corner).log; \
	  $(call flat_design,$(mode),$(corner),$(call flat_spefs,$(call flat_engine_spef,$(corner)))) ENGINE_SIGNOFF=signoff/$(ENGINE).toml \
	  BUDGET_GROUPS='$(PORT_BUDGET_GROUPS_$(mode))' BUDGET_TOP_PORTS=$(PORT_BUDGET_TOP_PORTS_$(mode)) \
	  BUDGET_FIGURES=$(call port_budget_figures,$(mode),$(corner)) timeout $(CHECK_SECONDS) $(CHECK_LAYOUT) \
	  flow/checks/port_budgets.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; tail -n 1 $$log;))
	@BUDGET_FIGURES='$(foreach mode,$(PORT_BUDGET_MODES),$(foreach corner,$(PORT_BUDGET_CORNERS),\
	  $(mode):$(corner)=$(call port_budget_figures,$(mode),$(corner))))' \
	  BUDGET_STAMPS='$(FLAT_STAGES)' BUDGET_TABLE=$(PORT_BUDGET_TABLE) $(CHECK_LAYOUT) flow/checks/port_budget_table.tcl

# TREE REPORT
# The final stage's tree table written again from the routed top: taps within 0.1 ns, insertion
# at most 5.1 ns and skew at most 0.7 ns over both levels, at the slow and the fast corner.
TREE_STAGE ?= $(TOP_DIR)/11_final.stamp
TREE_CHECK = $(TOP_ROUTE_ENV) TREE_REPORT=$(1) $(2) timeout $(CHECK_SECONDS) $(CHECK_LAYOUT) flow/checks/tree_report.tcl

.PHONY: check-tree check-tree-bad
check-tree: $(TREE_STAGE)
	$(call own_check,$@,$(call TREE_CHECK,$(CHECKS_DIR)/tree.txt))

# Two broken inputs: the wire to u_engine1's tap annotated at 0.2 ns, and the engine's slow
# figures with a latest sink 0.8 ns later and an insertion of 4.5 ns, which fail skew and insertion.
check-tree-bad: $(TREE_STAGE)
	$(call bad_input_check,$@-tap,$(call TREE_CHECK,$(CHECKS_DIR)/tree_tap.txt,TREE_BEFORE_REPORT=tests/tap_wire_delay.tcl),\
	  ^FAIL tree report: engine taps spread 0\.[0-9]+ ns at the slow corner)
	$(call bad_input_check,$@-engine,python3 tests/break_clock_figures.py $(filter %slow_1p08V_125C_clock.txt,$(ENGINE_CLOCK_FIGURES)) \
	  $(CHECKS_DIR)/engine_slow_clock.txt --corner slow --later-max 0.8 --insertion 4.5 && \
	  $(call TREE_CHECK,$(CHECKS_DIR)/tree_engine.txt,ENGINE_CLOCK_FIGURES='$(CHECKS_DIR)/engine_slow_clock.txt \
	  $(filter-out %slow_1p08V_125C_clock.txt,$(ENGINE_CLOCK_FIGURES))'),\
	  ^FAIL tree report: skew [0-9.]+ ns at the slow corner)

# LIBERTY AGAINST FLAT TIMING
# The top's hand-off Liberty at the slow and the fast corner, each port's figures against those of
# flat timing, under the constraints that the view was written from. A figure passes within 5% of
# the flat one or 50 ps, whichever is larger.
LIBERTY_TOLERANCE := 5 0.05
LIBERTY_STAGES ?= $(FLAT_STAGES) $(HANDOFF_WORK)/$(TOP)/lib_slow.stamp $(HANDOFF_WORK)/$(TOP)/lib_fast.stamp
top_liberty = $(TOP_HANDOFF)/$(TOP)_$(CORNER_NAME_$(1)).lib

# $(call liberty_check,CORNER,LIBERTY,NAME)
#   Measures the Liberty under a module with the top's ports, then the flat subsystem, whose run
#   compares the two and writes build/checks/NAME.txt.
liberty_side = LIBERTY_SIDE=$(1) LIBERTY_CORNER=$(2) LIBERTY_SDC=$(HANDOFF_WORK)/$(TOP)/$(TOP).$(2).sdc \
  LIBERTY_FIGURES=$(CHECKS_DIR)/$(3)_$(1).txt
liberty_check = $(call liberty_side,model,$(1),$(3)) LIBERTY_TOP=$(TOP) LIBERTY_PORTS_FROM=$(FLAT_TOP_NETLIST) \
  LIBERTY_FILE=$(2) timeout $(CHECK_SECONDS) $(CHECK_LAYOUT) flow/checks/liberty_check.tcl && \
  $(call liberty_side,flat,$(1),$(3)) LIBERTY_MODEL_FIGURES=$(CHECKS_DIR)/$(3)_model.txt \
  LIBERTY_TOLERANCE='$(LIBERTY_TOLERANCE)' LIBERTY_REPORT=$(CHECKS_DIR)/$(3).txt \
  $(call flat_design,func,$(1),$(call flat_spefs,$(call flat_engine_spef,$(1)))) \
  timeout $(CHECK_SECONDS) $(CHECK_LAYOUT) flow/checks/liberty_check.tcl

.PHONY: check-liberty check-liberty-bad
check-liberty: $(LIBERTY_STAGES)
	$(call own_check,$@,status=0; \
	  $(foreach corner,slow fast,($(call liberty_check,$(corner),$(call top_liberty,$(corner)),liberty_$(corner))) || status=1;) \
	  exit $$status)

# A copy of the slow Liberty with dout_valid's clock-to-output arcs scaled by 1.5.
check-liberty-bad: $(LIBERTY_STAGES)
	$(call bad_input_check,$@,python3 tests/scale_liberty_arc.py $(call top_liberty,slow) $(CHECKS_DIR)/liberty_scaled.lib \
	  --pin dout_valid --factor 1.5 && \
	  $(call liberty_check,slow,$(CHECKS_DIR)/liberty_scaled.lib,liberty_scaled),\
	  ^FAIL liberty check slow: dout_valid late clk)

# ENGINE LOCKUP LATCHES
# The routed engine alone under its sign-off constraints, in both modes at the slow and the fast
# corner, one session each: every lockup latch's borrow against its open phase, and the worst
# setup of the paths that it launches.
ENGINE_LATCH_STAGE ?= $(ENGINE_DIR)/11_final.stamp
ENGINE_LATCH_LIBS_slow := $(CELL_LIB_slow) $(call macro_libs,$(ENGINE_MACROS),slow)
ENGINE_LATCH_LIBS_fast := $(CELL_LIB_fast) $(call macro_libs,$(ENGINE_MACROS),fast)

# $(call engine_latches,MODE,CORNER,SPEF,REPORT)
engine_latches = LATCH_MODE=$(1) LATCH_CORNER=$(2) LATCH_LEFS='$(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(ENGINE_MACROS))' \
  LATCH_LIBS='$(ENGINE_LATCH_LIBS_$(2))' LATCH_NETLIST=$(ENGINE_DIR)/11_final.v LATCH_TOP=$(ENGINE) LATCH_SPEF=$(3) \
  LATCH_SDC=flow/constraints/$(ENGINE).$(1).sdc LATCH_REPORT=$(4) timeout $(CHECK_SECONDS) $(CHECK_LAYOUT) flow/checks/engine_latches.tcl

.PHONY: check-engine-latches check-engine-latches-bad
check-engine-latches: $(ENGINE_LATCH_STAGE)
	$(call own_check,$@,status=0; \
	  $(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call engine_latches,$(mode),$(corner),$(ENGINE_DIR)/11_final.$(corner).spef,$(CHECKS_DIR)/engine_latches_$(mode)_$(corner).txt) || status=1;)) \
	  exit $$status)

# The lockup latch of chain 0 with its data net loaded 2,000 times over, so that it borrows past
# its open phase.
check-engine-latches-bad: $(ENGINE_LATCH_STAGE)
	$(call bad_input_check,$@,python3 tests/scale_spef.py $(ENGINE_DIR)/11_final.slow.spef $(CHECKS_DIR)/engine_latch_loaded.spef \
	  --factor 2000 --pin scan_lockup_in_0:D && \
	  $(call engine_latches,func,slow,$(CHECKS_DIR)/engine_latch_loaded.spef,$(CHECKS_DIR)/engine_latches_loaded.txt),\
	  ^FAIL engine latches func slow: scan_lockup_in_0 borrows [0-9.]+ ns$(comma) beyond)

# SPARE CELLS ON THE ROUTED LAYOUTS
# Both final databases against their level's plan: every spare present, unsized and unmoved, its
# inputs tied in its island and no output loaded, dont_touch on all but the flops, and no
# standard cell farther from an island than the plan allows.
spare_check = $(1) CHECK_CONFIG=$(2) CHECK_DB=$(3) CHECK_SPARES=$(4) timeout $(CHECK_SECONDS) \
  $(CHECK_LAYOUT) flow/checks/spare_check.tcl
ENGINE_SPARE_CHECK = $(call spare_check,$(ENGINE_ENV),$(ENGINE_FLOW)/config.tcl,$(1),$(ENGINE_DIR)/reports/6_1_spares.txt)
TOP_SPARE_CHECK = $(call spare_check,$(TOP_ENV),$(TOP_FLOW)/config.tcl,$(1),$(TOP_DIR)/reports/5_1_spares.txt)

.PHONY: check-spares check-spares-bad
check-spares: $(ENGINE_DIR)/11_final.stamp $(TOP_DIR)/11_final.stamp
	$(call own_check,$@,status=0; \
	  $(call ENGINE_SPARE_CHECK,$(ENGINE_DIR)/11_final.odb) || status=1; \
	  $(call TOP_SPARE_CHECK,$(TOP_DIR)/11_final.odb) || status=1; \
	  exit $$status)

# Copies of the routed engine with one spare moved by a site, one resized, one whose output is
# given a load, and one flop held with dont_touch.
check-spares-bad: $(ENGINE_DIR)/11_final.stamp
	$(call bad_input_check,$@-moved,SPARE_BREAK=moved SPARE_DB=$(ENGINE_DIR)/11_final.odb SPARE_OUT=$(CHECKS_DIR)/spare_moved.odb \
	  $(ENGINE_ENV) $(CHECK_LAYOUT) tests/break_spares.tcl && $(call ENGINE_SPARE_CHECK,$(CHECKS_DIR)/spare_moved.odb),\
	  ^FAIL spares of tdec_engine: spare spare12_nand2_0 is at)
	$(call bad_input_check,$@-resized,SPARE_BREAK=resized SPARE_DB=$(ENGINE_DIR)/11_final.odb SPARE_OUT=$(CHECKS_DIR)/spare_resized.odb \
	  $(ENGINE_ENV) $(CHECK_LAYOUT) tests/break_spares.tcl && $(call ENGINE_SPARE_CHECK,$(CHECKS_DIR)/spare_resized.odb),\
	  ^FAIL spares of tdec_engine: spare spare12_inv_0 is sg13g2_inv_2$(comma) planned sg13g2_inv_1)
	$(call bad_input_check,$@-loaded,SPARE_BREAK=loaded SPARE_DB=$(ENGINE_DIR)/11_final.odb SPARE_OUT=$(CHECKS_DIR)/spare_loaded.odb \
	  $(ENGINE_ENV) $(CHECK_LAYOUT) tests/break_spares.tcl && $(call ENGINE_SPARE_CHECK,$(CHECKS_DIR)/spare_loaded.odb),\
	  ^FAIL spares of tdec_engine: output Y of spare12_nor2_0 is loaded)
	$(call bad_input_check,$@-held,SPARE_BREAK=held SPARE_DB=$(ENGINE_DIR)/11_final.odb SPARE_OUT=$(CHECKS_DIR)/spare_held.odb \
	  $(ENGINE_ENV) $(CHECK_LAYOUT) tests/break_spares.tcl && $(call ENGINE_SPARE_CHECK,$(CHECKS_DIR)/spare_held.odb),\
	  ^FAIL spares of tdec_engine: spare flop spare12_dfrbpq_0 is dont_touch)

# ENGINE CLOCK REPORT
# The engine tree stage's clock report with the LLR memory clocked below a clock gate.
.PHONY: check-engine-clock-bad
check-engine-clock-bad: $(ENGINE_DIR)/8_cts.stamp
	$(call bad_input_check,$@,$(ENGINE_ROUTE_ENV) $(CHECK_LAYOUT) tests/gated_memory.tcl,\
	  ^FAIL: memory clock pin u_llr_ram.u_macro/A_CLK is not on a free-running clock net)

# SPINE TAP
# The spine tap stage's own measure and verdict. The routed top as it stood before the stage, whose
# spine registers arrive 91 ps early at the slow corner in flat timing, must fail against the
# stage's limit, and a limit of zero must be refused.
SPINE_TAP_STAGE ?= $(TOP_DIR)/10_1_spine_tap.stamp

.PHONY: check-spine-tap-bad
check-spine-tap-bad: $(SPINE_TAP_STAGE)
	$(call bad_input_check,$@,$(foreach corner,slow fast,\
	  $(call spine_arrivals,$(SPINE_TAP_WORK)/before,$(corner),$(CHECKS_DIR)/spine_unsized_$(corner).txt) &&) \
	  $(call spine_report,$(SPINE_TAP_WORK)/before,$(CHECKS_DIR)/spine_unsized,$(SPINE_TAP_LIMIT),$(CHECKS_DIR)/spine_unsized.txt),\
	  ^FAIL spine tap slow: spine mean -0\.[0-9]+ ns from the engines)
	$(call bad_input_check,$@-limit,\
	  $(call spine_report,$(SPINE_TAP_WORK)/before,$(SPINE_TAP_WORK)/after,0,$(CHECKS_DIR)/spine_no_limit.txt),\
	  ^FAIL spine tap: limit .0. is no positive time)

# The checks that need both levels routed. make signoff and CI's routed step run them.
ROUTED_CHECKS := check-flat-timing check-flat-timing-bad check-tree check-tree-bad check-liberty check-liberty-bad \
  check-engine-latches check-engine-latches-bad check-spares check-spares-bad check-engine-clock-bad \
  check-spine-tap-bad

.PHONY: routed-checks
routed-checks:
	$(call run_checks,$(ROUTED_CHECKS),routed checks)

# ANTENNAS ON THE MERGED GDS
# The router checks antennas against the engine's abstract, which carries no antenna figures, and
# the kit's deck credits a net with its driver's diffusion even where only a higher metal joins
# them. The deck is therefore run on the filled top GDS in a stricter copy, written at run time,
# that holds every net without a diode of more than 0.16 um2 to the ratio of 200.
ANTENNA_KIT_DECKS := $(KLAYOUT_TECH)/drc/rule_decks
ANTENNA_DECK := $(CHECKS_DIR)/antenna_strict.drc
ANTENNA_THREADS ?= 4
ANTENNA_SECONDS ?= 5400

$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc
	@mkdir -p $(CHECKS_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	test $$(diff $< $@.new | grep -c '^>') = 4 && mv $@.new $@

# $(call antenna_check,GDS,TOPCELL,NAME)
antenna_check = timeout $(ANTENNA_SECONDS) klayout -b -r $(ANTENNA_DECK) -rd input=$(1) -rd topcell=$(2) \
  -rd report=$(abspath $(CHECKS_DIR))/$(3).lyrdb -rd threads=$(ANTENNA_THREADS) && \
  python3 tests/antenna_report.py $(CHECKS_DIR)/$(3).lyrdb --name $(3)

.PHONY: check-antenna-top check-antenna-bad check-antenna-bad-across gds-checks
check-antenna-top: $(TOP_DIR)/13_fill.stamp $(ANTENNA_DECK)
	$(call own_check,$@,$(call antenna_check,$(TOP_DIR)/$(TOP).gds,$(TOP),antenna_top))

# One inverter with a long Metal2 wire on its input.
check-antenna-bad: $(ANTENNA_DECK)
	$(call bad_input_check,$@,ANTENNA_CELLS=$(CELL_GDS) \
	  ANTENNA_OUT=$(CHECKS_DIR)/antenna_bad.gds klayout -b -r tests/antenna_layout.py && \
	  $(call antenna_check,$(CHECKS_DIR)/antenna_bad.gds,antenna_bad,antenna_bad),\
	  ^FAIL antenna antenna_bad: [0-9]+ markers)

# The same wire drawn across a block's edge: the inverter and a stub in a child cell, the rest
# in the parent.
check-antenna-bad-across: $(ANTENNA_DECK)
	$(call bad_input_check,$@,ANTENNA_CELLS=$(CELL_GDS) ANTENNA_ACROSS=1 \
	  ANTENNA_OUT=$(CHECKS_DIR)/antenna_across.gds klayout -b -r tests/antenna_layout.py && \
	  $(call antenna_check,$(CHECKS_DIR)/antenna_across.gds,antenna_across,antenna_across),\
	  ^FAIL antenna antenna_across: [0-9]+ markers)

# The checks that need the filled GDS. make signoff runs them.
GDS_CHECKS := check-antenna-top check-antenna-bad check-antenna-bad-across

gds-checks:
	$(call run_checks,$(GDS_CHECKS),GDS checks)

# ALL
# Every check runs, CHECK_JOBS at a time, and the last line counts them.
CHECK_JOBS ?= 2
OWN_CHECKS := check-scan-engine check-scan-top check-scan-bad check-known-engine-rtl check-known-engine-netlist \
  check-known-top-rtl check-known-top-netlist check-known-bad check-gates check-gates-bad check-address \
  check-address-bad check-fullscale-seeds check-fullscale-seeds-bad check-top-floorplan check-top-floorplan-bad \
  check-figures check-figures-bad

.PHONY: own-checks
own-checks:
	$(call run_checks_side_by_side,$(OWN_CHECKS),own checks,$(CHECK_JOBS),$(CHECK_ENGINE_STAGE) $(CHECK_TOP_STAGE))
include tests/fill_bound.mk
