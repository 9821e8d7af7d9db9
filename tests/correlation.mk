ifndef ENGINE_DIR
include flow/engine/engine.mk
endif
ifndef TOP_DIR
include flow/top/top.mk
endif

CORRELATION_DIR ?= build/correlation
CORRELATION_DOC ?= doc/generated/correlation.rst
CORRELATION_COUNT := 10
CORRELATION_SCRIPT := python3 flow/checks/correlation.py

# INPUTS
# The final stages are read as they are, and no stage is run. Each SPEF is given per corner, so
# that another extraction can be put in place of the flow's own corner files.
ENGINE_SIGNOFF_OUT ?= build/signoff/$(ENGINE)
TOP_SIGNOFF_OUT ?= build/signoff/$(TOP)
ENGINE_SPEF_slow ?= $(ENGINE_DIR)/11_final.slow.spef
ENGINE_SPEF_fast ?= $(ENGINE_DIR)/11_final.fast.spef
TOP_SPEF_slow ?= $(TOP_DIR)/11_final.slow.spef
TOP_SPEF_fast ?= $(TOP_DIR)/11_final.fast.spef
ENGINE_FLOW_SDC ?= $(ENGINE_FUNC_SDC)
TOP_FLOW_SDC ?= $(TOP_FUNC_SDC)
ENGINE_SIGNOFF_SDC ?= $(ENGINE_FUNC_SDC)
TOP_SIGNOFF_SDC ?= $(TOP_FUNC_SDC)

# LEVELS
CORR_$(ENGINE)_DB = $(ENGINE_DIR)/11_final.odb
CORR_$(ENGINE)_DEF = $(ENGINE_DIR)/11_final.def
CORR_$(ENGINE)_LEFS = $(ENGINE_LEFS)
CORR_$(ENGINE)_LIBS_slow = $(ENGINE_LIBS_slow)
CORR_$(ENGINE)_LIBS_fast = $(ENGINE_LIBS_fast)
CORR_$(ENGINE)_SPEF_slow = $(ENGINE_SPEF_slow)
CORR_$(ENGINE)_SPEF_fast = $(ENGINE_SPEF_fast)
CORR_$(ENGINE)_FLOW_SDC = $(ENGINE_FLOW_SDC)
CORR_$(ENGINE)_SIGNOFF_SDC = $(ENGINE_SIGNOFF_SDC)
CORR_$(ENGINE)_SIGNOFF = $(ENGINE_SIGNOFF_OUT)
CORR_$(ENGINE)_VIEWS =

# The top reads the engine's views from the engine's stage folder, as its flow did from its own.
CORR_ENGINE_VIEW = $(ENGINE_DIR)/views/$(ENGINE)_$(CORNER_NAME_$(1)).lib
CORR_$(TOP)_DB = $(TOP_DIR)/11_final.odb
CORR_$(TOP)_DEF = $(TOP_DIR)/$(TOP)_final.def
CORR_$(TOP)_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(ENGINE_DIR)/views/$(ENGINE).lef
CORR_$(TOP)_LIBS_slow = $(CELL_LIB_slow) $(call macro_libs,$(TOP_MACROS),slow) $(call CORR_ENGINE_VIEW,slow)
CORR_$(TOP)_LIBS_fast = $(CELL_LIB_fast) $(call macro_libs,$(TOP_MACROS),fast) $(call CORR_ENGINE_VIEW,fast)
CORR_$(TOP)_SPEF_slow = $(TOP_SPEF_slow)
CORR_$(TOP)_SPEF_fast = $(TOP_SPEF_fast)
CORR_$(TOP)_FLOW_SDC = $(TOP_FLOW_SDC)
CORR_$(TOP)_SIGNOFF_SDC = $(TOP_SIGNOFF_SDC)
CORR_$(TOP)_SIGNOFF = $(TOP_SIGNOFF_OUT)
CORR_$(TOP)_VIEWS = $(call CORR_ENGINE_VIEW,slow) $(call CORR_ENGINE_VIEW,fast)

