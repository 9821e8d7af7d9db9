# CLOCKS
set clk_period 9.615
set hclk_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# test_mode is tied low in operation, which lets every internal reset act.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in operation, so the scan inputs of the flops carry no path. The layout flow sets scan_en_free
# to have the shift paths repaired for hold as well.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# COUPLE INPUT
set cin_inputs [get_ports {cin_valid cin_sop cin_data[*]}]
set_input_delay {*}$clk_outside -max 3.8 $cin_inputs
set_input_delay {*}$clk_outside -min 0.0 $cin_inputs
set_output_delay {*}$clk_outside -max 3.8 [get_ports cin_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports cin_ready]

# DECODED OUTPUT
set dout_outputs [get_ports {dout_valid dout_last dout_data[*]}]
set_input_delay {*}$clk_outside -max 4.8 [get_ports dout_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports dout_ready]
set_output_delay {*}$clk_outside -max 4.8 $dout_outputs
set_output_delay {*}$clk_outside -min 0.0 $dout_outputs

# AHB SLAVE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# RESETS
# The fabric releases hresetn in step with hclk, so it is an AHB input and its recovery and removal are timed.
set_input_delay {*}$hclk_outside -max 9.0 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# rst_n is asserted at any time and released through synchronizers in the top and in each engine, so no clock
# times it. The bound keeps its wire to the synchronizers within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# An input with no clock has no hold check. Its synchronizers take care of metastability.
set_false_path -hold -from [get_ports rst_n]

# SCAN
# Chains 0 to 9 shift on clk and chain 10 on hclk. scan_en reaches both domains but is timed
# against clk alone, so its paths into hclk flops count as crossings.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set clk_scan_delay [expr {0.25 * $clk_period}]
set hclk_scan_delay [expr {0.25 * $hclk_period}]
set_input_delay {*}$clk_outside -max $clk_scan_delay $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_scan_delay $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max $hclk_scan_delay [get_ports {scan_in[10]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$hclk_outside -max $hclk_scan_delay [get_ports {scan_out[10]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[10]}]
set_input_delay {*}$clk_outside -max $clk_scan_delay [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]

# CROSSINGS
# clk and hclk are asynchronous. Every path between them ends in a two-flop synchronizer or starts at a
# holding register that stays stable while the toggles settle, so each is bounded to one clk period
# instead of timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Between asynchronous clocks a hold check has no meaning. The handshake keeps the data stable instead.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
