# CLOCKS
# The tester drives clk and hclk in phase at 25 MHz for shift and capture. The two clocks are
# therefore related, and the paths between the domains, which func mode bounds as crossings, are
# timed here as ordinary paths. The bound on rst_n keeps the functional clk period.
set shift_period 40.0
set reset_bound 9.615
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Shift mode holds test_mode high, which keeps every internal reset inactive.
set_case_analysis 1 [get_ports test_mode]
# scan_en is not held here. The tester switches it before and after each capture, so it is timed
# as a scan input below, into every flop's scan enable and every clock gate's test enable, and the
# capture itself is timed at the shift clock.

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Every port delay below counts from the mean clock arrival at the registers of its clock.
# at_mean_arrival gives the clock pin of the register nearest that mean as the reference pin once
# the tree is built, and the clock's ideal edge before it. The hand-off constraints are written
# with that pin resolved, so they need neither this file nor the sign-off procedures that it sources.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
set port_delay [expr {0.25 * $shift_period}]

# CLK PORTS
set clk_inputs [get_ports {cin_valid cin_sop cin_data[*] dout_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set clk_outputs [get_ports {cin_ready dout_valid dout_last dout_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$clk_outside -max $port_delay $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max $port_delay $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# HCLK PORTS
set hclk_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn scan_in[10]}]
set hclk_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[10]}]
set_input_delay {*}$hclk_outside -max $port_delay $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max $port_delay $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# SCAN ENABLE
# scan_en is timed against clk into both domains, as the clocks are in phase.
set_input_delay {*}$clk_outside -max $port_delay [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]

# RESETS
# rst_n is asserted at any time and released through synchronizers, so no clock times it. The bound keeps its
# wire to the synchronizers within one functional clk period.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# An input with no clock has no hold check. Its synchronizers take care of metastability.
set_false_path -hold -from [get_ports rst_n]

