// Scan shift test of a stitched netlist

module tb_scan_shift;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int COMPARED = 128;

  logic core_clk;
  logic axi_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [127:0] tx_out_data;
  logic [3:0] tx_out_valid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic irq;

  // Functional inputs stay at fixed values while the chains shift
  dpd_adapt dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(1'b1),
    .axi_rst_n(1'b1),
    .tx_in_data(128'b0),
    .tx_in_valid(4'b0),
    .tx_out_data(tx_out_data),
    .tx_out_valid(tx_out_valid),
    .obs_data(32'b0),
    .obs_bin(7'b0),
    .obs_valid(1'b0),
    .s_axi_awaddr(16'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'b0),
    .s_axi_wstrb(4'b0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(16'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift rate, rising together
  initial begin
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = !core_clk;
      axi_clk = !axi_clk;
    end
  end

  int expected_length[CHAINS];
  bit expected_invert[CHAINS];
  int cycles;
  logic [CHAINS-1:0] applied[];
  logic [CHAINS-1:0] observed[];
  logic [31:0] generator[CHAINS];

  // Next bit of a chain's own xorshift sequence
  function automatic logic next_bit(int chain);
    logic [31:0] state;
    state = generator[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    generator[chain] = state;
    return state[0];
  endfunction

  // Smallest length and polarity under which scan_out repeats scan_in, or -1
  function automatic int measure(int chain, output bit invert);
    for (int length = 1; length <= cycles - COMPARED; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit matched;
        matched = 1;
        for (int edge_index = length; edge_index <= cycles && matched; edge_index++)
          if (observed[edge_index][chain] !== (applied[edge_index - length + 1][chain] ^ polarity[0]))
            matched = 0;
        if (matched) begin
          invert = polarity[0];
          return length;
        end
      end
    end
    invert = 0;
    return -1;
  endfunction

  initial begin
    int chains;
    int longest;
    int failures;
    scan_en = 1;
    scan_in = '0;
    failures = 0;

    // Read the chains that the netlist trace found
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("ERROR the trace gives no chain count, or not %0d chains", CHAINS);
      $display("SCAN SHIFT FAIL");
      $error("no chain table");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert)) begin
        $display("ERROR no length or polarity for chain %0d", chain);
        $display("SCAN SHIFT FAIL");
        $error("incomplete chain table");
        $finish;
      end
      expected_invert[chain] = invert[0];
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
      generator[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0107);
    end
    cycles = longest + 2 * COMPARED;
    applied = new[cycles + 1];
    observed = new[cycles + 1];
    $display("shifting %0d cycles at %0.1f ns with scan_en high, longest chain %0d", cycles, PERIOD_NS, longest);

    // Apply each bit after a falling edge, and read scan_out after the rising edge that follows
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      @(negedge core_clk);
      if (edge_index > 1)
        observed[edge_index - 1] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        applied[edge_index][chain] = next_bit(chain);
      scan_in = applied[edge_index];
      if (edge_index % 128 == 0)
        $display("cycle %0d of %0d", edge_index, cycles);
    end
    @(negedge core_clk);
    observed[cycles] = scan_out;

    // Compare every chain with its traced length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit invert;
      bit pass;
      length = measure(chain, invert);
      pass = length == expected_length[chain] && invert == expected_invert[chain];
      $display("chain %2d: traced %4d %s, measured %4d %s, %s", chain, expected_length[chain],
               expected_invert[chain] ? "inverting" : "true", length, length < 0 ? "-" : invert ? "inverting" : "true",
               pass ? "pass" : "FAIL");
      if (!pass)
        failures++;
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else begin
      $display("%0d chains failed", failures);
      $display("SCAN SHIFT FAIL");
      $error("%0d chains failed", failures);
    end
    $finish;
  end

endmodule
