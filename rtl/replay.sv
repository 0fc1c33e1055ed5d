// Capture replay and lane feed

module replay (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [1:0]         pass,
  input  logic [31:0]        ref_read_data,
  input  logic [38:0]        obs_read_data,
  input  logic [31:0]        res_read_data,
  input  logic               u_valid,
  input  logic               u_last,
  input  logic signed [11:0] u_re,
  input  logic signed [11:0] u_im,
  output logic               read_enable,
  output logic [10:0]        read_address,
  output logic               stream_valid,
  output logic               stream_last,
  output logic signed [11:0] stream_y_re,
  output logic signed [11:0] stream_y_im,
  output logic [6:0]         stream_bin,
  output logic               lane_valid,
  output logic               lane_last,
  output logic signed [11:0] lane_a_re,
  output logic signed [11:0] lane_a_im,
  output logic signed [11:0] lane_b_re,
  output logic signed [11:0] lane_b_im,
  output logic signed [11:0] side_x_re,
  output logic signed [11:0] side_x_im,
  output logic [6:0]         side_bin,
  output logic               busy
);

  localparam logic [1:0] PASS_TABLE_APPLY = 2'd2;
  localparam logic [1:0] PASS_CROSS = 2'd3;

  // Step the read address through the capture
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else if (start) begin
      read_enable <= 1'b1;
    end else if (read_address == 11'd2047) begin
      read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_address <= '0;
    end else if (read_enable) begin
      read_address <= read_address + 11'd1;
    end
  end

  // Follow the read through the macros
  logic fetch_valid;
  logic fetch_last;
  logic word_valid;
  logic word_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      fetch_last <= read_enable && read_address == 11'd2047;
      word_valid <= fetch_valid;
      word_last <= fetch_last;
    end
  end

  // Register the macro outputs first
  logic [31:0] ref_word;
  logic [38:0] obs_word;
  logic [31:0] res_word;

  always_ff @(posedge clk) begin
    ref_word <= ref_read_data;
    obs_word <= obs_read_data;
    res_word <= res_read_data;
  end

  // Round the samples to replay operands
  logic signed [11:0] x_re;
  logic signed [11:0] x_im;
  logic signed [11:0] y_re;
  logic signed [11:0] y_im;
  logic signed [11:0] stored_re;
  logic signed [11:0] stored_im;

  operand_round u_round_x_re (.value(ref_word[15:0]), .operand(x_re));
  operand_round u_round_x_im (.value(ref_word[31:16]), .operand(x_im));
  operand_round u_round_y_re (.value(obs_word[15:0]), .operand(y_re));
  operand_round u_round_y_im (.value(obs_word[31:16]), .operand(y_im));
  operand_round u_round_stored_re (.value(res_word[15:0]), .operand(stored_re));
  operand_round u_round_stored_im (.value(res_word[31:16]), .operand(stored_im));

  // Decode the pass once
  logic table_apply_pass;
  logic cross_pass;

  assign table_apply_pass = pass == PASS_TABLE_APPLY;
  assign cross_pass = pass == PASS_CROSS;

  // Send the observation to the table in the second pass
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
      stream_last <= 1'b0;
    end else begin
      stream_valid <= word_valid && table_apply_pass;
      stream_last <= word_last && table_apply_pass;
    end
  end

  always_ff @(posedge clk) begin
    stream_y_re <= y_re;
    stream_y_im <= y_im;
    stream_bin <= obs_word[38:32];
  end

  // Feed the lanes: y in the first pass, r12(u) in the second, x and r12(RES) in the third
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_last <= 1'b0;
    end else if (table_apply_pass) begin
      lane_valid <= u_valid;
      lane_last <= u_last;
    end else begin
      lane_valid <= word_valid;
      lane_last <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (table_apply_pass) begin
      lane_a_re <= u_re;
      lane_a_im <= u_im;
      lane_b_re <= u_re;
      lane_b_im <= u_im;
    end else if (cross_pass) begin
      lane_a_re <= x_re;
      lane_a_im <= x_im;
      lane_b_re <= stored_re;
      lane_b_im <= stored_im;
    end else begin
      lane_a_re <= x_re;
      lane_a_im <= x_im;
      lane_b_re <= y_re;
      lane_b_im <= y_im;
    end
  end

  // Share the x operand and the bin with the side band of the first pass
  assign side_x_re = lane_a_re;
  assign side_x_im = lane_a_im;
  assign side_bin = stream_bin;

  assign busy = read_enable || fetch_valid || word_valid || stream_valid || lane_valid;

endmodule
