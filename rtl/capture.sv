// Capture of one chain and the observation

module capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [1:0]   chain,
  input  logic [9:0]   align,
  input  logic [127:0] tap_data,
  input  logic [3:0]   tap_valid,
  input  logic [31:0]  obs_data,
  input  logic [6:0]   obs_bin,
  input  logic         obs_valid,
  output logic         ref_write,
  output logic [10:0]  ref_address,
  output logic [38:0]  ref_write_data,
  output logic         obs_write,
  output logic [10:0]  obs_address,
  output logic [38:0]  obs_write_data,
  output logic         done,
  output logic         error
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PRIME = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] RUN = 2'd3;

  localparam logic [10:0] LAST_SAMPLE = 11'd2047;

  // Copy the settings at the start
  logic [1:0] chain_copy;
  logic [9:0] align_copy;

  always_ff @(posedge clk) begin
    if (start) begin
      chain_copy <= chain;
      align_copy <= align;
    end
  end

  // Register the observation twice, to line it up with the chain behind the bus stage
  logic [31:0] obs_input_data;
  logic [6:0]  obs_input_bin;
  logic        obs_input_valid;
  logic [31:0] obs_stage_data;
  logic [6:0]  obs_stage_bin;
  logic        obs_stage_valid;

  always_ff @(posedge clk) begin
    obs_input_data <= obs_data;
    obs_input_bin <= obs_bin;
    obs_input_valid <= obs_valid;
    obs_stage_data <= obs_input_data;
    obs_stage_bin <= obs_input_bin;
    obs_stage_valid <= obs_input_valid;
  end

  // Select the chain
  logic [31:0] sample_data;
  logic        sample_valid;

  always_ff @(posedge clk) begin
    sample_data <= tap_data[32*chain_copy +: 32];
    sample_valid <= tap_valid[chain_copy];
  end

  // Decide the writes of this cycle from flags kept ready in registers
  logic [1:0]  state;
  logic        align_zero;
  logic        align_one;
  logic        ref_active;
  logic        ref_at_last;
  logic        ref_finished;
  logic [10:0] ref_count;
  logic        obs_waiting;
  logic        obs_due;
  logic [9:0]  obs_delay;
  logic        obs_active;
  logic        obs_at_last;
  logic        obs_finished;
  logic [10:0] obs_count;
  logic        first_sample;
  logic        ref_take;
  logic        obs_take;
  logic        ref_last;
  logic        obs_last;
  logic        failure;
  logic        finish;

  assign first_sample = state == WAIT && sample_valid;
  assign ref_take = first_sample || ref_active;
  assign obs_take = (first_sample && align_zero) || obs_due || obs_active;
  assign ref_last = ref_take && ref_at_last;
  assign obs_last = obs_take && obs_at_last;
  assign failure = (ref_active && !sample_valid) || (obs_take && !obs_stage_valid);
  assign finish = state == RUN && (ref_finished || ref_last) && (obs_finished || obs_last) && !failure;

  always_ff @(posedge clk) begin
    if (start) begin
      align_zero <= align == '0;
      align_one <= align == 10'd1;
    end
  end

  // Step the capture. The input registers run only while the clock gate is open, so they still hold old
  // samples in the first cycle after the start, and PRIME lets them refill before t0 is sought.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PRIME;
          end
        end
        PRIME: begin
          state <= WAIT;
        end
        default: begin
          if (failure || finish) begin
            state <= IDLE;
          end else if (first_sample) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  // Track the reference side
  always_ff @(posedge clk) begin
    if (rst || failure || ref_last) begin
      ref_active <= 1'b0;
    end else if (first_sample) begin
      ref_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      ref_finished <= 1'b0;
    end else if (ref_last) begin
      ref_finished <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ref_count <= '0;
      ref_at_last <= 1'b0;
    end else if (ref_take) begin
      ref_count <= ref_count + 11'd1;
      ref_at_last <= ref_count == LAST_SAMPLE - 11'd1;
    end
  end

  // Track the observation side, ALIGN cycles behind
  always_ff @(posedge clk) begin
    if (rst || failure) begin
      obs_waiting <= 1'b0;
      obs_due <= 1'b0;
    end else if (first_sample) begin
      obs_waiting <= !align_zero;
      obs_due <= align_one;
    end else begin
      obs_waiting <= obs_waiting && !obs_due;
      obs_due <= obs_waiting && !obs_due && obs_delay == 10'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (first_sample) begin
      obs_delay <= align_copy;
    end else if (obs_waiting) begin
      obs_delay <= obs_delay - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || failure || obs_last) begin
      obs_active <= 1'b0;
    end else if (obs_take) begin
      obs_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      obs_finished <= 1'b0;
    end else if (obs_last) begin
      obs_finished <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      obs_count <= '0;
      obs_at_last <= 1'b0;
    end else if (obs_take) begin
      obs_count <= obs_count + 11'd1;
      obs_at_last <= obs_count == LAST_SAMPLE - 11'd1;
    end
  end

  // Drive the memory writes from registers. The takes are already low in reset, so these need no reset.
  always_ff @(posedge clk) begin
    ref_write <= ref_take;
    obs_write <= obs_take;
    ref_address <= ref_count;
    ref_write_data <= {7'd0, sample_data};
    obs_address <= obs_count;
    obs_write_data <= {obs_stage_bin, obs_stage_data};
  end

  // Report the end
  always_ff @(posedge clk) begin
    done <= finish;
    error <= failure;
  end

endmodule
