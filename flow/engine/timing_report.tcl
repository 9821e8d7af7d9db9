# Writes worst and total slack, the areas and utilization, the reset bound and the worst setup and
# hold endpoints and paths.
proc report_placed_timing {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lassign [cell_areas] cells cell_area macro_area
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

  set summary [list \
    [format "setup WNS        %8.3f ns" [sta::worst_slack -max]] \
    [format "setup TNS        %8.3f ns" [sta::total_negative_slack -max]] \
    [format "hold WNS         %8.3f ns" [sta::worst_slack -min]] \
    [format "cells            %8d" $cells] \
    [format "cell area        %8.0f um2" $cell_area] \
    [format "macro area       %8.0f um2" $macro_area] \
    [format "utilization      %8.1f %%" $utilization]]
  foreach line $summary {
    puts "timing: $line"
  }
  with_output_to_variable ends { report_checks -path_delay max -path_group clk -group_path_count 10 -sort_by_slack -format end }
  with_output_to_variable reset { report_checks -path_delay max -from [get_ports rst_n] -format end }
  with_output_to_variable paths { report_checks -path_delay max -path_group clk -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 }
  with_output_to_variable hold { report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end }
  set out [open $file w]
  puts $out [join $summary \n]
  puts $out "\nTEN WORST SETUP ENDPOINTS\n$ends"
  puts $out "\nRESET BOUND\n$reset"
  puts $out "\nFIVE WORST HOLD ENDPOINTS\n$hold"
  puts $out "\nTEN WORST SETUP PATHS\n$paths"
  close $out
}
