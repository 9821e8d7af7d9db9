// Step addresses in natural and permuted order, stepped by additions in either direction.
module tdec_step_address
  import tdec_arithmetic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  // header beats, in the cycle after their transfer
  input  logic [29:0]               header,
  input  logic                      header_first,     // N and P
  input  logic                      header_second,    // offsets
  // stepping
  input  logic                      second_code,      // permuted order
  input  logic                      start_training,   // next step is N - T
  input  logic                      step_forward,
  input  logic                      step_backward,
  output logic [10:0]               couples,          // N
  output logic [ADDRESS_BITS-1:0]   address,          // of the current step
  output logic                      at_last,          // step N - 1
  output logic                      at_first,         // step 0
  output logic                      at_training_start // step N - T
);

  // HEADER
  logic [9:0] step_size;                              // P
  logic [ADDRESS_BITS-1:0] offset [1:3];              // (Q(r) + 3) mod N
  logic [10:0] offset_sum [1:3];
  logic [10:0] offset_wrapped [1:3];

  for (genvar index = 1; index < 4; index++) begin : g_offset
    assign offset_sum[index] = 11'(header[10 * (index - 1) +: 10]) + 11'd3;
    assign offset_wrapped[index] = offset_sum[index] - couples;
  end

  // Each header beat loads its own registers through a gate of its own. The
  // gates of these reset registers are open in reset too, as in the output
  // pass.
  logic size_load;
  logic offset_load;
  logic size_clk;
  logic offset_clk;

  assign size_load = header_first || !rst_n;
  assign offset_load = header_second || !rst_n;

  tdec_clock_gate u_size_gate (
    .clk       (clk),
    .enable    (size_load),
    .scan_en   (scan_en),
    .gated_clk (size_clk)
  );

  tdec_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (offset_load),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      couples <= '0;
      step_size <= '0;
    end else begin
      couples <= header[10:0];
      step_size <= header[20:11];
    end
  end

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index < 4; index++) begin
        offset[index] <= '0;
      end
    end else begin
      for (int index = 1; index < 4; index++) begin
        offset[index] <= offset_wrapped[index][10] ? offset_sum[index][9:0] : offset_wrapped[index][9:0];
      end
    end
  end

  // TRAINING START OF THE PERMUTED ORDER
  // P (N - T) mod N, found during the load as T subtractions of P from 0.
  logic [ADDRESS_BITS-1:0] training_base;
  logic [5:0] training_count;
  logic [10:0] training_less;

  assign training_less = 11'(training_base) - 11'(step_size);

  logic training_load;
  logic training_clk;

  assign training_load = header_first || (training_count != 6'd0) || !rst_n;

  tdec_clock_gate u_training_gate (
    .clk       (clk),
    .enable    (training_load),
    .scan_en   (scan_en),
    .gated_clk (training_clk)
  );

  always_ff @(posedge training_clk or negedge rst_n) begin
    if (!rst_n) begin
      training_base <= '0;
      training_count <= '0;
    end else if (header_first) begin
      training_base <= '0;
      training_count <= 6'(TRAINING);
    end else begin
      training_base <= training_less[10] ? 10'(training_less + couples) : training_less[9:0];
      training_count <= training_count - 6'd1;
    end
  end

  // STEP COUNTERS
  // index counts steps j, base is P j mod N (j in natural order).
  logic [ADDRESS_BITS-1:0] index;
  logic [ADDRESS_BITS-1:0] base;
  logic [ADDRESS_BITS-1:0] training_index;
  logic [10:0] index_next;
  logic [9:0] stride;
  logic [10:0] base_up;
  logic [10:0] base_up_wrapped;
  logic [10:0] base_down;

  assign training_index = 10'(couples - 11'(TRAINING));
  assign index_next = 11'(index) + 11'd1;
  assign stride = second_code ? step_size : 10'd1;
  assign base_up = 11'(base) + 11'(stride);
  assign base_up_wrapped = base_up - couples;
  assign base_down = 11'(base) - 11'(stride);

  assign at_last = (index_next == couples);
  assign at_first = (index == '0);
  assign at_training_start = (index == training_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      base <= '0;
    end else if (start_training) begin
      index <= training_index;
      base <= second_code ? training_base : training_index;
    end else if (step_forward) begin
      index <= at_last ? '0 : index_next[9:0];
      base <= base_up_wrapped[10] ? base_up[9:0] : base_up_wrapped[9:0];
    end else if (step_backward) begin
      index <= index - 10'd1;
      base <= base_down[10] ? 10'(base_down + couples) : base_down[9:0];
    end
  end

  // ADDRESS
  logic [ADDRESS_BITS-1:0] step_offset;
  logic [10:0] address_sum;
  logic [10:0] address_wrapped;

  assign step_offset = !second_code ? '0 : (index[1:0] == 2'd0) ? 10'd3 : offset[index[1:0]];
  assign address_sum = 11'(base) + 11'(step_offset);
  assign address_wrapped = address_sum - couples;
  assign address = address_wrapped[10] ? address_sum[9:0] : address_wrapped[9:0];

  // CHECKS
  // Out of reset, the header registers load exactly on their own beat. The
  // training base loads until its count runs out, which is before a pass
  // takes it. The edge that ends the reset still sees the gates open.
  header_gates_on_beats : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) |-> (size_load == header_first) && (offset_load == header_second))
    else $error("header register gate not open exactly on its beat");

  training_gate_exact : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) |-> (training_load == (header_first || (training_count != 6'd0))) && !(start_training && training_load))
    else $error("training base gate not open exactly while it loads, or open when a pass takes it");

endmodule
