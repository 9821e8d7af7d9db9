// Control of the two staging buffers, used in turn, with the record of each filled burst.
module tdec_staging (
  input  logic             clk,
  input  logic             rst_n,
  output logic             fill_free,
  input  logic             fill_write,
  input  logic [9:0]       fill_address,
  input  logic             fill_high,
  input  logic             fill_close,
  input  logic [1:0]       fill_error,
  input  logic [15:0]      fill_tag,
  input  logic [10:0]      fill_n,
  input  logic [9:0]       fill_step,
  input  logic [29:0]      fill_offsets,
  input  logic [1:0]       fill_crc,
  output logic             dispatch_full,
  output logic [1:0]       dispatch_error,
  output logic [15:0]      dispatch_tag,
  output logic [10:0]      dispatch_n,
  output logic [9:0]       dispatch_step,
  output logic [29:0]      dispatch_offsets,
  output logic [1:0]       dispatch_crc,
  input  logic             dispatch_read,
  input  logic [9:0]       dispatch_address,
  output logic [29:0]      dispatch_data,
  input  logic             dispatch_release,
  output logic [1:0]       ram_access,
  output logic [1:0]       ram_write,
  output logic [1:0][9:0]  ram_address,
  output logic [31:0]      ram_mask,
  input  logic [1:0][31:0] ram_rdata
);

  logic              fill_index;
  logic              dispatch_index;
  logic [1:0]        full;
  logic              fill_next;
  logic              dispatch_next;
  logic [1:0]        full_next;
  logic [68:0]       record [2];
  logic [1:0]        record_error [2];
  logic              stage_high;

  // TURNS
  // fill_free and dispatch_full are registered from the next state, so that the buffer select stays out of the
  // wide enables behind them.
  always_comb begin
    fill_next = fill_index;
    dispatch_next = dispatch_index;
    full_next = full;
    if (fill_close) begin
      fill_next = !fill_index;
      full_next[fill_index] = 1'b1;
    end
    if (dispatch_release) begin
      dispatch_next = !dispatch_index;
      full_next[dispatch_index] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_index <= 1'b0;
      dispatch_index <= 1'b0;
      full <= 2'b00;
      fill_free <= 1'b0;
      dispatch_full <= 1'b0;
    end else begin
      fill_index <= fill_next;
      dispatch_index <= dispatch_next;
      full <= full_next;
      fill_free <= !full_next[fill_next];
      dispatch_full <= full_next[dispatch_next];
    end
  end

  // BURST RECORDS
  // The fields are stable while a burst is open, so the record of the buffer being filled follows them in every
  // cycle and only the error code waits for the close.
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (!full[buffer] && (fill_index == 1'(buffer))) begin
        record[buffer] <= {fill_tag, fill_n, fill_step, fill_offsets, fill_crc};
      end
      if (fill_close && (fill_index == 1'(buffer))) begin
        record_error[buffer] <= fill_error;
      end
    end
  end

  assign {dispatch_tag, dispatch_n, dispatch_step, dispatch_offsets, dispatch_crc} = record[dispatch_index];
  assign dispatch_error = record_error[dispatch_index];

  // MEMORY PINS
  // A buffer is written only while it is not full and read only while it is, so the two sides never meet on one buffer.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic filling;
    logic dispatching;

    assign filling = fill_write && (fill_index == 1'(buffer));
    assign dispatching = dispatch_read && (dispatch_index == 1'(buffer));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_access[buffer] <= 1'b0;
        ram_write[buffer] <= 1'b0;
      end else begin
        ram_access[buffer] <= filling || dispatching;
        ram_write[buffer] <= filling;
      end
    end

    always_ff @(posedge clk) begin
      if (filling) begin
        ram_address[buffer] <= fill_address;
      end else if (dispatching) begin
        ram_address[buffer] <= dispatch_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write) begin
      stage_high <= fill_high;
    end
  end

  assign ram_mask = {2'b00, {10{stage_high}}, {20{!stage_high}}};
  assign dispatch_data = ram_rdata[dispatch_index][29:0];

endmodule
