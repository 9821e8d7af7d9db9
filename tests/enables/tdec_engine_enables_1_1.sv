// Enable counts of release 1.1's engine groups (commit 99d8425) that release 1.2 names otherwise.

// The control's tags are compared as numbers: 1 and 4 load, 2, 3 and 5 are the training, forward and
// backward steps.

// EXTRINSIC UNIT: INPUT DELAYS
bind tdec_engine enable_count #(.NAME("u_extrinsic.alpha_held"), .WIDTH(128), .CONDITION("step_valid[0]"))
  power_alpha_held (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value(u_extrinsic.alpha_held));
bind tdec_engine enable_count #(.NAME("u_extrinsic.address_delay"), .WIDTH(10), .CONDITION("step"))
  power_address_delay (.clk(clk), .enable(u_extrinsic.step),
    .value(u_extrinsic.address_delay[0]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.address_delay"), .WIDTH(10), .CONDITION("step_valid[0]"))
  power_address_delay_2 (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value(u_extrinsic.address_delay[1]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.exchange_delay"), .WIDTH(1), .CONDITION("step"))
  power_exchange_delay (.clk(clk), .enable(u_extrinsic.step),
    .value(u_extrinsic.exchange_delay[0]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.exchange_delay"), .WIDTH(1), .CONDITION("step_valid[0]"))
  power_exchange_delay_2 (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value(u_extrinsic.exchange_delay[1]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.lambda_w_delay"), .WIDTH(5), .CONDITION("step"))
  power_lambda_w_delay (.clk(clk), .enable(u_extrinsic.step),
    .value(u_extrinsic.lambda_w_delay[0]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.lambda_w_delay"), .WIDTH(5), .CONDITION("step_valid[0]"))
  power_lambda_w_delay_2 (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value(u_extrinsic.lambda_w_delay[1]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.lambda_y_delay"), .WIDTH(5), .CONDITION("step"))
  power_lambda_y_delay (.clk(clk), .enable(u_extrinsic.step),
    .value(u_extrinsic.lambda_y_delay[0]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.lambda_y_delay"), .WIDTH(5), .CONDITION("step_valid[0]"))
  power_lambda_y_delay_2 (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value(u_extrinsic.lambda_y_delay[1]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.lambda_sum_delay"), .WIDTH(6), .CONDITION("step"))
  power_lambda_sum_delay (.clk(clk), .enable(u_extrinsic.step),
    .value(u_extrinsic.lambda_sum_delay[0]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.lambda_sum_delay"), .WIDTH(6), .CONDITION("step_valid[0]"))
  power_lambda_sum_delay_2 (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value(u_extrinsic.lambda_sum_delay[1]));
bind tdec_engine enable_count #(.NAME("u_extrinsic.symbol_delay"), .WIDTH(27), .CONDITION("step"))
  power_symbol_delay (.clk(clk), .enable(u_extrinsic.step),
    .value({u_extrinsic.symbol_delay[0][1], u_extrinsic.symbol_delay[0][2], u_extrinsic.symbol_delay[0][3]}));
bind tdec_engine enable_count #(.NAME("u_extrinsic.symbol_delay"), .WIDTH(27), .CONDITION("step_valid[0]"))
  power_symbol_delay_2 (.clk(clk), .enable(u_extrinsic.step_valid[0]),
    .value({u_extrinsic.symbol_delay[1][1], u_extrinsic.symbol_delay[1][2], u_extrinsic.symbol_delay[1][3]}));
