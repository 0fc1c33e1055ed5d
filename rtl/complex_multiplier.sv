// Pipelined 12x12 complex multiplier

module complex_multiplier #(
  parameter logic [9:0] ROUNDING = '0
) (
  input  logic               clk,
  input  logic               conjugate,
  input  logic signed [11:0] a_re,
  input  logic signed [11:0] a_im,
  input  logic signed [11:0] b_re,
  input  logic signed [11:0] b_im,
  output logic signed [24:0] product_re,
  output logic signed [24:0] product_im
);

  // Every 13-bit row enters the tree as {~sign, low bits}, which adds 2^12 at the row's shift. The constant
  // takes these back and carries the rounding term.
  localparam logic [24:0] ROW_OFFSETS = 25'h0AAA000;
  localparam logic [24:0] CONSTANT = 25'(-ROW_OFFSETS) | 25'(ROUNDING);

  // Recode both b operands into radix-4 digits
  logic [12:0] recoded [2];
  logic [5:0] digit_one [2];
  logic [5:0] digit_two [2];
  logic [5:0] digit_negative [2];

  assign recoded[0] = {b_re, 1'b0};
  assign recoded[1] = {b_im, 1'b0};

  for (genvar operand = 0; operand < 2; operand++) begin : g_recode
    for (genvar digit = 0; digit < 6; digit++) begin : g_digit
      logic high;
      logic middle;
      logic low;
      assign high = recoded[operand][2*digit+2];
      assign middle = recoded[operand][2*digit+1];
      assign low = recoded[operand][2*digit];
      assign digit_one[operand][digit] = middle ^ low;
      assign digit_two[operand][digit] = (high ^ middle) & ~(middle ^ low);
      assign digit_negative[operand][digit] = high;
    end
  end

  // Pair each multiplicand with the digits of one b operand. A subtracted product gets negated digits instead
  // of a negated operand, so -2048 never needs a thirteenth bit.
  logic signed [11:0] multiplicand [4];
  logic subtract [4];

  assign multiplicand[0] = a_re;
  assign multiplicand[1] = a_im;
  assign multiplicand[2] = a_im;
  assign multiplicand[3] = a_re;
  assign subtract[0] = 1'b0;
  assign subtract[1] = ~conjugate;
  assign subtract[2] = 1'b0;
  assign subtract[3] = conjugate;

  // Select the partial product rows. The +1 that completes a negated row sits in the next row's free column.
  logic [24:0] rows [4][6];
  logic [5:0] row_negative [4];

  for (genvar group = 0; group < 4; group++) begin : g_group
    for (genvar digit = 0; digit < 6; digit++) begin : g_row
      logic [12:0] selected;
      logic [12:0] row;
      logic [24:0] shifted;
      assign selected = digit_one[group%2][digit] ? {multiplicand[group][11], multiplicand[group]} :
                        digit_two[group%2][digit] ? {multiplicand[group], 1'b0} : 13'd0;
      assign row_negative[group][digit] = digit_negative[group%2][digit] ^ subtract[group];
      assign row = selected ^ {13{row_negative[group][digit]}};
      assign shifted = 25'({~row[12], row[11:0]}) << (2 * digit);
      if (digit == 0) begin : g_lead
        assign rows[group][digit] = shifted;
      end else begin : g_follow
        assign rows[group][digit] = shifted | (25'(row_negative[group][digit-1]) << (2 * digit - 2));
      end
    end
  end

  // Add the last two negation bits, which share column 10, into the constant word
  logic [1:0] last_negatives_re;
  logic [1:0] last_negatives_im;
  logic [24:0] constant_re;
  logic [24:0] constant_im;

  assign last_negatives_re = 2'(row_negative[0][5]) + 2'(row_negative[1][5]);
  assign last_negatives_im = 2'(row_negative[2][5]) + 2'(row_negative[3][5]);
  assign constant_re = CONSTANT | {13'd0, last_negatives_re, 10'd0};
  assign constant_im = CONSTANT | {13'd0, last_negatives_im, 10'd0};

  // Reduce the thirteen words of each output to two
  logic [24:0] sum_re;
  logic [24:0] carry_re;
  logic [24:0] sum_im;
  logic [24:0] carry_im;

  carry_save_tree #(
    .WIDTH  (25),
    .INPUTS (13)
  ) u_tree_re (
    .terms ({constant_re, rows[1][5], rows[1][4], rows[1][3], rows[1][2], rows[1][1], rows[1][0],
             rows[0][5], rows[0][4], rows[0][3], rows[0][2], rows[0][1], rows[0][0]}),
    .sum   (sum_re),
    .carry (carry_re)
  );

  carry_save_tree #(
    .WIDTH  (25),
    .INPUTS (13)
  ) u_tree_im (
    .terms ({constant_im, rows[3][5], rows[3][4], rows[3][3], rows[3][2], rows[3][1], rows[3][0],
             rows[2][5], rows[2][4], rows[2][3], rows[2][2], rows[2][1], rows[2][0]}),
    .sum   (sum_im),
    .carry (carry_im)
  );

  // Register the carry-save words. This tree leaves sum bit 24 at one and carry bits 2:0 at zero for every input,
  // so those bits are not stored.
  logic [23:0] saved_sum_re;
  logic [21:0] saved_carry_re;
  logic [23:0] saved_sum_im;
  logic [21:0] saved_carry_im;

  always_ff @(posedge clk) begin
    saved_sum_re <= 24'(sum_re);
    saved_carry_re <= 22'(carry_re >> 3);
    saved_sum_im <= 24'(sum_im);
    saved_carry_im <= 22'(carry_im >> 3);
  end

  // Add the two words
  always_ff @(posedge clk) begin
    product_re <= signed'({1'b1, saved_sum_re} + {saved_carry_re, 3'b000});
    product_im <= signed'({1'b1, saved_sum_im} + {saved_carry_im, 3'b000});
  end

endmodule
