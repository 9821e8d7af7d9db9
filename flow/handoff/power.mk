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
