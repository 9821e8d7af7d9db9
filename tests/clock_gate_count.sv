// Counter of the engine's clock gates, bound into the engine beside the engine testbench.
module clock_gate_count #(
  parameter int GATES = 12,
  parameter int HISTORY = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [GATES-1:0] gated_clk,
  input  logic             write,           // extrinsic memory write
  input  logic             decode_read,     // LLR and extrinsic memory read of a step
  input  logic             in_ready,
  input  logic             output_busy,
  input  logic             decode_done,
  input  logic             header_first,
  input  logic             header_second,
  input  logic             beta_used,       // some bit of the extrinsic unit's beta is set
  input  logic [10:0]      couples
);

  localparam int HALF_ITERATIONS = 16;
  localparam int TRAINING = 32;
  localparam int EXTRINSIC_GATES = 6;
  localparam int FIRST_RESET_GATE = 8;     // the gates from here on are open in reset too

  // GATES
  // Index, name, and the cycle offset of the strobe that tells when its registers load.
  localparam string NAME [GATES] = '{"u_extrinsic.g_gate[0]", "u_extrinsic.g_gate[1]", "u_extrinsic.g_gate[2]",
                                      "u_extrinsic.g_gate[3]", "u_extrinsic.g_gate[4]", "u_extrinsic.g_gate[5]",
                                      "u_branch_metric.u_gamma_gate", "u_input_link.u_beat_gate",
                                      "u_output_pass.u_pass_gate", "u_step_address.u_size_gate",
                                      "u_step_address.u_offset_gate", "u_step_address.u_training_gate"};

  // PULSES
  // A pulse at the edge that starts cycle k is a load at that edge. It is read in the low half of
  // cycle k, where every strobe holds its value of cycle k.
  logic [GATES-1:0] pulsed = '0;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_pulse
    always @(posedge gated_clk[gate]) begin
      pulsed[gate] = 1'b1;
    end
  end

  // HISTORY
  // Entry 0 is the current cycle and entry d the cycle d before it.
  logic [GATES-1:0] loaded [HISTORY];
  logic written [HISTORY];
  logic read [HISTORY];
  logic ready [HISTORY];
  logic passing [HISTORY];
  logic first [HISTORY];
  logic second [HISTORY];
  logic beta_set [HISTORY];

  longint cycles = 0;
  longint pulses [GATES];
  longint expected [GATES];
  longint wrong [GATES];
  longint first_wrong [GATES];
  longint beta_wrong = 0;
  longint schedule_writes = 0;
  longint schedule_steps = 0;
  int bursts = 0;
  int releases = 0;

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      pulses[gate] = 0;
      expected[gate] = 0;
      wrong[gate] = 0;
      first_wrong[gate] = -1;
    end
  end

  function automatic logic any_first(input int from, input int to);
    logic found = 1'b0;
    for (int delay = from; delay <= to; delay++) begin
      found |= first[delay];
    end
    return found;
  endfunction

  // CYCLE BY CYCLE
  // The history of a cycle in reset holds no load and no strobe, so that the comparison can start
  // in the first cycle after reset.
  always @(negedge clk) begin
    logic [GATES-1:0] wanted;

    for (int delay = HISTORY - 1; delay > 0; delay--) begin
      loaded[delay] = loaded[delay - 1];
      written[delay] = written[delay - 1];
      read[delay] = read[delay - 1];
      ready[delay] = ready[delay - 1];
      passing[delay] = passing[delay - 1];
      first[delay] = first[delay - 1];
      second[delay] = second[delay - 1];
      beta_set[delay] = beta_set[delay - 1];
    end
    if (rst_n !== 1'b1) begin
      cycles = 0;
      loaded[0] = '0;
      written[0] = 1'b0;
      read[0] = 1'b0;
      ready[0] = 1'b0;
      passing[0] = 1'b0;
      first[0] = 1'b0;
      second[0] = 1'b0;
      beta_set[0] = 1'b0;
    end else begin
      cycles++;
      loaded[0] = pulsed;
      written[0] = write === 1'b1;
      read[0] = decode_read === 1'b1;
      ready[0] = in_ready === 1'b1;
      passing[0] = (output_busy === 1'b1) || (decode_done === 1'b1);
      first[0] = header_first === 1'b1;
      second[0] = header_second === 1'b1;
      beta_set[0] = beta_used !== 1'b0;
    end
    pulsed = '0;

    if (decode_done === 1'b1) begin
      bursts++;
      schedule_writes += HALF_ITERATIONS * longint'(couples);
      schedule_steps += HALF_ITERATIONS * (TRAINING + 2 * longint'(couples));
    end

    // The gates that are open in reset pulse once more at the edge that ends it, while their
    // registers still see the reset.
    if (cycles == 1) begin
      releases++;
    end

    if (cycles > 0) begin
      // Stage s of the extrinsic unit loads 5 - s cycles before the write of its step, stage 5
      // with the write strobe itself.
      for (int stage = 0; stage < EXTRINSIC_GATES; stage++) begin
        wanted[stage] = written[0];
      end
      wanted[6] = read[3];
      wanted[7] = ready[1];
      wanted[8] = passing[1];
      wanted[9] = first[1];
      wanted[10] = second[1];
      wanted[11] = any_first(1, TRAINING + 1);
      for (int gate = FIRST_RESET_GATE; gate < GATES; gate++) begin
        wanted[gate] |= (cycles == 1);
      end

      for (int gate = 0; gate < GATES; gate++) begin
        logic seen;
        seen = (gate < EXTRINSIC_GATES) ? loaded[5 - gate][gate] : loaded[0][gate];
        if (seen) begin
          pulses[gate]++;
        end
        if (wanted[gate]) begin
          expected[gate]++;
        end
        if (seen != wanted[gate]) begin
          if (first_wrong[gate] < 0) begin
            first_wrong[gate] = cycles;
          end
          wrong[gate]++;
        end
      end

      // The sums see beta only four cycles before the write of their step.
      if (beta_set[4] && !written[0]) begin
        beta_wrong++;
      end
    end
  end

  // VERDICT
  final begin
    int failed = 0;
    longint schedule [GATES];

    for (int gate = 0; gate < EXTRINSIC_GATES; gate++) begin
      schedule[gate] = schedule_writes;
    end
    schedule[6] = schedule_steps;
    for (int gate = 7; gate < GATES; gate++) begin
      schedule[gate] = expected[gate];
    end
    schedule[9] = bursts + releases;
    schedule[10] = bursts + releases;
    schedule[11] = (TRAINING + 1) * bursts + releases;

    if (bursts == 0) begin
      $display("FAIL clock gates: no burst was decoded in %0d cycles", cycles);
      failed++;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (wrong[gate] != 0 || pulses[gate] != schedule[gate]) begin
        $display("FAIL clock gate %s: %0d pulses, schedule %0d, %0d cycles apart from its strobe, the first at cycle %0d",
                 NAME[gate], pulses[gate], schedule[gate], wrong[gate], first_wrong[gate]);
        failed++;
      end else begin
        $display("gate %s: %0d pulses in %0d cycles, as the schedule", NAME[gate], pulses[gate], cycles);
      end
    end
    if (beta_wrong != 0) begin
      $display("FAIL extrinsic beta: set in %0d cycles outside the sums' cycle of a backward step", beta_wrong);
      failed++;
    end
    if (failed != 0) begin
      $error("%0d clock gate checks failed", failed);
    end else begin
      $display("PASS clock gates: %0d gates open exactly as their strobes and the schedule of %0d bursts ask, beta held at zero between steps",
               GATES, bursts);
    end
  end

endmodule

bind tdec_engine clock_gate_count u_clock_gate_count (
  .clk           (clk),
  .rst_n         (reset_n),
  .gated_clk     ({u_step_address.training_clk, u_step_address.offset_clk, u_step_address.size_clk,
                   u_output_pass.pass_clk, u_input_link.beat_clk, u_branch_metric.gamma_clk,
                   u_extrinsic.stage_clk}),
  .write         (extrinsic_write),
  .decode_read   (decode_read),
  .in_ready      (in_ready),
  .output_busy   (output_busy),
  .decode_done   (decode_done),
  .header_first  (header_first),
  .header_second (header_second),
  .beta_used     (|u_extrinsic.beta_used),
  .couples       (couples)
);
