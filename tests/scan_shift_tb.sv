// Scan shift simulation through every chain of a gate-level netlist.
module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 11;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int LEAD_ZEROS = 16;          // zeros ahead of the pattern
  localparam int PATTERN_BITS = 128;       // bits seen at the output of the longest chain
  localparam time PERIOD = 40ns;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN
`ifdef TOP_LEVEL
  wire cin_ready;
  wire dout_valid;
  wire dout_last;
  wire [31:0] dout_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  tdec dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .cin_valid     (1'b0),
    .cin_ready     (cin_ready),
    .cin_sop       (1'b0),
    .cin_data      (30'd0),
    .dout_valid    (dout_valid),
    .dout_ready    (1'b0),
    .dout_last     (dout_last),
    .dout_data     (dout_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  wire in_ready;
  wire out_valid;
  wire [7:0] out_data;

  tdec_engine dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_data   (30'd0),
    .out_valid (out_valid),
    .out_ready (1'b0),
    .out_data  (out_data),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // PATTERN
  // Each chain gets its own maximal-length sequence after the leading zeros, so that a chain
  // one flop longer or shorter than traced cannot match.
  int length [CHAINS];
  int longest;
  bit pattern [CHAINS][MAX_LENGTH + LEAD_ZEROS + PATTERN_BITS];

  function automatic void make_pattern(int chain, int cycles);
    logic [15:0] state = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < LEAD_ZEROS) begin
        pattern[chain][cycle] = 1'b0;
      end else begin
        pattern[chain][cycle] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endfunction

  // SHIFT
  // Data is driven 5 ns after the rising edge, while the input lockup latches are closed, and
  // the outputs are sampled 5 ns before the next rising edge, after the output latches opened.
  // Sample s then holds the bit driven in cycle s - length.
  int mismatches [CHAINS];
  int compared [CHAINS];
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has an unusable length %0d", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + LEAD_ZEROS + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, cycles);
      mismatches[chain] = 0;
      compared[chain] = 0;
    end

    @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD - 10ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== logic'(pattern[chain][cycle - length[chain]])) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: sample %0d is %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]]);
            end
            mismatches[chain]++;
          end
        end
      end
      @(posedge clk);
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s scan shift chain %0d: length %0d, %0d of %0d samples wrong",
               mismatches[chain] ? "FAIL" : "PASS", chain, length[chain], mismatches[chain], compared[chain]);
    end
    if (mismatches.sum() != 0) begin
      $error("scan shift failed");
    end
    $display("SHIFT %s", mismatches.sum() ? "FAIL" : "PASS");
    $finish;
  end

endmodule
