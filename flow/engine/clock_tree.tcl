source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_corner_stage 7_placed $::clock_layers
estimate_parasitics -placement
read_flow_sdc 0
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder gives macro clock pins a short branch of their own, which
# clocked the memories 0.8 ns ahead of the registers. Their pins leave the
# clock for the build and are hung on the nearest leaf net after it, so that
# they are balanced with the registers. The leaves are built one load short of
# the fanout limit to leave room for them.
set clock_net [[$block findBTerm clk] getNet]
set memory_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_clocks $iterm
  }
}
if {[llength $memory_clocks] != 5} {
  error "expected five memory clock pins on clk, found [llength $memory_clocks]"
}
foreach iterm $memory_clocks {
  $iterm disconnect
}

# TREE
build_clock_tree $clock_buffers $clock_cluster_size $clock_max_skew

# The leaf nets are the free-running clock nets that a tree buffer drives and
# whose loads are all registers. A memory never joins a leaf below a gate,
# where it would miss every cycle in which the gate is shut.
proc leaf_nets {} {
  set leaves {}
  foreach net [$::block getNets] {
    set driver ""
    set loads 0
    set registers 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        if {[$master getName] in $::clock_buffers} {
          set driver $iterm
        }
      } elseif {[$iterm isInputSignal]} {
        incr loads
        if {![$master isSequential] || [$master isBlock]} {
          set registers 0
        }
      }
    }
    if {$driver eq "" || !$registers || $loads == 0 || $loads >= $::fanout_limit} continue
    if {![free_running $net]} continue
    if {[sta::is_clock [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

join_nearest_leaf $memory_clocks leaf_nets
detailed_placement

# REPAIR
# The port budgets follow the tree, so the constraints are read again first.
estimate_parasitics -placement
read_flow_sdc 1
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
write_stage 8_cts

# REPORT
estimate_parasitics -placement
set report_dir $stage_dir/reports
file mkdir $report_dir
set failures [report_clock_arrivals $report_dir/8_cts_clock.txt {slow fast}]
lappend failures {*}[report_corner_timing $report_dir/8_cts_timing.txt {slow fast}]
with_output_to_variable tree { report_cts }
puts $tree

finish_stage $failures
