// Reset synchronizer: asynchronous assertion, release after two clock edges, held off in test mode.
module tdec_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode holds the reset inactive so that shift is not disturbed.
  assign rst_n = stage2 | test_mode;

endmodule
