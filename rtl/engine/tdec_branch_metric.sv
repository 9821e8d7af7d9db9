// Branch metrics of one trellis step, registered one stage ahead of the recursion.
module tdec_branch_metric
  import tdec_arithmetic_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          load,             // the words of a recursion step
  input  logic [29:0]                   llr_word,
  input  logic [23:0]                   extrinsic_word,
  input  logic                          second_code,      // Y2 and W2, permuted order
  input  logic                          exchange,
  input  logic                          apriori_zero,     // first half-iteration
  input  logic                          backward,         // entries in backward_entry order
  output logic [15:0][GAMMA_BITS-1:0]   gamma             // entry 4 d + {Y, W}
);

  // CHANNEL VALUES
  logic signed [LLR_BITS-1:0] lambda_a;
  logic signed [LLR_BITS-1:0] lambda_b;
  logic signed [LLR_BITS-1:0] lambda_y;
  logic signed [LLR_BITS-1:0] lambda_w;

  assign lambda_a = exchange ? llr_word[9:5] : llr_word[4:0];
  assign lambda_b = exchange ? llr_word[4:0] : llr_word[9:5];
  assign lambda_y = second_code ? llr_word[24:20] : llr_word[14:10];
  assign lambda_w = second_code ? llr_word[29:25] : llr_word[19:15];

  // A-PRIORI VALUES
  logic signed [EXTRINSIC_BITS-1:0] apriori [SYMBOLS];

  assign apriori[0] = '0;
  assign apriori[1] = apriori_zero ? '0 : (exchange ? extrinsic_word[15:8] : extrinsic_word[7:0]);
  assign apriori[2] = apriori_zero ? '0 : (exchange ? extrinsic_word[7:0] : extrinsic_word[15:8]);
  assign apriori[3] = apriori_zero ? '0 : extrinsic_word[23:16];

  // SYSTEMATIC AND PARITY PARTS
  logic signed [GAMMA_BITS-1:0] symbol_part [SYMBOLS];
  logic signed [GAMMA_BITS-1:0] parity_part [SYMBOLS];

  assign symbol_part[0] = '0;
  assign symbol_part[1] = GAMMA_BITS'(apriori[1]) + GAMMA_BITS'(lambda_b);
  assign symbol_part[2] = GAMMA_BITS'(apriori[2]) + GAMMA_BITS'(lambda_a);
  assign symbol_part[3] = GAMMA_BITS'(apriori[3]) + GAMMA_BITS'(lambda_a) + GAMMA_BITS'(lambda_b);
  assign parity_part[0] = '0;
  assign parity_part[1] = GAMMA_BITS'(lambda_w);
  assign parity_part[2] = GAMMA_BITS'(lambda_y);
  assign parity_part[3] = GAMMA_BITS'(lambda_y) + GAMMA_BITS'(lambda_w);

  // GAMMA REGISTER
  // Entry 0 (symbol 00, no parity) is always zero and has no register.
  // Entry 2 (symbol 00, Y alone) is lambda_Y in either order, so only its
  // five bits are kept. The register loads only for a training, forward or
  // backward step.
  logic gamma_clk;

  tdec_clock_gate u_gamma_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (gamma_clk)
  );

  logic [GAMMA_BITS-1:0] natural [16];
  logic signed [LLR_BITS-1:0] lambda_y_held;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    localparam int MIRROR = backward_entry(entry);

    assign natural[entry] = symbol_part[entry / 4] + parity_part[entry % 4];

    if (entry == 0) begin : g_zero
      assign gamma[entry] = '0;
    end else if (entry == 2) begin : g_lambda_y
      always_ff @(posedge gamma_clk) begin
        lambda_y_held <= lambda_y;
      end

      assign gamma[entry] = GAMMA_BITS'(lambda_y_held);
    end else if (MIRROR == entry) begin : g_fixed
      always_ff @(posedge gamma_clk) begin
        gamma[entry] <= natural[entry];
      end
    end else begin : g_swapped
      always_ff @(posedge gamma_clk) begin
        gamma[entry] <= backward ? natural[MIRROR] : natural[entry];
      end
    end
  end

endmodule
