// Enable counts of the engine's register groups that releases 1.1 and 1.2 share, beside the bind file of each release.

// EXTRINSIC UNIT: LEVEL ONE
bind tdec_engine enable_count #(.NAME("u_extrinsic.g_level_one.held"), .WIDTH(264), .CONDITION("step_valid[1]"))
  power_g_level_one_held (.clk(clk), .enable(u_extrinsic.step_valid[1]),
    .value({u_extrinsic.pair[0][1], u_extrinsic.pair[0][2], u_extrinsic.pair[0][3], u_extrinsic.pair[0][4], u_extrinsic.pair[0][6], u_extrinsic.pair[0][7], u_extrinsic.pair[1][0], u_extrinsic.pair[1][1], u_extrinsic.pair[1][3], u_extrinsic.pair[1][4], u_extrinsic.pair[1][5], u_extrinsic.pair[1][6], u_extrinsic.pair[2][0], u_extrinsic.pair[2][1], u_extrinsic.pair[2][3], u_extrinsic.pair[2][4], u_extrinsic.pair[2][5], u_extrinsic.pair[2][6], u_extrinsic.pair[3][1], u_extrinsic.pair[3][2], u_extrinsic.pair[3][3], u_extrinsic.pair[3][4], u_extrinsic.pair[3][6], u_extrinsic.pair[3][7]}));
bind tdec_engine enable_count #(.NAME("u_extrinsic.g_level_one.held"), .WIDTH(80), .CONDITION("step_valid[1]"))
  power_g_level_one_held_2 (.clk(clk), .enable(u_extrinsic.step_valid[1]),
    .value({u_extrinsic.pair[0][0][9:0], u_extrinsic.pair[0][5][9:0], u_extrinsic.pair[1][2][9:0], u_extrinsic.pair[1][7][9:0], u_extrinsic.pair[2][2][9:0], u_extrinsic.pair[2][7][9:0], u_extrinsic.pair[3][0][9:0], u_extrinsic.pair[3][5][9:0]}));
bind tdec_engine enable_count #(.NAME("u_extrinsic.first_address"), .WIDTH(10), .CONDITION("step_valid[1]"))
  power_first_address (.clk(clk), .enable(u_extrinsic.step_valid[1]),
    .value(u_extrinsic.first_address));
bind tdec_engine enable_count #(.NAME("u_extrinsic.first_exchange"), .WIDTH(1), .CONDITION("step_valid[1]"))
  power_first_exchange (.clk(clk), .enable(u_extrinsic.step_valid[1]),
    .value(u_extrinsic.first_exchange));
bind tdec_engine enable_count #(.NAME("u_extrinsic.first_symbol"), .WIDTH(27), .CONDITION("step_valid[1]"))
  power_first_symbol (.clk(clk), .enable(u_extrinsic.step_valid[1]),
    .value({u_extrinsic.first_symbol[1], u_extrinsic.first_symbol[2], u_extrinsic.first_symbol[3]}));

// EXTRINSIC UNIT: LEVELS TWO AND THREE
bind tdec_engine enable_count #(.NAME("u_extrinsic.quarter_best"), .WIDTH(88), .CONDITION("first_valid"))
  power_quarter_best (.clk(clk), .enable(u_extrinsic.first_valid),
    .value(u_extrinsic.quarter_best));
bind tdec_engine enable_count #(.NAME("u_extrinsic.quarter_correction"), .WIDTH(16), .CONDITION("first_valid"))
  power_quarter_correction (.clk(clk), .enable(u_extrinsic.first_valid),
    .value(u_extrinsic.quarter_correction));
bind tdec_engine enable_count #(.NAME("u_extrinsic.second_address"), .WIDTH(10), .CONDITION("first_valid"))
  power_second_address (.clk(clk), .enable(u_extrinsic.first_valid),
    .value(u_extrinsic.second_address));
bind tdec_engine enable_count #(.NAME("u_extrinsic.second_exchange"), .WIDTH(1), .CONDITION("first_valid"))
  power_second_exchange (.clk(clk), .enable(u_extrinsic.first_valid),
    .value(u_extrinsic.second_exchange));
