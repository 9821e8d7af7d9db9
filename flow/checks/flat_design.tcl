# Procedures that flat timing and the Liberty check share. Both read the whole subsystem flat: the
# routed top with the routed block's netlist under each instance, and each instance's parasitics
# read onto its path, from the FLAT_* settings.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: setting $name is missing"
    exit 1
  }
  return $::env($name)
}

proc fail {text} {
  lappend ::failures $text
}

# Reads and links the design, and sets ::instances and ::block_spefs. tag names the run in its
# messages.
proc read_flat_design {top block tag} {
  foreach lef [setting FLAT_LEFS] {
    read_lef $lef
  }
  foreach lib [setting FLAT_LIBS] {
    read_liberty $lib
  }
  foreach netlist [setting FLAT_NETLISTS] {
    read_verilog $netlist
  }
  link_design -hier $top

  # Linking with the hierarchy kept gives each further instance of the block a module of its own,
  # named after the block and the instance.
  set instances {}
  foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} continue
    set name [get_full_name $cell]
    if {[string first / $name] >= 0} continue
    set ref [get_property $cell ref_name]
    if {$ref eq $block || $ref eq "${block}_$name"} {
      lappend instances $name
    }
  }
  set ::instances [lsort $instances]
  if {![llength $::instances]} {
    puts "FAIL: $tag: the top holds no instance of $block"
    exit 1
  }
  set ::block_spefs [dict create]
  foreach entry [setting FLAT_BLOCK_SPEFS] {
    if {![regexp {^([^=]+)=(.+)$} $entry -> name file]} {
      puts "FAIL: $tag: unparsed entry '$entry' in FLAT_BLOCK_SPEFS"
      exit 1
    }
    dict set ::block_spefs $name $file
  }
  foreach name $::instances {
    if {![dict exists $::block_spefs $name]} {
      fail "no parasitics given for $name"
    }
  }
  foreach name [dict keys $::block_spefs] {
    if {$name ni $::instances} {
      fail "parasitics given for $name, which is no instance of $block"
    }
  }
}

# The wires are read once more after the constraints, because a load set after them is timed
# wrongly until then.
proc read_wires {} {
  read_spef $::env(FLAT_SPEF)
  dict for {name file} $::block_spefs {
    if {$name in $::instances} {
      read_spef -path $name $file
    }
  }
}
