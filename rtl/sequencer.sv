// Command sequencer

module sequencer #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             command_capture,
  input  logic             command_table,
  input  logic             command_correlate,
  input  logic             capture_done,
  input  logic             capture_error,
  input  logic             replay_busy,
  input  logic [LANES-1:0] lane_busy,
  input  logic             adder_busy,
  input  logic             bin_busy,
  input  logic             table_busy,
  input  logic             firmware_bin_access,
  input  logic             firmware_table_access,
  output logic             busy,
  output logic             capture_done_pulse,
  output logic             capture_error_pulse,
  output logic             table_done_pulse,
  output logic             correlate_done_pulse,
  output logic             capture_start,
  output logic             pass_start,
  output logic [LANES-1:0] lane_clear,
  output logic             table_pass_start,
  output logic             auto_pass_start,
  output logic             cross_pass_start,
  output logic [1:0]       pass,
  output logic             filter_mode,
  output logic             accumulate_enable,
  output logic             gate_capture_enable,
  output logic             gate_replay_enable,
  output logic             gate_bin_enable,
  output logic             gate_table_enable
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] TABLE = 3'd2;
  localparam logic [2:0] AUTO = 3'd3;
  localparam logic [2:0] CROSS = 3'd4;

  // Register the busy flags of the datapath
  logic replay_seen;
  logic datapath_busy;

  always_ff @(posedge clk) begin
    replay_seen <= replay_busy;
    datapath_busy <= replay_busy || (|lane_busy) || adder_busy || bin_busy || table_busy;
  end

  // End a pass only after replay has run and every unit has drained
  logic [2:0] state;
  logic [2:0] next_state;
  logic       next_start;
  logic       in_pass;
  logic       pass_started;
  logic       pass_end;

  always_ff @(posedge clk) begin
    if (rst || next_start) begin
      pass_started <= 1'b0;
    end else if (replay_seen) begin
      pass_started <= 1'b1;
    end
  end

  assign in_pass = state == TABLE || state == AUTO || state == CROSS;
  assign pass_end = in_pass && pass_started && !datapath_busy;

  // Choose the next state; the state names the pass
  always_comb begin
    next_state = state;
    next_start = 1'b0;
    case (state)
      IDLE: begin
        if (command_capture) begin
          next_state = CAPTURE;
        end else if (command_table) begin
          next_state = TABLE;
          next_start = 1'b1;
        end else if (command_correlate) begin
          next_state = AUTO;
          next_start = 1'b1;
        end
      end
      CAPTURE: begin
        if (capture_done || capture_error) begin
          next_state = IDLE;
        end
      end
      AUTO: begin
        if (pass_end) begin
          next_state = CROSS;
          next_start = 1'b1;
        end
      end
      default: begin
        if (pass_end) begin
          next_state = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  assign busy = state != IDLE;

  // Raise the done bits at the edge at which BUSY falls
  assign capture_done_pulse = state == CAPTURE && capture_done;
  assign capture_error_pulse = state == CAPTURE && capture_error;
  assign table_done_pulse = state == TABLE && pass_end;
  assign correlate_done_pulse = state == CROSS && pass_end;

  // Pulse the starts
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_start <= 1'b0;
      pass_start <= 1'b0;
      table_pass_start <= 1'b0;
      auto_pass_start <= 1'b0;
      cross_pass_start <= 1'b0;
    end else begin
      capture_start <= state == IDLE && command_capture;
      pass_start <= next_start;
      table_pass_start <= next_start && next_state == TABLE;
      auto_pass_start <= next_start && next_state == AUTO;
      cross_pass_start <= next_start && next_state == CROSS;
    end
  end

  // Clear each lane from a register of its own, which can stand beside the lane
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_clear <= '0;
    end else begin
      lane_clear <= {LANES{next_start}};
    end
  end

  // Give the units the pass code and the lane modes from registers of their own, which fan out widely
  always_ff @(posedge clk) begin
    if (next_start) begin
      pass <= next_state == TABLE ? 2'd1 : (next_state == AUTO ? 2'd2 : 2'd3);
      filter_mode <= next_state == TABLE;
      accumulate_enable <= next_state != TABLE;
    end
  end

  // Open each clock gate from the start pulse of its unit on, and in reset. The gate of a unit closes with the
  // edge after its last activity, which still reaches the unit and returns its outputs to idle.
  logic capture_gate;
  logic replay_gate;
  logic bin_gate;
  logic table_gate;

  always_ff @(posedge clk) begin
    capture_gate <= rst || next_state == CAPTURE;
    replay_gate <= rst || next_state == TABLE || next_state == AUTO || next_state == CROSS;
    bin_gate <= rst || next_state == TABLE;
    table_gate <= rst || next_state == AUTO;
  end

  assign gate_capture_enable = capture_gate;
  assign gate_replay_enable = replay_gate;
  assign gate_bin_enable = bin_gate || firmware_bin_access;
  assign gate_table_enable = table_gate || firmware_table_access;

endmodule
