// Half-iteration sequencer of the engine and the tags that follow each step down the pipeline.
module tdec_engine_control
  import tdec_arithmetic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      burst_loaded,
  input  logic                      output_busy,
  output logic                      decode_done,        // pulse, after the last extrinsic write
  // address generator
  input  logic [ADDRESS_BITS-1:0]   step_address,
  input  logic                      at_last,
  input  logic                      at_first,
  input  logic                      at_training_start,
  output logic                      second_code,
  output logic                      start_training,
  output logic                      step_forward,
  output logic                      step_backward,
  // LLR and extrinsic reads
  output logic                      read,
  output logic [ADDRESS_BITS-1:0]   read_address,
  // branch metric stage
  output logic                      apriori_zero,
  output logic                      branch_exchange,
  output logic                      branch_backward,
  output logic                      branch_load,
  // recursion stage
  output logic                      load_start,
  output logic                      start_backward,
  output logic                      start_zero,
  output logic                      extrinsic_step,
  output logic [ADDRESS_BITS-1:0]   extrinsic_address,
  output logic                      extrinsic_exchange,
  // forward-metric memory
  output logic                      forward_access,
  output logic                      forward_write,
  output logic [ADDRESS_BITS-1:0]   forward_address,
  // saved start metrics, in the cycle of their stored form
  output logic                      save_training,
  output logic                      save_backward
);

  localparam int HALF_ITERATIONS = 16;
  localparam int GAP_SLOTS = 3;
  localparam int TAIL_SLOTS = 8;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD_TRAINING,
    PHASE_TRAINING,
    PHASE_FORWARD,
    PHASE_GAP,
    PHASE_BACKWARD,
    PHASE_TAIL
  } phase_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_LOAD_TRAINING,
    OP_TRAINING,
    OP_FORWARD,
    OP_LOAD_BACKWARD,
    OP_BACKWARD,
    OP_SAVE_BACKWARD
  } op_t;

  // SEQUENCER
  // A half-iteration is one load slot, T training steps, N forward steps,
  // a gap of three slots, N backward steps and a tail of eight slots, so
  // D = 12. The gap lets the last forward write reach the forward-metric
  // memory before the first backward read, and the tail lets the last
  // extrinsic write land before the next half-iteration reads.
  //
  // The code, the zero a-priori and the zero starts follow half_iteration
  // rather than the tags. It moves at the end of the tail, one slot after
  // the backward start save, which is the last stage that reads it.
  phase_t phase;
  logic [3:0] half_iteration;
  logic [2:0] slot;
  logic last_half_iteration;
  logic decode_start;

  assign last_half_iteration = (half_iteration == 4'(HALF_ITERATIONS - 1));
  assign decode_start = (phase == PHASE_IDLE) && burst_loaded && !output_busy && !decode_done;
  assign second_code = half_iteration[0];
  assign apriori_zero = (half_iteration == 4'd0);
  assign start_zero = (half_iteration[3:1] == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      half_iteration <= '0;
      slot <= '0;
      decode_done <= 1'b0;
    end else begin
      decode_done <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (decode_start) begin
            phase <= PHASE_LOAD_TRAINING;
            half_iteration <= '0;
          end
        end
        PHASE_LOAD_TRAINING: begin
          phase <= PHASE_TRAINING;
        end
        PHASE_TRAINING: begin
          if (at_last) begin
            phase <= PHASE_FORWARD;
          end
        end
        PHASE_FORWARD: begin
          if (at_last) begin
            phase <= PHASE_GAP;
            slot <= '0;
          end
        end
        PHASE_GAP: begin
          slot <= slot + 3'd1;
          if (slot == 3'(GAP_SLOTS - 1)) begin
            phase <= PHASE_BACKWARD;
          end
        end
        PHASE_BACKWARD: begin
          if (at_first) begin
            phase <= PHASE_TAIL;
            slot <= '0;
          end
        end
        PHASE_TAIL: begin
          slot <= slot + 3'd1;
          if (slot == 3'(TAIL_SLOTS - 1)) begin
            if (last_half_iteration) begin
              phase <= PHASE_IDLE;
              decode_done <= 1'b1;
            end else begin
              phase <= PHASE_LOAD_TRAINING;
              half_iteration <= half_iteration + 4'd1;
            end
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign start_training = (phase == PHASE_LOAD_TRAINING);
  assign step_forward = (phase == PHASE_TRAINING) || ((phase == PHASE_FORWARD) && !at_last);
  assign step_backward = (phase == PHASE_BACKWARD) && !at_first;

  // SLOT OPERATION
  op_t slot_op;
  logic slot_first;

  always_comb begin
    slot_op = OP_NONE;
    slot_first = 1'b0;
    case (phase)
      PHASE_LOAD_TRAINING: begin
        slot_op = OP_LOAD_TRAINING;
      end
      PHASE_TRAINING: begin
        slot_op = OP_TRAINING;
      end
      PHASE_FORWARD: begin
        slot_op = OP_FORWARD;
        slot_first = at_first;
      end
      PHASE_GAP: begin
        slot_op = (slot == 3'(GAP_SLOTS - 1)) ? OP_LOAD_BACKWARD : OP_NONE;
      end
      PHASE_BACKWARD: begin
        slot_op = OP_BACKWARD;
        slot_first = at_last;
      end
      PHASE_TAIL: begin
        slot_op = (slot == 3'd0) ? OP_SAVE_BACKWARD : OP_NONE;
      end
      default: begin
        slot_op = OP_NONE;
      end
    endcase
  end

  // TAG PIPELINE
  // Stage 1 drives the memory addresses, stage 3 holds the read words,
  // stage 4 is the recursion step, stage 6 sees its stored form. The
  // forward-metric read of a backward step goes out at stage 2, a cycle
  // ahead of need, so that the bus from the memory has a cycle of its own.
  op_t [6:1] op;
  logic [5:1] first;
  logic [6:1] training_point;
  logic [ADDRESS_BITS-1:0] address [1:4];
  logic [4:2] exchange;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= {6{OP_NONE}};
    end else begin
      op <= {op[5:1], slot_op};
    end
  end

  always_ff @(posedge clk) begin
    first <= {first[4:1], slot_first};
    training_point <= {training_point[5:1], at_training_start && (phase == PHASE_FORWARD)};
    address[1] <= step_address;
    address[2] <= address[1];
    address[3] <= address[2];
    address[4] <= address[3];
    exchange <= {exchange[3:2], second_code && !address[1][0]};
  end

  assign read = (op[1] == OP_TRAINING) || (op[1] == OP_FORWARD) || (op[1] == OP_BACKWARD);
  assign read_address = address[1];

  assign branch_exchange = exchange[3];
  assign branch_backward = (op[3] == OP_BACKWARD);
  assign branch_load = (op[3] == OP_TRAINING) || (op[3] == OP_FORWARD) || (op[3] == OP_BACKWARD);

  assign load_start = (op[4] == OP_LOAD_TRAINING) || (op[4] == OP_LOAD_BACKWARD);
  assign start_backward = (op[4] == OP_LOAD_BACKWARD);
  assign extrinsic_step = (op[4] == OP_BACKWARD);
  assign extrinsic_address = address[4];
  assign extrinsic_exchange = exchange[4];

  assign save_training = (op[6] == OP_FORWARD) && training_point[6];
  assign save_backward = (op[6] == OP_SAVE_BACKWARD);

  // FORWARD-METRIC PORT
  // Forward stores run up from address 0. The backward reads start where
  // the stores ended, at N - 1, and run down.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_access <= 1'b0;
      forward_write <= 1'b0;
      forward_address <= '0;
    end else if (op[5] == OP_FORWARD) begin
      forward_access <= 1'b1;
      forward_write <= 1'b1;
      forward_address <= first[5] ? '0 : forward_address + 10'd1;
    end else if (op[2] == OP_BACKWARD) begin
      forward_access <= 1'b1;
      forward_write <= 1'b0;
      forward_address <= first[2] ? forward_address : forward_address - 10'd1;
    end else begin
      forward_access <= 1'b0;
      forward_write <= 1'b0;
    end
  end

  // CHECKS
  // The branch metrics load exactly in the cycle before each recursion step.
  branch_gate_before_step : assert property (@(posedge clk) disable iff (!rst_n)
    ((op[4] == OP_TRAINING) || (op[4] == OP_FORWARD) || (op[4] == OP_BACKWARD)) == $past(branch_load))
    else $error("branch metrics not loaded exactly in the cycle before a recursion step");

endmodule
