// Filter and correlator lane

module lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               filter_mode,
  input  logic               accumulate_enable,
  input  logic               tap_load,
  input  logic signed [11:0] tap_re,
  input  logic signed [11:0] tap_im,
  input  logic               in_valid,
  input  logic               in_last,
  input  logic signed [11:0] a_re,
  input  logic signed [11:0] a_im,
  input  logic signed [11:0] b_in_re,
  input  logic signed [11:0] b_in_im,
  input  logic               result_load,
  output logic signed [11:0] b_out_re,
  output logic signed [11:0] b_out_im,
  output logic               product_valid,
  output logic               product_last,
  output logic signed [24:0] product_re,
  output logic signed [24:0] product_im,
  output logic signed [39:0] accumulator_re,
  output logic signed [39:0] accumulator_im,
  output logic signed [39:0] result_re,
  output logic signed [39:0] result_im,
  output logic               busy
);

  // Hold the tap in filter mode, else take the broadcast operand
  logic signed [11:0] operand_re;
  logic signed [11:0] operand_im;

  always_ff @(posedge clk) begin
    if (tap_load) begin
      operand_re <= tap_re;
      operand_im <= tap_im;
    end else if (in_valid && !filter_mode) begin
      operand_re <= a_re;
      operand_im <= a_im;
    end
  end

  // Shift the delay stage, which is also the b operand
  logic signed [11:0] delay_re;
  logic signed [11:0] delay_im;

  always_ff @(posedge clk) begin
    if (clear) begin
      delay_re <= '0;
      delay_im <= '0;
    end else if (in_valid) begin
      delay_re <= b_in_re;
      delay_im <= b_in_im;
    end
  end

  assign b_out_re = delay_re;
  assign b_out_im = delay_im;

  // Register the mode in every lane to keep the sequencer's long wire out of the multiplier
  logic conjugate;

  always_ff @(posedge clk) begin
    conjugate <= !filter_mode;
  end

  // Multiply, h*b in filter mode and a*conj(b) in correlator mode
  complex_multiplier u_multiplier (
    .clk        (clk),
    .conjugate  (conjugate),
    .a_re       (operand_re),
    .a_im       (operand_im),
    .b_re       (delay_re),
    .b_im       (delay_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  // Track the samples through the multiplier
  logic operand_valid;
  logic operand_last;
  logic multiply_valid;
  logic multiply_last;
  logic correlate_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      correlate_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      operand_last <= in_valid && in_last;
      multiply_valid <= operand_valid;
      multiply_last <= operand_last;
      product_valid <= multiply_valid && filter_mode;
      product_last <= multiply_last && filter_mode;
      correlate_valid <= multiply_valid && accumulate_enable;
    end
  end

  // Accumulate the correlation
  always_ff @(posedge clk) begin
    if (clear && accumulate_enable) begin
      accumulator_re <= '0;
      accumulator_im <= '0;
    end else if (correlate_valid) begin
      accumulator_re <= accumulator_re + 40'(product_re);
      accumulator_im <= accumulator_im + 40'(product_im);
    end
  end

  // Keep the autocorrelation row
  always_ff @(posedge clk) begin
    if (result_load) begin
      result_re <= accumulator_re;
      result_im <= accumulator_im;
    end
  end

  assign busy = operand_valid || multiply_valid || product_valid || correlate_valid;

endmodule
