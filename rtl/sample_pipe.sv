// Sample bus pipeline

module sample_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] tx_in_data,
  input  logic [3:0]   tx_in_valid,
  output logic [127:0] tx_out_data,
  output logic [3:0]   tx_out_valid,
  output logic [127:0] tap_data,
  output logic [3:0]   tap_valid
);

  // Stage 1 at the west edge
  logic [127:0] stage1_data;
  logic [3:0]   stage1_valid;

  always_ff @(posedge clk) begin
    stage1_data <= tx_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= '0;
    end else begin
      stage1_valid <= tx_in_valid;
    end
  end

  assign tap_data = stage1_data;
  assign tap_valid = stage1_valid;

  // Stage 2 at the east edge
  logic [127:0] stage2_data;
  logic [3:0]   stage2_valid;

  always_ff @(posedge clk) begin
    stage2_data <= stage1_data;
    stage2_valid <= stage1_valid;
  end

  // Hold the valids low from the moment the reset asserts, which comes between clock edges.
  assign tx_out_data = stage2_data;
  assign tx_out_valid = stage2_valid & {4{~rst}};

endmodule