corr_signoff_spef = $(CORR_$(1)_SIGNOFF)/parasitics/$(CORNER_NAME_$(2)).spef
corr_timing = $(CORR_$(1)_SIGNOFF)/timing/func/$(CORNER_NAME_$(2))
corr_inputs = $(CORR_$(1)_DB) $(CORR_$(1)_DEF) $(CORR_$(1)_LEFS) $(CORR_$(1)_LIBS_slow) $(CORR_$(1)_LIBS_fast) \
  $(CORR_$(1)_SPEF_slow) $(CORR_$(1)_SPEF_fast) $(CORR_$(1)_FLOW_SDC) $(CORR_$(1)_SIGNOFF_SDC) $(RC_SETTINGS) \
  $(EXTRACTION_RULES) $(CORR_$(1)_SIGNOFF)/report.json $(foreach corner,slow typ fast,$(call corr_signoff_spef,$(1),$(corner))) \
  $(foreach corner,slow fast,$(foreach file,sta.tsv sta.tcl setup.rpt hold.rpt effective.sdc,$(call corr_timing,$(1),$(corner))/$(file)))

# SESSIONS
# $(call corr_session,LEVEL,NAME,CORNERS,LIBS_slow,LIBS_fast,SPEF_slow,SPEF_fast,SDC,SCAN_EN_FREE,PROPAGATE,RC_SETTINGS,PATHS)
#   One timing session of the router, written to CORRELATION_DIR/LEVEL/NAME.tsv and .sdc.
corr_session = echo "$(1): $(2)"; env CORRELATION_CORNERS='$(strip $(3))' CORRELATION_LEFS='$(CORR_$(1)_LEFS)' \
  CORRELATION_LIBS_slow="$(strip $(4))" CORRELATION_LIBS_fast="$(strip $(5))" CORRELATION_DB=$(CORR_$(1)_DB) \
  CORRELATION_SPEF_slow="$(strip $(6))" CORRELATION_SPEF_fast="$(strip $(7))" CORRELATION_SDC="$(strip $(8))" \
  CORRELATION_SCAN_EN_FREE=$(strip $(9)) CORRELATION_PROPAGATE=$(strip $(10)) CORRELATION_RC_SETTINGS="$(strip $(11))" \
  CORRELATION_PATHS="$(strip $(12))" CORRELATION_COUNT=$(CORRELATION_COUNT) CORRELATION_OUT=$(CORRELATION_DIR)/$(1)/$(2).tsv \
  $(LAYOUT) flow/checks/correlation.tcl > $(CORRELATION_DIR)/$(1)/$(2).log 2>&1 \
  || { tail -n 20 $(CORRELATION_DIR)/$(1)/$(2).log; exit 1; }

