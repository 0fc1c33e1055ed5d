// Unit testbench of the SRAM wrappers and models

module tb_macros;

  // Clock
  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Large and small memory under test
  logic large_enable = 1'b0;
  logic large_write = 1'b0;
  logic [10:0] large_address = '0;
  logic [38:0] large_write_data = '0;
  logic [38:0] large_read_data;
  logic small_enable = 1'b0;
  logic small_write = 1'b0;
  logic [6:0] small_address = '0;
  logic [63:0] small_write_data = '0;
  logic [63:0] small_read_data;

  sram_2048x39 u_large (
    .clk        (clk),
    .enable     (large_enable),
    .write      (large_write),
    .address    (large_address),
    .write_data (large_write_data),
    .read_data  (large_read_data)
  );

  sram_128x64 u_small (
    .clk        (clk),
    .enable     (small_enable),
    .write      (small_write),
    .address    (small_address),
    .write_data (small_write_data),
    .read_data  (small_read_data)
  );

  int errors = 0;
  int checks = 0;
  logic four_state;

  function automatic void check(string what, logic [63:0] got, logic [63:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $display("MISMATCH %s: got %h, expected %h", what, got, expected);
    end
  endfunction

  function automatic void check_unknown(string what, logic [63:0] got);
    checks++;
    if (!$isunknown(got)) begin
      errors++;
      $display("MISMATCH %s: got %h, expected unknown bits", what, got);
    end
  endfunction

  // Drive one access to both memories and sample the read data after the edge
  task automatic access(logic enable, logic write, int address, logic [63:0] data);
    @(negedge clk);
    large_enable = enable;
    large_write = write;
    large_address = 11'(address);
    large_write_data = data[38:0];
    small_enable = enable;
    small_write = write;
    small_address = 7'(address);
    small_write_data = data;
    @(negedge clk);
    large_enable = 1'b0;
    large_write = 1'b0;
    small_enable = 1'b0;
    small_write = 1'b0;
  endtask

  task automatic read_check(int address, logic [63:0] expected);
    @(negedge clk);
    large_enable = 1'b1;
    large_write = 1'b0;
    large_address = 11'(address);
    small_enable = 1'b1;
    small_write = 1'b0;
    small_address = 7'(address);
    @(negedge clk);
    large_enable = 1'b0;
    small_enable = 1'b0;
    check($sformatf("large read of %0d", address), 64'(large_read_data), 64'(expected[38:0]));
    check($sformatf("small read of %0d", address), small_read_data, expected);
  endtask

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = $isunknown(probe);
    $display("simulator keeps unknown values: %0d", four_state);

    // Check that a word starts unknown
    if (four_state) begin
      read_check(3, 'x);
    end

    // Overwrite a word and read the last value, never the OR of both
    access(1'b1, 1'b1, 5, 64'h5555_5555_5555_5555);
    access(1'b1, 1'b1, 5, 64'h2222_2222_2222_2222);
    read_check(5, 64'h2222_2222_2222_2222);
    access(1'b1, 1'b1, 6, 64'h0123_4567_89ab_cdef);
    read_check(6, 64'h0123_4567_89ab_cdef);
    read_check(5, 64'h2222_2222_2222_2222);

    // Check that read data is unknown after a cycle without a read and after a write
    if (four_state) begin
      read_check(6, 64'h0123_4567_89ab_cdef);
      @(negedge clk);
      check_unknown("large read data after an idle cycle", 64'(large_read_data));
      check_unknown("small read data after an idle cycle", small_read_data);
      access(1'b1, 1'b1, 7, 64'hfedc_ba98_7654_3210);
      check_unknown("large read data after a write", 64'(large_read_data));
      check_unknown("small read data after a write", small_read_data);

      // Spoil a word on an unknown write enable
      access(1'b1, 1'bx, 7, 64'h0);
      read_check(7, 'x);
    end

    if (errors == 0) begin
      $display("UNIT PASS: %0d checks", checks);
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL: %0d of %0d checks failed", errors, checks);
    end
  end

endmodule
