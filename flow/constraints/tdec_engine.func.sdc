# CLOCK
set period 9.615
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# test_mode is tied low in operation. It only holds the internal resets off during scan.
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets scan_en_free so that repair also pads the shift paths for hold.
# In operation scan_en is low, and sign-off times it so.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# LINK PORTS
# Every link signal leaves a register. in_valid and in_data end at engine registers, and out_ready
# is used unregistered by the engine's output stage (interface, Link rules). The top gets 55% of
# the period, counted from the mean clock arrival at the engine's registers. at_mean_arrival gives
# the clock pin of the register nearest that mean as the reference pin once the tree is built, and
# the clock's ideal edge before it. The hand-off constraints are written with that pin resolved.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_inputs [get_ports {in_valid in_data[*] out_ready}]
set link_outputs [get_ports {in_ready out_valid out_data[*]}]
set_input_delay {*}$outside -max [expr {0.55 * $period}] $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max [expr {0.55 * $period}] $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# SCAN PORTS
# The top's scan ports give the tester 25% of the period, and the spine's buffers come on top of it.
# A scan input enters a lockup latch that stays open until the next rising edge, so the top gets
# 55% and the input borrows through the latch. A scan output leaves a lockup latch that opens on
# the falling edge, so the engine keeps 63% and the top gets 37%. The layout is built and signed
# off against the same shares.
set scan_input_share 0.55
set scan_output_share 0.37
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {$scan_input_share * $period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {$scan_output_share * $period}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# RESET
# rst_n is asserted asynchronously and only reaches the reset synchronizer, whose
# first stage may go metastable on release. Its wire is bounded to one period and
# it has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
