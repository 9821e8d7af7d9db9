# CLOCK
# Scan shift runs every clock at 25 MHz.
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Test mode holds the internal resets off and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# scan_en is not held here. The tester switches it before and after each capture, so it is timed
# as a scan input below, into every flop's scan enable and every clock gate's test enable, and the
# capture itself is timed at the shift clock.

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# SCAN PORTS
# The top side gets 37.5% of the shift period both ways, counted from the mean clock arrival at the
# engine's registers: the tester's 25% and the spine's buffers, with room to spare. Inputs then reach
# their lockup latch before it opens. at_mean_arrival gives the clock pin of the register nearest
# that mean as the reference pin once the tree is built. The hand-off constraints are written with
# that pin resolved.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.375 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.375 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# LINK PORTS
# The links keep their functional share of the period.
set link_inputs [get_ports {in_valid in_data[*] out_ready}]
set link_outputs [get_ports {in_ready out_valid out_data[*]}]
set_input_delay {*}$outside -max [expr {0.55 * $period}] $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max [expr {0.55 * $period}] $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# RESET
# rst_n still clears the reset synchronizer in shift. It is asynchronous, so its
# wire is bounded to one functional period and it has no hold check.
set_max_delay 9.615 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
