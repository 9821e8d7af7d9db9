# POWER SPLIT
# The sign-off output folders of both levels, where make signoff leaves them. Point these at the
# folders of another run to tabulate that run, and name it in POWER_RUN, such as r11 (commit 4039a99).
POWER_ENGINE_SIGNOFF ?= build/signoff/$(ENGINE)
POWER_TOP_SIGNOFF ?= build/signoff/$(TOP)
POWER_RUN ?=
POWER_SPLIT := doc/generated/power_split.rst
POWER_BAD_DIR := $(CHECKS_DIR)/power_bad

power_split = python3 flow/scripts/power_split.py --level $(ENGINE)=$(1) --level $(TOP)=$(2) --out $(3)

# ENGINES AT THE TOP'S ACTIVITY
# The top's power check counts each engine at its own bench's activity. make engine-power-in-top
# signs off the engine's power alone with the top's workload, once for each instance, from a
# description that flow/scripts/engine_in_top_design.py writes; make power-split then adds them
# (POWER_IN_TOP=1, or POWER_IN_TOP_DIR for the folders of another run). ENGINE_INSTANCES is in
# flow/top/top.mk.
IN_TOP_DESIGN_DIR := build/engine_in_top
POWER_IN_TOP ?=
POWER_IN_TOP_DIR ?= $(SIGNOFF_DIR)
POWER_IN_TOP_TEST := +test=workload +seed=1
power_in_top_args = $(if $(POWER_IN_TOP),$(foreach instance,$(ENGINE_INSTANCES),\
  --in-top $(instance)=$(POWER_IN_TOP_DIR)/$(ENGINE).in_top.$(instance)))

# $(call power_bad_copy,FOLDER) copies the files that the split reads from the engine's folder.
power_bad_copy = rm -rf $(1) && mkdir -p $(1)/power $(1)/activity && \
  cp $(POWER_ENGINE_SIGNOFF)/report.json $(1)/ && \
  cp $(POWER_ENGINE_SIGNOFF)/power/instances.tsv $(POWER_ENGINE_SIGNOFF)/power/macro*.lib $(1)/power/ && \
  cp $(POWER_ENGINE_SIGNOFF)/activity/run.log $(1)/activity/

.PHONY: power-split power-split-bad-group power-split-bad-line engine-power-in-top power-split-bad-in-top
power-split:
	$(call power_split,$(POWER_ENGINE_SIGNOFF),$(POWER_TOP_SIGNOFF),$(POWER_SPLIT)) \
	  $(if $(POWER_RUN),--run '$(call quote,$(POWER_RUN))') $(power_in_top_args)

engine-power-in-top:
	@mkdir -p $(IN_TOP_DESIGN_DIR) $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory engine-gds
	set -e; for instance in $(ENGINE_INSTANCES); do \
	  python3 flow/scripts/engine_in_top_design.py --engine designs/$(ENGINE).json --top design.json \
	    --instance $$instance --test '$(POWER_IN_TOP_TEST)' --out $(IN_TOP_DESIGN_DIR)/$$instance.json; \
	  signoff run signoff/$(ENGINE).toml -j $(SIGNOFF_THREADS) -D engine_design=$(IN_TOP_DESIGN_DIR)/$$instance.json \
	    --only power --out $(SIGNOFF_DIR)/$(ENGINE).in_top.$$instance; \
	done

# The engine's own run given as a run at the top's activity: its workload is not the top's.
power-split-bad-in-top:
	$(call bad_input_check,$@,$(call power_split,$(POWER_ENGINE_SIGNOFF),$(POWER_TOP_SIGNOFF),$(POWER_BAD_DIR)/in_top.rst) \
	  --in-top u_engine0=$(POWER_ENGINE_SIGNOFF),\
	  ^FAIL power split of $(ENGINE) at u_engine0: .*this is not the top.s workload)

# The engine's report without its clock group.
power-split-bad-group:
	$(call bad_input_check,$@,$(call power_bad_copy,$(POWER_BAD_DIR)/group) && \
	  sed -i 's/"clock_power_mw"/"clock_power_dropped"/g' $(POWER_BAD_DIR)/group/report.json && \
	  $(call power_split,$(POWER_BAD_DIR)/group,$(POWER_TOP_SIGNOFF),$(POWER_BAD_DIR)/group.rst),\
	  ^FAIL power split of $(ENGINE): the power check gives no figure clock_power_mw)

# The engine's instance table with its tenth line cut after the cell name.
power-split-bad-line:
	$(call bad_input_check,$@,$(call power_bad_copy,$(POWER_BAD_DIR)/line) && \
	  sed -i '10s/^\([^\t]*\t[^\t]*\).*/\1/' $(POWER_BAD_DIR)/line/power/instances.tsv && \
	  $(call power_split,$(POWER_BAD_DIR)/line,$(POWER_TOP_SIGNOFF),$(POWER_BAD_DIR)/line.rst),\
	  ^FAIL power split of $(ENGINE): power/instances.tsv line 10 cannot be read)

