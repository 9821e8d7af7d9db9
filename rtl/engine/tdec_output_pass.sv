// Output pass, which reads the decisions in natural order and sends four couples to a byte.
module tdec_output_pass
  import tdec_arithmetic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic [10:0]               couples,          // N, taken at the start
  output logic                      busy,
  // extrinsic memory port B
  output logic                      read,
  output logic [ADDRESS_BITS-1:0]   read_address,
  input  logic [25:24]              read_decision,    // {A, B} of the word read
  // output link
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [7:0]                out_data
);

  // READS
  // Four reads make a byte. A byte is started only while fewer than two
  // bytes are started and not yet taken, so that the byte being packed has a
  // place when the collector holds off. The count is the registered one, so
  // that out_ready reaches no read control.
  logic [10:0] reads_left;
  logic [ADDRESS_BITS-1:0] next_address;
  logic [1:0] word_index;
  logic [1:0] outstanding;
  logic [1:0] outstanding_after;
  logic taken;
  logic issue;
  logic byte_start;

  assign taken = out_valid && out_ready;
  assign outstanding_after = outstanding - 2'(taken);
  assign issue = busy && (reads_left != '0) && ((word_index != 2'd0) || (outstanding != 2'd2));
  assign byte_start = issue && (word_index == 2'd0);

  // CLOCK GATE
  // The counts, the read address and the packing move only from the start
  // to the end of a pass. The handshake state stays on the free clock. The
  // gate is open in reset as well, so that a reset held from power-up still
  // clocks its registers into their reset state in a two-state simulation,
  // where the reset gives no edge of its own.
  logic pass_load;
  logic pass_clk;

  assign pass_load = busy || start || !rst_n;

  tdec_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_load),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      outstanding <= '0;
      read <= 1'b0;
    end else begin
      read <= issue;
      outstanding <= outstanding_after + 2'(byte_start);
      if (start) begin
        busy <= 1'b1;
      end else if ((reads_left == '0) && (outstanding == 2'd0)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left <= '0;
      next_address <= '0;
      word_index <= '0;
    end else if (start) begin
      reads_left <= couples;
      next_address <= '0;
      word_index <= '0;
    end else if (issue) begin
      reads_left <= reads_left - 11'd1;
      next_address <= next_address + 10'd1;
      word_index <= word_index + 2'd1;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (issue) begin
      read_address <= next_address;
    end
  end

  // PACKING
  // The capture register holds a word two cycles after its read.
  logic [1:0] arriving;
  logic [1:0] received;
  logic [7:0] pack;
  logic [7:0] pack_next;
  logic held;
  logic out_free;
  logic byte_complete;

  assign pack_next = {pack[5:0], read_decision[25], read_decision[24]};
  assign out_free = !out_valid || out_ready;
  assign byte_complete = arriving[1] && (received == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (byte_complete && out_free) begin
        out_valid <= 1'b1;
      end else if (held && out_free) begin
        out_valid <= 1'b1;
        held <= 1'b0;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (byte_complete && !out_free) begin
        held <= 1'b1;
      end
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= '0;
      received <= '0;
      out_data <= '0;
    end else begin
      arriving <= {arriving[0], read};
      if (arriving[1]) begin
        received <= received + 2'd1;
      end
      if (byte_complete && out_free) begin
        out_data <= pack_next;
      end else if (held && out_free) begin
        out_data <= pack;
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    if (arriving[1]) begin
      pack <= pack_next;
    end
  end

  // CHECKS
  // Every load of a gated register falls in a cycle with the gate open. A
  // read strobe follows the cycle in which the counts and the address moved.
  output_pass_gate : assert property (@(posedge clk) disable iff (!rst_n)
    (!(start || read || (arriving != 2'd0) || held) || pass_load) && (!read || $past(pass_load)))
    else $error("output pass register loaded while its gate is shut");

endmodule
