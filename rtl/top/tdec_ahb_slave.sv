// AHB-Lite slave with the holding registers, register reads and counter snapshots.
module tdec_ahb_slave #(
  parameter int WAVEFORM_ENTRIES = 16
) (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [29:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic [69:0] hold_entry,
  output logic        commit,
  output logic [4:0]  commit_number,
  output logic [4:0]  read_number,
  input  logic [69:0] read_entry,
  input  logic        clk_reset_seen,
  output logic        snapshot_request,
  output logic [1:0]  snapshot_select,
  input  logic        snapshot_acknowledge,  // toggle from the clk domain
  input  logic [15:0] snapshot_answer        // clk holding register
);

  localparam logic [9:0] INFO_WORD   = 10'h000;
  localparam logic [9:0] HOLD0_WORD  = 10'h004;
  localparam logic [9:0] HOLD1_WORD  = 10'h005;
  localparam logic [9:0] HOLD2_WORD  = 10'h006;
  localparam logic [9:0] COMMIT_WORD = 10'h007;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_REGISTER,
    READ_SETTLE,
    READ_WAIT,
    READ_CONFIRM
  } read_state_t;

  logic        transfer;
  logic        counter_address;
  logic        read_refused;
  logic        address_refused;
  logic        address_valid;
  logic        address_write;
  logic [9:0]  address_word;
  logic        write_valid;
  logic [9:0]  write_word;
  logic [29:0] write_data;
  logic        table_read;
  logic        low_read;
  logic        counter_read;
  logic [29:0] register_value;
  read_state_t read_state;
  logic        confirm_wait;
  logic        acknowledge_seen;
  logic        settled;
  logic        answer_taken;
  logic        read_abandoned;
  logic        read_snapshot;  // bit 31 of the read data
  logic [29:0] read_value;

  function automatic logic [29:0] layout(input logic [1:0] word, input logic [69:0] fields);
    case (word)
      2'd0: layout = {4'b0, fields[20:11], 5'b0, fields[10:0]};
      2'd1: layout = fields[50:21];
      2'd2: layout = {4'b0, fields[69:68], 1'b0, fields[67:61], 1'b0, fields[60:54], 5'b0, fields[53:51]};
      default: layout = '0;
    endcase
  endfunction

  // ADDRESS PHASE
  // A counter read while the clk domain is seen in reset ends in its address phase, with no wait state.
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign counter_address = (ahb_haddr[11:6] == 6'd0) && (ahb_haddr[5:4] == 2'b10) && (ahb_haddr[3:2] != 2'b11);
  assign read_refused = transfer && !ahb_hwrite && counter_address && clk_reset_seen;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      address_valid <= 1'b0;
      address_refused <= 1'b0;
    end else begin
      address_valid <= transfer;
      address_refused <= read_refused;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      address_write <= ahb_hwrite;
      address_word <= ahb_haddr[11:2];
    end
  end

  // WRITE DATA PHASE
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= address_valid && address_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_valid && address_write) begin
      write_word <= address_word;
      write_data <= ahb_hwdata;
    end
  end

  // HOLDING REGISTERS AND COMMIT
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      hold_entry <= '0;
    end else if (write_valid) begin
      if (write_word == HOLD0_WORD) begin
        hold_entry[10:0] <= write_data[10:0];
        hold_entry[20:11] <= write_data[25:16];
      end
      if (write_word == HOLD1_WORD) begin
        hold_entry[50:21] <= write_data[29:0];
      end
      if (write_word == HOLD2_WORD) begin
        hold_entry[53:51] <= write_data[2:0];
        hold_entry[60:54] <= write_data[14:8];
        hold_entry[67:61] <= write_data[22:16];
        hold_entry[69:68] <= write_data[25:24];
      end
    end
  end

  // A number not below WAVEFORM_ENTRIES matches no entry, so the commit is ignored.
  assign commit = write_valid && (write_word == COMMIT_WORD);
  assign commit_number = write_data[4:0];

  // REGISTER READS
  assign read_number = address_word[6:2];
  assign table_read = address_word[9:7] == 3'b010;
  assign low_read = address_word[9:4] == 6'd0;
  assign counter_read = low_read && (address_word[3:0] inside {4'd8, 4'd9, 4'd10});

  always_comb begin
    register_value = '0;
    if (table_read) begin
      register_value = layout(address_word[1:0], read_entry);
    end else if (address_word == INFO_WORD) begin
      register_value = 30'(WAVEFORM_ENTRIES);
    end else if (address_word inside {HOLD0_WORD, HOLD1_WORD, HOLD2_WORD}) begin
      register_value = layout(address_word[1:0], hold_entry);
    end
  end

  // SNAPSHOT REQUESTS
  tdec_sync2 u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hclk_rst_n),
    .async_in (snapshot_acknowledge),
    .sync_out (acknowledge_seen)
  );

  assign settled = acknowledge_seen == snapshot_request;
  assign answer_taken = (read_state == READ_CONFIRM) && !confirm_wait && settled && !clk_reset_seen;
  assign read_abandoned = (read_state inside {READ_SETTLE, READ_WAIT, READ_CONFIRM}) && (clk_reset_seen || ((read_state == READ_CONFIRM) && !settled));

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      read_state <= READ_IDLE;
      confirm_wait <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (address_valid && !address_write && !address_refused) begin
            read_state <= counter_read ? READ_SETTLE : READ_REGISTER;
          end
        end
        READ_REGISTER: begin
          read_state <= READ_IDLE;
        end
        READ_SETTLE: begin
          if (read_abandoned) begin
            read_state <= READ_IDLE;
          end else if (settled) begin
            snapshot_request <= !snapshot_request;
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (read_abandoned) begin
            read_state <= READ_IDLE;
          end else if (settled) begin
            confirm_wait <= 1'b1;
            read_state <= READ_CONFIRM;
          end
        end
        default: begin
          confirm_wait <= 1'b0;
          if (read_abandoned || !confirm_wait) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // The request register has no reset, so that a reset never changes it while the clk side reads it.
  always_ff @(posedge hclk) begin
    if ((read_state == READ_SETTLE) && !read_abandoned && settled) begin
      snapshot_select <= address_word[1:0];
    end
  end

  // READ DATA
  // No register has a bit 30, so that bit of the read data is tied rather than registered.
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      read_snapshot <= 1'b0;
      read_value <= '0;
      ahb_hreadyout <= 1'b1;
    end else begin
      if (transfer && !ahb_hwrite && !read_refused) begin
        ahb_hreadyout <= 1'b0;
      end else if ((read_state == READ_REGISTER) || read_abandoned || answer_taken) begin
        ahb_hreadyout <= 1'b1;
      end
      if (read_refused) begin
        read_snapshot <= 1'b0;
        read_value <= '0;
      end else if (read_state == READ_REGISTER) begin
        read_snapshot <= 1'b0;
        read_value <= register_value;
      end else if (read_abandoned) begin
        read_snapshot <= 1'b0;
        read_value <= '0;
      end else if (answer_taken) begin
        read_snapshot <= 1'b1;
        read_value <= {14'b0, snapshot_answer};
      end
    end
  end

  assign ahb_hrdata = {read_snapshot, 1'b0, read_value};

endmodule