# POWER BY UNIT
# make power-units copies what the split reads from the sign-off output folders into its own folder,
# counts the enables of the register groups and clock gates in RTL runs of the power check's bench
# and seed, and writes the split by unit, register group and measure. POWER_UNITS_ENABLES_RUN names
# the commit that the RTL runs were made at. POWER_UNITS_LEVELS=tdec_engine splits the engine alone.
#
# The engine's units bind file holds the groups that both releases name alike, and a bind file of
# each release the rest. ENABLES_RELEASE=1.1 counts release 1.1's RTL, which git exports from its
# commit into the build folder, with that release's bind file, and writes its own table, the one of
# run record r19.
ENABLES_RELEASE ?= 1.2
ifeq ($(ENABLES_RELEASE),1.1)
ENABLES_COMMIT := 99d8425
ENGINE_ENABLES := tests/enables/tdec_engine_enables_1_1.sv
POWER_UNITS := doc/generated/power_units.rst
POWER_UNITS_OPTIONS :=
else ifeq ($(ENABLES_RELEASE),1.2)
ENABLES_COMMIT :=
ENGINE_ENABLES := tests/enables/tdec_engine_enables.sv
POWER_UNITS := doc/generated/power_units_12.rst
POWER_UNITS_OPTIONS := --gates $(ENGINE) --title 'Power by unit of the gated engine'
else
$(error ENABLES_RELEASE is 1.1 or 1.2, not $(ENABLES_RELEASE))
endif

POWER_UNITS_LEVELS ?= $(ENGINE) $(TOP)
POWER_UNITS_DIR := build/power_units/$(ENABLES_RELEASE)
POWER_UNITS_BAD_DIR := $(CHECKS_DIR)/power_units_bad
POWER_UNITS_ENABLES_RUN ?=
ENABLES_DIR := build/enables/$(ENABLES_RELEASE)
ENABLES_SOURCE := $(ENABLES_DIR)/source
ENABLES_TEST := +test=workload +seed=1 +period_ns=9.615
ENGINE_COUNTS := $(ENABLES_DIR)/$(ENGINE).log
TOP_COUNTS := $(ENABLES_DIR)/$(TOP).log
ENGINE_ENABLE_FILES := tests/enables/enable_count.sv $(ENGINE_ENABLES) tests/enables/tdec_engine_enables_units.sv
TOP_ENABLE_FILES := tests/enables/enable_count.sv tests/enables/tdec_enables.sv
enables_sources = $(if $(ENABLES_COMMIT),$(addprefix $(ENABLES_SOURCE)/,$(1)),$(1))

# What the split reads from a sign-off output folder.
POWER_UNITS_PARTS := report.json power/instances.tsv power/clocks.log power/power.tcl power/macro0.lib \
  activity/run.log layout/final.v

# $(call power_units_copy,SIGNOFF FOLDER,COPY), in a recipe under set -e
power_units_copy = missing=; for part in $(POWER_UNITS_PARTS); do [ -s $(1)/$$part ] || missing="$$missing $$part"; done; \
  if [ -n "$$missing" ]; then echo "FAIL power units: $(1) lacks$$missing"; exit 1; fi; \
  rm -rf $(2); mkdir -p $(2)/power $(2)/activity $(2)/layout; \
  cp $(1)/report.json $(2)/; \
  cp $(1)/power/instances.tsv $(1)/power/clocks.log $(1)/power/power.tcl $(1)/power/macro*.lib $(2)/power/; \
  cp $(1)/activity/run.log $(2)/activity/; cp $(1)/layout/final.v $(2)/layout/;

# $(call power_units,FOLDERS,COUNTS,OUT), with each level's copy and count under its own name
power_units = python3 flow/scripts/power_units.py \
  $(foreach level,$(POWER_UNITS_LEVELS),--level $(level)=$(1)/$(level) --enables $(level)=$(2)/$(level).log) \
  --complete $(ENGINE) $(POWER_UNITS_OPTIONS) --out $(3)

.PHONY: power-units enables power-units-bad-instance power-units-bad-line power-units-bad-count power-units-bad-sum \
  power-units-bad-gate
enables:
	@mkdir -p $(ENABLES_DIR)
	$(if $(ENABLES_COMMIT),rm -rf $(ENABLES_SOURCE) && mkdir -p $(ENABLES_SOURCE) && \
	  git archive $(ENABLES_COMMIT) rtl tb model | tar -x -C $(ENABLES_SOURCE))
	$(call simulate,tdec_engine_tb,$(call enables_sources,$(ENGINE_BENCH_FILES)) $(ENGINE_ENABLE_FILES),$(ENABLES_TEST)) \
	  > $(ENGINE_COUNTS) 2>&1
	$(call simulate,tdec_tb,$(call enables_sources,$(TOP_BENCH_FILES)) $(TOP_ENABLE_FILES),$(ENABLES_TEST)) \
	  > $(TOP_COUNTS) 2>&1

