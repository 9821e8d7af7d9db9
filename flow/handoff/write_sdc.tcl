# The slow, typical and fast views are read together, so that the register that the port budgets
# refer to is the one nearest the mean clock arrival at every corner.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DIR)/11_final.odb
source [file join [file dirname [info script]] .. scripts stage.tcl]
set_corner_rc {slow typ fast}

# The wires are read once more after the constraints, because a load set after them is timed
# wrongly until then.
read_corner_spefs $::env(STAGE_DIR)/11_final {slow typ fast}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_corner_spefs $::env(STAGE_DIR)/11_final {slow typ fast}
set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $sdc

# The driving cell is written with the library of the first corner, which would hold it to the
# slow corner in every session. It is kept as the constraints give it, by cell alone.
set in [open $sdc]
set text [read $in]
close $in
set out [open $sdc w]
puts -nonewline $out [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $out
