// Counts at every clock edge how often a register group's enable is true and how often its bits change.
module enable_count #(
  parameter string NAME      = "",
  parameter string CLOCK     = "clk",
  parameter int    WIDTH     = 1,
  parameter int    LAG       = 0,   // cycles by which the enable trails its source
  parameter string CONDITION = "always"
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  longint cycles = 0;
  longint enabled = 0;
  longint changed = 0;
  longint flips = 0;
  longint idle_flips = 0;
  logic [WIDTH-1:0] last;
  logic [LAG:0] history = '0;
  logic last_enable = 1'b0;
  bit started = 1'b0;

  // The sign-off counts clock periods, so the first edge only samples. A change seen at an edge was
  // loaded at the edge before, under the enable of that edge.
  always @(posedge clk) begin
    history = (LAG + 1)'({history, enable});
    if (started) begin
      cycles++;
      if (history[LAG]) enabled++;
      if (value !== last) changed++;
      flips += $countones(value ^ last);
      if (!last_enable) idle_flips += $countones(value ^ last);
    end
    started = 1'b1;
    last = value;
    last_enable = history[LAG];
  end

  final $display("ENABLE %m %s %s %0d %0d %0d %0d %0d %0d %s", NAME, CLOCK, WIDTH, cycles, enabled, changed, flips,
                 idle_flips, CONDITION);

endmodule
