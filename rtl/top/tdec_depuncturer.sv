// Input register, waveform fetch and depuncturer that fills the staging buffers.
module tdec_depuncturer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cin_valid,
  output logic        cin_ready,
  input  logic        cin_sop,
  input  logic [29:0] cin_data,
  input  logic        hclk_reset_seen,
  output logic        fetch_request,
  output logic [4:0]  fetch_number,
  input  logic        fetch_acknowledge,  // toggle from the hclk domain
  input  logic [69:0] fetch_answer,       // hclk holding register
  input  logic        fill_free,
  output logic        fill_write,
  output logic [9:0]  fill_address,
  output logic        fill_high,
  output logic [29:0] stage_word,
  output logic        fill_close,
  output logic [1:0]  fill_error,
  output logic [15:0] fill_tag,
  output logic [10:0] fill_n,
  output logic [9:0]  fill_step,
  output logic [29:0] fill_offsets,
  output logic [1:0]  fill_crc,
  output logic        discard
);

  localparam logic [1:0] ERROR_UNKNOWN     = 2'd1;
  localparam logic [1:0] ERROR_SHORT       = 2'd2;
  localparam logic [1:0] ERROR_UNAVAILABLE = 2'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_FETCH,
    STATE_CONFIRM,
    STATE_CHECK,
    STATE_DATA,
    STATE_DROP
  } state_t;

  logic        beat_valid;
  logic        beat_sop;
  logic [29:0] beat_data;
  logic        beat_take;
  logic        beat_held;
  logic        beat_consume;
  logic        descriptor;

  state_t      state;
  logic        confirm_wait;
  logic [1:0]  drop_error;
  logic        acknowledge_seen;
  logic        settled;
  logic        answer_taken;
  logic        fetch_abandoned;
  logic [69:0] entry;
  logic [2:0]  period;
  logic [7:0]  y_mask;   // bit 7 pads the phase range
  logic [7:0]  w_mask;
  logic        entry_valid;

  logic        data_enable;
  logic [10:0] assemble_count;
  logic [2:0]  assemble_phase;
  logic [2:0]  phase_next;
  logic [1:0]  left_count;
  logic [19:0] left_pairs;
  logic        y_kept;
  logic        w_kept;
  logic [1:0]  need;
  logic [1:0]  need_next;
  logic        from_left;
  logic [29:0] window;
  logic [9:0]  ab_pair;
  logic [9:0]  y_pair;
  logic [9:0]  w_pair;
  logic [2:0]  remaining;
  logic        assemble_more;
  logic        assemble_open;
  logic        assemble_step;
  logic        short_burst;
  logic        couple_valid;
  logic [29:0] couple;

  logic        write_phase;
  logic [9:0]  write_index;
  logic [9:0]  base;
  logic [9:0]  permuted;
  logic [9:0]  offset;
  logic        write_low;
  logic        write_final;
  logic        last_write;

  function automatic logic [9:0] wrap(input logic [10:0] sum, input logic [10:0] limit);
    wrap = (sum >= limit) ? 10'(sum - limit) : sum[9:0];
  endfunction

  // INPUT REGISTER
  assign beat_take = cin_valid && cin_ready;
  assign beat_held = beat_take || (beat_valid && !beat_consume);
  assign descriptor = beat_valid && beat_sop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      cin_ready <= 1'b0;
    end else begin
      beat_valid <= beat_held;
      cin_ready <= !beat_held;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      beat_sop <= cin_sop;
      beat_data <= cin_data;
    end
  end

  // WAVEFORM FETCH
  tdec_sync2 u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (fetch_acknowledge),
    .sync_out (acknowledge_seen)
  );

  assign settled = acknowledge_seen == fetch_request;
  assign answer_taken = (state == STATE_CONFIRM) && !confirm_wait && settled && !hclk_reset_seen;
  assign fetch_abandoned = ((state == STATE_FETCH) && hclk_reset_seen) || ((state == STATE_CONFIRM) && (hclk_reset_seen || !settled));

  // The request register has no reset, so that a reset never changes it while the hclk side reads it.
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && descriptor && !hclk_reset_seen && settled) begin
      fetch_number <= beat_data[20:16];
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && descriptor && (hclk_reset_seen || settled)) begin
      fill_tag <= beat_data[15:0];
    end
    if (answer_taken) begin
      entry <= fetch_answer;
    end
  end

  assign fill_n = entry[10:0];
  assign fill_step = entry[20:11];
  assign fill_offsets = entry[50:21];
  assign period = entry[53:51];
  assign y_mask = {1'b0, entry[60:54]};
  assign w_mask = {1'b0, entry[67:61]};
  assign fill_crc = entry[69:68];
  // Specification, Waveform table: N a multiple of 4 from 56 to 1,024 and not of 15, p 1 to 7, CRC mode not 3.
  assign entry_valid = (fill_n[1:0] == 2'd0) && (fill_n >= 11'd56) && (fill_n <= 11'd1024)
                       && (fill_n % 11'd15 != 11'd0) && (period != 3'd0) && (fill_crc != 2'd3);

  // BURST CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      confirm_wait <= 1'b0;
      drop_error <= 2'd0;
      fetch_request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (descriptor && hclk_reset_seen) begin
            drop_error <= ERROR_UNAVAILABLE;
            state <= STATE_DROP;
          end else if (descriptor && settled) begin
            fetch_request <= !fetch_request;
            state <= STATE_FETCH;
          end
        end
        STATE_FETCH: begin
          if (fetch_abandoned) begin
            drop_error <= ERROR_UNAVAILABLE;
            state <= STATE_DROP;
          end else if (settled) begin
            confirm_wait <= 1'b1;
            state <= STATE_CONFIRM;
          end
        end
        STATE_CONFIRM: begin
          confirm_wait <= 1'b0;
          if (fetch_abandoned) begin
            drop_error <= ERROR_UNAVAILABLE;
            state <= STATE_DROP;
          end else if (!confirm_wait) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          if (entry_valid) begin
            state <= STATE_DATA;
          end else begin
            drop_error <= ERROR_UNKNOWN;
            state <= STATE_DROP;
          end
        end
        STATE_DATA: begin
          if (short_burst || last_write) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (fill_free) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign discard = (state == STATE_IDLE) && beat_valid && !beat_sop;
  assign beat_consume = discard || ((state == STATE_IDLE) && descriptor && (hclk_reset_seen || settled)) || (assemble_step && !from_left);

  // COUPLE ASSEMBLY
  // Values travel in pairs (A and B, Y1 and Y2, W1 and W2), so a beat holds three pairs and at most two are left over.
  assign data_enable = (state == STATE_DATA) && fill_free;
  assign phase_next = (assemble_phase == period - 1'b1) ? 3'd0 : assemble_phase + 1'b1;
  assign need = 2'd1 + 2'(y_kept) + 2'(w_kept);
  assign need_next = 2'd1 + 2'(y_mask[phase_next]) + 2'(w_mask[phase_next]);

  always_comb begin
    case (left_count)
      2'd0: window = beat_data;
      2'd1: window = {beat_data[19:0], left_pairs[9:0]};
      default: window = {beat_data[9:0], left_pairs};
    endcase
  end

  assign ab_pair = window[9:0];
  assign y_pair = y_kept ? window[19:10] : 10'd0;
  assign w_pair = !w_kept ? 10'd0 : (y_kept ? window[29:20] : window[19:10]);
  assign remaining = from_left ? 3'(left_count) - 3'(need) : 3'(left_count) + 3'd3 - 3'(need);

  assign assemble_open = data_enable && assemble_more;
  assign assemble_step = assemble_open && (!couple_valid || write_low) && (from_left || (beat_valid && !beat_sop));
  assign short_burst = assemble_open && !from_left && descriptor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assemble_count <= '0;
      assemble_more <= 1'b0;
      assemble_phase <= '0;
      left_count <= '0;
      couple_valid <= 1'b0;
    end else if (state == STATE_CHECK) begin
      assemble_count <= '0;
      assemble_more <= 1'b1;
      assemble_phase <= '0;
      left_count <= '0;
      couple_valid <= 1'b0;
    end else if (data_enable) begin
      if (assemble_step) begin
        assemble_count <= assemble_count + 1'b1;
        assemble_more <= assemble_count != 11'(fill_n - 1'b1);
        assemble_phase <= phase_next;
        left_count <= remaining[1:0];
      end
      couple_valid <= assemble_step || (couple_valid && !write_low);
    end
  end

  // The puncturing flags of the next couple, and whether the leftover pairs cover it, are found a couple ahead,
  // to keep the mask mux out of the pair select and the buffer record.
  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      y_kept <= y_mask[0];
      w_kept <= w_mask[0];
      from_left <= 1'b0;
    end else if (data_enable && assemble_step) begin
      y_kept <= y_mask[phase_next];
      w_kept <= w_mask[phase_next];
      from_left <= remaining >= 3'(need_next);
    end
  end

  always_ff @(posedge clk) begin
    if (data_enable && assemble_step) begin
      couple <= {w_pair[9:5], y_pair[9:5], w_pair[4:0], y_pair[4:0], ab_pair};
      left_pairs[19:10] <= from_left ? left_pairs[19:10] : beat_data[29:20];
      left_pairs[9:0] <= from_left ? left_pairs[19:10] : ((remaining == 3'd2) ? beat_data[19:10] : beat_data[29:20]);
    end
  end

  // STAGING WRITES
  // Couple j goes to address j (A, B, Y1, W1) and its Y2 and W2 to address pi(j), with pi(j) stepped by additions.
  assign write_low = data_enable && couple_valid && !write_phase;
  assign last_write = data_enable && write_phase && write_final;

  // The offset of the next couple is chosen a couple ahead, to keep its mux out of the pi(j) adder.
  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      offset <= 10'd0;
    end else if (data_enable && write_phase) begin
      case (write_index[1:0])
        2'd0: offset <= entry[30:21];
        2'd1: offset <= entry[40:31];
        2'd2: offset <= entry[50:41];
        default: offset <= 10'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
      write_index <= '0;
    end else if (state == STATE_CHECK) begin
      write_phase <= 1'b0;
      write_index <= '0;
    end else if (write_low) begin
      write_phase <= 1'b1;
    end else if (data_enable && write_phase) begin
      write_phase <= 1'b0;
      write_index <= write_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      base <= 10'd3;
    end else if (data_enable && write_phase) begin
      base <= wrap(11'(base) + 11'(fill_step), fill_n);
    end
    if (write_low) begin
      write_final <= write_index == 10'(fill_n - 1'b1);
      stage_word <= couple;
      permuted <= wrap(11'(base) + 11'(offset), fill_n);
    end
  end

  assign fill_write = write_low || (data_enable && write_phase);
  assign fill_address = write_phase ? permuted : write_index;
  assign fill_high = write_phase;

  // BUFFER RECORD
  assign fill_close = ((state == STATE_DROP) && fill_free) || short_burst || last_write;
  assign fill_error = (state == STATE_DROP) ? drop_error : (short_burst ? ERROR_SHORT : 2'd0);

endmodule
