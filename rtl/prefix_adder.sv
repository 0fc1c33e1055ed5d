// Kogge-Stone adder

module prefix_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] group_generate  [LEVELS:0];
  logic [WIDTH-1:0] group_propagate [LEVELS:0];

  // Form bit generate and propagate
  assign group_generate[0]  = a & b;
  assign group_propagate[0] = a ^ b;

  // Combine each bit with the group one span below
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar k = 0; k < WIDTH; k++) begin : g_bit
      if (k >= SPAN) begin : g_cell
        assign group_generate[level][k]  = group_generate[level-1][k] | (group_propagate[level-1][k] & group_generate[level-1][k-SPAN]);
        assign group_propagate[level][k] = group_propagate[level-1][k] & group_propagate[level-1][k-SPAN];
      end else begin : g_pass
        assign group_generate[level][k]  = group_generate[level-1][k];
        assign group_propagate[level][k] = group_propagate[level-1][k];
      end
    end
  end

  // Add the carries
  assign sum[0] = group_propagate[0][0];

  for (genvar k = 1; k < WIDTH; k++) begin : g_sum
    assign sum[k] = group_propagate[0][k] ^ group_generate[LEVELS][k-1];
  end

endmodule
