// Address generator over random waveforms whose offsets set every bit, each step address against the model.
module step_address_tb;
  import tdec_model_pkg::*;

  localparam realtime PERIOD = 9.615ns;
  localparam int WAVEFORMS = 32;
  localparam int TRAINING_CYCLES = TRAINING + 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [29:0] header = '0;
  logic header_first = 1'b0;
  logic header_second = 1'b0;
  logic second_code = 1'b0;
  logic start_training = 1'b0;
  logic step_forward = 1'b0;
  logic step_backward = 1'b0;
  wire [10:0] couples;
  wire [9:0] address;
  wire at_last;
  wire at_first;
  wire at_training_start;

  always #(PERIOD / 2) clk = ~clk;

  tdec_step_address dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .header            (header),
    .header_first      (header_first),
    .header_second     (header_second),
    .second_code       (second_code),
    .start_training    (start_training),
    .step_forward      (step_forward),
    .step_backward     (step_backward),
    .couples           (couples),
    .address           (address),
    .at_last           (at_last),
    .at_first          (at_first),
    .at_training_start (at_training_start)
  );

  // Inputs change and outputs are read 1 ns after a rising edge.
  task automatic next_cycle();
    @(posedge clk);
    #1ns;
  endtask

  int steps = 0;
  int wrong = 0;
  logic [9:0] offset_ones [1:3];
  logic [9:0] offset_zeros [1:3];

  task automatic expect_address(waveform_t w, bit permuted, int j);
    int wanted;
    wanted = permuted ? permute(w, j) : j;
    steps++;
    if (address !== 10'(wanted)) begin
      if (wrong < 8) begin
        $display("N %0d, P %0d, offsets %0d %0d %0d, code %0d, step %0d: address %0d, model %0d",
                 w.n, w.p, w.o1, w.o2, w.o3, permuted + 1, j, address, wanted);
      end
      wrong++;
    end
  endtask

  // One pass of a half-iteration: the training steps and the forward steps up, then the backward
  // steps down, as the engine's control steps them.
  task automatic pass(waveform_t w, bit permuted);
    second_code = permuted;
    start_training = 1'b1;
    next_cycle();
    start_training = 1'b0;
    for (int k = 0; k < TRAINING + w.n; k++) begin
      expect_address(w, permuted, (w.n - TRAINING + k) % w.n);
      step_forward = (k != TRAINING + w.n - 1);
      next_cycle();
      step_forward = 1'b0;
    end
    for (int j = w.n - 1; j >= 0; j--) begin
      expect_address(w, permuted, j);
      step_backward = (j != 0);
      next_cycle();
      step_backward = 1'b0;
    end
  endtask

  task automatic load(waveform_t w);
    header = {9'd0, 10'(w.p), 11'(w.n)};
    header_first = 1'b1;
    next_cycle();
    header_first = 1'b0;
    header = {10'(w.o3), 10'(w.o2), 10'(w.o1)};
    header_second = 1'b1;
    next_cycle();
    header_second = 1'b0;
    header = '0;
    repeat (TRAINING_CYCLES) next_cycle();
    for (int r = 1; r <= 3; r++) begin
      offset_ones[r] |= 10'(modulo(offset(w, r) + 3, w.n));
      offset_zeros[r] |= ~10'(modulo(offset(w, r) + 3, w.n));
    end
  endtask

  // WAVEFORMS
  // N runs over multiples of 4 from 56 to 1,024, P over odd values and the offsets over every
  // value below N, so that their sums with 3 wrap too. The largest N comes first.
  function automatic waveform_t random_waveform(ref int unsigned state, input int index);
    waveform_t w;
    w.n = (index == 0) ? MAX_COUPLES : 4 * (14 + int'(next_random(state) % 243));
    w.p = 2 * int'(next_random(state) % (w.n / 2)) + 1;
    w.o1 = int'(next_random(state) % w.n);
    w.o2 = int'(next_random(state) % w.n);
    w.o3 = int'(next_random(state) % w.n);
    w.period = 1;
    w.ymask = '0;
    w.wmask = '0;
    w.crc_mode = 0;
    return w;
  endfunction

  initial begin
    automatic int unsigned state = 32'h5eed_0001;
    automatic bit covered = 1'b1;

    for (int r = 1; r <= 3; r++) begin
      offset_ones[r] = '0;
      offset_zeros[r] = '0;
    end
    repeat (4) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    for (int index = 0; index < WAVEFORMS; index++) begin
      waveform_t w;
      w = random_waveform(state, index);
      load(w);
      if (couples !== 11'(w.n)) begin
        $display("N %0d loaded as %0d", w.n, couples);
        wrong++;
      end
      pass(w, 1'b0);
      pass(w, 1'b1);
    end

    // VERDICT
    // Every bit of every stored offset must have been 1 and 0 at least once, or a bit stuck in
    // the offset registers could go unseen.
    for (int r = 1; r <= 3; r++) begin
      if (offset_ones[r] != '1 || offset_zeros[r] != '1) begin
        covered = 1'b0;
      end
    end
    if (wrong == 0 && covered) begin
      $display("PASS address generator: %0d waveforms, %0d step addresses as the model's, every offset bit both ways",
               WAVEFORMS, steps);
    end else begin
      $display("FAIL address generator: %0d of %0d step addresses wrong over %0d waveforms, offset bits %s",
               wrong, steps, WAVEFORMS, covered ? "all seen both ways" : "not all seen both ways");
      $error("address generator check failed");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL address generator: watchdog after 100 ms, %0d step addresses", steps);
    $error("watchdog");
    $finish;
  end

endmodule
