// Register queue that can be written and read in the same cycle.
module tdec_fifo #(
  parameter int WIDTH        = 8,
  parameter int DEPTH        = 2,
  parameter int POINTER_BITS = 1,
  parameter int COUNT_BITS   = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_comb begin
    head = storage[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        head = storage[index];
      end
    end
  end

  // CHECKS
  never_pushed_full: assert property (@(posedge clk) disable iff (!rst_n) !(push && count == COUNT_BITS'(DEPTH)));
  never_popped_empty: assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0));

endmodule
