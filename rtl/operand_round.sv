// Replay operand rounding of a 16-bit sample

module operand_round (
  input  logic signed [15:0] value,
  output logic signed [11:0] operand
);

  // Add half an output step and drop four bits
  logic signed [12:0] rounded;

  assign rounded = 13'((17'(value) + 17'sd8) >>> 4);

  // Saturate to twelve bits
  logic overflow;

  assign overflow = rounded[12] ^ rounded[11];
  assign operand = overflow ? {rounded[12], {11{~rounded[12]}}} : rounded[11:0];

endmodule
