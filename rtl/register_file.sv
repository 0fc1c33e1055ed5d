// Register file and memory windows

module register_file #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   axi_reset,
  input  logic                   request_toggle,
  input  logic                   request_write,
  input  logic [15:0]            request_address,
  input  logic [31:0]            request_data,
  input  logic                   request_strobe_full,
  input  logic                   axi_phase,
  output logic                   response_toggle,
  output logic [1:0]             response_code,
  output logic [31:0]            response_data,
  output logic                   irq_level,
  input  logic                   busy,
  input  logic                   capture_done,
  input  logic                   capture_error,
  input  logic                   table_done,
  input  logic                   correlate_done,
  output logic                   command_capture,
  output logic                   command_table,
  output logic                   command_correlate,
  output logic [1:0]             chain,
  output logic [9:0]             align,
  output logic [LANES-1:0][11:0] tap_re,
  output logic [LANES-1:0][11:0] tap_im,
  input  logic [LANES-1:0][39:0] result_re,
  input  logic [LANES-1:0][39:0] result_im,
  input  logic [LANES-1:0][39:0] accumulator_re,
  input  logic [LANES-1:0][39:0] accumulator_im,
  output logic                   bin_access,
  output logic                   bin_read_request,
  output logic [6:0]             bin_read_bin,
  input  logic                   bin_read_valid,
  input  logic [39:0]            bin_read_cross_re,
  input  logic [39:0]            bin_read_cross_im,
  input  logic [39:0]            bin_read_energy,
  input  logic [11:0]            bin_read_count,
  output logic                   table_access,
  output logic                   table_request,
  output logic                   table_write,
  output logic [6:0]             table_address,
  output logic [31:0]            table_write_data,
  input  logic                   table_read_valid,
  input  logic [31:0]            table_read_data,
  input  logic [1:0]             pass,
  input  logic                   replay_read_enable,
  input  logic [10:0]            replay_read_address,
  input  logic                   capture_ref_write,
  input  logic [10:0]            capture_ref_address,
  input  logic                   capture_obs_write,
  input  logic [10:0]            capture_obs_address,
  input  logic                   table_res_write,
  input  logic [10:0]            table_res_address,
  input  logic [31:0]            ref_read_data,
  input  logic [38:0]            obs_read_data,
  input  logic [31:0]            res_read_data,
  output logic                   ref_enable,
  output logic                   ref_write,
  output logic [10:0]            ref_address,
  output logic                   obs_enable,
  output logic                   obs_write,
  output logic [10:0]            obs_address,
  output logic                   res_enable,
  output logic                   res_write,
  output logic [10:0]            res_address
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CHECK = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] TABLE_WRITE = 2'd3;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [3:0] LANE_COUNT = 4'(LANES);

  // Decode the held address
  logic [15:0] address;
  logic        control_page;
  logic        decode_info;
  logic        decode_command;
  logic        decode_status;
  logic        decode_irq_enable;
  logic        decode_config;
  logic        decode_tap;
  logic        decode_lane;
  logic        decode_bin;
  logic        decode_table;
  logic        decode_ref;
  logic        decode_res;
  logic        decode_obs;

  assign address = request_address;
  assign control_page = address[15:8] == 8'h00 && address[7:5] == 3'd0;
  assign decode_info = control_page && address[4:2] == 3'd0;
  assign decode_command = control_page && address[4:2] == 3'd1;
  assign decode_status = control_page && address[4:2] == 3'd2;
  assign decode_irq_enable = control_page && address[4:2] == 3'd3;
  assign decode_config = control_page && address[4:2] == 3'd4;
  assign decode_tap = address[15:8] == 8'h01 && address[7:5] == 3'd0 && {1'b0, address[4:2]} < LANE_COUNT;
  assign decode_lane = address[15:8] == 8'h02 && {1'b0, address[7:5]} < LANE_COUNT;
  assign decode_bin = address[15:12] == 4'h1 && address[4:2] != 3'd7;
  assign decode_table = address[15:9] == 7'h10;
  assign decode_ref = address[15:13] == 3'b100;
  assign decode_res = address[15:13] == 3'b101;
  assign decode_obs = address[15:14] == 2'b11;

  // Take a new request once both resets are over
  logic [1:0] state;
  logic       reset_any;
  logic       request_seen;
  logic       request_new;

  assign reset_any = rst || axi_reset;
  assign request_new = state == IDLE && request_toggle != request_seen && !reset_any;

  always_ff @(posedge clk) begin
    if (reset_any) begin
      request_seen <= 1'b0;
    end else if (request_new) begin
      request_seen <= request_toggle;
    end
  end

  logic misaligned;
  logic is_info;
  logic is_command;
  logic is_status;
  logic is_irq_enable;
  logic is_config;
  logic is_tap;
  logic is_lane;
  logic is_bin;
  logic is_table;
  logic is_ref;
  logic is_res;
  logic is_obs;

  always_ff @(posedge clk) begin
    if (request_new) begin
      misaligned <= address[1:0] != 2'd0;
      is_info <= decode_info;
      is_command <= decode_command;
      is_status <= decode_status;
      is_irq_enable <= decode_irq_enable;
      is_config <= decode_config;
      is_tap <= decode_tap;
      is_lane <= decode_lane;
      is_bin <= decode_bin;
      is_table <= decode_table;
      is_ref <= decode_ref;
      is_res <= decode_res;
      is_obs <= decode_obs;
    end
  end

  // Apply the response rules in order
  logic       mapped;
  logic       read_only;
  logic       memory_window;
  logic       command_several;
  logic [1:0] check_code;

  assign mapped = is_info || is_command || is_status || is_irq_enable || is_config || is_tap || is_lane || is_bin
                  || is_table || is_ref || is_res || is_obs;
  assign read_only = is_info || is_lane || is_bin || is_ref || is_res || is_obs;
  assign memory_window = is_bin || is_table || is_ref || is_res || is_obs;
  assign command_several = (request_data[0] && request_data[1]) || (request_data[0] && request_data[2])
                           || (request_data[1] && request_data[2]);

  always_comb begin
    if (misaligned) begin
      check_code = SLVERR;
    end else if (!mapped) begin
      check_code = DECERR;
    end else if (request_write && !request_strobe_full) begin
      check_code = SLVERR;
    end else if (request_write && read_only) begin
      check_code = SLVERR;
    end else if (memory_window && busy) begin
      check_code = SLVERR;
    end else if (request_write && is_command && (busy || command_several)) begin
      check_code = SLVERR;
    end else begin
      check_code = OKAY;
    end
  end

  // Act on an accepted transfer
  logic checking;
  logic accepted;
  logic refused;
  logic write_accepted;
  logic read_accepted;

  assign checking = state == CHECK && !reset_any;
  assign accepted = checking && check_code == OKAY;
  assign refused = checking && check_code != OKAY;
  assign write_accepted = accepted && request_write;
  assign read_accepted = accepted && !request_write;

  // Start the commands
  always_ff @(posedge clk) begin
    if (rst) begin
      command_capture <= 1'b0;
      command_table <= 1'b0;
      command_correlate <= 1'b0;
    end else begin
      command_capture <= write_accepted && is_command && request_data[0];
      command_table <= write_accepted && is_command && request_data[1];
      command_correlate <= write_accepted && is_command && request_data[2];
    end
  end

  // Set STATUS from the engine and clear it by writing 1, the engine winning
  logic [4:1] status;
  logic [4:1] status_set;
  logic [4:1] status_clear;

  assign status_set = {capture_error, correlate_done, table_done, capture_done};
  assign status_clear = (write_accepted && is_status) ? request_data[4:1] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= status_set | (status & ~status_clear);
    end
  end

  // Keep the writable registers
  logic [4:1] irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= '0;
    end else if (write_accepted && is_irq_enable) begin
      irq_enable <= request_data[4:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain <= '0;
      align <= '0;
    end else if (write_accepted && is_config) begin
      chain <= request_data[1:0];
      align <= request_data[25:16];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        tap_re[lane] <= '0;
        tap_im[lane] <= '0;
      end else if (write_accepted && is_tap && address[4:2] == 3'(lane)) begin
        tap_re[lane] <= request_data[11:0];
        tap_im[lane] <= request_data[27:16];
      end
    end
  end

  // Raise the interrupt level for two cycles at least, so that the slave samples a bit that is set and cleared
  // again in the next cycle.
  logic irq_pending;
  logic irq_previous;

  assign irq_pending = |(status & irq_enable);

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_previous <= 1'b0;
      irq_level <= 1'b0;
    end else begin
      irq_previous <= irq_pending;
      irq_level <= irq_pending || irq_previous;
    end
  end

  // Pick the lane value of a lane result read, from selects decoded with the address
  logic [LANES-1:0] lane_select;
  logic [3:0]       field_select;
  logic [39:0]      lane_value;
  logic [39:0]      lane_choice;

  always_ff @(posedge clk) begin
    if (request_new) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_select[lane] <= address[7:5] == 3'(lane);
      end
      for (int field = 0; field < 4; field++) begin
        field_select[field] <= address[4:3] == 2'(field);
      end
    end
  end

  always_comb begin
    lane_choice = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_choice = lane_choice | ({40{lane_select[lane] && field_select[0]}} & result_re[lane])
                    | ({40{lane_select[lane] && field_select[1]}} & result_im[lane])
                    | ({40{lane_select[lane] && field_select[2]}} & accumulator_re[lane])
                    | ({40{lane_select[lane] && field_select[3]}} & accumulator_im[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      lane_value <= lane_choice;
    end
  end

  // Read the registers one cycle after the check
  logic        register_pending;
  logic [11:0] tap_choice_re;
  logic [11:0] tap_choice_im;
  logic [31:0] register_word;

  always_comb begin
    tap_choice_re = '0;
    tap_choice_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (address[4:2] == 3'(lane)) begin
        tap_choice_re = tap_re[lane];
        tap_choice_im = tap_im[lane];
      end
    end
  end

  always_comb begin
    if (is_info) begin
      register_word = {28'd0, LANE_COUNT};
    end else if (is_status) begin
      register_word = {27'd0, status, busy};
    end else if (is_irq_enable) begin
      register_word = {27'd0, irq_enable, 1'b0};
    end else if (is_config) begin
      register_word = {6'd0, align, 14'd0, chain};
    end else if (is_tap) begin
      register_word = {4'd0, tap_choice_im, 4'd0, tap_choice_re};
    end else if (is_lane && address[2]) begin
      register_word = {{24{lane_value[39]}}, lane_value[39:32]};
    end else if (is_lane) begin
      register_word = lane_value[31:0];
    end else begin
      register_word = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      register_pending <= 1'b0;
    end else begin
      register_pending <= accepted && !memory_window;
    end
  end

  // Read REF, RES and OBS from registers at the macro pins
  logic        firmware_ref_read;
  logic        firmware_obs_read;
  logic        firmware_res_read;
  logic [10:0] firmware_address;
  logic        memory_fetch;
  logic        memory_ready;
  logic [31:0] memory_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      firmware_ref_read <= 1'b0;
      firmware_obs_read <= 1'b0;
      firmware_res_read <= 1'b0;
      memory_fetch <= 1'b0;
      memory_ready <= 1'b0;
    end else begin
      firmware_ref_read <= read_accepted && is_ref;
      firmware_obs_read <= read_accepted && is_obs;
      firmware_res_read <= read_accepted && is_res;
      memory_fetch <= firmware_ref_read || firmware_obs_read || firmware_res_read;
      memory_ready <= memory_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      firmware_address <= is_obs ? address[13:3] : address[12:2];
    end
  end

  always_ff @(posedge clk) begin
    if (memory_fetch) begin
      if (is_ref) begin
        memory_word <= ref_read_data;
      end else if (is_res) begin
        memory_word <= res_read_data;
      end else if (address[2]) begin
        memory_word <= {25'd0, obs_read_data[38:32]};
      end else begin
        memory_word <= obs_read_data[31:0];
      end
    end
  end

  // Share each memory between capture or table_apply, replay and firmware
  logic replay_ref_read;
  logic replay_obs_read;
  logic replay_res_read;

  assign replay_ref_read = replay_read_enable && pass[0];
  assign replay_obs_read = replay_read_enable && !(pass[1] && pass[0]);
  assign replay_res_read = replay_read_enable && pass[1] && pass[0];

  assign ref_enable = capture_ref_write || replay_ref_read || firmware_ref_read;
  assign ref_write = capture_ref_write;
  assign ref_address = ({11{capture_ref_write}} & capture_ref_address) | ({11{replay_ref_read}} & replay_read_address)
                       | ({11{firmware_ref_read}} & firmware_address);

  assign obs_enable = capture_obs_write || replay_obs_read || firmware_obs_read;
  assign obs_write = capture_obs_write;
  assign obs_address = ({11{capture_obs_write}} & capture_obs_address) | ({11{replay_obs_read}} & replay_read_address)
                       | ({11{firmware_obs_read}} & firmware_address);

  assign res_enable = table_res_write || replay_res_read || firmware_res_read;
  assign res_write = table_res_write;
  assign res_address = ({11{table_res_write}} & table_res_address) | ({11{replay_res_read}} & replay_read_address)
                       | ({11{firmware_res_read}} & firmware_address);

  // Read a bin through bin_accumulate
  logic        bin_complete;
  logic [31:0] bin_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_read_request <= 1'b0;
    end else begin
      bin_read_request <= read_accepted && is_bin;
    end
  end

  assign bin_read_bin = address[11:5];
  assign bin_complete = bin_access && bin_read_valid;

  always_comb begin
    case (address[4:2])
      3'd0: bin_word = bin_read_cross_re[31:0];
      3'd1: bin_word = {{24{bin_read_cross_re[39]}}, bin_read_cross_re[39:32]};
      3'd2: bin_word = bin_read_cross_im[31:0];
      3'd3: bin_word = {{24{bin_read_cross_im[39]}}, bin_read_cross_im[39:32]};
      3'd4: bin_word = bin_read_energy[31:0];
      3'd5: bin_word = {{24{bin_read_energy[39]}}, bin_read_energy[39:32]};
      default: bin_word = {20'd0, bin_read_count};
    endcase
  end

  // Find the core_clk edges that are also axi_clk edges
  logic phase_seen;
  logic phase_before;
  logic axi_edge_next;

  always_ff @(posedge clk) begin
    phase_seen <= axi_phase;
    phase_before <= phase_seen;
  end

  assign axi_edge_next = phase_seen != phase_before;

  // Read or write TABLE through table_apply. A write is answered first, and its request rises at the axi_clk
  // edge at which the slave takes the answer. A core reset before that edge then both turns the answer into
  // SLVERR and keeps table_apply from storing the word, and a core reset after it does neither.
  logic table_write_accepted;
  logic table_write_issue;
  logic table_write_dropped;
  logic table_write_hold;
  logic table_read_complete;
  logic table_release;

  assign table_write_accepted = write_accepted && is_table;
  assign table_write_issue = state == TABLE_WRITE && !axi_reset && axi_edge_next;
  assign table_write_dropped = state == TABLE_WRITE && axi_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_request <= 1'b0;
      table_write <= 1'b0;
      table_write_hold <= 1'b0;
    end else begin
      table_request <= (read_accepted && is_table) || table_write_issue;
      table_write <= table_write_issue;
      table_write_hold <= table_request && table_write;
    end
  end

  assign table_address = address[8:2];
  assign table_write_data = request_data;
  assign table_read_complete = table_access && table_read_valid;
  assign table_release = table_read_complete || table_write_hold || table_write_dropped;

  // End the wait of a read or register access
  logic complete;

  assign complete = register_pending || memory_ready || bin_complete || table_read_complete;

  // Keep the clock of a unit on from its request until its outputs are idle again
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_access <= 1'b0;
      table_access <= 1'b0;
    end else begin
      bin_access <= (bin_access && !bin_complete) || (read_accepted && is_bin);
      table_access <= (table_access && !table_release) || (accepted && is_table);
    end
  end

  // Step through a transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_new) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (table_write_accepted) begin
            state <= TABLE_WRITE;
          end else if (accepted) begin
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end
        WAIT: begin
          if (complete) begin
            state <= IDLE;
          end
        end
        default: begin
          if (table_write_issue || table_write_dropped) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Answer through the response toggle. The toggle is held at 0 in either reset, and the longest access ends
  // five cycles after it is taken, well inside the shortest AXI reset, so a transfer cut off by it gets no answer.
  logic answer;
  logic [31:0] answer_word;

  assign answer = refused || table_write_accepted || (state == WAIT && complete);

  assign answer_word = ({32{register_pending}} & register_word) | ({32{memory_ready}} & memory_word)
                       | ({32{bin_complete}} & bin_word)
                       | ({32{table_read_complete}} & table_read_data & 32'h0FFF_0FFF);

  always_ff @(posedge clk) begin
    if (reset_any) begin
      response_toggle <= 1'b0;
    end else if (answer) begin
      response_toggle <= ~response_toggle;
    end
  end

  // Load the code and a zero word in the check, and the read word when it arrives. Both stay until the toggle
  // has moved, since the slave reads them only after that.
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      response_code <= check_code;
      response_data <= '0;
    end else if (complete) begin
      response_code <= OKAY;
      response_data <= answer_word;
    end
  end

endmodule
