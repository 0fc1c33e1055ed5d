// Carry-save adder tree

module carry_save_tree #(
  parameter int WIDTH = 25,
  parameter int INPUTS = 13
) (
  input  logic [WIDTH*INPUTS-1:0] terms,
  output logic [WIDTH-1:0]        sum,
  output logic [WIDTH-1:0]        carry
);

  // Count the words left after a number of 3:2 levels
  function automatic int count_after(int levels);
    int count;
    count = INPUTS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Count the levels down to two words
  function automatic int level_count();
    int count;
    int levels;
    count = INPUTS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Take the input words
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = count_after(level);
    logic [WIDTH-1:0] word [COUNT];

    if (level == 0) begin : g_first
      for (genvar index = 0; index < COUNT; index++) begin : g_term
        assign word[index] = terms[WIDTH*index +: WIDTH];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = count_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      // Compress each group of three words into a sum and a carry word
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;
        assign first = g_level[level-1].word[3*group];
        assign second = g_level[level-1].word[3*group+1];
        assign third = g_level[level-1].word[3*group+2];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) |
                          (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign word[2*group] = first ^ second ^ third;
        assign word[2*group+1] = {majority, 1'b0};
      end

      // Pass the remaining words on
      for (genvar index = 3 * GROUPS; index < PREVIOUS; index++) begin : g_pass
        assign word[index-GROUPS] = g_level[level-1].word[index];
      end
    end
  end

  assign sum = g_level[LEVELS].word[0];
  assign carry = g_level[LEVELS].word[1];

endmodule
