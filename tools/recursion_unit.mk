# Recursion unit alone, from the repository root:
#   make -f tools/recursion_unit.mk
# Synthesis at the slow corner, then placement and timing with scan flops.
# Reports land in build/engine_rtl/unit/reports.

include flow/common.mk

UNIT_TOP := tdec_recursion
UNIT_DIR := build/engine_rtl/unit
UNIT_RTL := rtl/engine/tdec_arithmetic_pkg.sv rtl/engine/tdec_recursion.sv
UNIT_SYNTH_SDC := flow/unit/recursion_synthesis.sdc
UNIT_SDC := flow/unit/recursion.sdc
UNIT_TIMING := flow/unit/recursion_timing.tcl
UNIT_NETLIST := $(UNIT_DIR)/synth/$(UNIT_TOP).v
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null)

UNIT_SYNTHESIS = mkdir -p $(UNIT_DIR)/synth && gatesyn --top $(UNIT_TOP) --lib $(CELL_LIB_slow) \
  --lef $(TECH_LEF) --lef $(CELL_LEF) --sdc $(UNIT_SYNTH_SDC) --same-polarity \
  $(foreach cell,$(DONT_USE_CELLS),--dont-use '$(cell)') --threads $(THREADS) \
  --stat $(UNIT_DIR)/synth/cells.txt -o $(UNIT_NETLIST) $(UNIT_RTL)

UNIT_PLACE_AND_TIME = env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_LIB=$(CELL_LIB_slow) \
  RC_SETTINGS=$(RC_SETTINGS) UNIT_NETLIST=$(UNIT_NETLIST) UNIT_SDC=$(UNIT_SDC) UNIT_OUT=$(UNIT_DIR) \
  laypnr -threads $(THREADS) -no_splash -no_init -exit $(UNIT_TIMING)

.DEFAULT_GOAL := all
.PHONY: all unit-synth unit-timing
all: unit-timing

unit-synth: $(UNIT_DIR)/1_synth.stamp
unit-timing: $(UNIT_DIR)/2_timing.stamp

$(UNIT_DIR)/1_synth.stamp: FORCE
	$(call run_stage,$@,$(UNIT_RTL) $(UNIT_SYNTH_SDC) $(UNIT_SDC) $(CELL_LIB_slow),$(UNIT_NETLIST),$(UNIT_SYNTHESIS))

$(UNIT_DIR)/2_timing.stamp: $(UNIT_DIR)/1_synth.stamp FORCE
	$(call run_stage,$@,$< $(UNIT_NETLIST) $(UNIT_SDC) $(UNIT_TIMING) $(RC_SETTINGS),$(UNIT_DIR)/reports/loop_path.txt,$(UNIT_PLACE_AND_TIME))
	@grep -h "slack" $(UNIT_DIR)/reports/summary.txt $(UNIT_DIR)/reports/loop_path.txt
