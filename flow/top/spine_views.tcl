source [file join [file dirname [info script]] load.tcl]

# FLAT VIEWS
# The netlist without fill and the extraction at the slow and fast corners, written as the final
# stage writes them, for the flat sessions that measure the spine against the engines.
read_corner_stage $::env(SPINE_VIEW_STAGE) $::tree_layers
set stem $::env(SPINE_VIEW_STEM)
file mkdir [file dirname $stem]
write_verilog -remove_cells $fill_masters $stem.v
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $stem.spef
write_corner_spefs $stem {slow fast}
