// State-metric recursion over the 16 states, one trellis step per cycle.
module tdec_recursion
  import tdec_arithmetic_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 load,               // take the start metrics
  input  logic [STATES-1:0][STORED_BITS-1:0]   start,              // stored form
  input  logic [15:0][GAMMA_BITS-1:0]          gamma,
  output metric_t [STATES-1:0]                 metric,             // winner before its corrections
  output logic [STATES-1:0][1:0]               first_correction,   // level one, of the winner
  output logic [STATES-1:0][1:0]               second_correction
);

  // The wiring is the forward trellis. The backward pass runs on it with the
  // states in reversed_position order and the gamma entries in backward_entry
  // order, both set up outside the loop.
  //
  // A metric is metric + first_correction + second_correction. Both
  // corrections are added in the next step's candidate sum, so that no adder
  // follows a compare inside the loop.

  for (genvar state = 0; state < STATES; state++) begin : g_state

    // CANDIDATES
    metric_t candidate [SYMBOLS];

    for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_symbol
      localparam logic [3:0] SOURCE = previous_state(4'(state), 2'(symbol));
      localparam int ENTRY = forward_entry(4'(state), 2'(symbol));

      assign candidate[symbol] = metric[SOURCE]
                                 + {{(METRIC_BITS-GAMMA_BITS){gamma[ENTRY][GAMMA_BITS-1]}}, gamma[ENTRY]}
                                 + METRIC_BITS'(first_correction[SOURCE])
                                 + METRIC_BITS'(second_correction[SOURCE]);
    end

    // FIRST LEVEL
    metric_t low_delta;
    metric_t high_delta;
    metric_t low_best;
    metric_t high_best;
    logic [1:0] low_correction;
    logic [1:0] high_correction;

    assign low_delta = candidate[0] - candidate[1];
    assign high_delta = candidate[2] - candidate[3];
    assign low_best = low_delta[METRIC_BITS-1] ? candidate[1] : candidate[0];
    assign high_best = high_delta[METRIC_BITS-1] ? candidate[3] : candidate[2];
    assign low_correction = correction(low_delta);
    assign high_correction = correction(high_delta);

    // SECOND LEVEL
    metric_t delta;

    assign delta = low_best + METRIC_BITS'(low_correction) - high_best - METRIC_BITS'(high_correction);

    // STATE REGISTER
    // A start metric -n is loaded as the complement of n with a first
    // correction of 1, which saves a negation.
    always_ff @(posedge clk) begin
      if (load) begin
        metric[state] <= {3'b111, ~start[state]};
        first_correction[state] <= 2'd1;
        second_correction[state] <= 2'd0;
      end else begin
        metric[state] <= delta[METRIC_BITS-1] ? high_best : low_best;
        first_correction[state] <= delta[METRIC_BITS-1] ? high_correction : low_correction;
        second_correction[state] <= correction(delta);
      end
    end

  end

endmodule
