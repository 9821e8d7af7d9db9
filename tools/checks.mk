ifndef CHECKS_MK
CHECKS_MK := 1

# OWN CHECKS
# The commands of the project's own checks, for tests/tests.mk and the hand-off constraints check
# of flow/handoff/handoff.mk, with KIT_REF and SRAM_DIR of flow/common.mk.
#
#   $(call netlist_simulate,TOP,FILES,PLUSARGS)
#     Four-state simulation of gate-level netlists with the kit's cell models, the kit's SRAM
#     models in their functional form, and timing checks and delays off. Exits non-zero on
#     $error.
#
#   $(CHECK_LAYOUT) SCRIPT
#     Runs an OpenROAD Tcl script in the router on CHECK_THREADS threads and exits at its end.
#     The script reads its settings from the environment.

CHECK_THREADS ?= 2

NETLIST_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v

netlist_simulate = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps \
  -nospecify +define+FUNCTIONAL --top $(1) $(2) $(NETLIST_MODELS) $(3)

CHECK_LAYOUT = laypnr -threads $(CHECK_THREADS) -no_splash -no_init -exit

endif
