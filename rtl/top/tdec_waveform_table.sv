// Waveform table in the hclk domain, with the answer side of the fetch crossing.
module tdec_waveform_table #(
  parameter int WAVEFORM_ENTRIES = 16
) (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        scan_en,
  input  logic [69:0] hold_entry,
  input  logic        commit,
  input  logic [4:0]  commit_number,
  input  logic [4:0]  read_number,
  output logic [69:0] read_entry,
  input  logic        fetch_request,      // toggle from the clk domain
  input  logic [4:0]  fetch_number,       // clk holding register
  output logic        fetch_acknowledge,
  output logic [69:0] fetch_answer
);

  logic [69:0] entry [WAVEFORM_ENTRIES];
  logic [69:0] fetch_entry;
  logic        request_seen;
  logic        request_open;

  // ENTRIES
  for (genvar index = 0; index < WAVEFORM_ENTRIES; index++) begin : g_entry
    logic        write_enable;
    logic        entry_clk;
    logic [69:0] fields;

    // The gate also opens during reset, so that each entry sees clock edges while hresetn is low. Without them a
    // simulation that starts with the reset already low, from a random state, never clears the entry.
    assign write_enable = (commit && (commit_number == 5'(index))) || !hclk_rst_n;

    tdec_clock_gate u_gate (
      .clk       (hclk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge hclk_rst_n) begin
      if (!hclk_rst_n) begin
        fields <= '0;
      end else begin
        fields <= hold_entry;
      end
    end

    assign entry[index] = fields;
  end

  // READ PORTS
  always_comb begin
    read_entry = '0;
    fetch_entry = '0;
    for (int index = 0; index < WAVEFORM_ENTRIES; index++) begin
      if (read_number == 5'(index)) begin
        read_entry = entry[index];
      end
      if (fetch_number == 5'(index)) begin
        fetch_entry = entry[index];
      end
    end
  end

  // FETCH ANSWER
  tdec_sync2 u_request_sync (
    .clk      (hclk),
    .rst_n    (hclk_rst_n),
    .async_in (fetch_request),
    .sync_out (request_seen)
  );

  assign request_open = request_seen != fetch_acknowledge;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      fetch_acknowledge <= 1'b0;
    end else if (request_open) begin
      fetch_acknowledge <= request_seen;
    end
  end

  // The answer register has no reset, so that a reset never changes it while the clk side reads it.
  always_ff @(posedge hclk) begin
    if (request_open) begin
      fetch_answer <= fetch_entry;
    end
  end

endmodule
