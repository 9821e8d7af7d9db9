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

# UNIT INPUTS AND OUTPUTS
# In the engine every input of the unit comes straight from a scan flop, and
# the outputs feed the first normalization stage. The inputs are launched as
# such a flop would launch them, and the outputs keep the share of the period
# that the normalization stage leaves.
set launch 0.55
set unit_inputs [get_ports {load start[*] gamma[*]}]
set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q $unit_inputs
set_input_delay -clock clk -max $launch $unit_inputs
set_input_delay -clock clk -min 0.0 $unit_inputs
set_output_delay -clock clk -max 3.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
set_load 0.010 [all_outputs]
