// Status counters in the clk domain, with the answer side of the snapshot crossing.
module tdec_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_done,
  input  logic        count_dropped,
  input  logic        count_discarded,
  input  logic        snapshot_request,   // toggle from the hclk domain
  input  logic [1:0]  snapshot_select,    // hclk holding register
  output logic        snapshot_acknowledge,
  output logic [15:0] snapshot_answer
);

  logic [15:0] done;
  logic [15:0] dropped;
  logic [15:0] discarded;
  logic [15:0] selected;
  logic        request_seen;
  logic        request_open;

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= '0;
      dropped <= '0;
      discarded <= '0;
    end else begin
      if (count_done) begin
        done <= done + 1'b1;
      end
      if (count_dropped) begin
        dropped <= dropped + 1'b1;
      end
      if (count_discarded) begin
        discarded <= discarded + 1'b1;
      end
    end
  end

  // SNAPSHOT ANSWER
  tdec_sync2 u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (snapshot_request),
    .sync_out (request_seen)
  );

  assign request_open = request_seen != snapshot_acknowledge;

  always_comb begin
    case (snapshot_select)
      2'd0: selected = done;
      2'd1: selected = dropped;
      default: selected = discarded;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (request_open) begin
      snapshot_acknowledge <= request_seen;
    end
  end

  // The answer register has no reset, so that a reset never changes it while the hclk side reads it.
  always_ff @(posedge clk) begin
    if (request_open) begin
      snapshot_answer <= selected;
    end
  end

endmodule
