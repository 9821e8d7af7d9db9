// Turbo decoder engine, which decodes one burst at a time by log-MAP over sixteen half-iterations.
module tdec_engine
  import tdec_arithmetic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [29:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // RESET AND SCAN
  // The layout flow stitches both chains between scan_in and scan_out.
  logic reset_n;

  tdec_reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (reset_n)
  );

  assign scan_out = 2'b00;

  // INPUT LINK
  logic [29:0] beat_word;
  logic header_first;
  logic header_second;
  logic couple_write;
  logic [ADDRESS_BITS-1:0] couple_address;
  logic burst_loaded;
  logic decode_done;
  logic [10:0] couples;

  tdec_input_link u_input_link (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .couples        (couples),
    .decode_done    (decode_done),
    .word           (beat_word),
    .header_first   (header_first),
    .header_second  (header_second),
    .couple_write   (couple_write),
    .couple_address (couple_address),
    .burst_loaded   (burst_loaded)
  );

  // ADDRESS GENERATOR
  logic second_code;
  logic start_training;
  logic step_forward;
  logic step_backward;
  logic [ADDRESS_BITS-1:0] step_address;
  logic at_last;
  logic at_first;
  logic at_training_start;

  tdec_step_address u_step_address (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .header            (beat_word),
    .header_first      (header_first),
    .header_second     (header_second),
    .second_code       (second_code),
    .start_training    (start_training),
    .step_forward      (step_forward),
    .step_backward     (step_backward),
    .couples           (couples),
    .address           (step_address),
    .at_last           (at_last),
    .at_first          (at_first),
    .at_training_start (at_training_start)
  );

  // CONTROL
  logic output_busy;
  logic decode_read;
  logic [ADDRESS_BITS-1:0] decode_address;
  logic apriori_zero;
  logic branch_exchange;
  logic branch_backward;
  logic branch_load;
  logic load_start;
  logic start_backward;
  logic start_zero;
  logic extrinsic_step;
  logic [ADDRESS_BITS-1:0] extrinsic_address;
  logic extrinsic_exchange;
  logic forward_access;
  logic forward_write;
  logic [ADDRESS_BITS-1:0] forward_address;
  logic save_training;
  logic save_backward;

  tdec_engine_control u_control (
    .clk                (clk),
    .rst_n              (reset_n),
    .burst_loaded       (burst_loaded),
    .output_busy        (output_busy),
    .decode_done        (decode_done),
    .step_address       (step_address),
    .at_last            (at_last),
    .at_first           (at_first),
    .at_training_start  (at_training_start),
    .second_code        (second_code),
    .start_training     (start_training),
    .step_forward       (step_forward),
    .step_backward      (step_backward),
    .read               (decode_read),
    .read_address       (decode_address),
    .apriori_zero       (apriori_zero),
    .branch_exchange    (branch_exchange),
    .branch_backward    (branch_backward),
    .branch_load        (branch_load),
    .load_start         (load_start),
    .start_backward     (start_backward),
    .start_zero         (start_zero),
    .extrinsic_step     (extrinsic_step),
    .extrinsic_address  (extrinsic_address),
    .extrinsic_exchange (extrinsic_exchange),
    .forward_access     (forward_access),
    .forward_write      (forward_write),
    .forward_address    (forward_address),
    .save_training      (save_training),
    .save_backward      (save_backward)
  );

  // MEMORIES
  logic [31:0] llr_data;
  logic [31:0] extrinsic_data;
  logic [63:0] forward_data [2];
  logic extrinsic_write;
  logic [ADDRESS_BITS-1:0] extrinsic_write_address;
  logic [25:0] extrinsic_write_data;
  logic output_read;
  logic [ADDRESS_BITS-1:0] output_address;
  logic [STATES-1:0][STORED_BITS-1:0] stored;

  tdec_sram_1p_1024x32 u_llr_ram (
    .clk   (clk),
    .access(couple_write || decode_read),
    .write (couple_write),
    .addr  (couple_write ? couple_address : decode_address),
    .wdata ({2'b00, beat_word}),
    .wmask ('1),
    .rdata (llr_data)
  );

  logic extrinsic_read;
  logic [ADDRESS_BITS-1:0] extrinsic_read_address;

  assign extrinsic_read = output_read || decode_read;
  assign extrinsic_read_address = output_read ? output_address : decode_address;

  tdec_sram_2p_1024x32 u_ext_ram (
    .clk        (clk),
    .write      (extrinsic_write),
    .write_addr (extrinsic_write_address),
    .wdata      ({6'b000000, extrinsic_write_data}),
    .wmask      ('1),
    .read       (extrinsic_read),
    .read_addr  (extrinsic_read_address),
    .rdata      (extrinsic_data)
  );

  tdec_sram_1p_1024x64 u_fwd_ram0 (
    .clk   (clk),
    .access(forward_access),
    .write (forward_write),
    .addr  (forward_address),
    .wdata (stored[7:0]),
    .wmask ('1),
    .rdata (forward_data[0])
  );

  tdec_sram_1p_1024x64 u_fwd_ram1 (
    .clk   (clk),
    .access(forward_access),
    .write (forward_write),
    .addr  (forward_address),
    .wdata (stored[15:8]),
    .wmask ('1),
    .rdata (forward_data[1])
  );

  // BRANCH METRICS
  logic [15:0][GAMMA_BITS-1:0] gamma;

  tdec_branch_metric u_branch_metric (
    .clk            (clk),
    .scan_en        (scan_en),
    .load           (branch_load),
    .llr_word       (llr_data[29:0]),
    .extrinsic_word (extrinsic_data[23:0]),
    .second_code    (second_code),
    .exchange       (branch_exchange),
    .apriori_zero   (apriori_zero),
    .backward       (branch_backward),
    .gamma          (gamma)
  );

  // RECURSION AND NORMALIZATION
  logic [STATES-1:0][STORED_BITS-1:0] start;
  metric_t [STATES-1:0] metric;
  logic [STATES-1:0][1:0] first_correction;
  logic [STATES-1:0][1:0] second_correction;

  tdec_recursion u_recursion (
    .clk               (clk),
    .load              (load_start),
    .start             (start),
    .gamma             (gamma),
    .metric            (metric),
    .first_correction  (first_correction),
    .second_correction (second_correction)
  );

  tdec_normalize u_normalize (
    .clk               (clk),
    .metric            (metric),
    .first_correction  (first_correction),
    .second_correction (second_correction),
    .stored            (stored)
  );

  tdec_start_metrics u_start_metrics (
    .clk            (clk),
    .scan_en        (scan_en),
    .stored         (stored),
    .save_training  (save_training),
    .save_backward  (save_backward),
    .second_code    (second_code),
    .start_backward (start_backward),
    .start_zero     (start_zero),
    .start          (start)
  );

  // EXTRINSIC UNIT
  tdec_extrinsic u_extrinsic (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .step          (extrinsic_step),
    .step_address  (extrinsic_address),
    .step_exchange (extrinsic_exchange),
    .gamma         (gamma),
    .alpha         ({forward_data[1], forward_data[0]}),
    .beta          (stored),
    .write         (extrinsic_write),
    .write_address (extrinsic_write_address),
    .write_data    (extrinsic_write_data)
  );

  // OUTPUT PASS
  tdec_output_pass u_output_pass (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .start         (decode_done),
    .couples       (couples),
    .busy          (output_busy),
    .read          (output_read),
    .read_address  (output_address),
    .read_decision (extrinsic_data[25:24]),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data)
  );

  // CHECKS
  extrinsic_port_apart : assert property (@(posedge clk) disable iff (!reset_n)
    !(extrinsic_write && extrinsic_read && (extrinsic_write_address == extrinsic_read_address)))
    else $error("extrinsic memory read and written at address %0d in one cycle", extrinsic_write_address);

endmodule
