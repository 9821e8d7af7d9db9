// Extrinsic values and decisions of the backward pass, pipelined over six stages.
module tdec_extrinsic
  import tdec_arithmetic_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  // step side, in the cycle of its recursion step
  input  logic                                 step,
  input  logic [ADDRESS_BITS-1:0]              step_address,
  input  logic                                 step_exchange,
  input  logic [15:0][GAMMA_BITS-1:0]          gamma,          // backward_entry order
  // metrics, one and two cycles later
  input  logic [STATES-1:0][STORED_BITS-1:0]   alpha,          // stored form, by state
  input  logic [STATES-1:0][STORED_BITS-1:0]   beta,           // stored form, by reversed_position
  // extrinsic memory port A
  output logic                                 write,
  output logic [ADDRESS_BITS-1:0]              write_address,
  output logic [25:0]                          write_data
);

  // The a-priori and systematic parts of gamma, K(d) = E(d) + S(d), are the
  // same for every state of a tree, and max-star is shift invariant. The
  // trees therefore sum the parity part alone, so that X(d) = M(d) - M(0)
  // directly, and K(d) comes back only for the decision.

  // SIDE INFORMATION
  // The parity parts (lambda_W, lambda_Y and their sum) and K(d) sit at the
  // backward_entry places of the natural entries {Y, W} and 4 d.
  logic signed [GAMMA_BITS-1:0] symbol_now [1:3];

  for (genvar index = 1; index < SYMBOLS; index++) begin : g_side
    assign symbol_now[index] = signed'(gamma[backward_entry(4 * index)]);
  end

  // VALID BITS
  // The valid bits and the write strobe run on the free clock, so that each
  // falls after the last backward step.
  logic [1:0] step_valid;
  logic first_valid;
  logic second_valid;
  logic third_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= '0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      write <= 1'b0;
    end else begin
      step_valid <= {step_valid[0], step};
      first_valid <= step_valid[1];
      second_valid <= first_valid;
      third_valid <= second_valid;
      write <= third_valid;
    end
  end

  // CLOCK GATES
  // Stage 0 loads in the cycle of the step, stage 1 a cycle later with the
  // forward metrics, stages 2 to 4 with the tree levels and stage 5 with the
  // write register. Each gate opens on the valid bit of the step that its
  // stage takes.
  localparam int STAGES = 6;

  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_clk;

  assign stage_load = {third_valid, second_valid, first_valid, step_valid, step};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    tdec_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // STEP DELAYS
  // The step's side information is taken in the cycle of the step and held
  // again beside the forward metrics.
  logic [ADDRESS_BITS-1:0] address_step;
  logic exchange_step;
  logic signed [LLR_BITS-1:0] lambda_w_step;
  logic signed [LLR_BITS-1:0] lambda_y_step;
  logic signed [LLR_BITS:0] lambda_sum_step;
  logic signed [GAMMA_BITS-1:0] symbol_step [1:3];

  always_ff @(posedge stage_clk[0]) begin
    address_step <= step_address;
    exchange_step <= step_exchange;
    lambda_w_step <= gamma[backward_entry(1)][LLR_BITS-1:0];
    lambda_y_step <= gamma[backward_entry(2)][LLR_BITS-1:0];
    lambda_sum_step <= gamma[backward_entry(3)][LLR_BITS:0];
    symbol_step <= symbol_now;
  end

  // The forward metrics come a cycle early and are held here, so that the
  // bus from the memories carries no logic.
  logic [STATES-1:0][STORED_BITS-1:0] alpha_held;
  logic [ADDRESS_BITS-1:0] address_held;
  logic exchange_held;
  logic signed [LLR_BITS-1:0] lambda_w_held;
  logic signed [LLR_BITS-1:0] lambda_y_held;
  logic signed [LLR_BITS:0] lambda_sum_held;
  logic signed [GAMMA_BITS-1:0] symbol_held [1:3];

  always_ff @(posedge stage_clk[1]) begin
    alpha_held <= alpha;
    address_held <= address_step;
    exchange_held <= exchange_step;
    lambda_w_held <= lambda_w_step;
    lambda_y_held <= lambda_y_step;
    lambda_sum_held <= lambda_sum_step;
    symbol_held <= symbol_step;
  end

  // The normalization's output moves in every cycle. Its branch to the sums
  // is held at zero outside the cycle in which they take it, so that the
  // first level stays still between backward steps.
  logic [STATES-1:0][STORED_BITS-1:0] beta_used;

  for (genvar position = 0; position < STATES; position++) begin : g_beta
    assign beta_used[position] = beta[position] & {STORED_BITS{step_valid[1]}};
  end

  // SUMS AND LEVEL ONE
  // sigma(s, d) = parity(s, d) - alpha(s) - beta(successor(s, d)).
  metric_t pair [SYMBOLS][8];
  logic [ADDRESS_BITS-1:0] first_address;
  logic first_exchange;
  logic signed [GAMMA_BITS-1:0] first_symbol [1:3];

  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_level_one
    metric_t sigma [STATES];

    for (genvar state = 0; state < STATES; state++) begin : g_sigma
      localparam logic [1:0] PARITY = parity(4'(state), 2'(symbol));
      localparam logic [3:0] BETA_PLACE = reversed_position(next_state(4'(state), 2'(symbol)));

      metric_t parity_part;

      if (PARITY == 2'd1) begin : g_w
        assign parity_part = METRIC_BITS'(lambda_w_held);
      end else if (PARITY == 2'd2) begin : g_y
        assign parity_part = METRIC_BITS'(lambda_y_held);
      end else if (PARITY == 2'd3) begin : g_sum
        assign parity_part = METRIC_BITS'(lambda_sum_held);
      end else begin : g_none
        assign parity_part = '0;
      end

      assign sigma[state] = parity_part - METRIC_BITS'(alpha_held[state]) - METRIC_BITS'(beta_used[BETA_PLACE]);
    end

    for (genvar index = 0; index < 8; index++) begin : g_pair
      localparam bit PLAIN = (parity(4'(2 * index), 2'(symbol)) == 2'd0)
                             && (parity(4'(2 * index + 1), 2'(symbol)) == 2'd0);

      metric_t best;

      assign best = max_star(sigma[2 * index], sigma[2 * index + 1]);

      if (PLAIN) begin : g_narrow
        // Without parity parts both sums lie in -510 .. 0, so the sign bit
        // gets no flop of its own.
        logic [METRIC_BITS-2:0] held;

        always_ff @(posedge stage_clk[2]) begin
          held <= best[METRIC_BITS-2:0];
        end

        assign pair[symbol][index] = {held[METRIC_BITS-2], held};
      end else begin : g_wide
        metric_t held;

        always_ff @(posedge stage_clk[2]) begin
          held <= best;
        end

        assign pair[symbol][index] = held;
      end
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    first_address <= address_held;
    first_exchange <= exchange_held;
    first_symbol <= symbol_held;
  end

  // LEVELS TWO AND THREE
  // The third level's correction goes into the fourth level's sums, as in
  // the recursion.
  metric_t [SYMBOLS-1:0][1:0] quarter_best;
  logic [SYMBOLS-1:0][1:0][1:0] quarter_correction;
  logic [ADDRESS_BITS-1:0] second_address;
  logic second_exchange;
  logic signed [GAMMA_BITS-1:0] second_symbol [1:3];

  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_level_three
    metric_t level_two [4];

    for (genvar index = 0; index < 4; index++) begin : g_level_two
      assign level_two[index] = max_star(pair[symbol][2 * index], pair[symbol][2 * index + 1]);
    end

    for (genvar index = 0; index < 2; index++) begin : g_quarter
      metric_t delta;
      assign delta = level_two[2 * index] - level_two[2 * index + 1];

      always_ff @(posedge stage_clk[3]) begin
        quarter_best[symbol][index] <= delta[METRIC_BITS-1] ? level_two[2 * index + 1] : level_two[2 * index];
        quarter_correction[symbol][index] <= correction(delta);
      end
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    second_address <= first_address;
    second_exchange <= first_exchange;
    second_symbol <= first_symbol;
  end

  // LEVEL FOUR AND DIFFERENCES
  // The tree outputs are exact integers of 11 bits and their differences
  // need 12.
  logic signed [11:0] tree [SYMBOLS];
  logic signed [11:0] difference [1:3];
  logic [ADDRESS_BITS-1:0] third_address;
  logic third_exchange;
  logic signed [GAMMA_BITS-1:0] third_symbol [1:3];

  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_tree
    metric_t low;
    metric_t high;
    metric_t top;
    assign low = quarter_best[symbol][0] + METRIC_BITS'(quarter_correction[symbol][0]);
    assign high = quarter_best[symbol][1] + METRIC_BITS'(quarter_correction[symbol][1]);
    assign top = max_star(low, high);
    assign tree[symbol] = 12'(signed'(top));
  end

  always_ff @(posedge stage_clk[4]) begin
    for (int symbol = 1; symbol < SYMBOLS; symbol++) begin
      difference[symbol] <= tree[symbol] - tree[0];
      third_symbol[symbol] <= second_symbol[symbol];
    end
    third_address <= second_address;
    third_exchange <= second_exchange;
  end

  // SATURATION AND DECISION
  logic signed [11:0] likelihood [1:3];
  logic [EXTRINSIC_BITS-1:0] extrinsic [1:3];
  logic [1:0] decision;

  for (genvar symbol = 1; symbol < SYMBOLS; symbol++) begin : g_output
    assign likelihood[symbol] = difference[symbol] + 12'(third_symbol[symbol]);
    assign extrinsic[symbol] = (difference[symbol] > 12'sd127) ? 8'h7F
                             : (difference[symbol] < -12'sd128) ? 8'h80
                             : difference[symbol][7:0];
  end

  // The largest likelihood, with likelihood(0) = 0 and the smallest symbol on a tie.
  always_comb begin
    decision = 2'd0;
    if (likelihood[1] > 12'sd0) begin
      decision = 2'd1;
    end
    if (likelihood[2] > ((decision == 2'd1) ? likelihood[1] : 12'sd0)) begin
      decision = 2'd2;
    end
    if (likelihood[3] > ((decision == 2'd2) ? likelihood[2] : (decision == 2'd1) ? likelihood[1] : 12'sd0)) begin
      decision = 2'd3;
    end
  end

  // WRITE REGISTER
  // A step with its exchange flag set goes back to natural symbols.
  always_ff @(posedge stage_clk[5]) begin
    write_address <= third_address;
    if (third_exchange) begin
      write_data <= {decision[0], decision[1], extrinsic[3], extrinsic[1], extrinsic[2]};
    end else begin
      write_data <= {decision[1], decision[0], extrinsic[3], extrinsic[2], extrinsic[1]};
    end
  end

  // CHECKS
  // A stage is read by the next stage, or by the memory's write for stage 5,
  // exactly in the cycle after its gate was open.
  logic [STAGES-1:0] stage_used;

  assign stage_used = {write, third_valid, second_valid, first_valid, step_valid};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_check
    extrinsic_stage_gate : assert property (@(posedge clk) disable iff (!rst_n)
      stage_used[stage] == $past(stage_load[stage]))
      else $error("extrinsic stage %0d read in a cycle after its gate was %s", stage, stage_used[stage] ? "shut" : "open");
  end

endmodule
