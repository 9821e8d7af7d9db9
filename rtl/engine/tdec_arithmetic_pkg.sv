// Trellis of the constituent code and the max-star arithmetic shared by the engine units.
package tdec_arithmetic_pkg;

  // SIZES
  localparam int STATES = 16;
  localparam int SYMBOLS = 4;
  localparam int METRIC_BITS = 11;
  localparam int STORED_BITS = 8;
  localparam int GAMMA_BITS = 9;
  localparam int LLR_BITS = 5;
  localparam int EXTRINSIC_BITS = 8;
  localparam int ADDRESS_BITS = 10;
  localparam int TRAINING = 32;

  typedef logic [METRIC_BITS-1:0] metric_t;

  // TRELLIS
  // States are numbered 8 s1 + 4 s2 + 2 s3 + s4 and symbols 2 A + B.
  function automatic logic [3:0] next_state(input logic [3:0] state, input logic [1:0] symbol);
    logic feedback;
    feedback = symbol[1] ^ symbol[0] ^ state[1] ^ state[0];
    return {feedback, state[3] ^ symbol[0], state[2], state[1] ^ symbol[0]};
  endfunction

  function automatic logic [3:0] previous_state(input logic [3:0] state, input logic [1:0] symbol);
    logic [3:0] found;
    found = '0;
    for (int candidate = 0; candidate < STATES; candidate++) begin
      if (next_state(4'(candidate), symbol) == state) begin
        found = 4'(candidate);
      end
    end
    return found;
  endfunction

  // Parity pair {Y, W} sent from a state on a symbol.
  function automatic logic [1:0] parity(input logic [3:0] state, input logic [1:0] symbol);
    logic feedback;
    feedback = symbol[1] ^ symbol[0] ^ state[1] ^ state[0];
    return {feedback ^ state[3] ^ state[2] ^ state[0], feedback ^ state[2] ^ state[1] ^ state[0]};
  endfunction

  function automatic int forward_entry(input logic [3:0] state, input logic [1:0] symbol);
    logic [3:0] source;
    source = previous_state(state, symbol);
    return 4 * int'(symbol) + int'(parity(source, symbol));
  endfunction

  // BACKWARD ORDER
  // The recursion keeps its forward wiring in the backward pass. Register
  // position p then holds beta of state reversed_position(p), a linear
  // involution for which the predecessors of every position, so mapped, are
  // the successors of its state, with the symbol pairs {0, 1} and {2, 3} of
  // the four-way max-star kept. Gamma entries are then read from
  // backward_entry, also an involution. Max-star is commutative, so the
  // result is exact.
  function automatic logic [3:0] reversed_position(input logic [3:0] position);
    return {position[0] ^ position[1], position[1], position[2], position[2] ^ position[3]};
  endfunction

  function automatic int backward_entry(input int entry);
    int found;
    logic [3:0] state;
    logic [3:0] successor;
    found = 0;
    for (int position = 0; position < STATES; position++) begin
      for (int slot = 0; slot < SYMBOLS; slot++) begin
        if (forward_entry(4'(position), 2'(slot)) == entry) begin
          state = reversed_position(4'(position));
          successor = reversed_position(previous_state(4'(position), 2'(slot)));
          for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            if (next_state(state, 2'(symbol)) == successor) begin
              found = 4 * symbol + int'(parity(state, 2'(symbol)));
            end
          end
        end
      end
    end
    return found;
  endfunction

  // MAX-STAR
  // Correction of the table for abs(delta), taken straight from the signed
  // difference so that no negation sits in the recursion loop.
  function automatic logic [1:0] correction(input metric_t delta);
    logic positive_small;
    logic negative_small;
    logic [1:0] result;
    positive_small = (delta[METRIC_BITS-1:4] == '0);
    negative_small = (delta[METRIC_BITS-1:4] == '1);
    result = 2'd0;
    if (positive_small) begin
      if (delta[3:0] == 4'd0) begin
        result = 2'd3;
      end else if (delta[3:0] <= 4'd3) begin
        result = 2'd2;
      end else if (delta[3:0] <= 4'd8) begin
        result = 2'd1;
      end
    end else if (negative_small) begin
      if (delta[3:0] >= 4'd13) begin
        result = 2'd2;
      end else if (delta[3:0] >= 4'd8) begin
        result = 2'd1;
      end
    end
    return result;
  endfunction

  // Two-way max-star with its correction added.
  function automatic metric_t max_star(input metric_t first, input metric_t second);
    metric_t delta;
    delta = first - second;
    return (delta[METRIC_BITS-1] ? second : first) + METRIC_BITS'(correction(delta));
  endfunction

endpackage
