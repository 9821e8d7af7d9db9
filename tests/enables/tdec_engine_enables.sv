// Enable counts of release 1.2's engine groups that release 1.1 named otherwise, and of its clock gates.

// The control's tags are compared as numbers: 1 and 4 load, 2, 3 and 5 are the training, forward and
// backward steps.

// EXTRINSIC UNIT: INPUT DELAYS
bind tdec_engine enable_count #(.NAME("u_extrinsic.address_step"), .WIDTH(10), .CONDITION("step"))
  power_address_step (.clk(clk), .enable(u_extrinsic.step),
    .value(u_extrinsic.address_step));
bind tdec_engine enable_count #(.NAME("u_extrinsic.exchange_step"), .WIDTH(1), .CONDITION("step"))
  power_exchange_step (.clk(clk), .enable(u_extrinsic.step),
    .value(u_extrinsic.exchange_step));
bind tdec_engine enable_count #(.NAME("u_extrinsic.lambda_w_step"), .WIDTH(5), .CONDITION("step"))
  power_lambda_w_step (.clk(clk), .enable(u_extrinsic.step),
    .value(u_extrinsic.lambda_w_step));
bind tdec_engine enable_count #(.NAME("u_extrinsic.lambda_y_step"), .WIDTH(5), .CONDITION("step"))
  power_lambda_y_step (.clk(clk), .enable(u_extrinsic.step),
    .value(u_extrinsic.lambda_y_step));
bind tdec_engine enable_count #(.NAME("u_extrinsic.lambda_sum_step"), .WIDTH(6), .CONDITION("step"))
  power_lambda_sum_step (.clk(clk), .enable(u_extrinsic.step),
    .value(u_extrinsic.lambda_sum_step));
bind tdec_engine enable_count #(.NAME("u_extrinsic.symbol_step"), .WIDTH(27), .CONDITION("step"))
  power_symbol_step (.clk(clk), .enable(u_extrinsic.step),
    .value({u_extrinsic.symbol_step[1], u_extrinsic.symbol_step[2], u_extrinsic.symbol_step[3]}));
bind tdec_engine enable_count #(.NAME("u_extrinsic.alpha_held"), .WIDTH(128), .CONDITION("step_valid[0]"))
  power_alpha_held (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value(u_extrinsic.alpha_held));
bind tdec_engine enable_count #(.NAME("u_extrinsic.address_held"), .WIDTH(10), .CONDITION("step_valid[0]"))
  power_extrinsic_address_held (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value(u_extrinsic.address_held));
bind tdec_engine enable_count #(.NAME("u_extrinsic.exchange_held"), .WIDTH(1), .CONDITION("step_valid[0]"))
  power_extrinsic_exchange_held (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value(u_extrinsic.exchange_held));
bind tdec_engine enable_count #(.NAME("u_extrinsic.lambda_w_held"), .WIDTH(5), .CONDITION("step_valid[0]"))
  power_extrinsic_lambda_w_held (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value(u_extrinsic.lambda_w_held));
bind tdec_engine enable_count #(.NAME("u_extrinsic.lambda_y_held"), .WIDTH(5), .CONDITION("step_valid[0]"))
  power_extrinsic_lambda_y_held (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value(u_extrinsic.lambda_y_held));
bind tdec_engine enable_count #(.NAME("u_extrinsic.lambda_sum_held"), .WIDTH(6), .CONDITION("step_valid[0]"))
  power_extrinsic_lambda_sum_held (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value(u_extrinsic.lambda_sum_held));
bind tdec_engine enable_count #(.NAME("u_extrinsic.symbol_held"), .WIDTH(27), .CONDITION("step_valid[0]"))
  power_extrinsic_symbol_held (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value({u_extrinsic.symbol_held[1], u_extrinsic.symbol_held[2], u_extrinsic.symbol_held[3]}));