bind tdec_engine enable_count #(.NAME("u_extrinsic.second_symbol"), .WIDTH(27), .CONDITION("first_valid"))
  power_second_symbol (.clk(clk), .enable(u_extrinsic.first_valid),
    .value({u_extrinsic.second_symbol[1], u_extrinsic.second_symbol[2], u_extrinsic.second_symbol[3]}));

// EXTRINSIC UNIT: LEVEL FOUR AND DIFFERENCES
bind tdec_engine enable_count #(.NAME("u_extrinsic.difference"), .WIDTH(36), .CONDITION("second_valid"))
  power_difference (.clk(clk), .enable(u_extrinsic.second_valid),
    .value({u_extrinsic.difference[1], u_extrinsic.difference[2], u_extrinsic.difference[3]}));
bind tdec_engine enable_count #(.NAME("u_extrinsic.third_symbol"), .WIDTH(27), .CONDITION("second_valid"))
  power_third_symbol (.clk(clk), .enable(u_extrinsic.second_valid),
    .value({u_extrinsic.third_symbol[1], u_extrinsic.third_symbol[2], u_extrinsic.third_symbol[3]}));
bind tdec_engine enable_count #(.NAME("u_extrinsic.third_address"), .WIDTH(10), .CONDITION("second_valid"))
  power_third_address (.clk(clk), .enable(u_extrinsic.second_valid),
    .value(u_extrinsic.third_address));
bind tdec_engine enable_count #(.NAME("u_extrinsic.third_exchange"), .WIDTH(1), .CONDITION("second_valid"))
  power_third_exchange (.clk(clk), .enable(u_extrinsic.second_valid),
    .value(u_extrinsic.third_exchange));

// EXTRINSIC UNIT: WRITE REGISTER AND VALID BITS
bind tdec_engine enable_count #(.NAME("u_extrinsic.write_address"), .WIDTH(10), .CONDITION("third_valid"))
  power_write_address (.clk(clk), .enable(u_extrinsic.third_valid),
    .value(u_extrinsic.write_address));
bind tdec_engine enable_count #(.NAME("u_extrinsic.write_data"), .WIDTH(26), .CONDITION("third_valid"))
  power_write_data (.clk(clk), .enable(u_extrinsic.third_valid),
    .value(u_extrinsic.write_data));
