// Four-state check of the control outputs

module tb_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.8138;
  localparam int TIMEOUT = 8000;
  localparam int RESET_CYCLES = 16;
  localparam int JUDGE_FROM = 8;

  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic [127:0] tx_in_data;
  logic [3:0] tx_in_valid;
  logic [127:0] tx_out_data;
  logic [3:0] tx_out_valid;
  logic [31:0] obs_data;
  logic [6:0] obs_bin;
  logic obs_valid;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dpd_adapt dut (.*);

  // Clocks: axi_clk rises with every second core_clk rising edge
  initial begin
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1;
      axi_clk = !axi_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 0;
    end
  end

  longint cycle;
  int errors;
  int judged;
  int response_unknown;
  int response_unknown_valid;
  bit judging;

  initial begin
    cycle = 0;
    errors = 0;
    judged = 0;
    response_unknown = 0;
    response_unknown_valid = 0;
    judging = 0;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Every control output is known at every falling edge once the resets have acted
  always @(negedge core_clk) begin
    if (judging) begin
      judged++;
      if ($isunknown(tx_out_valid))
        fail($sformatf("tx_out_valid %b", tx_out_valid));
      if ($isunknown(s_axi_awready))
        fail($sformatf("s_axi_awready %b", s_axi_awready));
      if ($isunknown(s_axi_wready))
        fail($sformatf("s_axi_wready %b", s_axi_wready));
      if ($isunknown(s_axi_bvalid))
        fail($sformatf("s_axi_bvalid %b", s_axi_bvalid));
      if ($isunknown(s_axi_bresp)) begin
        fail($sformatf("s_axi_bresp %b with s_axi_bvalid %b", s_axi_bresp, s_axi_bvalid));
        response_unknown++;
        if (s_axi_bvalid !== 1'b0)
          response_unknown_valid++;
      end
      if ($isunknown(s_axi_arready))
        fail($sformatf("s_axi_arready %b", s_axi_arready));
      if ($isunknown(s_axi_rvalid))
        fail($sformatf("s_axi_rvalid %b", s_axi_rvalid));
      if ($isunknown(s_axi_rresp)) begin
        fail($sformatf("s_axi_rresp %b with s_axi_rvalid %b", s_axi_rresp, s_axi_rvalid));
        response_unknown++;
        if (s_axi_rvalid !== 1'b0)
          response_unknown_valid++;
      end
      if ($isunknown(irq))
        fail($sformatf("irq %b", irq));
    end
  end

  // Samples with known values, a new one every cycle
  always @(negedge core_clk) begin
    #(PERIOD_NS / 4.0);
    tx_in_data <= {4{cycle[15:0] * 16'd40503, cycle[15:0] ^ 16'h5A5A}};
    obs_data <= {cycle[15:0] * 16'd27361, ~cycle[15:0]};
    obs_bin <= cycle[9:3];
  end

  // AXI requests, presented in the first half of an axi_clk cycle and sampled before its end
  task automatic wait_early();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b1);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic wait_late();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    int waited;
    wait_early();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    waited = 0;
    do begin
      wait_late();
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < TIMEOUT);
    wait_early();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    while (s_axi_bvalid !== 1'b1 && waited < TIMEOUT) begin
      wait_late();
      waited++;
    end
    if (waited >= TIMEOUT)
      fail($sformatf("write %h got no response", address));
    else if (s_axi_bresp !== expected)
      fail($sformatf("write %h answered %b, expected %b", address, s_axi_bresp, expected));
  endtask

  task automatic read(input logic [15:0] address, input logic [1:0] expected, output logic [31:0] data);
    int waited;
    wait_early();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    waited = 0;
    do begin
      wait_late();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < TIMEOUT);
    wait_early();
    s_axi_arvalid = 0;
    while (s_axi_rvalid !== 1'b1 && waited < TIMEOUT) begin
      wait_late();
      waited++;
    end
    data = s_axi_rdata;
    if (waited >= TIMEOUT)
      fail($sformatf("read %h got no response", address));
    else if (s_axi_rresp !== expected)
      fail($sformatf("read %h answered %b, expected %b", address, s_axi_rresp, expected));
  endtask

  // Start a command and wait for its done bit on irq
  task automatic command(input int bit_index, input string name);
    longint start;
    logic [31:0] status;
    start = cycle;
    write(16'h0004, 32'h1 << bit_index, 2'b00);
    while (irq !== 1'b1 && cycle < start + TIMEOUT)
      @(negedge core_clk);
    if (irq !== 1'b1) begin
      fail($sformatf("no irq for %s", name));
      return;
    end
    read(16'h0008, 2'b00, status);
    $display("cycle %0d: %s done, STATUS %h", cycle, name, status);
    write(16'h0008, 32'h1E, 2'b00);
    start = cycle;
    while (irq !== 1'b0 && cycle < start + 16)
      @(negedge core_clk);
    if (irq !== 1'b0)
      fail($sformatf("irq still high after %s was cleared", name));
  endtask

  initial begin
    logic [31:0] data;

    // Known inputs from time zero, both resets asserted
    core_rst_n = 0;
    axi_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    tx_in_data = '0;
    tx_in_valid = '0;
    obs_data = '0;
    obs_bin = '0;
    obs_valid = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;

    // Judge from the minimum reset length on, while the resets are still held
    repeat (JUDGE_FROM)
      @(negedge core_clk);
    judging = 1;
    repeat (RESET_CYCLES - JUDGE_FROM)
      @(negedge core_clk);
    #(PERIOD_NS / 4.0);
    core_rst_n = 1;
    axi_rst_n = 1;
    $display("cycle %0d: resets released", cycle);
    repeat (20)
      @(negedge core_clk);

    // Registers, errors and every response code
    read(16'h0000, 2'b00, data);
    $display("cycle %0d: INFO %h", cycle, data);
    write(16'h000C, 32'h1E, 2'b00);
    write(16'h0010, 32'h0000_0002, 2'b00);
    write(16'h0100, 32'h0000_0400, 2'b00);
    read(16'h0008, 2'b00, data);
    read(16'h0014, 2'b11, data);
    write(16'h0002, 32'h0, 2'b10);
    read(16'h2000, 2'b00, data);

    // One capture and one iteration
    tx_in_valid = 4'hF;
    obs_valid = 1;
    command(0, "CAPTURE");
    command(1, "TABLE_PASS");
    command(2, "CORRELATE");
    read(16'h1000, 2'b00, data);
    read(16'h0200, 2'b00, data);

    $display("%0d cycles judged, %0d unknown control outputs", judged, errors);
    $display("bresp or rresp unknown %0d times, %0d of them with its valid not low", response_unknown,
             response_unknown_valid);
    if (errors == 0 && judged > 1000)
      $display("XCHECK PASS");
    else begin
      $display("XCHECK FAIL");
      $error("%0d unknown control outputs or failed steps", errors);
    end
    $finish;
  end

endmodule
