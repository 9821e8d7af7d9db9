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
EXTRACTION_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
CELL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# Corners are named by their role. The SRAM views of the fast corner are
# characterized at -55 C, the cells at -40 C.
CORNERS := slow typ fast
# The final stage's extraction at every corner: slow with max RC, typical nominal, fast with min RC.
corner_spefs = $(foreach corner,$(CORNERS),$(1).$(corner).spef)
CELL_LIB_slow := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CORNER_NAME_slow := slow_1p08V_125C
CORNER_NAME_typ := typ_1p20V_25C
CORNER_NAME_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

# $(call macro_libs,MACROS,CORNER), $(call macro_lefs,MACROS) and $(call macro_gds,MACROS)
macro_libs = $(foreach macro,$(1),$(SRAM_DIR)/lib/$(macro)_$(SRAM_CORNER_$(2)).lib)
macro_lefs = $(foreach macro,$(1),$(SRAM_DIR)/lef/$(macro).lef)
macro_gds = $(foreach macro,$(1),$(SRAM_DIR)/gds/$(macro).gds)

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

# GDS AND FILL
# KLayout streams a level's final DEF and merges the kit's cell and memory layouts and the GDS of
# the blocks that the level places. Fill is then added to the GDS alone, in the level's top cell,
# so the database, the DEF and the parasitics stay as routed.
#
# $(eval $(call gds_stages,DIR,TOP,DEF,LEFS,MACROS,BLOCK_GDS,FILL_SETTINGS))
#   Defines DIR/12_gds.stamp, which writes DIR/TOP_unfilled.gds, and DIR/13_fill.stamp, which
#   writes DIR/TOP.gds and DIR/reports/13_fill_density.txt. FILL_SETTINGS holds the level's own
#   variables of flow/scripts/fill.py, FILL_LAYERS among them.
define gds_stages
$(1)/12_gds.stamp: $(1)/11_final.stamp FORCE
	$$(call run_stage,$$@,$$< flow/scripts/gds.py $(4) $(CELL_GDS) $(call macro_gds,$(5)) $(6),$(1)/$(2)_unfilled.gds,\
	  env GDS_TECH=$(KLAYOUT_TECH)/sg13g2.lyt GDS_MAP=$(KLAYOUT_TECH)/sg13g2.map GDS_LEFS='$(abspath $(4))' \
	  GDS_CELLS='$(CELL_GDS) $(call macro_gds,$(5))' GDS_BLOCKS='$(abspath $(6))' GDS_DEF=$(3) GDS_TOP=$(2) \
	  GDS_OUT=$(1)/$(2)_unfilled.gds klayout -b -r flow/scripts/gds.py && test -s $(1)/$(2)_unfilled.gds)

$(1)/13_fill.stamp: $(1)/12_gds.stamp FORCE
	$$(call run_stage,$$@,$$< flow/scripts/fill.py flow/scripts/def_text.py $(1)/$(2)_unfilled.gds $(3),\
	  $(1)/$(2).gds $(1)/reports/13_fill_density.txt,\
	  env FILL_IN=$(1)/$(2)_unfilled.gds FILL_OUT=$(1)/$(2).gds FILL_TOP=$(2) FILL_DEF=$(3) \
	  FILL_MACROS='$(5)' $(7) FILL_REPORT=$(1)/reports/13_fill_density.txt FILL_THREADS=$$(THREADS) \
	  klayout -b -r flow/scripts/fill.py && test -s $(1)/$(2).gds)
endef

.PHONY: FORCE
FORCE:
endif
