ifndef SIMULATE_MK
SIMULATE_MK := 1

# SIMULATOR
#   $(call simulate,TOP,FILES,PLUSARGS)
#     Compiles and runs a testbench in four-state simulation with the kit's
#     functional SRAM models and the clock gate's model. The run passes when
#     the simulator exits 0 and the last BENCH line says PASS.

SIM_THREADS ?= 2
SIM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  tb/cells/sg13g2_slgcp_1.sv

simulate = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
  +define+FUNCTIONAL --top $(1) $(2) $(SIM_MODELS) $(3)

endif
