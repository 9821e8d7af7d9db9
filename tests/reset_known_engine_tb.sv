// Four-state check that the engine's control outputs are known once rst_n has acted.
module reset_known_engine_tb;

  localparam realtime PERIOD = 9.615ns;
  localparam int COUPLES = 56;
  localparam int TIMEOUT_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [29:0] in_data = '0;
  logic out_ready = 1'b1;
  wire in_ready;
  wire out_valid;
  wire [7:0] out_data;
  wire [1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  tdec_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out)
  );

  // WATCH
  // The outputs are looked at 1 ns after every clock edge, from 2 ns after rst_n first falls.
  bit watching = 1'b0;
  int unknown_samples = 0;
  int samples = 0;

  always @(clk) begin
    #1ns;
    if (watching) begin
      samples++;
      if ($isunknown({in_ready, out_valid})) begin
        if (unknown_samples < 8) begin
          $display("at %t: in_ready %b, out_valid %b", $realtime, in_ready, out_valid);
        end
        unknown_samples++;
      end
    end
  end

  int bytes = 0;

  always @(negedge clk) begin
    if (out_valid === 1'b1 && out_ready) begin
      bytes++;
    end
  end

  // STIMULUS
  // Header beats for N = 56 with the first reference waveform's P and offsets.
  localparam logic [10:0] N = 11'd56;
  localparam logic [9:0] P = 10'd9;
  localparam logic [9:0] O1 = 10'd8;
  localparam logic [9:0] O2 = 10'd48;
  localparam logic [9:0] O3 = 10'd16;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #1ns;
  endtask

  // A beat may be offered at any time. It is taken at the next rising edge if in_ready was
  // high at the falling edge before it, because the engine drives in_ready from a register.
  bit ready_seen = 1'b0;

  always @(negedge clk) ready_seen = in_ready === 1'b1;

  task automatic send(logic [29:0] word);
    bit taken;
    in_valid = 1'b1;
    in_data = word;
    do begin
      @(posedge clk);
      taken = ready_seen;
      #1ns;
    end while (!taken);
    in_valid = 1'b0;
  endtask

  task automatic send_burst();
    send({9'd0, P, N});
    send({O3, O2, O1});
    for (int couple = 0; couple < COUPLES; couple++) begin
      send(30'($urandom()));
    end
  endtask

  task automatic wait_bytes(int count);
    int waited = 0;
    while (bytes < count && waited < TIMEOUT_CYCLES) begin
      wait_cycles(1);
      waited++;
    end
    if (bytes < count) begin
      $error("only %0d of %0d bytes after %0d cycles", bytes, count, TIMEOUT_CYCLES);
    end
  endtask

  // A beat that is never taken would hang the run.
  initial begin
    #500us;
    $error("watchdog");
    $display("FAIL engine control outputs known after reset: watchdog after 500us, %0d of %0d samples unknown, %0d bytes out",
             unknown_samples, samples, bytes);
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($urandom(7));
    #2ns;
    watching = 1'b1;
    #300ns;
    rst_n = 1'b1;
    wait_cycles(10);

    // One whole burst, then a second one cut by rst_n in mid-decode.
    send_burst();
    wait_bytes(COUPLES / 4);
    wait_cycles(50);
    send_burst();
    wait_cycles(400);
    rst_n = 1'b0;
    #250ns;
    rst_n = 1'b1;
    wait_cycles(200);

    // VERDICT
    if (unknown_samples != 0 || bytes != COUPLES / 4) begin
      $error("check failed");
    end
    $display("%s engine control outputs known after reset: %0d of %0d samples unknown, %0d bytes out",
             (unknown_samples == 0 && bytes == COUPLES / 4) ? "PASS" : "FAIL", unknown_samples, samples, bytes);
    $finish;
  end

endmodule