# $(call correlate,LEVEL)
#   The sign-off's ten worst paths of each check, the flow's session with them, then every step
#   towards the sign-off with both timers' paths, and the level's table.
define correlate
	@for file in $(call corr_inputs,$(1)); do [ -f "$$file" ] || { echo "FAIL: missing input $$file"; exit 1; }; done
	@rm -rf $(CORRELATION_DIR)/$(1) && mkdir -p $(CORRELATION_DIR)/$(1)
	@$(CORRELATION_SCRIPT) signoff-paths --signoff $(CORR_$(1)_SIGNOFF) --corner slow=$(CORNER_NAME_slow) \
	  --corner fast=$(CORNER_NAME_fast) --count $(CORRELATION_COUNT) --out $(CORRELATION_DIR)/$(1)/signoff_paths.tsv
	@$(foreach corner,slow fast,$(CORRELATION_SCRIPT) libraries --signoff $(CORR_$(1)_SIGNOFF) --corner $(CORNER_NAME_$(corner)) \
	  --map build/$(ENGINE)=$(ENGINE_DIR) --map build/$(TOP)=$(TOP_DIR) --out $(CORRELATION_DIR)/$(1)/signoff_libs_$(corner).txt &&) true
	@$(call corr_session,$(1),flow,slow fast,$(CORR_$(1)_LIBS_slow),$(CORR_$(1)_LIBS_fast),$(CORR_$(1)_SPEF_slow),\
	  $(CORR_$(1)_SPEF_fast),$(CORR_$(1)_FLOW_SDC),1,0,$(RC_SETTINGS),$(CORRELATION_DIR)/$(1)/signoff_paths.tsv)
	@$(CORRELATION_SCRIPT) union --paths $(CORRELATION_DIR)/$(1)/signoff_paths.tsv --session $(CORRELATION_DIR)/$(1)/flow.tsv \
	  --count $(CORRELATION_COUNT) --out $(CORRELATION_DIR)/$(1)/paths.tsv
	@echo "$(1): vias"; env CORRELATION_LEFS='$(CORR_$(1)_LEFS)' CORRELATION_DB=$(CORR_$(1)_DB) \
	  EXTRACTION_RULES=$(EXTRACTION_RULES) RC_SETTINGS=$(RC_SETTINGS) TECH_LEF=$(TECH_LEF) CORRELATION_SPEF_OUT=$(CORRELATION_DIR)/$(1)/vias \
	  $(LAYOUT) flow/checks/correlation_vias.tcl > $(CORRELATION_DIR)/$(1)/vias_extraction.log 2>&1 \
	  || { tail -n 20 $(CORRELATION_DIR)/$(1)/vias_extraction.log; exit 1; }
	@$(call corr_session,$(1),vias,slow fast,$(CORR_$(1)_LIBS_slow),$(CORR_$(1)_LIBS_fast),$(CORRELATION_DIR)/$(1)/vias.slow.spef,\
	  $(CORRELATION_DIR)/$(1)/vias.fast.spef,$(CORR_$(1)_FLOW_SDC),1,0,$(RC_SETTINGS),$(CORRELATION_DIR)/$(1)/paths.tsv)
	@$(call corr_session,$(1),extractor,slow fast,$(CORR_$(1)_LIBS_slow),$(CORR_$(1)_LIBS_fast),$(call corr_signoff_spef,$(1),slow),\
	  $(call corr_signoff_spef,$(1),fast),$(CORR_$(1)_FLOW_SDC),1,0,$(RC_SETTINGS),$(CORRELATION_DIR)/$(1)/paths.tsv)
	@$(call corr_session,$(1),library,slow fast,$$(cat $(CORRELATION_DIR)/$(1)/signoff_libs_slow.txt),\
	  $$(cat $(CORRELATION_DIR)/$(1)/signoff_libs_fast.txt),$(call corr_signoff_spef,$(1),slow),\
	  $(call corr_signoff_spef,$(1),fast),$(CORR_$(1)_FLOW_SDC),1,0,$(RC_SETTINGS),$(CORRELATION_DIR)/$(1)/paths.tsv)
	@$(call corr_session,$(1),constraints,slow fast,$$(cat $(CORRELATION_DIR)/$(1)/signoff_libs_slow.txt),\
	  $$(cat $(CORRELATION_DIR)/$(1)/signoff_libs_fast.txt),$(call corr_signoff_spef,$(1),slow),\
	  $(call corr_signoff_spef,$(1),fast),$(CORR_$(1)_SIGNOFF_SDC),0,1,$(RC_SETTINGS),$(CORRELATION_DIR)/$(1)/paths.tsv)
	@$(foreach corner,slow fast,$(call corr_session,$(1),one_corner_$(corner),$(corner),\
	  $$(cat $(CORRELATION_DIR)/$(1)/signoff_libs_slow.txt),$$(cat $(CORRELATION_DIR)/$(1)/signoff_libs_fast.txt),\
	  $(call corr_signoff_spef,$(1),slow),$(call corr_signoff_spef,$(1),fast),$(CORR_$(1)_SIGNOFF_SDC),0,1,,\
	  $(CORRELATION_DIR)/$(1)/paths.tsv);)
	@$(CORRELATION_SCRIPT) table --level $(1) --signoff $(CORR_$(1)_SIGNOFF) --corner slow=$(CORNER_NAME_slow) \
	  --corner fast=$(CORNER_NAME_fast) --paths $(CORRELATION_DIR)/$(1)/paths.tsv --count $(CORRELATION_COUNT) \
	  $(foreach name,flow vias extractor library constraints one_corner_slow one_corner_fast,--session $(name)=$(CORRELATION_DIR)/$(1)/$(name).tsv) \
	  --steps flow vias extractor library constraints --layout $(CORR_$(1)_DEF) --signoff-sdc $(CORR_$(1)_SIGNOFF_SDC) \
	  --flow-sdc-written $(CORRELATION_DIR)/$(1)/flow.sdc $(foreach view,$(CORR_$(1)_VIEWS),--engine-view $(view)) \
	  $(foreach file,$(CORR_$(1)_DB) $(CORR_$(1)_SPEF_slow) $(CORR_$(1)_SPEF_fast),--digest $(file)) \
	  --out $(CORRELATION_DIR)/$(1)/table.json
