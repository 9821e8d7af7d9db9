ifndef TOOLS_MK
TOOLS_MK := 1

# TOOL INTERFACE
# Every command of the team's four tools stands in this folder: the flows'
# commands here, the own checks' in checks.mk, the testbench runs in
# simulate.mk and the recursion unit's run in recursion_unit.mk. Make files
# elsewhere use only the variables and functions below and those of
# checks.mk and simulate.mk, run from the repository root, with THREADS and
# the kit's file lists of flow/common.mk.
#
#   $(call synthesize,TOP,FILES,SDC,OUT,BLACKBOXES,LIBERTY,LEF)
#     Synthesis with tools/synth.tcl. LIBERTY lists the cell library first,
#     then the macros' and black boxes' views; LEF the technology LEF first.
#     BLACKBOXES are modules kept as instances, such as tdec_engine at the
#     top. The SDC sees ::scan_en_free set to 1 and may source files in
#     /opt/signoff. DONT_USE_CELLS is taken from the caller. Writes
#     OUT/TOP.v, OUT/stages/ for equivalence checking, and OUT/reports/
#     (results.txt, cells.txt, paths.txt, memories.txt, self_check.txt,
#     registers.tsv).
#
#   $(LAYOUT) SCRIPT
#     Runs an OpenROAD Tcl script in the router on THREADS threads and
#     exits at its end. The script reads its settings from the environment.
#
#   $(call equivalence_reference,TOP,FILES,LIBERTY,OUT,REMOVED_OUTPUTS)
#     Writes the RTL as a reference netlist OUT (and OUT.boxes), without the
#     listed output ports.
#
#   $(call equivalence,DIR)
#     Runs DIR/job.yaml, written from tools/eqcheck/netlist.yaml, in DIR.
#     DIR must be a real path, with the inputs in DIR/inputs. Only exit 0
#     passes.
#
#   $(call equivalence_job,TOP,LIBERTY,CONSTANTS,SECONDS) > DIR/job.yaml
#     Fills the job template. LIBERTY is a comma list of quoted paths,
#     CONSTANTS a list such as 'scan_en: 0'. The reference is
#     inputs/reference.v, the netlist inputs/netlist.v and the synthesis
#     stages inputs/stages. Registers are compared free (mode replace) and
#     the pulse rule is off, because the scan lockup latches have no partner
#     in the RTL. Glitches on clocks and resets are therefore not looked for.
#
#   TOOL_VERSIONS
#     The versions of the four tools, which every stage stamp includes.
#   SYNTHESIS_INPUTS, EQUIVALENCE_INPUTS
#     The files of this folder that the two steps read, for stage stamps.

TOOLS_DIR := tools
SYNTHESIS_INPUTS := $(TOOLS_DIR)/synth.tcl
EQUIVALENCE_INPUTS := $(TOOLS_DIR)/eqcheck/netlist.yaml

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null; eqcheck --version 2>/dev/null; poppy --version 2>/dev/null)

synthesize = env SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
  SYNTH_BLACKBOXES='$(5)' SYNTH_LIBS='$(6)' SYNTH_LEFS='$(7)' SYNTH_DONT_USE='$(DONT_USE_CELLS)' \
  SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) gatesyn $(TOOLS_DIR)/synth.tcl

LAYOUT = laypnr -threads $(THREADS) -no_splash -no_init -exit

equivalence_reference = gatesyn ref --top $(1) $(foreach lib,$(3),--lib $(lib)) \
  $(foreach port,$(5),--remove-port $(port)) --threads $(THREADS) -o $(4) $(2)

equivalence = cd $(1) && eqcheck --config job.yaml

equivalence_job = sed -e 's|@TOP@|$(1)|g' -e "s|@LIBERTY@|$(2)|g" -e 's|@CONSTANTS@|$(3)|g' \
  -e 's|@SECONDS@|$(4)|g' -e 's|@THREADS@|$(THREADS)|g' $(TOOLS_DIR)/eqcheck/netlist.yaml
endif
