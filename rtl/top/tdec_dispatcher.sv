// Dispatcher that sends each staged burst to an engine and records every burst in the order queue.
module tdec_dispatcher (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             dispatch_full,
  input  logic [1:0]       dispatch_error,
  input  logic [15:0]      dispatch_tag,
  input  logic [10:0]      dispatch_n,
  input  logic [9:0]       dispatch_step,
  input  logic [29:0]      dispatch_offsets,
  input  logic [1:0]       dispatch_crc,
  output logic             dispatch_read,
  output logic [9:0]       dispatch_address,
  input  logic [29:0]      dispatch_data,
  output logic             dispatch_release,
  output logic             queue_push,
  output logic [30:0]      queue_entry,
  input  logic             queue_full,
  input  logic [3:0]       burst_collected,
  output logic [3:0]       engine_in_valid,
  output logic [3:0][29:0] engine_in_data,
  input  logic [3:0]       engine_in_ready
);

  // Room for the beats in the queue and the three stages of a memory read, so reads run one a cycle.
  localparam int BEAT_DEPTH = 5;

  typedef enum logic [2:0] {
    DISPATCH_IDLE,
    DISPATCH_DECIDE,
    DISPATCH_HEADER0,
    DISPATCH_HEADER1,
    DISPATCH_READ,
    DISPATCH_DRAIN,
    DISPATCH_FLUSH,
    DISPATCH_SETTLE
  } dispatch_state_t;

  dispatch_state_t state;
  logic [1:0]      burst_error;
  logic [15:0]     burst_tag;
  logic [10:0]     burst_n;
  logic [1:0]      burst_crc;
  logic [1:0]      target;
  logic [3:0][1:0] outstanding;
  logic [3:0]      ready_seen;
  logic            choice_found;
  logic [1:0]      choice;
  logic            start;
  logic            start_decode;
  logic [2:0]      read_stage;
  logic [2:0]      reads_in_flight;
  logic [2:0]      beat_count;
  logic            beat_room;
  logic            beat_push;
  logic [29:0]     beat_value;
  logic            beat_pop;
  logic [29:0]     beat_head;
  logic [3:0]      lane_advance;
  logic            skid_valid;
  logic [29:0]     skid_data;
  logic            settle_wait;

  // ENGINE CHOICE
  // An idle engine comes first, then one whose only work left is its output pass, lowest number first in each class.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 4'b0000;
    end else begin
      ready_seen <= engine_in_ready;
    end
  end

  always_comb begin
    choice_found = 1'b0;
    choice = 2'd0;
    for (int engine = 3; engine >= 0; engine--) begin
      if ((outstanding[engine] == 2'd1) && ready_seen[engine]) begin
        choice_found = 1'b1;
        choice = 2'(engine);
      end
    end
    for (int engine = 3; engine >= 0; engine--) begin
      if (outstanding[engine] == 2'd0) begin
        choice_found = 1'b1;
        choice = 2'(engine);
      end
    end
  end

  // ORDER QUEUE ENTRY
  // The record of the buffer is copied first, so that the buffer select stays out of the choice and the push.
  always_ff @(posedge clk) begin
    if ((state == DISPATCH_IDLE) && dispatch_full) begin
      burst_error <= dispatch_error;
      burst_tag <= dispatch_tag;
      burst_n <= dispatch_n;
      burst_crc <= dispatch_crc;
    end
  end

  assign start = (state == DISPATCH_DECIDE) && !queue_full && ((burst_error != 2'd0) || choice_found);
  assign start_decode = start && (burst_error == 2'd0);
  assign queue_push = start;
  assign queue_entry = start_decode ? {choice, burst_n[10:2], burst_tag, burst_crc, 2'd0} : {11'd0, burst_tag, 2'd0, burst_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        outstanding[engine] <= outstanding[engine] + 2'(start_decode && (choice == 2'(engine))) - 2'(burst_collected[engine]);
      end
    end
  end

  // SEQUENCE
  assign reads_in_flight = 3'(read_stage[0]) + 3'(read_stage[1]) + 3'(read_stage[2]);
  assign beat_room = (4'(beat_count) + 4'(reads_in_flight)) < 4'(BEAT_DEPTH);
  assign dispatch_read = (state == DISPATCH_READ) && beat_room;
  assign dispatch_release = (start && !start_decode) || ((state == DISPATCH_DRAIN) && (read_stage == 3'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISPATCH_IDLE;
      target <= 2'd0;
      read_stage <= 3'd0;
      dispatch_address <= '0;
      settle_wait <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], dispatch_read};
      case (state)
        DISPATCH_IDLE: begin
          if (dispatch_full) begin
            state <= DISPATCH_DECIDE;
          end
        end
        DISPATCH_DECIDE: begin
          if (start_decode) begin
            target <= choice;
            state <= DISPATCH_HEADER0;
          end else if (start) begin
            state <= DISPATCH_IDLE;
          end
        end
        DISPATCH_HEADER0: begin
          if (beat_room) begin
            state <= DISPATCH_HEADER1;
          end
        end
        DISPATCH_HEADER1: begin
          if (beat_room) begin
            dispatch_address <= '0;
            state <= DISPATCH_READ;
          end
        end
        DISPATCH_READ: begin
          if (dispatch_read) begin
            dispatch_address <= dispatch_address + 1'b1;
            if (dispatch_address == 10'(burst_n - 1'b1)) begin
              state <= DISPATCH_DRAIN;
            end
          end
        end
        DISPATCH_DRAIN: begin
          if (read_stage == 3'd0) begin
            state <= DISPATCH_FLUSH;
          end
        end
        // The engine's in_ready reaches ready_seen two cycles after the last beat, so the next choice waits for it.
        DISPATCH_FLUSH: begin
          if ((beat_count == 3'd0) && !skid_valid && !engine_in_valid[target]) begin
            settle_wait <= 1'b1;
            state <= DISPATCH_SETTLE;
          end
        end
        default: begin
          settle_wait <= 1'b0;
          if (!settle_wait) begin
            state <= DISPATCH_IDLE;
          end
        end
      endcase
    end
  end

  // BEAT QUEUE
  always_comb begin
    beat_push = read_stage[2];
    beat_value = dispatch_data;
    if (state == DISPATCH_HEADER0) begin
      beat_push = beat_room;
      beat_value = {9'd0, dispatch_step, burst_n};
    end else if (state == DISPATCH_HEADER1) begin
      beat_push = beat_room;
      beat_value = dispatch_offsets;
    end
  end

  tdec_fifo #(
    .WIDTH        (30),
    .DEPTH        (BEAT_DEPTH),
    .POINTER_BITS (3),
    .COUNT_BITS   (3)
  ) u_beat_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_push),
    .push_data (beat_value),
    .pop       (beat_pop),
    .head      (beat_head),
    .count     (beat_count)
  );

  // ENGINE LINKS
  // A skid register sits between the beat queue and the link registers. The queue is popped only while the link
  // register of the target and the skid hold one beat at most, so each engine's unregistered in_ready moves only
  // the link register and the skid flag, and never reaches the queue. The skid copies every popped beat, which
  // is harmless when the link register takes it directly.
  assign beat_pop = (beat_count != 3'd0) && !(engine_in_valid[target] && skid_valid);

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      lane_advance[engine] = (target == 2'(engine)) && (!engine_in_valid[engine] || engine_in_ready[engine]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_in_valid <= 4'b0000;
      skid_valid <= 1'b0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        if (lane_advance[engine]) begin
          engine_in_valid[engine] <= skid_valid || beat_pop;
        end else if (engine_in_ready[engine]) begin
          engine_in_valid[engine] <= 1'b0;
        end
      end
      if (lane_advance[target]) begin
        skid_valid <= skid_valid && beat_pop;
      end else if (beat_pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (lane_advance[engine]) begin
        engine_in_data[engine] <= skid_valid ? skid_data : beat_head;
      end
    end
    if (beat_pop) begin
      skid_data <= beat_head;
    end
  end

  // CHECKS
  no_third_burst: assert property (@(posedge clk) disable iff (!rst_n) !(start_decode && (outstanding[choice] == 2'd2)));

endmodule
