ifndef COMMON_MK
COMMON_MK := 1

# KIT
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_DIR := $(KIT_REF)/sg13g2_sram
RC_SETTINGS := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Corners are named by their role. The SRAM views of the fast corner are
# characterized at -55 C, the cells at -40 C.
CORNERS := slow typ fast
CELL_LIB_slow := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CORNER_NAME_slow := slow_1p08V_125C
CORNER_NAME_typ := typ_1p20V_25C
CORNER_NAME_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

# $(call macro_libs,MACROS,CORNER) and $(call macro_lefs,MACROS)
macro_libs = $(foreach macro,$(1),$(SRAM_DIR)/lib/$(macro)_$(SRAM_CORNER_$(2)).lib)
macro_lefs = $(foreach macro,$(1),$(SRAM_DIR)/lef/$(macro).lef)

# Synthesis maps every register to the one flop that has a scan twin, and
# leaves latches, clock gates, hold cells and three-state drivers to the RTL
# and the layout.
DONT_USE_CELLS := sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* \
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp

THREADS ?= 4

# STAGE STAMPS
# A stage runs again only when the content of its inputs, its command or a
# tool version changes, because a new checkout gives every file a new date.
#
# $(call run_stage,STAMP,INPUTS,OUTPUTS,COMMAND)
#   STAMP is the stamp file, INPUTS the files whose content counts (earlier
#   stamps among them), OUTPUTS the files that must exist afterwards. The
#   command's output goes to STAMP with .log in place of .stamp.
quote = $(subst ','\'',$(1))
empty :=
space := $(empty) $(empty)
comma := ,

define run_stage
	@mkdir -p $(dir $(1)); \
	for file in $(2); do [ -f "$$file" ] || { echo "$(notdir $(basename $(1))): missing input $$file"; exit 1; }; done; \
	digest=$$( { printf '%s\n' '$(call quote,$(TOOL_VERSIONS))' '$(call quote,$(4))'; \
	  for file in $(2); do printf '%s\n' "$$file"; sha256sum < "$$file"; done; } | sha256sum | cut -c1-64 ); \
	present=1; for file in $(3); do [ -e "$$file" ] || present=0; done; \
	if [ $$present = 1 ] && [ -f $(1) ] && [ "$$(cat $(1))" = "$$digest" ]; then \
	  echo "$(notdir $(basename $(1))): inputs unchanged"; \
	else \
	  rm -f $(1); echo "$(notdir $(basename $(1))): running, log in $(basename $(1)).log"; \
	  start=$$(date +%s); \
	  if ( $(4) ) > $(basename $(1)).log 2>&1; then \
	    echo "$$digest" > $(1); echo "$(notdir $(basename $(1))): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 40 $(basename $(1)).log; echo "$(notdir $(basename $(1))): FAILED"; exit 1; \
	  fi; \
	fi
endef

.PHONY: FORCE
FORCE:
endif
