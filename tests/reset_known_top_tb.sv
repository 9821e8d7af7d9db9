// Four-state check that the top's control outputs are known once both resets have acted.
module reset_known_top_tb;

  localparam realtime CLK_PERIOD = 9.615ns;
  localparam realtime HCLK_PERIOD = 20ns;
  localparam int COUPLES = 56;
  localparam int WORDS = (COUPLES / 4 + 3) / 4 + 1;   // payload words and the status word
  localparam int TIMEOUT_CYCLES = 20000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic cin_valid = 1'b0;
  logic cin_sop = 1'b0;
  logic [29:0] cin_data = '0;
  logic dout_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire cin_ready;
  wire dout_valid;
  wire dout_last;
  wire [31:0] dout_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [10:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // The slave is alone on its bus, so the bus's ready is its own.
  tdec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cin_valid     (cin_valid),
    .cin_ready     (cin_ready),
    .cin_sop       (cin_sop),
    .cin_data      (cin_data),
    .dout_valid    (dout_valid),
    .dout_ready    (dout_ready),
    .dout_last     (dout_last),
    .dout_data     (dout_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (11'd0),
    .scan_out      (scan_out)
  );

  // WATCH
  // The outputs are looked at 1 ns after every edge of either clock, from 2 ns after both
  // resets first fall.
  bit watching = 1'b0;
  int unknown_samples = 0;
  int samples = 0;

  task automatic look();
    samples++;
    if ($isunknown({cin_ready, dout_valid, dout_last, ahb_hreadyout, ahb_hresp})) begin
      if (unknown_samples < 8) begin
        $display("at %t: cin_ready %b, dout_valid %b, dout_last %b, ahb_hreadyout %b, ahb_hresp %b",
                 $realtime, cin_ready, dout_valid, dout_last, ahb_hreadyout, ahb_hresp);
      end
      unknown_samples++;
    end
  endtask

  always @(clk) begin
    #1ns;
    if (watching) look();
  end

  always @(hclk) begin
    #1ns;
    if (watching) look();
  end

  int words = 0;
  int status_words = 0;

  always @(negedge clk) begin
    if (dout_valid === 1'b1 && dout_ready) begin
      words++;
      if (dout_last === 1'b1) begin
        status_words++;
        $display("status word %h", dout_data);
      end
    end
  end

  // AHB
  // Both phases end at the hclk edge that sees ahb_hreadyout high, read at the falling edge
  // because the slave drives it from a register.
  task automatic wait_ready(output logic [31:0] data);
    bit ready;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout === 1'b1;
      data = ahb_hrdata;
      @(posedge hclk);
      #1ns;
    end while (!ready);
  endtask

  task automatic ahb(logic write, logic [11:0] address, logic [31:0] value, output logic [31:0] data);
    logic [31:0] ignored;
    @(posedge hclk);
    #1ns;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    wait_ready(ignored);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    wait_ready(data);
  endtask

  // COUPLE INPUT
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #1ns;
  endtask

  // A beat may be offered at any time. It is taken at the next rising edge if cin_ready was
  // high at the falling edge before it, because the top drives cin_ready from a register.
  bit ready_seen = 1'b0;

  always @(negedge clk) ready_seen = cin_ready === 1'b1;

  task automatic send(logic sop, logic [29:0] word);
    bit taken;
    cin_valid = 1'b1;
    cin_sop = sop;
    cin_data = word;
    do begin
      @(posedge clk);
      taken = ready_seen;
      #1ns;
    end while (!taken);
    cin_valid = 1'b0;
    cin_sop = 1'b0;
  endtask

  // A burst of waveform 0 at rate 1/3 holds one couple in each payload beat.
  task automatic send_burst(logic [15:0] tag);
    send(1'b1, {9'd0, 5'd0, tag});
    for (int couple = 0; couple < COUPLES; couple++) begin
      send(1'b0, 30'($urandom()));
    end
  endtask

  task automatic wait_status(int count);
    int waited = 0;
    while (status_words < count && waited < TIMEOUT_CYCLES) begin
      wait_cycles(1);
      waited++;
    end
    if (status_words < count) begin
      $error("only %0d of %0d status words after %0d cycles", status_words, count, TIMEOUT_CYCLES);
    end
  endtask

  // STIMULUS
  // Entry 0 is N = 56 with the first reference waveform, rate 1/3 and no CRC.
  logic [31:0] data;

  // A beat that is never taken would hang the run.
  initial begin
    #1ms;
    $error("watchdog");
    $display("FAIL top control outputs known after reset: watchdog after 1ms, %0d of %0d samples unknown, %0d words out",
             unknown_samples, samples, words);
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($urandom(11));
    #2ns;
    watching = 1'b1;
    #300ns;
    @(posedge hclk);
    #1ns;
    hresetn = 1'b1;
    #3ns;
    rst_n = 1'b1;
    wait_cycles(20);

    ahb(1'b1, 12'h010, {6'd0, 10'd9, 5'd0, 11'd56}, data);
    ahb(1'b1, 12'h014, {2'd0, 10'd16, 10'd48, 10'd8}, data);
    ahb(1'b1, 12'h018, {6'd0, 2'd0, 1'b0, 7'd1, 1'b0, 7'd1, 5'd0, 3'd1}, data);
    ahb(1'b1, 12'h01C, 32'd0, data);
    ahb(1'b0, 12'h000, 32'd0, data);
    $display("INFO reads %h", data);
    ahb(1'b0, 12'h020, 32'd0, data);

    // One whole burst, a counter read, then a second burst cut by rst_n in mid-decode and an
    // hresetn pulse alone.
    send_burst(16'h1234);
    wait_status(1);
    ahb(1'b0, 12'h020, 32'd0, data);
    $display("DONE reads %h", data);
    send_burst(16'h5678);
    wait_cycles(600);
    rst_n = 1'b0;
    #250ns;
    rst_n = 1'b1;
    wait_cycles(50);
    @(posedge hclk);
    #1ns;
    hresetn = 1'b0;
    #250ns;
    @(posedge hclk);
    #1ns;
    hresetn = 1'b1;
    wait_cycles(200);

    // VERDICT
    if (unknown_samples != 0 || words != WORDS || status_words != 1) begin
      $error("check failed");
    end
    $display("%s top control outputs known after reset: %0d of %0d samples unknown, %0d words out",
             (unknown_samples == 0 && words == WORDS && status_words == 1) ? "PASS" : "FAIL",
             unknown_samples, samples, words);
    $finish;
  end

endmodule
