# LAYERS BELOW METAL1
# A metal-only change must leave every layer below Metal1 as it was, fill included, and the
# sign-off does not read the fill. Two GDS files of one level are compared cell by cell and
# instance by instance on those layers. BASE_GDS is the released file, ECO_GDS the changed one.
BASE_GDS ?=
ECO_GDS ?= $(ENGINE_DIR)/$(ENGINE).gds
GDS_TOP ?= $(ENGINE)
GDS_LAYERS_MAP ?= $(KLAYOUT_TECH)/sg13g2.map
GDS_LAYERS_PROPERTIES ?= $(KLAYOUT_TECH)/sg13g2.lyp
GDS_LAYERS_WORK := $(CHECKS_DIR)/gds_layers

# $(call gds_layers,BASE,ECO,TOP,MAP)
gds_layers = timeout $(CHECK_SECONDS) $(PYTHON_EXE) flow/checks/gds_base_layers.py --base '$(strip $(1))' --eco '$(strip $(2))' \
  --top '$(strip $(3))' --map $(or $(4),$(GDS_LAYERS_MAP)) --properties $(GDS_LAYERS_PROPERTIES)

.PHONY: check-gds-layers check-gds-layers-levels check-gds-layers-bad
check-gds-layers:
	$(call own_check,$@,$(call gds_layers,$(BASE_GDS),$(ECO_GDS),$(GDS_TOP)))

# Both levels of this build against those of a released build folder (BASE_BUILD).
check-gds-layers-levels:
	$(call own_check,$@,status=0; \
	  $(foreach level,ENGINE TOP,$(call gds_layers,$(BASE_BUILD)/$($(level))/$($(level)).gds,$($(level)_DIR)/$($(level)).gds,\
	  $($(level))) || status=1;) exit $$status)

# Copies of BASE_GDS with one change each. A moved Activ fill shape in the top cell, a moved
# GDS_LAYERS_CELL instance, a GatPoly square in that cell's definition, a shape on a layer that
# the kit does not know, the level's unfilled GDS, a missing file, a missing top cell and a map
# with a line that cannot be read must all fail. A copy with a Metal2 square added in the top
# cell and a via moved must pass, since neither is below Metal1.
GDS_LAYERS_CELL ?= sg13g2_inv_1
gds_layers_copy = $(GDS_LAYERS_WORK)/$(GDS_TOP)_$(1).gds
gds_layers_break = $(PYTHON_EXE) tests/break_gds.py $(BASE_GDS) $(call gds_layers_copy,$(1)) --top $(GDS_TOP) $(2)

check-gds-layers-bad:
	@mkdir -p $(GDS_LAYERS_WORK)
	$(call bad_input_check,$@-shape,$(call gds_layers_break,shape,--move-shape 1/22 0.1 0) && \
	  $(call gds_layers,$(BASE_GDS),$(call gds_layers_copy,shape),$(GDS_TOP)),\
	  ^FAIL gds base layers $(GDS_TOP) Activ.filler 1/22: .* first in $(GDS_TOP) Activ.filler 1/22)
	$(call bad_input_check,$@-instance,$(call gds_layers_break,instance,--move-instance $(GDS_LAYERS_CELL) 0.48 0) && \
	  $(call gds_layers,$(BASE_GDS),$(call gds_layers_copy,instance),$(GDS_TOP)),\
	  ^FAIL gds base layers $(GDS_TOP) instances: .* first in $(GDS_TOP) instance)
	$(call bad_input_check,$@-gatpoly,$(call gds_layers_break,gatpoly,--add-box 5/0 $(GDS_LAYERS_CELL)) && \
	  $(call gds_layers,$(BASE_GDS),$(call gds_layers_copy,gatpoly),$(GDS_TOP)),\
	  ^FAIL gds base layers $(GDS_TOP) GatPoly.drawing 5/0: .* first in $(GDS_LAYERS_CELL) GatPoly.drawing 5/0)
	$(call bad_input_check,$@-unknown,$(call gds_layers_break,unknown,--add-box 255/0 $(GDS_TOP)) && \
	  $(call gds_layers,$(BASE_GDS),$(call gds_layers_copy,unknown),$(GDS_TOP)),\
	  ^FAIL gds base layers: layer 255/0 of the ECO GDS is in neither)
	$(call bad_input_check,$@-unfilled,$(call gds_layers,$(BASE_GDS),$(BASE_GDS:.gds=_unfilled.gds),$(GDS_TOP)),\
	  ^FAIL gds base layers $(GDS_TOP) Activ.filler 1/22: )
	$(call bad_input_check,$@-missing,rm -f $(GDS_LAYERS_WORK)/missing.gds && \
	  $(call gds_layers,$(BASE_GDS),$(GDS_LAYERS_WORK)/missing.gds,$(GDS_TOP)),\
	  ^FAIL gds base layers: no ECO GDS)
	$(call bad_input_check,$@-top,$(call gds_layers,$(BASE_GDS),$(BASE_GDS),$(GDS_TOP)_missing),\
	  ^FAIL gds base layers: no top cell)
	$(call bad_input_check,$@-map,{ cat $(GDS_LAYERS_MAP) && echo 'Metal6 NET 68'; } > $(GDS_LAYERS_WORK)/broken.map && \
	  $(call gds_layers,$(BASE_GDS),$(BASE_GDS),$(GDS_TOP),$(GDS_LAYERS_WORK)/broken.map),\
	  ^FAIL gds base layers: cannot read line)
	$(call own_check,$@-metal,$(call gds_layers_break,metal,--add-box 10/0 $(GDS_TOP) --move-instance 'VIA_*' 0.2 0) && \
	  $(call gds_layers,$(BASE_GDS),$(call gds_layers_copy,metal),$(GDS_TOP)))
