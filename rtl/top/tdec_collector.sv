// Collector that sends the decoded bursts in arrival order, each with its status word.
module tdec_collector (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            queue_empty,
  input  logic [30:0]     queue_head,
  output logic            queue_pop,
  input  logic [3:0]      engine_out_valid,
  input  logic [3:0][7:0] engine_out_data,
  output logic [3:0]      engine_out_ready,
  output logic [3:0]      burst_collected,
  output logic            dout_valid,
  input  logic            dout_ready,
  output logic            dout_last,
  output logic [31:0]     dout_data,
  output logic            count_done,
  output logic            count_dropped
);

  typedef enum logic [1:0] {
    COLLECT_IDLE,
    COLLECT_PAYLOAD,
    COLLECT_STATUS
  } collect_state_t;

  collect_state_t  state;
  logic [1:0]      head_error;
  logic [1:0]      burst_error;
  logic [1:0]      burst_crc;
  logic [15:0]     burst_tag;
  logic [8:0]      burst_bytes;
  logic [1:0]      burst_engine;
  logic            burst_start;
  logic            collecting;

  logic [3:0]      take;
  logic [3:0]      byte_pop;
  logic [3:0][7:0] byte_head;
  logic [3:0][1:0] byte_count;
  logic [8:0]      accepted;
  logic            last_take;

  logic [7:0]      next_byte;
  logic            byte_ready;
  logic [8:0]      remaining;
  logic            last_byte;
  logic            word_done;
  logic            pop_byte;
  logic [1:0]      word_fill;
  logic [23:0]     pack;
  logic [31:0]     payload_word;
  logic [31:0]     crc;
  logic [1:0]      crc_result;
  logic [31:0]     status_word;

  logic            word_push;
  logic            status_push;
  logic            push;
  logic [31:0]     push_word;
  logic            skid_valid;
  logic            skid_last;
  logic [31:0]     skid_data;

  // CRC-16 (0x1021) and CRC-32 (0x04C11DB7), most significant bit first, no reflection and no final XOR.
  function automatic logic [31:0] crc_byte(input logic [31:0] state_in, input logic [7:0] data, input logic [1:0] mode);
    logic [31:0] wide;
    logic [15:0] narrow;
    wide = state_in;
    narrow = state_in[15:0];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      wide = {wide[30:0], 1'b0} ^ ((wide[31] ^ data[bit_index]) ? 32'h04C11DB7 : 32'h0);
      narrow = {narrow[14:0], 1'b0} ^ ((narrow[15] ^ data[bit_index]) ? 16'h1021 : 16'h0);
    end
    crc_byte = (mode == 2'd2) ? wide : {state_in[31:16], narrow};
  endfunction

  // QUEUE HEAD
  // The head entry is copied when its burst starts, so the queue's read mux stays out of the byte and CRC paths.
  assign head_error = queue_head[1:0];
  assign burst_start = (state == COLLECT_IDLE) && !queue_empty;
  assign collecting = state == COLLECT_PAYLOAD;

  always_ff @(posedge clk) begin
    if (burst_start) begin
      burst_error <= head_error;
      burst_crc <= queue_head[3:2];
      burst_tag <= queue_head[19:4];
      burst_bytes <= queue_head[28:20];
      burst_engine <= queue_head[30:29];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= COLLECT_IDLE;
    end else begin
      case (state)
        COLLECT_IDLE: begin
          if (burst_start) begin
            state <= (head_error == 2'd0) ? COLLECT_PAYLOAD : COLLECT_STATUS;
          end
        end
        COLLECT_PAYLOAD: begin
          if (pop_byte && last_byte) begin
            state <= COLLECT_STATUS;
          end
        end
        default: begin
          if (status_push) begin
            state <= COLLECT_IDLE;
          end
        end
      endcase
    end
  end

  assign queue_pop = status_push;

  // ENGINE LINKS
  // Each engine has a two-byte queue at its boundary. The late out_valid only writes that queue, so out_ready is
  // set from registered counts, assuming that a byte arrives in every cycle in which out_ready is high.
  assign take = engine_out_valid & engine_out_ready;

  for (genvar engine = 0; engine < 4; engine++) begin : g_link
    logic [2:0] count_bound;

    tdec_fifo #(
      .WIDTH        (8),
      .DEPTH        (2),
      .POINTER_BITS (1),
      .COUNT_BITS   (2)
    ) u_byte_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (take[engine]),
      .push_data (engine_out_data[engine]),
      .pop       (byte_pop[engine]),
      .head      (byte_head[engine]),
      .count     (byte_count[engine])
    );

    assign byte_pop[engine] = pop_byte && (burst_engine == 2'(engine));
    assign count_bound = 3'(byte_count[engine]) + 3'(engine_out_ready[engine]) - 3'(byte_pop[engine]);
    assign burst_collected[engine] = last_take && (burst_engine == 2'(engine));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_out_ready[engine] <= 1'b0;
      end else begin
        engine_out_ready[engine] <= collecting && (burst_engine == 2'(engine)) && ((accepted + 9'(engine_out_ready[engine])) < burst_bytes) && (count_bound <= 3'd1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= '0;
      last_take <= 1'b0;
    end else begin
      last_take <= collecting && (|take) && (accepted + 1'b1 == burst_bytes);
      if (!collecting) begin
        accepted <= '0;
      end else begin
        accepted <= accepted + 9'(|take);
      end
    end
  end

  // WORD PACKING
  assign next_byte = byte_head[burst_engine];
  assign byte_ready = byte_count[burst_engine] != 2'd0;
  assign last_byte = remaining == 9'd1;
  assign word_done = (word_fill == 2'd3) || last_byte;
  assign pop_byte = collecting && byte_ready && (!word_done || !skid_valid);
  assign word_push = pop_byte && word_done;

  always_comb begin
    payload_word = '0;
    for (int slot = 0; slot < 3; slot++) begin
      if (2'(slot) < word_fill) begin
        payload_word[8*slot +: 8] = pack[8*slot +: 8];
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (2'(slot) == word_fill) begin
        payload_word[8*slot +: 8] = next_byte;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      word_fill <= '0;
    end else if (burst_start) begin
      remaining <= queue_head[28:20];
      word_fill <= '0;
    end else if (pop_byte) begin
      remaining <= remaining - 1'b1;
      word_fill <= word_done ? 2'd0 : word_fill + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (pop_byte && !word_done && (word_fill == 2'(slot))) begin
        pack[8*slot +: 8] <= next_byte;
      end
    end
  end

  // CRC CHECK
  always_ff @(posedge clk) begin
    if (burst_start) begin
      crc <= 32'hFFFFFFFF;
    end else if (pop_byte) begin
      crc <= crc_byte(crc, next_byte, burst_crc);
    end
  end

  // STATUS WORD
  always_comb begin
    if (burst_crc == 2'd0) begin
      crc_result = 2'd0;
    end else if ((burst_crc == 2'd2) ? (crc == 32'd0) : (crc[15:0] == 16'd0)) begin
      crc_result = 2'd1;
    end else begin
      crc_result = 2'd2;
    end
  end

  assign status_word = {burst_engine, 1'b0, burst_error, crc_result, burst_bytes, burst_tag};

  // OUTPUT REGISTER
  // A skid register keeps dout_ready out of the collector, which sees only whether the skid is free.
  assign status_push = (state == COLLECT_STATUS) && !skid_valid;
  assign push = word_push || status_push;
  assign push_word = status_push ? status_word : payload_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!dout_valid || dout_ready) begin
      dout_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_data <= '0;
      dout_last <= 1'b0;
    end else if (!dout_valid || dout_ready) begin
      if (skid_valid) begin
        dout_data <= skid_data;
        dout_last <= skid_last;
      end else if (push) begin
        dout_data <= push_word;
        dout_last <= status_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dout_valid && !dout_ready && push) begin
      skid_data <= push_word;
      skid_last <= status_push;
    end
  end

  // COUNTS
  // The pulses are registered to keep the late dout_ready away from the counters' adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_done <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      count_done <= dout_valid && dout_ready && dout_last;
      count_dropped <= dout_valid && dout_ready && dout_last && (dout_data[29:27] != 3'd0);
    end
  end

endmodule