endef

# BAD INPUT
# A copy of the engine's sign-off output, linked file by file, with one line of its setup report
# garbled. The run must stop on that line.
CORRELATION_BAD_DIR := $(CORRELATION_DIR)/bad
CORRELATION_BAD_REPORT = $(CORRELATION_BAD_DIR)/signoff/timing/func/$(CORNER_NAME_slow)/setup.rpt

correlation-bad:
	@rm -rf $(CORRELATION_BAD_DIR) && mkdir -p $(CORRELATION_BAD_DIR)
	@cp -rs $(abspath $(ENGINE_SIGNOFF_OUT)) $(CORRELATION_BAD_DIR)/signoff
	@rm $(CORRELATION_BAD_REPORT) && sed '0,/data arrival time/s/data arrival time/data arival time/' \
	  $(ENGINE_SIGNOFF_OUT)/timing/func/$(CORNER_NAME_slow)/setup.rpt > $(CORRELATION_BAD_REPORT)
	@if $(MAKE) --no-print-directory correlation-engine ENGINE_SIGNOFF_OUT=$(CORRELATION_BAD_DIR)/signoff \
	    CORRELATION_DIR=$(CORRELATION_BAD_DIR) > $(CORRELATION_BAD_DIR)/run.log 2>&1; then \
	  echo "FAIL correlation-bad: the run passed on a garbled report, log in $(CORRELATION_BAD_DIR)/run.log"; exit 1; \
	elif grep -q "setup.rpt:[0-9]*: cannot read .*data arival time" $(CORRELATION_BAD_DIR)/run.log; then \
	  echo "PASS correlation-bad: the run failed as it must, with: $$(grep -m 1 'FAIL:' $(CORRELATION_BAD_DIR)/run.log)"; \
	else \
	  echo "FAIL correlation-bad: the run failed for another reason, log in $(CORRELATION_BAD_DIR)/run.log"; exit 1; \
	fi

# TARGETS
.PHONY: correlation correlation-engine correlation-top correlation-bad
correlation-engine:
	$(call correlate,$(ENGINE))

correlation-top:
	$(call correlate,$(TOP))

correlation: correlation-engine correlation-top
	$(CORRELATION_SCRIPT) document --table $(CORRELATION_DIR)/$(ENGINE)/table.json --table $(CORRELATION_DIR)/$(TOP)/table.json \
	  --out $(CORRELATION_DOC)
	@echo "correlation: $(CORRELATION_DOC) written"
