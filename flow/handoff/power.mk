# POWER SPLIT
# The sign-off output folders of both levels, where make signoff leaves them. Point these at the
# folders of another run to tabulate that run, and name it in POWER_RUN, such as r11 (commit 4039a99).
POWER_ENGINE_SIGNOFF ?= build/signoff/$(ENGINE)
POWER_TOP_SIGNOFF ?= build/signoff/$(TOP)
POWER_RUN ?=
POWER_SPLIT := doc/generated/power_split.rst
POWER_BAD_DIR := $(CHECKS_DIR)/power_bad

power_split = python3 flow/scripts/power_split.py --level $(ENGINE)=$(1) --level $(TOP)=$(2) --out $(3)

# $(call power_bad_copy,FOLDER) copies the files that the split reads from the engine's folder.
power_bad_copy = rm -rf $(1) && mkdir -p $(1)/power $(1)/activity && \
  cp $(POWER_ENGINE_SIGNOFF)/report.json $(1)/ && \
  cp $(POWER_ENGINE_SIGNOFF)/power/instances.tsv $(POWER_ENGINE_SIGNOFF)/power/macro*.lib $(1)/power/ && \
  cp $(POWER_ENGINE_SIGNOFF)/activity/run.log $(1)/activity/

.PHONY: power-split power-split-bad-group power-split-bad-line
power-split:
	$(call power_split,$(POWER_ENGINE_SIGNOFF),$(POWER_TOP_SIGNOFF),$(POWER_SPLIT)) \
	  $(if $(POWER_RUN),--run '$(call quote,$(POWER_RUN))')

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
