set failures {}
proc fail {text} {
  lappend ::failures $text
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
# The cells' Liberty tells the registers from the rest.
foreach lib $::env(LIBS_slow) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}

# NETS THROUGH REPEATERS
# Each check defines its own repeater_kind, which tells a buffer, an inverter or neither.
proc repeater_output {inst} {
  [$inst findITerm [expr {[repeater_kind $inst] eq "buffer" ? "X" : "Y"}]] getNet
}

# What drives a net, as {port NAME inversions} or {pin INST/PIN inversions},
# through buffers and inverters.
proc source_of {net {inversions 0}} {
  if {$net eq "NULL"} {
    return [list none "" $inversions]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind ne ""} {
      return [source_of [[$inst findITerm A] getNet] [expr {$inversions + ($kind eq "inverter")}]]
    }
    return [list pin [$inst getName]/[[$iterm getMTerm] getName] $inversions]
  }
  foreach port [$net getBTerms] {
    return [list port [$port getName] $inversions]
  }
  return [list none "" $inversions]
}
