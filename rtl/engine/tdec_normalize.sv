// Normalization of a metric vector to its stored form, over two pipeline stages.
module tdec_normalize
  import tdec_arithmetic_pkg::*;
(
  input  logic                                clk,
  input  metric_t [STATES-1:0]                metric,
  input  logic [STATES-1:0][1:0]              first_correction,
  input  logic [STATES-1:0][1:0]              second_correction,
  output logic [STATES-1:0][STORED_BITS-1:0]  stored             // distance below the largest, clamped
);

  function automatic metric_t larger(input metric_t first, input metric_t second);
    metric_t delta;
    delta = first - second;
    return delta[METRIC_BITS-1] ? second : first;
  endfunction

  // FIRST STAGE
  metric_t value [STATES];
  metric_t half [8];
  metric_t quarter [4];
  metric_t [STATES-1:0] value_held;
  metric_t [3:0] quarter_held;

  for (genvar state = 0; state < STATES; state++) begin : g_value
    assign value[state] = metric[state] + METRIC_BITS'(first_correction[state]) + METRIC_BITS'(second_correction[state]);
  end

  for (genvar index = 0; index < 8; index++) begin : g_half
    assign half[index] = larger(value[2 * index], value[2 * index + 1]);
  end

  for (genvar index = 0; index < 4; index++) begin : g_quarter
    assign quarter[index] = larger(half[2 * index], half[2 * index + 1]);
  end

  always_ff @(posedge clk) begin
    for (int state = 0; state < STATES; state++) begin
      value_held[state] <= value[state];
    end
    for (int index = 0; index < 4; index++) begin
      quarter_held[index] <= quarter[index];
    end
  end

  // SECOND STAGE
  metric_t top;
  metric_t distance [STATES];

  assign top = larger(larger(quarter_held[0], quarter_held[1]), larger(quarter_held[2], quarter_held[3]));

  for (genvar state = 0; state < STATES; state++) begin : g_stored
    assign distance[state] = top - value_held[state];

    always_ff @(posedge clk) begin
      stored[state] <= (distance[state][METRIC_BITS-1:STORED_BITS] != '0) ? '1 : distance[state][STORED_BITS-1:0];
    end
  end

endmodule
