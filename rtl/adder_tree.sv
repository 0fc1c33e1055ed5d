// Filter output adder tree

module adder_tree #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 product_valid,
  input  logic                 product_last,
  input  logic [25*LANES-1:0]  products_re,
  input  logic [25*LANES-1:0]  products_im,
  input  logic signed [11:0]   side_x_re,
  input  logic signed [11:0]   side_x_im,
  input  logic [6:0]           side_bin,
  output logic                 filter_valid,
  output logic                 filter_last,
  output logic signed [11:0]   filter_re,
  output logic signed [11:0]   filter_im,
  output logic signed [11:0]   filter_x_re,
  output logic signed [11:0]   filter_x_im,
  output logic [6:0]           filter_bin,
  output logic                 busy
);

  // The side band enters with the lane feed, three cycles ahead of the products.
  localparam int SIDE_DELAY = 5;
  localparam logic [27:0] ROUNDING = 28'd512;

  // Sign-extend the products and add the rounding constant as one more term
  logic [28*(LANES+1)-1:0] terms_re;
  logic [28*(LANES+1)-1:0] terms_im;

  for (genvar index = 0; index < LANES; index++) begin : g_term
    assign terms_re[28*index +: 28] = 28'(signed'(products_re[25*index +: 25]));
    assign terms_im[28*index +: 28] = 28'(signed'(products_im[25*index +: 25]));
  end

  assign terms_re[28*LANES +: 28] = ROUNDING;
  assign terms_im[28*LANES +: 28] = ROUNDING;

  // Reduce the terms to carry-save form
  logic [27:0] sum_re;
  logic [27:0] carry_re;
  logic [27:0] sum_im;
  logic [27:0] carry_im;

  carry_save_tree #(
    .WIDTH  (28),
    .INPUTS (LANES + 1)
  ) u_tree_re (
    .terms (terms_re),
    .sum   (sum_re),
    .carry (carry_re)
  );

  carry_save_tree #(
    .WIDTH  (28),
    .INPUTS (LANES + 1)
  ) u_tree_im (
    .terms (terms_im),
    .sum   (sum_im),
    .carry (carry_im)
  );

  // Resolve the ten dropped bits now and keep only their carry into bit 10
  logic low_carry_re;
  logic low_carry_im;

  assign low_carry_re = 1'((11'(sum_re[9:0]) + 11'(carry_re[9:0])) >> 10);
  assign low_carry_im = 1'((11'(sum_im[9:0]) + 11'(carry_im[9:0])) >> 10);

  logic [17:0] saved_sum_re;
  logic [17:0] saved_carry_re;
  logic saved_low_re;
  logic [17:0] saved_sum_im;
  logic [17:0] saved_carry_im;
  logic saved_low_im;

  always_ff @(posedge clk) begin
    saved_sum_re <= sum_re[27:10];
    saved_carry_re <= carry_re[27:10];
    saved_low_re <= low_carry_re;
    saved_sum_im <= sum_im[27:10];
    saved_carry_im <= carry_im[27:10];
    saved_low_im <= low_carry_im;
  end

  // Add the upper words and saturate to twelve bits
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;
  logic overflow_re;
  logic overflow_im;

  assign scaled_re = signed'(saved_sum_re + saved_carry_re + 18'(saved_low_re));
  assign scaled_im = signed'(saved_sum_im + saved_carry_im + 18'(saved_low_im));
  assign overflow_re = scaled_re[17:11] != {7{scaled_re[17]}};
  assign overflow_im = scaled_im[17:11] != {7{scaled_im[17]}};

  always_ff @(posedge clk) begin
    filter_re <= overflow_re ? {scaled_re[17], {11{~scaled_re[17]}}} : scaled_re[11:0];
    filter_im <= overflow_im ? {scaled_im[17], {11{~scaled_im[17]}}} : scaled_im[11:0];
  end

  // Track the samples through the tree
  logic reduce_valid;
  logic reduce_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      reduce_valid <= 1'b0;
      reduce_last <= 1'b0;
      filter_valid <= 1'b0;
      filter_last <= 1'b0;
    end else begin
      reduce_valid <= product_valid;
      reduce_last <= product_valid && product_last;
      filter_valid <= reduce_valid;
      filter_last <= reduce_last;
    end
  end

  // Delay x and the bin to meet the filter output
  logic [30:0] side [SIDE_DELAY];

  always_ff @(posedge clk) begin
    side[0] <= {side_bin, side_x_im, side_x_re};
    for (int stage = 1; stage < SIDE_DELAY; stage++) begin
      side[stage] <= side[stage-1];
    end
  end

  assign filter_x_re = side[SIDE_DELAY-1][11:0];
  assign filter_x_im = side[SIDE_DELAY-1][23:12];
  assign filter_bin = side[SIDE_DELAY-1][30:24];

  assign busy = reduce_valid || filter_valid;

endmodule
