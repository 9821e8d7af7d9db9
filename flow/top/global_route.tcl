source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] tap_delay.tcl]

read_corner_stage 8_cts $::tree_layers

# CAPTURE HOLD
# Shift and capture run clk and hclk in phase from one tester clock, so the paths between the two
# domains, which func mode bounds as crossings, need hold there. They are repaired under the shift
# constraints first. The first set_mode then drops those constraints, and func mode is read anew.
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set_mode func
read_flow_sdc 1
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]
set engine_figures [engine_clock_figures $::env(ENGINE_CLOCK_FIGURES)]
set report_dir $stage_dir/reports
file mkdir $report_dir

# ENGINE DIODES
# A long wire of the top into an engine input, or from an engine output into a gate, can break the
# antenna rule in the merged GDS while the checker, which reads only the engine's abstract, passes.
# A diode goes beside every engine input pin and beside every gate that an engine drives. The clock
# pins are left out, since each tap buffer stands a few microns from its pin.
set diode [$db findMaster $diode_master]
set core [$block getCoreArea]
proc add_diode {name net x y} {
  set inst [odb::dbInst_create $::block $::diode $name]
  set x [expr {min(max($x, [$::core xMin]), [$::core xMax] - [$::diode getWidth])}]
  set y [expr {min(max($y, [$::core yMin]), [$::core yMax] - 2 * [$::diode getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set input_diodes 0
set gate_diodes 0
foreach engine [instances_of $engine_master] {
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin [regsub -all {[][]} [[$iterm getMTerm] getName] _]
    if {[$iterm isInputSignal]} {
      add_diode "engine_diode_[$engine getName]_$pin" $net $x $y
      incr input_diodes
      continue
    }
    set load_index 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      set box [[$load getInst] getBBox]
      add_diode "engine_diode_[$engine getName]_${pin}_$load_index" $net [$box xMax] [$box yMin]
      incr load_index
      incr gate_diodes
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "antenna: $input_diodes diodes at engine inputs, $gate_diodes beside gates that the engines drive"

# ROUTE AND REPAIR
global_route_and_repair $report_dir/9_groute_congestion.rpt

# TAP DELAYS
# The chains ahead of the spine tap and the free hclk tap were sized on placement estimates, which
# take the H-tree's long TopMetal1 wires as slower than they route. They are sized again on the
# global routes.
global_route -start_incremental
foreach {tap clock} {clock_tap_spine clk clock_hclk_free hclk} {
  estimate_parasitics -global_routing
  set left [tap_offsets $tap $engine_figures]
  lassign [size_chain $tap $clock $left] before mix
  dict set chains $tap [list $before $mix $left]
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_groute_congestion.rpt
estimate_parasitics -global_routing
foreach {tap clock} {clock_tap_spine clk clock_hclk_free hclk} {
  lassign [dict get $chains $tap] before mix left
  set after [tap_offsets $tap $engine_figures]
  puts [format "clock: chain ahead of %s (%s) left %+.3f ns slow and %+.3f ns fast, now (%s) leaves %+.3f and %+.3f" \
    $tap [join $before { }] [dict get $left slow] [dict get $left fast] [join $mix { }] [dict get $after slow] [dict get $after fast]]
}

# ANTENNAS
repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
check_placement -verbose
set violations [check_antennas -report_file $report_dir/9_groute_antennas.txt]
puts "antenna: $violations nets over the ratio on the global routes"

write_stage 9_groute

# REPORT
estimate_parasitics -global_routing
set failures [report_tree $report_dir/9_groute_clock.txt $engine_figures]
lappend failures {*}[report_corner_timing $report_dir/9_groute_timing.txt {slow fast} engine_hold_note]
if {$violations} {
  lappend failures "$violations nets over the antenna ratio"
}
finish_stage $failures
