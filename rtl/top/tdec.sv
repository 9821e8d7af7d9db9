// Dehradun-TDEC top level with input, staging, dispatch, four engines, collection and the AHB-Lite slave.
module tdec #(
  parameter int WAVEFORM_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        cin_valid,
  output logic        cin_ready,
  input  logic        cin_sop,
  input  logic [29:0] cin_data,
  output logic        dout_valid,
  input  logic        dout_ready,
  output logic        dout_last,
  output logic [31:0] dout_data,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  logic             clk_rst_n;
  logic             hclk_rst_n;
  logic             hclk_running;
  logic             clk_reset_seen;
  logic             hclk_reset_seen;

  logic [69:0]      hold_entry;
  logic             commit;
  logic [4:0]       commit_number;
  logic [4:0]       read_number;
  logic [69:0]      read_entry;
  logic             fetch_request;
  logic [4:0]       fetch_number;
  logic             fetch_acknowledge;
  logic [69:0]      fetch_answer;
  logic             snapshot_request;
  logic [1:0]       snapshot_select;
  logic             snapshot_acknowledge;
  logic [15:0]      snapshot_answer;

  logic             fill_free;
  logic             fill_write;
  logic [9:0]       fill_address;
  logic             fill_high;
  logic [29:0]      stage_word;
  logic             fill_close;
  logic [1:0]       fill_error;
  logic [15:0]      fill_tag;
  logic [10:0]      fill_n;
  logic [9:0]       fill_step;
  logic [29:0]      fill_offsets;
  logic [1:0]       fill_crc;
  logic             discard;

  logic             dispatch_full;
  logic [1:0]       dispatch_error;
  logic [15:0]      dispatch_tag;
  logic [10:0]      dispatch_n;
  logic [9:0]       dispatch_step;
  logic [29:0]      dispatch_offsets;
  logic [1:0]       dispatch_crc;
  logic             dispatch_read;
  logic [9:0]       dispatch_address;
  logic [29:0]      dispatch_data;
  logic             dispatch_release;
  logic [1:0]       ram_access;
  logic [1:0]       ram_write;
  logic [1:0][9:0]  ram_address;
  logic [31:0]      ram_mask;
  logic [1:0][31:0] ram_rdata;

  logic             queue_push;
  logic [30:0]      queue_entry;
  logic             queue_pop;
  logic [30:0]      queue_head;
  logic [3:0]       queue_count;
  logic [3:0]       burst_collected;
  logic             count_done;
  logic             count_dropped;

  logic [3:0]       engine_in_valid;
  logic [3:0]       engine_in_ready;
  logic [3:0][29:0] engine_in_data;
  logic [3:0]       engine_out_valid;
  logic [3:0]       engine_out_ready;
  logic [3:0][7:0]  engine_out_data;

  // RESETS
  // hresetn reaches the hclk registers directly because the fabric releases it in step with hclk.
  tdec_reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (clk_rst_n)
  );

  assign hclk_rst_n = hresetn || test_mode;

  // Each domain's reset state crosses as a level that is high in reset. A synchronizer cleared by its own reset
  // then reads "running", so a request made just after that reset is not refused.
  tdec_sync2 u_clk_reset_sync (
    .clk      (hclk),
    .rst_n    (hclk_rst_n),
    .async_in (!clk_rst_n),
    .sync_out (clk_reset_seen)
  );

  // The hclk reset state leaves from a register, so that its crossing starts at a clock edge and not at the port.
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      hclk_running <= 1'b0;
    end else begin
      hclk_running <= 1'b1;
    end
  end

  tdec_sync2 u_hclk_reset_sync (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .async_in (!hclk_running),
    .sync_out (hclk_reset_seen)
  );

  // AHB SLAVE AND WAVEFORM TABLE
  tdec_ahb_slave #(
    .WAVEFORM_ENTRIES (WAVEFORM_ENTRIES)
  ) u_ahb_slave (
    .hclk                 (hclk),
    .hclk_rst_n           (hclk_rst_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hwdata           (ahb_hwdata[29:0]),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .hold_entry           (hold_entry),
    .commit               (commit),
    .commit_number        (commit_number),
    .read_number          (read_number),
    .read_entry           (read_entry),
    .clk_reset_seen       (clk_reset_seen),
    .snapshot_request     (snapshot_request),
    .snapshot_select      (snapshot_select),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_answer      (snapshot_answer)
  );

  assign ahb_hresp = 1'b0;

  tdec_waveform_table #(
    .WAVEFORM_ENTRIES (WAVEFORM_ENTRIES)
  ) u_waveform_table (
    .hclk              (hclk),
    .hclk_rst_n        (hclk_rst_n),
    .scan_en           (scan_en),
    .hold_entry        (hold_entry),
    .commit            (commit),
    .commit_number     (commit_number),
    .read_number       (read_number),
    .read_entry        (read_entry),
    .fetch_request     (fetch_request),
    .fetch_number      (fetch_number),
    .fetch_acknowledge (fetch_acknowledge),
    .fetch_answer      (fetch_answer)
  );

  // INPUT AND DEPUNCTURING
  tdec_depuncturer u_depuncturer (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .cin_valid         (cin_valid),
    .cin_ready         (cin_ready),
    .cin_sop           (cin_sop),
    .cin_data          (cin_data),
    .hclk_reset_seen   (hclk_reset_seen),
    .fetch_request     (fetch_request),
    .fetch_number      (fetch_number),
    .fetch_acknowledge (fetch_acknowledge),
    .fetch_answer      (fetch_answer),
    .fill_free         (fill_free),
    .fill_write        (fill_write),
    .fill_address      (fill_address),
    .fill_high         (fill_high),
    .stage_word        (stage_word),
    .fill_close        (fill_close),
    .fill_error        (fill_error),
    .fill_tag          (fill_tag),
    .fill_n            (fill_n),
    .fill_step         (fill_step),
    .fill_offsets      (fill_offsets),
    .fill_crc          (fill_crc),
    .discard           (discard)
  );

  // STAGING BUFFERS
  tdec_staging u_staging (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .fill_free        (fill_free),
    .fill_write       (fill_write),
    .fill_address     (fill_address),
    .fill_high        (fill_high),
    .fill_close       (fill_close),
    .fill_error       (fill_error),
    .fill_tag         (fill_tag),
    .fill_n           (fill_n),
    .fill_step        (fill_step),
    .fill_offsets     (fill_offsets),
    .fill_crc         (fill_crc),
    .dispatch_full    (dispatch_full),
    .dispatch_error   (dispatch_error),
    .dispatch_tag     (dispatch_tag),
    .dispatch_n       (dispatch_n),
    .dispatch_step    (dispatch_step),
    .dispatch_offsets (dispatch_offsets),
    .dispatch_crc     (dispatch_crc),
    .dispatch_read    (dispatch_read),
    .dispatch_address (dispatch_address),
    .dispatch_data    (dispatch_data),
    .dispatch_release (dispatch_release),
    .ram_access       (ram_access),
    .ram_write        (ram_write),
    .ram_address      (ram_address),
    .ram_mask         (ram_mask),
    .ram_rdata        (ram_rdata)
  );

  tdec_sram_1p_1024x32 u_stage_ram0 (
    .clk   (clk),
    .access (ram_access[0]),
    .write (ram_write[0]),
    .addr  (ram_address[0]),
    .wdata ({2'b00, stage_word}),
    .wmask (ram_mask),
    .rdata (ram_rdata[0])
  );

  tdec_sram_1p_1024x32 u_stage_ram1 (
    .clk   (clk),
    .access (ram_access[1]),
    .write (ram_write[1]),
    .addr  (ram_address[1]),
    .wdata ({2'b00, stage_word}),
    .wmask (ram_mask),
    .rdata (ram_rdata[1])
  );

  // DISPATCH AND ORDER QUEUE
  tdec_dispatcher u_dispatcher (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .dispatch_full    (dispatch_full),
    .dispatch_error   (dispatch_error),
    .dispatch_tag     (dispatch_tag),
    .dispatch_n       (dispatch_n),
    .dispatch_step    (dispatch_step),
    .dispatch_offsets (dispatch_offsets),
    .dispatch_crc     (dispatch_crc),
    .dispatch_read    (dispatch_read),
    .dispatch_address (dispatch_address),
    .dispatch_data    (dispatch_data),
    .dispatch_release (dispatch_release),
    .queue_push       (queue_push),
    .queue_entry      (queue_entry),
    .queue_full       (queue_count == 4'd8),
    .burst_collected  (burst_collected),
    .engine_in_valid  (engine_in_valid),
    .engine_in_data   (engine_in_data),
    .engine_in_ready  (engine_in_ready)
  );

  tdec_fifo #(
    .WIDTH        (31),
    .DEPTH        (8),
    .POINTER_BITS (3),
    .COUNT_BITS   (4)
  ) u_order_queue (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .push      (queue_push),
    .push_data (queue_entry),
    .pop       (queue_pop),
    .head      (queue_head),
    .count     (queue_count)
  );

  // COLLECTOR AND COUNTERS
  tdec_collector u_collector (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .queue_empty      (queue_count == 4'd0),
    .queue_head       (queue_head),
    .queue_pop        (queue_pop),
    .engine_out_valid (engine_out_valid),
    .engine_out_data  (engine_out_data),
    .engine_out_ready (engine_out_ready),
    .burst_collected  (burst_collected),
    .dout_valid       (dout_valid),
    .dout_ready       (dout_ready),
    .dout_last        (dout_last),
    .dout_data        (dout_data),
    .count_done       (count_done),
    .count_dropped    (count_dropped)
  );

  tdec_counters u_counters (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .count_done           (count_done),
    .count_dropped        (count_dropped),
    .count_discarded      (discard),
    .snapshot_request     (snapshot_request),
    .snapshot_select      (snapshot_select),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_answer      (snapshot_answer)
  );

  // ENGINES
  // rst_n goes to each engine unsynchronized, because every engine has its own reset synchronizer.
  tdec_engine u_engine0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (engine_in_valid[0]),
    .in_ready  (engine_in_ready[0]),
    .in_data   (engine_in_data[0]),
    .out_valid (engine_out_valid[0]),
    .out_ready (engine_out_ready[0]),
    .out_data  (engine_out_data[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  tdec_engine u_engine1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (engine_in_valid[1]),
    .in_ready  (engine_in_ready[1]),
    .in_data   (engine_in_data[1]),
    .out_valid (engine_out_valid[1]),
    .out_ready (engine_out_ready[1]),
    .out_data  (engine_out_data[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  tdec_engine u_engine2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (engine_in_valid[2]),
    .in_ready  (engine_in_ready[2]),
    .in_data   (engine_in_data[2]),
    .out_valid (engine_out_valid[2]),
    .out_ready (engine_out_ready[2]),
    .out_data  (engine_out_data[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  tdec_engine u_engine3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (engine_in_valid[3]),
    .in_ready  (engine_in_ready[3]),
    .in_data   (engine_in_data[3]),
    .out_valid (engine_out_valid[3]),
    .out_ready (engine_out_ready[3]),
    .out_data  (engine_out_data[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  // The top's own chains are stitched by the flow after synthesis.
  assign scan_out[10:8] = 3'b000;

endmodule