power-units: enables
	set -e; $(foreach level,$(POWER_UNITS_LEVELS),\
	  $(call power_units_copy,$(if $(filter $(ENGINE),$(level)),$(POWER_ENGINE_SIGNOFF),$(POWER_TOP_SIGNOFF)),$\
	    $(POWER_UNITS_DIR)/$(level)) cp $(ENABLES_DIR)/$(level).log $(POWER_UNITS_DIR)/;)
	$(call power_units,$(POWER_UNITS_DIR),$(POWER_UNITS_DIR),$(POWER_UNITS)) \
	  $(if $(POWER_RUN),--run '$(call quote,$(POWER_RUN))') \
	  $(if $(POWER_UNITS_ENABLES_RUN),--enables-run '$(call quote,$(POWER_UNITS_ENABLES_RUN))')

# Each bad input breaks a copy of what make power-units has copied and counted.
power_units_bad = rm -rf $(POWER_UNITS_BAD_DIR)/$(1) && mkdir -p $(POWER_UNITS_BAD_DIR)/$(1) && \
  cp -r $(POWER_UNITS_DIR)/. $(POWER_UNITS_BAD_DIR)/$(1)/
power_units_bad_run = $(call power_units,$(POWER_UNITS_BAD_DIR)/$(1),$(POWER_UNITS_BAD_DIR)/$(1),$(POWER_UNITS_BAD_DIR)/$(1).rst)

# A flop of the engine's netlist renamed, so that the power check never saw it.
power-units-bad-instance:
	$(call bad_input_check,$@,$(call power_units_bad,instance) && \
	  sed -i 's/\\u_extrinsic.alpha_held\[0\]$$_DFF_P_ /\\u_extrinsic.alpha_held_moved[0]$$_DFF_P_ /' \
	    $(POWER_UNITS_BAD_DIR)/instance/$(ENGINE)/layout/final.v && \
	  $(call power_units_bad_run,instance),\
	  ^FAIL power units of $(ENGINE): layout/final.v holds the instance u_extrinsic.alpha_held_moved.0.)

# A port connection of the engine's netlist cut off in the middle of an instance. The sed script
# stands in a variable because its parentheses would end the call.
POWER_UNITS_CUT := /^    \.SCD(\\u_extrinsic\.alpha_held\[23\] ),$$/s/ ),$$/ /
power-units-bad-line:
	$(call bad_input_check,$@,$(call power_units_bad,line) && \
	  sed -i '$(POWER_UNITS_CUT)' $(POWER_UNITS_BAD_DIR)/line/$(ENGINE)/layout/final.v && \
	  $(call power_units_bad_run,line),\
	  ^FAIL power units of $(ENGINE): layout/final.v line [0-9]+ cannot be read)

# The engine's RTL run cut short by a thousand cycles in one group's count.
power-units-bad-count:
	$(call bad_input_check,$@,$(call power_units_bad,count) && \
	  sed -i '/^ENABLE .* u_extrinsic.alpha_held clk /s/ clk 128 70257 / clk 128 69257 /' \
	    $(POWER_UNITS_BAD_DIR)/count/$(ENGINE).log && \
	  $(call power_units_bad_run,count),\
	  ^FAIL power units of $(ENGINE): .* u_extrinsic.alpha_held counts 69.257 cycles of clk)

# A clock buffer of the engine taken out of the power check's clock group, so that the rows no longer
# add up to the group.
power-units-bad-sum:
	$(call bad_input_check,$@,$(call power_units_bad,sum) && \
	  sed -i '/^GROUP clock clkbuf_leaf_1_clk$$/d' $(POWER_UNITS_BAD_DIR)/sum/$(ENGINE)/power/clocks.log && \
	  $(call power_units_bad_run,sum),\
	  ^FAIL power units of $(ENGINE): the clock group.s instances add up to)

# The count of one extrinsic stage gate left out of the engine's RTL run.
power-units-bad-gate:
	$(call bad_input_check,$@,$(call power_units_bad,gate) && \
	  sed -i '/^ENABLE .* u_extrinsic.g_gate\[2\].u_gate clk /d' $(POWER_UNITS_BAD_DIR)/gate/$(ENGINE).log && \
	  $(call power_units_bad_run,gate),\
	  ^FAIL power units of $(ENGINE): 1 clock gates have no count of their enable.* u_extrinsic.g_gate.2..u_gate)