bind tdec_engine enable_count #(.NAME("u_extrinsic.step_valid"), .WIDTH(2), .CONDITION("always"))
  power_step_valid (.clk(clk), .enable(1'b1),
    .value(u_extrinsic.step_valid));
bind tdec_engine enable_count #(.NAME("u_extrinsic.first_valid"), .WIDTH(1), .CONDITION("always"))
  power_first_valid (.clk(clk), .enable(1'b1),
    .value(u_extrinsic.first_valid));
bind tdec_engine enable_count #(.NAME("u_extrinsic.second_valid"), .WIDTH(1), .CONDITION("always"))
  power_second_valid (.clk(clk), .enable(1'b1),
    .value(u_extrinsic.second_valid));
bind tdec_engine enable_count #(.NAME("u_extrinsic.third_valid"), .WIDTH(1), .CONDITION("always"))
  power_third_valid (.clk(clk), .enable(1'b1),
    .value(u_extrinsic.third_valid));
bind tdec_engine enable_count #(.NAME("u_extrinsic.write"), .WIDTH(1), .CONDITION("always"))
  power_write (.clk(clk), .enable(1'b1),
    .value(u_extrinsic.write));

// RECURSION AND NORMALIZATION
bind tdec_engine enable_count #(.NAME("u_recursion.metric"), .WIDTH(176), .CONDITION("op[4] is a load or a step"))
  power_metric (.clk(clk), .enable(u_control.op[4] inside {3'd1, 3'd2, 3'd3, 3'd4, 3'd5}),
    .value(u_recursion.metric));
bind tdec_engine enable_count #(.NAME("u_recursion.first_correction"), .WIDTH(32), .CONDITION("op[4] is a load or a step"))
  power_first_correction (.clk(clk), .enable(u_control.op[4] inside {3'd1, 3'd2, 3'd3, 3'd4, 3'd5}),
    .value(u_recursion.first_correction));
bind tdec_engine enable_count #(.NAME("u_recursion.second_correction"), .WIDTH(32), .CONDITION("op[4] is a load or a step"))
  power_second_correction (.clk(clk), .enable(u_control.op[4] inside {3'd1, 3'd2, 3'd3, 3'd4, 3'd5}),
    .value(u_recursion.second_correction));
bind tdec_engine enable_count #(.NAME("u_normalize.value_held"), .WIDTH(176), .CONDITION("op[5] is a load or a step"))
  power_value_held (.clk(clk), .enable(u_control.op[5] inside {3'd1, 3'd2, 3'd3, 3'd4, 3'd5}),
    .value(u_normalize.value_held));
bind tdec_engine enable_count #(.NAME("u_normalize.quarter_held"), .WIDTH(44), .CONDITION("op[5] is a load or a step"))
  power_quarter_held (.clk(clk), .enable(u_control.op[5] inside {3'd1, 3'd2, 3'd3, 3'd4, 3'd5}),
    .value(u_normalize.quarter_held));
bind tdec_engine enable_count #(.NAME("u_normalize.stored"), .WIDTH(128), .CONDITION("op[6] is a load or a step"))
  power_stored (.clk(clk), .enable(u_control.op[6] inside {3'd1, 3'd2, 3'd3, 3'd4, 3'd5}),
    .value(u_normalize.stored));

// BRANCH METRICS
bind tdec_engine enable_count #(.NAME("u_branch_metric.gamma"), .WIDTH(126), .CONDITION("op[3] is OP_TRAINING, OP_FORWARD or OP_BACKWARD"))
  power_gamma (.clk(clk), .enable(u_control.op[3] inside {3'd2, 3'd3, 3'd5}),
    .value({u_branch_metric.gamma[15:3], u_branch_metric.gamma[1]}));
bind tdec_engine enable_count #(.NAME("u_branch_metric.lambda_y_held"), .WIDTH(5), .CONDITION("op[3] is OP_TRAINING, OP_FORWARD or OP_BACKWARD"))
  power_lambda_y_held (.clk(clk), .enable(u_control.op[3] inside {3'd2, 3'd3, 3'd5}),
    .value(u_branch_metric.lambda_y_held));

// STEP ADDRESS
bind tdec_engine enable_count #(.NAME("u_step_address.couples"), .WIDTH(11), .CONDITION("header_first"))
  power_couples (.clk(clk), .enable(u_step_address.header_first),
    .value(u_step_address.couples));
bind tdec_engine enable_count #(.NAME("u_step_address.step_size"), .WIDTH(10), .CONDITION("header_first"))
  power_step_size (.clk(clk), .enable(u_step_address.header_first),
    .value(u_step_address.step_size));
bind tdec_engine enable_count #(.NAME("u_step_address.offset"), .WIDTH(30), .CONDITION("header_second"))
  power_offset (.clk(clk), .enable(u_step_address.header_second),
    .value({u_step_address.offset[1], u_step_address.offset[2], u_step_address.offset[3]}));
bind tdec_engine enable_count #(.NAME("u_step_address.training_base"), .WIDTH(10), .CONDITION("header_first || training_count != 0"))
  power_training_base (.clk(clk), .enable(u_step_address.header_first || (u_step_address.training_count != 6'd0)),
    .value(u_step_address.training_base));
bind tdec_engine enable_count #(.NAME("u_step_address.training_count"), .WIDTH(6), .CONDITION("header_first || training_count != 0"))
  power_training_count (.clk(clk), .enable(u_step_address.header_first || (u_step_address.training_count != 6'd0)),
    .value(u_step_address.training_count));
bind tdec_engine enable_count #(.NAME("u_step_address.index"), .WIDTH(10), .CONDITION("start_training || step_forward || step_backward"))
  power_index (.clk(clk), .enable(u_step_address.start_training || u_step_address.step_forward || u_step_address.step_backward),
    .value(u_step_address.index));
bind tdec_engine enable_count #(.NAME("u_step_address.base"), .WIDTH(10), .CONDITION("start_training || step_forward || step_backward"))
  power_base (.clk(clk), .enable(u_step_address.start_training || u_step_address.step_forward || u_step_address.step_backward),
    .value(u_step_address.base));

// START METRICS
bind tdec_engine enable_count #(.NAME("u_start_metrics.g_bank.saved"), .WIDTH(128), .CONDITION("the bank's gate enable"))
  power_g_bank_saved (.clk(clk), .enable(u_start_metrics.g_bank[0].enable),
    .value(u_start_metrics.g_bank[0].saved));
bind tdec_engine enable_count #(.NAME("u_start_metrics.g_bank.saved"), .WIDTH(128), .CONDITION("the bank's gate enable"))
  power_g_bank_saved_2 (.clk(clk), .enable(u_start_metrics.g_bank[1].enable),
    .value(u_start_metrics.g_bank[1].saved));
bind tdec_engine enable_count #(.NAME("u_start_metrics.g_bank.saved"), .WIDTH(128), .CONDITION("the bank's gate enable"))
  power_g_bank_saved_3 (.clk(clk), .enable(u_start_metrics.g_bank[2].enable),
    .value(u_start_metrics.g_bank[2].saved));
bind tdec_engine enable_count #(.NAME("u_start_metrics.g_bank.saved"), .WIDTH(128), .CONDITION("the bank's gate enable"))
  power_g_bank_saved_4 (.clk(clk), .enable(u_start_metrics.g_bank[3].enable),
    .value(u_start_metrics.g_bank[3].saved));

// INPUT LINK
bind tdec_engine enable_count #(.NAME("u_input_link.word"), .WIDTH(30), .CONDITION("in_ready"))
  power_word (.clk(clk), .enable(u_input_link.in_ready),
    .value(u_input_link.word));
bind tdec_engine enable_count #(.NAME("u_input_link.couple_address"), .WIDTH(10), .CONDITION("in_ready"))
  power_couple_address (.clk(clk), .enable(u_input_link.in_ready),
    .value(u_input_link.couple_address));
bind tdec_engine enable_count #(.NAME("u_input_link.count"), .WIDTH(10), .CONDITION("in_ready"))
  power_count (.clk(clk), .enable(u_input_link.in_ready),
    .value(u_input_link.count));
bind tdec_engine enable_count #(.NAME("u_input_link.expected"), .WIDTH(2), .CONDITION("in_ready"))
  power_expected (.clk(clk), .enable(u_input_link.in_ready),
    .value(u_input_link.expected));
bind tdec_engine enable_count #(.NAME("u_input_link.header_first"), .WIDTH(1), .CONDITION("always"))
  power_header_first (.clk(clk), .enable(1'b1),
    .value(u_input_link.header_first));
bind tdec_engine enable_count #(.NAME("u_input_link.header_second"), .WIDTH(1), .CONDITION("always"))
  power_header_second (.clk(clk), .enable(1'b1),
    .value(u_input_link.header_second));
bind tdec_engine enable_count #(.NAME("u_input_link.couple_write"), .WIDTH(1), .CONDITION("always"))
  power_couple_write (.clk(clk), .enable(1'b1),
    .value(u_input_link.couple_write));
bind tdec_engine enable_count #(.NAME("u_input_link.burst_loaded"), .WIDTH(1), .CONDITION("always"))
  power_burst_loaded (.clk(clk), .enable(1'b1),
    .value(u_input_link.burst_loaded));
bind tdec_engine enable_count #(.NAME("u_input_link.in_ready"), .WIDTH(1), .CONDITION("always"))
  power_in_ready (.clk(clk), .enable(1'b1),
    .value(u_input_link.in_ready));

// OUTPUT PASS
bind tdec_engine enable_count #(.NAME("u_output_pass.busy"), .WIDTH(1), .CONDITION("busy || start"))
  power_busy (.clk(clk), .enable(u_output_pass.busy || u_output_pass.start),
    .value(u_output_pass.busy));
bind tdec_engine enable_count #(.NAME("u_output_pass.reads_left"), .WIDTH(11), .CONDITION("busy || start"))
  power_reads_left (.clk(clk), .enable(u_output_pass.busy || u_output_pass.start),
    .value(u_output_pass.reads_left));
bind tdec_engine enable_count #(.NAME("u_output_pass.next_address"), .WIDTH(10), .CONDITION("busy || start"))
  power_next_address (.clk(clk), .enable(u_output_pass.busy || u_output_pass.start),
    .value(u_output_pass.next_address));
bind tdec_engine enable_count #(.NAME("u_output_pass.word_index"), .WIDTH(2), .CONDITION("busy || start"))
  power_word_index (.clk(clk), .enable(u_output_pass.busy || u_output_pass.start),
    .value(u_output_pass.word_index));
bind tdec_engine enable_count #(.NAME("u_output_pass.outstanding"), .WIDTH(2), .CONDITION("busy || start"))
  power_outstanding (.clk(clk), .enable(u_output_pass.busy || u_output_pass.start),
    .value(u_output_pass.outstanding));
bind tdec_engine enable_count #(.NAME("u_output_pass.read"), .WIDTH(1), .CONDITION("busy || start"))
  power_read (.clk(clk), .enable(u_output_pass.busy || u_output_pass.start),
    .value(u_output_pass.read));
bind tdec_engine enable_count #(.NAME("u_output_pass.read_address"), .WIDTH(10), .CONDITION("busy || start"))
  power_read_address (.clk(clk), .enable(u_output_pass.busy || u_output_pass.start),
    .value(u_output_pass.read_address));
bind tdec_engine enable_count #(.NAME("u_output_pass.arriving"), .WIDTH(2), .CONDITION("busy || start"))
  power_arriving (.clk(clk), .enable(u_output_pass.busy || u_output_pass.start),
    .value(u_output_pass.arriving));
bind tdec_engine enable_count #(.NAME("u_output_pass.received"), .WIDTH(2), .CONDITION("busy || start"))
  power_received (.clk(clk), .enable(u_output_pass.busy || u_output_pass.start),
    .value(u_output_pass.received));
bind tdec_engine enable_count #(.NAME("u_output_pass.pack"), .WIDTH(8), .CONDITION("busy || start"))
  power_pack (.clk(clk), .enable(u_output_pass.busy || u_output_pass.start),
    .value(u_output_pass.pack));
bind tdec_engine enable_count #(.NAME("u_output_pass.held"), .WIDTH(1), .CONDITION("busy || start"))
  power_held (.clk(clk), .enable(u_output_pass.busy || u_output_pass.start),
    .value(u_output_pass.held));
bind tdec_engine enable_count #(.NAME("u_output_pass.out_valid"), .WIDTH(1), .CONDITION("busy || start"))
  power_out_valid (.clk(clk), .enable(u_output_pass.busy || u_output_pass.start),
    .value(u_output_pass.out_valid));
bind tdec_engine enable_count #(.NAME("u_output_pass.out_data"), .WIDTH(8), .CONDITION("busy || start"))
  power_out_data (.clk(clk), .enable(u_output_pass.busy || u_output_pass.start),
    .value(u_output_pass.out_data));

// CONTROL
bind tdec_engine enable_count #(.NAME("u_control.op"), .WIDTH(18), .CONDITION("always"))
  power_op (.clk(clk), .enable(1'b1),
    .value(u_control.op));
bind tdec_engine enable_count #(.NAME("u_control.first"), .WIDTH(5), .CONDITION("always"))
  power_first (.clk(clk), .enable(1'b1),
    .value(u_control.first));
bind tdec_engine enable_count #(.NAME("u_control.training_point"), .WIDTH(6), .CONDITION("always"))
  power_training_point (.clk(clk), .enable(1'b1),
    .value(u_control.training_point));
bind tdec_engine enable_count #(.NAME("u_control.address"), .WIDTH(40), .CONDITION("always"))
  power_address (.clk(clk), .enable(1'b1),
    .value({u_control.address[1], u_control.address[2], u_control.address[3], u_control.address[4]}));
bind tdec_engine enable_count #(.NAME("u_control.exchange"), .WIDTH(3), .CONDITION("always"))
  power_exchange (.clk(clk), .enable(1'b1),
    .value(u_control.exchange));
bind tdec_engine enable_count #(.NAME("u_control.forward_access"), .WIDTH(1), .CONDITION("always"))
  power_forward_access (.clk(clk), .enable(1'b1),
    .value(u_control.forward_access));
bind tdec_engine enable_count #(.NAME("u_control.forward_write"), .WIDTH(1), .CONDITION("always"))
  power_forward_write (.clk(clk), .enable(1'b1),
    .value(u_control.forward_write));
bind tdec_engine enable_count #(.NAME("u_control.phase"), .WIDTH(3), .CONDITION("always"))
  power_phase (.clk(clk), .enable(1'b1),
    .value(u_control.phase));
bind tdec_engine enable_count #(.NAME("u_control.half_iteration"), .WIDTH(4), .CONDITION("always"))
  power_half_iteration (.clk(clk), .enable(1'b1),
    .value(u_control.half_iteration));
bind tdec_engine enable_count #(.NAME("u_control.slot"), .WIDTH(3), .CONDITION("always"))
  power_slot (.clk(clk), .enable(1'b1),
    .value(u_control.slot));
bind tdec_engine enable_count #(.NAME("u_control.decode_done"), .WIDTH(1), .CONDITION("always"))
  power_decode_done (.clk(clk), .enable(1'b1),
    .value(u_control.decode_done));
bind tdec_engine enable_count #(.NAME("u_control.forward_address"), .WIDTH(10), .CONDITION("op[5] is OP_FORWARD or op[2] is OP_BACKWARD"))
  power_forward_address (.clk(clk), .enable((u_control.op[5] == 3'd3) || (u_control.op[2] == 3'd5)),
    .value(u_control.forward_address));
bind tdec_engine enable_count #(.NAME("u_reset_sync.stage1"), .WIDTH(1), .CONDITION("always"))
  power_stage1 (.clk(clk), .enable(1'b1),
    .value(u_reset_sync.stage1));
bind tdec_engine enable_count #(.NAME("u_reset_sync.stage2"), .WIDTH(1), .CONDITION("always"))
  power_stage2 (.clk(clk), .enable(1'b1),
    .value(u_reset_sync.stage2));

// MEMORY READ REGISTERS
bind tdec_engine enable_count #(.NAME("u_llr_ram.rdata"), .WIDTH(30), .LAG(1), .CONDITION("a read in the cycle before"))
  power_rdata (.clk(clk), .enable(u_llr_ram.access && !u_llr_ram.write),
    .value(u_llr_ram.rdata[29:0]));
bind tdec_engine enable_count #(.NAME("u_ext_ram.rdata"), .WIDTH(26), .LAG(1), .CONDITION("a read in the cycle before"))
  power_rdata_2 (.clk(clk), .enable(u_ext_ram.read),
    .value(u_ext_ram.rdata[25:0]));
bind tdec_engine enable_count #(.NAME("u_fwd_ram0.rdata"), .WIDTH(64), .LAG(1), .CONDITION("a read in the cycle before"))
  power_rdata_3 (.clk(clk), .enable(u_fwd_ram0.access && !u_fwd_ram0.write),
    .value(u_fwd_ram0.rdata));
bind tdec_engine enable_count #(.NAME("u_fwd_ram1.rdata"), .WIDTH(64), .LAG(1), .CONDITION("a read in the cycle before"))
  power_rdata_4 (.clk(clk), .enable(u_fwd_ram1.access && !u_fwd_ram1.write),
    .value(u_fwd_ram1.rdata));