// CLOCK GATES
// Every gate is counted with its own enable, the share of cycles in which it is open.
bind tdec_engine enable_count #(.NAME("u_extrinsic.g_gate[0].u_gate"), .WIDTH(1), .CONDITION("step"))
  power_stage_gate_0 (.clk(clk), .enable(u_extrinsic.stage_load[0]),
    .value(u_extrinsic.stage_load[0]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.g_gate[1].u_gate"), .WIDTH(1), .CONDITION("step_valid[0]"))
  power_stage_gate_1 (.clk(clk), .enable(u_extrinsic.stage_load[1]),
    .value(u_extrinsic.stage_load[1]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.g_gate[2].u_gate"), .WIDTH(1), .CONDITION("step_valid[1]"))
  power_stage_gate_2 (.clk(clk), .enable(u_extrinsic.stage_load[2]),
    .value(u_extrinsic.stage_load[2]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.g_gate[3].u_gate"), .WIDTH(1), .CONDITION("first_valid"))
  power_stage_gate_3 (.clk(clk), .enable(u_extrinsic.stage_load[3]),
    .value(u_extrinsic.stage_load[3]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.g_gate[4].u_gate"), .WIDTH(1), .CONDITION("second_valid"))
  power_stage_gate_4 (.clk(clk), .enable(u_extrinsic.stage_load[4]),
    .value(u_extrinsic.stage_load[4]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.g_gate[5].u_gate"), .WIDTH(1), .CONDITION("third_valid"))
  power_stage_gate_5 (.clk(clk), .enable(u_extrinsic.stage_load[5]),
    .value(u_extrinsic.stage_load[5]));
bind tdec_engine enable_count #(.NAME("u_branch_metric.u_gamma_gate"), .WIDTH(1), .CONDITION("branch_load"))
  power_gamma_gate (.clk(clk), .enable(u_branch_metric.load),
    .value(u_branch_metric.load));
bind tdec_engine enable_count #(.NAME("u_input_link.u_beat_gate"), .WIDTH(1), .CONDITION("in_ready"))
  power_beat_gate (.clk(clk), .enable(u_input_link.beat_load),
    .value(u_input_link.beat_load));
bind tdec_engine enable_count #(.NAME("u_output_pass.u_pass_gate"), .WIDTH(1), .CONDITION("busy || start"))
  power_pass_gate (.clk(clk), .enable(u_output_pass.pass_load),
    .value(u_output_pass.pass_load));
bind tdec_engine enable_count #(.NAME("u_step_address.u_size_gate"), .WIDTH(1), .CONDITION("header_first"))
  power_size_gate (.clk(clk), .enable(u_step_address.size_load),
    .value(u_step_address.size_load));
bind tdec_engine enable_count #(.NAME("u_step_address.u_offset_gate"), .WIDTH(1), .CONDITION("header_second"))
  power_offset_gate (.clk(clk), .enable(u_step_address.offset_load),
    .value(u_step_address.offset_load));
bind tdec_engine enable_count #(.NAME("u_step_address.u_training_gate"), .WIDTH(1), .CONDITION("header_first || training_count != 0"))
  power_training_gate (.clk(clk), .enable(u_step_address.training_load),
    .value(u_step_address.training_load));
bind tdec_engine enable_count #(.NAME("u_start_metrics.g_bank[0].u_gate"), .WIDTH(1), .CONDITION("the bank's gate enable"))
  power_bank_gate_0 (.clk(clk), .enable(u_start_metrics.g_bank[0].enable),
    .value(u_start_metrics.g_bank[0].enable));
bind tdec_engine enable_count #(.NAME("u_start_metrics.g_bank[1].u_gate"), .WIDTH(1), .CONDITION("the bank's gate enable"))
  power_bank_gate_1 (.clk(clk), .enable(u_start_metrics.g_bank[1].enable),
    .value(u_start_metrics.g_bank[1].enable));
bind tdec_engine enable_count #(.NAME("u_start_metrics.g_bank[2].u_gate"), .WIDTH(1), .CONDITION("the bank's gate enable"))
  power_bank_gate_2 (.clk(clk), .enable(u_start_metrics.g_bank[2].enable),
    .value(u_start_metrics.g_bank[2].enable));
bind tdec_engine enable_count #(.NAME("u_start_metrics.g_bank[3].u_gate"), .WIDTH(1), .CONDITION("the bank's gate enable"))
  power_bank_gate_3 (.clk(clk), .enable(u_start_metrics.g_bank[3].enable),
    .value(u_start_metrics.g_bank[3].enable));
