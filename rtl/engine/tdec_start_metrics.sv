// Saved training and backward start metrics of both codes, in clock-gated banks.
module tdec_start_metrics
  import tdec_arithmetic_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic [STATES-1:0][STORED_BITS-1:0]   stored,
  input  logic                                 save_training,
  input  logic                                 save_backward,
  input  logic                                 second_code,
  input  logic                                 start_backward,
  input  logic                                 start_zero,      // first two half-iterations
  output logic [STATES-1:0][STORED_BITS-1:0]   start
);

  // BANKS
  // Bank {backward, code}. Each is written once per two half-iterations,
  // so each has its own clock gate.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic enable;
    logic gated_clk;
    logic [STATES-1:0][STORED_BITS-1:0] saved;

    assign enable = ((bank / 2 == 1) ? save_backward : save_training) && (second_code == 1'(bank % 2));

    tdec_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      saved <= stored;
    end
  end

  // START SELECT
  assign start = start_zero ? '0
               : start_backward ? (second_code ? g_bank[3].saved : g_bank[2].saved)
               : (second_code ? g_bank[1].saved : g_bank[0].saved);

endmodule
