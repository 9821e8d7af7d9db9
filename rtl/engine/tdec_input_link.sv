// Input link of the engine, which takes the header beats and writes the couple words into the LLR memory.
module tdec_input_link
  import tdec_arithmetic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [29:0]               in_data,
  input  logic [10:0]               couples,          // N, after the first header beat
  input  logic                      decode_done,
  output logic [29:0]               word,             // last beat taken
  output logic                      header_first,
  output logic                      header_second,
  output logic                      couple_write,
  output logic [ADDRESS_BITS-1:0]   couple_address,
  output logic                      burst_loaded      // a whole burst waits for or is in decode
);

  typedef enum logic [1:0] {
    EXPECT_HEADER_FIRST,
    EXPECT_HEADER_SECOND,
    EXPECT_COUPLES
  } beat_t;

  beat_t expected;
  logic [ADDRESS_BITS-1:0] count;
  logic accept;
  logic last_couple;
  logic loaded_next;

  assign accept = in_valid && in_ready;
  assign last_couple = (11'(count) + 11'd1 == couples);
  assign loaded_next = (burst_loaded && !decode_done) || (accept && (expected == EXPECT_COUPLES) && last_couple);

  // BEAT REGISTER
  // The word is taken whenever the engine is ready, valid or not, which
  // keeps in_valid off the gate's enable. Only the strobes below say that it
  // is a beat.
  logic beat_load;
  logic beat_clk;

  assign beat_load = in_ready;

  tdec_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    word <= in_data;
    couple_address <= count;
  end

  // BEAT SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= EXPECT_HEADER_FIRST;
      count <= '0;
      header_first <= 1'b0;
      header_second <= 1'b0;
      couple_write <= 1'b0;
      burst_loaded <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      header_first <= accept && (expected == EXPECT_HEADER_FIRST);
      header_second <= accept && (expected == EXPECT_HEADER_SECOND);
      couple_write <= accept && (expected == EXPECT_COUPLES);
      burst_loaded <= loaded_next;
      in_ready <= !loaded_next;
      if (accept) begin
        case (expected)
          EXPECT_HEADER_FIRST: begin
            expected <= EXPECT_HEADER_SECOND;
          end
          EXPECT_HEADER_SECOND: begin
            expected <= EXPECT_COUPLES;
            count <= '0;
          end
          default: begin
            count <= count + 10'd1;
            if (last_couple) begin
              expected <= EXPECT_HEADER_FIRST;
            end
          end
        endcase
      end
    end
  end

  // CHECKS
  // A strobe that marks the word as a beat follows a cycle with the gate open.
  beat_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    (header_first || header_second || couple_write) |-> $past(beat_load))
    else $error("beat strobe without the beat register's gate open");

endmodule
