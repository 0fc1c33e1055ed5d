// AXI slave and register file unit test

`timescale 1ns/1ps

module tb_axi_regs;

  localparam int LANES = 6;
  localparam int TIMEOUT = 200;
  localparam int ENGINE_CYCLES = 400;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Clocks with coinciding rising edges
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;
  int checks = 0;
  logic monitor_on = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.5;
    forever begin
      axi_clk = ~axi_clk;
      #1;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: got %h, expected %h", what, seen, wanted));
    end
  endfunction

  // Resets as in the top
  logic core_reset_sync;
  logic core_reset;
  logic axi_reset;
  logic axi_core_reset;

  reset_synchronizer u_core_reset_sync (.clk(core_clk), .reset_n_in(core_rst_n), .reset_out(core_reset_sync));
  reset_synchronizer u_axi_reset_sync (.clk(axi_clk), .reset_n_in(axi_rst_n), .reset_out(axi_reset));
  reset_synchronizer u_axi_core_reset_sync (.clk(axi_clk), .reset_n_in(core_rst_n), .reset_out(axi_core_reset));

  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_sync;
  end

  // AXI master signals
  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;
  logic        irq;

  // Slave to register file
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        request_strobe_full;
  logic        axi_phase;
  logic        response_toggle;
  logic [1:0]  response_code;
  logic [31:0] response_data;
  logic        irq_level;

  axi_slave u_axi_slave (
    .clk                 (axi_clk),
    .rst                 (axi_reset),
    .core_reset          (axi_core_reset),
    .s_axi_awaddr        (awaddr),
    .s_axi_awvalid       (awvalid),
    .s_axi_awready       (awready),
    .s_axi_wdata         (wdata),
    .s_axi_wstrb         (wstrb),
    .s_axi_wvalid        (wvalid),
    .s_axi_wready        (wready),
    .s_axi_bresp         (bresp),
    .s_axi_bvalid        (bvalid),
    .s_axi_bready        (bready),
    .s_axi_araddr        (araddr),
    .s_axi_arvalid       (arvalid),
    .s_axi_arready       (arready),
    .s_axi_rdata         (rdata),
    .s_axi_rresp         (rresp),
    .s_axi_rvalid        (rvalid),
    .s_axi_rready        (rready),
    .irq                 (irq),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .phase               (axi_phase),
    .response_toggle     (response_toggle),
    .response_code       (response_code),
    .response_data       (response_data),
    .irq_level           (irq_level)
  );

  // Engine model: a command keeps BUSY for a fixed time, then raises its done bit
  logic       busy;
  logic       command_capture;
  logic       command_table;
  logic       command_correlate;
  logic [4:1] engine_done;
  logic [4:1] forced_set = '0;
  int         engine_count;
  logic [2:0] engine_kind;
  logic       capture_fails = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      engine_count <= 0;
      engine_kind <= '0;
      engine_done <= '0;
    end else begin
      engine_done <= '0;
      if (command_capture || command_table || command_correlate) begin
        if (engine_count != 0) begin
          fail("command while the engine is busy");
        end
        engine_count <= ENGINE_CYCLES;
        engine_kind <= {command_correlate, command_table, command_capture};
      end else if (engine_count != 0) begin
        engine_count <= engine_count - 1;
        if (engine_count == 2) begin
          engine_done <= {engine_kind[0] && capture_fails, engine_kind[2], engine_kind[1],
                          engine_kind[0] && !capture_fails};
        end
      end
    end
  end

  assign busy = engine_count != 0;

  // Unit models behind the register file
  logic [1:0]             chain;
  logic [9:0]             align;
  logic [LANES-1:0][11:0] tap_re;
  logic [LANES-1:0][11:0] tap_im;
  logic [LANES-1:0][39:0] result_re;
  logic [LANES-1:0][39:0] result_im;
  logic [LANES-1:0][39:0] accumulator_re;
  logic [LANES-1:0][39:0] accumulator_im;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_values
    assign result_re[lane] = {8'(8'h80 + lane), 32'(32'h1111_0000 + lane)};
    assign result_im[lane] = {8'(8'h10 + lane), 32'(32'h2222_0000 + lane)};
    assign accumulator_re[lane] = {8'(8'hF0 + lane), 32'(32'h3333_0000 + lane)};
    assign accumulator_im[lane] = {8'(8'h7F - lane), 32'(32'h4444_0000 + lane)};
  end

  logic        bin_access;
  logic        bin_read_request;
  logic [6:0]  bin_read_bin;
  logic        bin_read_valid;
  logic [39:0] bin_read_cross_re;
  logic [39:0] bin_read_cross_im;
  logic [39:0] bin_read_energy;
  logic [11:0] bin_read_count;
  logic [2:0]  bin_pipe;
  logic [6:0]  bin_held;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bin_pipe <= '0;
    end else begin
      bin_pipe <= {bin_pipe[1:0], bin_read_request};
    end
    if (bin_read_request) begin
      bin_held <= bin_read_bin;
    end
  end

  assign bin_read_valid = bin_pipe[2];
  assign bin_read_cross_re = {8'(8'h80 | bin_held), 32'(32'hA000_0000 | bin_held)};
  assign bin_read_cross_im = {8'(bin_held), 32'(32'hB000_0000 | bin_held)};
  assign bin_read_energy = {8'(8'h40 | bin_held), 32'(32'hC000_0000 | bin_held)};
  assign bin_read_count = 12'(12'h800 | bin_held);

  logic        table_access;
  logic        table_request;
  logic        table_write;
  logic [6:0]  table_address;
  logic [31:0] table_write_data;
  logic        table_read_valid;
  logic [31:0] table_read_data;
  logic [31:0] table_memory [128];
  logic [2:0]  table_pipe;
  logic        table_commit;
  logic [6:0]  commit_address;
  logic [31:0] commit_data;

  // Like table_apply, a write is taken into registers unless the core reset is in effect, and then stored
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      table_pipe <= '0;
      table_commit <= 1'b0;
    end else begin
      table_pipe <= {table_pipe[1:0], table_request && !table_write};
      table_commit <= table_request && table_write;
    end
    commit_address <= table_address;
    commit_data <= table_write_data;
    if (table_commit) begin
      table_memory[commit_address] <= commit_data & 32'h0FFF_0FFF;
    end
    if (table_request && !table_write) begin
      table_read_data <= table_memory[table_address];
    end
  end

  assign table_read_valid = table_pipe[2];

  // Capture and result memories
  logic        ref_enable;
  logic        ref_write;
  logic [10:0] ref_address;
  logic [38:0] ref_read_data;
  logic        obs_enable;
  logic        obs_write;
  logic [10:0] obs_address;
  logic [38:0] obs_read_data;
  logic        res_enable;
  logic        res_write;
  logic [10:0] res_address;
  logic [38:0] res_read_data;

  sram_2048x39 u_ref (.clk(core_clk), .enable(ref_enable), .write(ref_write), .address(ref_address),
                      .write_data('0), .read_data(ref_read_data));
  sram_2048x39 u_obs (.clk(core_clk), .enable(obs_enable), .write(obs_write), .address(obs_address),
                      .write_data('0), .read_data(obs_read_data));
  sram_2048x39 u_res (.clk(core_clk), .enable(res_enable), .write(res_write), .address(res_address),
                      .write_data('0), .read_data(res_read_data));

  register_file #(
    .LANES (LANES)
  ) u_register_file (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .axi_reset           (axi_reset),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .axi_phase           (axi_phase),
    .response_toggle     (response_toggle),
    .response_code       (response_code),
    .response_data       (response_data),
    .irq_level           (irq_level),
    .busy                (busy),
    .capture_done        (engine_done[1] || forced_set[1]),
    .capture_error       (engine_done[4] || forced_set[4]),
    .table_done          (engine_done[2] || forced_set[2]),
    .correlate_done      (engine_done[3] || forced_set[3]),
    .command_capture     (command_capture),
    .command_table       (command_table),
    .command_correlate   (command_correlate),
    .chain               (chain),
    .align               (align),
    .tap_re              (tap_re),
    .tap_im              (tap_im),
    .result_re           (result_re),
    .result_im           (result_im),
    .accumulator_re      (accumulator_re),
    .accumulator_im      (accumulator_im),
    .bin_access          (bin_access),
    .bin_read_request    (bin_read_request),
    .bin_read_bin        (bin_read_bin),
    .bin_read_valid      (bin_read_valid),
    .bin_read_cross_re   (bin_read_cross_re),
    .bin_read_cross_im   (bin_read_cross_im),
    .bin_read_energy     (bin_read_energy),
    .bin_read_count      (bin_read_count),
    .table_access        (table_access),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_read_valid    (table_read_valid),
    .table_read_data     (table_read_data),
    .pass                (2'd0),
    .replay_read_enable  (1'b0),
    .replay_read_address (11'd0),
    .capture_ref_write   (1'b0),
    .capture_ref_address (11'd0),
    .capture_obs_write   (1'b0),
    .capture_obs_address (11'd0),
    .table_res_write     (1'b0),
    .table_res_address   (11'd0),
    .ref_read_data       (ref_read_data[31:0]),
    .obs_read_data       (obs_read_data),
    .res_read_data       (res_read_data[31:0]),
    .ref_enable          (ref_enable),
    .ref_write           (ref_write),
    .ref_address         (ref_address),
    .obs_enable          (obs_enable),
    .obs_write           (obs_write),
    .obs_address         (obs_address),
    .res_enable          (res_enable),
    .res_write           (res_write),
    .res_address         (res_address)
  );

  // The unit clocks must run from each request to its answer
  logic table_write_before = 1'b0;

  always @(negedge core_clk) begin
    if (!core_reset && monitor_on) begin
      if (bin_read_request && !bin_access) fail("bin request without bin_access");
      if (bin_pipe != 0 && !bin_access) fail("bin read in flight without bin_access");
      if (table_request && !table_access) fail("table request without table_access");
      if (table_pipe != 0 && !table_access) fail("table read in flight without table_access");
      if (table_write_before && !table_access) fail("table write in flight without table_access");
      if (busy && (bin_access || table_access)) fail("memory access while busy");
    end
    table_write_before = table_request && table_write;
  end

  // Protocol monitor just before each axi_clk edge
  logic previous_awvalid = 1'b0;
  logic previous_wvalid = 1'b0;
  logic previous_arvalid = 1'b0;
  logic previous_awready = 1'b0;
  logic previous_arready = 1'b0;
  logic previous_bvalid = 1'b0;
  logic previous_rvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic previous_rready = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic [1:0] previous_rresp = '0;
  logic [31:0] previous_rdata = '0;
  int outstanding = 0;

  always @(negedge core_clk) begin
    if (axi_clk === 1'b0) begin
      monitor();
    end
  end

  function automatic void monitor();
    if (monitor_on) begin
      if (awready !== wready) fail("awready and wready differ");
      if (awready && !(previous_awvalid && previous_wvalid)) fail("awready without a write presented before");
      if (arready && !previous_arvalid) fail("arready without a read presented before");
      if (awready && previous_awready) fail("awready for two cycles");
      if (arready && previous_arready) fail("arready for two cycles");
      if ((awready || arready) && (core_rst_n !== 1'b1 || axi_rst_n !== 1'b1)) fail("ready during a reset");
      if (awready && arready) fail("write and read taken together");
      if (previous_bvalid && !previous_bready && (!bvalid || bresp !== previous_bresp))
        fail("write response changed before bready");
      if (previous_rvalid && !previous_rready && (!rvalid || rresp !== previous_rresp || rdata !== previous_rdata))
        fail("read response changed before rready");
      if (rvalid && rresp != OKAY && rdata != 0) fail("read data with an error response");
      if (axi_rst_n !== 1'b1 && (awready || wready || arready || bvalid || rvalid || bresp != 0 || rresp != 0
                                 || rdata != 0 || irq)) fail("AXI output high during the AXI reset");
      if (axi_rst_n !== 1'b1) begin
        outstanding = 0;
      end else begin
        if ((bvalid && bready) || (rvalid && rready)) outstanding--;
        if ((awvalid && awready) || (arvalid && arready)) outstanding++;
      end
      if (outstanding < 0 || outstanding > 1) fail($sformatf("%0d transfers outstanding", outstanding));
    end
    previous_awvalid = awvalid;
    previous_wvalid = wvalid;
    previous_arvalid = arvalid;
    previous_awready = awready;
    previous_arready = arready;
    previous_bvalid = bvalid;
    previous_rvalid = rvalid;
    previous_bready = bready;
    previous_rready = rready;
    previous_bresp = bresp;
    previous_rresp = rresp;
    previous_rdata = rdata;
  endfunction

  // Outputs must drop at once when a reset asserts
  always @(negedge axi_rst_n) begin
    #0.1;
    if (monitor_on && (awready || wready || arready || bvalid || rvalid || bresp != 0 || rresp != 0 || rdata != 0
                       || irq)) fail("AXI outputs not low right after the AXI reset asserted");
  end

  always @(negedge core_rst_n) begin
    #0.1;
    if (monitor_on && (awready || wready || arready)) fail("readies not low right after the core reset asserted");
  end

  // Addresses that no register or window covers
  logic [15:0] unmapped_addresses [] = '{16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h00FC, 16'h0118, 16'h011C,
                                         16'h0120, 16'h01FC, 16'h02C0, 16'h02FC, 16'h0300, 16'h0FFC, 16'h101C,
                                         16'h1FFC, 16'h2200, 16'h3000, 16'h4000, 16'h7FFC};

  // Master tasks
  // Drive just after an axi_clk rising edge, sample just before the next one
  task automatic early();
    do begin
      @(negedge core_clk);
    end while (axi_clk !== 1'b1);
  endtask

  task automatic late();
    do begin
      @(negedge core_clk);
    end while (axi_clk !== 1'b0);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    int waited;
    waited = 0;
    early();
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do begin
      late();
      waited++;
    end while (!(awready && wready) && waited < TIMEOUT);
    early();
    awvalid = 1'b0;
    wvalid = 1'b0;
    do begin
      late();
      waited++;
    end while (!(bvalid && bready) && waited < TIMEOUT);
    if (waited >= TIMEOUT) fail($sformatf("write to %h timed out", address));
    response = bresp;
    early();
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    early();
    araddr = address;
    arvalid = 1'b1;
    do begin
      late();
      waited++;
    end while (!arready && waited < TIMEOUT);
    early();
    arvalid = 1'b0;
    do begin
      late();
      waited++;
    end while (!(rvalid && rready) && waited < TIMEOUT);
    if (waited >= TIMEOUT) fail($sformatf("read of %h timed out", address));
    data = rdata;
    response = rresp;
    early();
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] wanted);
    logic [1:0] response;
    write(address, data, strobe, response);
    expect_equal($sformatf("write %h response", address), 32'(response), 32'(wanted));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] wanted_data, input logic [1:0] wanted);
    logic [1:0] response;
    logic [31:0] data;
    read(address, data, response);
    expect_equal($sformatf("read %h response", address), 32'(response), 32'(wanted));
    expect_equal($sformatf("read %h data", address), data, wanted_data);
  endtask

  task automatic wait_idle();
    while (busy) @(negedge core_clk);
    repeat (2) early();
  endtask

  task automatic reset_both();
    #0.2;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (6) @(posedge axi_clk);
  endtask

  // Expected values
  function automatic logic [31:0] high_word(logic [39:0] value);
    return {{24{value[39]}}, value[39:32]};
  endfunction

  // Checks
  task automatic check_reset_values();
    $display("reset values");
    expect_read(16'h0000, 32'(LANES), OKAY);
    expect_read(16'h0004, 32'h0, OKAY);
    expect_read(16'h0008, 32'h0, OKAY);
    expect_read(16'h000C, 32'h0, OKAY);
    expect_read(16'h0010, 32'h0, OKAY);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(16'(16'h0100 + 4 * lane), 32'h0, OKAY);
    end
  endtask

  task automatic check_registers();
    $display("register fields");
    expect_write(16'h000C, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(16'h000C, 32'h0000_001E, OKAY);
    expect_write(16'h0010, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(16'h0010, 32'h03FF_0003, OKAY);
    expect_equal("chain", 32'(chain), 32'h3);
    expect_equal("align", 32'(align), 32'h3FF);
    expect_write(16'h0010, 32'h0155_0002, 4'hF, OKAY);
    expect_read(16'h0010, 32'h0155_0002, OKAY);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_write(16'(16'h0100 + 4 * lane), 32'hF000_F000 | (32'(lane + 1) << 16) | 32'(12'h800 + lane), 4'hF,
                   OKAY);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(16'(16'h0100 + 4 * lane), (32'(lane + 1) << 16) | 32'(12'h800 + lane), OKAY);
      expect_equal("tap_re", 32'(tap_re[lane]), 32'(12'h800 + lane));
      expect_equal("tap_im", 32'(tap_im[lane]), 32'(lane + 1));
    end
    expect_write(16'h0004, 32'h0, 4'hF, OKAY);
    expect_equal("busy after COMMAND 0", 32'(busy), 32'h0);
    expect_write(16'h0004, 32'hFFFF_FFF8, 4'hF, OKAY);
    expect_equal("busy after COMMAND with upper bits", 32'(busy), 32'h0);
    expect_write(16'h0008, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(16'h0008, 32'h0, OKAY);
    expect_write(16'h0000, 32'h0, 4'hF, SLVERR);
    expect_read(16'h0000, 32'(LANES), OKAY);
  endtask

  task automatic check_lane_results();
    $display("lane results");
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] base;
      base = 16'(16'h0200 + 32 * lane);
      expect_read(base + 0, result_re[lane][31:0], OKAY);
      expect_read(base + 4, high_word(result_re[lane]), OKAY);
      expect_read(base + 8, result_im[lane][31:0], OKAY);
      expect_read(base + 12, high_word(result_im[lane]), OKAY);
      expect_read(base + 16, accumulator_re[lane][31:0], OKAY);
      expect_read(base + 20, high_word(accumulator_re[lane]), OKAY);
      expect_read(base + 24, accumulator_im[lane][31:0], OKAY);
      expect_read(base + 28, high_word(accumulator_im[lane]), OKAY);
    end
  endtask

  task automatic check_bins();
    $display("bins");
    for (int bin = 0; bin < 128; bin += 21) begin
      logic [15:0] base;
      logic [6:0] b;
      b = 7'(bin);
      base = 16'(16'h1000 + 32 * bin);
      expect_read(base + 0, 32'hA000_0000 | 32'(b), OKAY);
      expect_read(base + 4, high_word({8'(8'h80 | b), 32'h0}), OKAY);
      expect_read(base + 8, 32'hB000_0000 | 32'(b), OKAY);
      expect_read(base + 12, high_word({8'(b), 32'h0}), OKAY);
      expect_read(base + 16, 32'hC000_0000 | 32'(b), OKAY);
      expect_read(base + 20, high_word({8'(8'h40 | b), 32'h0}), OKAY);
      expect_read(base + 24, 32'(12'h800 | 12'(b)), OKAY);
      expect_read(base + 28, 32'h0, DECERR);
    end
  endtask

  task automatic check_table();
    $display("table");
    for (int entry = 0; entry < 128; entry += 9) begin
      expect_write(16'(16'h2000 + 4 * entry), 32'hFFFF_FFFF ^ (32'(entry) * 32'h0001_0003), 4'hF, OKAY);
    end
    for (int entry = 0; entry < 128; entry += 9) begin
      expect_read(16'(16'h2000 + 4 * entry), (32'hFFFF_FFFF ^ (32'(entry) * 32'h0001_0003)) & 32'h0FFF_0FFF, OKAY);
    end
    expect_write(16'h2004, 32'h1, 4'h7, SLVERR);
  endtask

  task automatic check_memories();
    $display("REF, RES and OBS");
    for (int n = 0; n < 2048; n += 127) begin
      u_ref.u_macro.memory[n] = {7'h55, 32'(32'h1234_0000 + n)};
      u_res.u_macro.memory[n] = {7'h2A, 32'(32'h5678_0000 + n)};
      u_obs.u_macro.memory[n] = {7'(n), 32'(32'h9ABC_0000 + n)};
    end
    for (int n = 0; n < 2048; n += 127) begin
      expect_read(16'(16'h8000 + 4 * n), 32'(32'h1234_0000 + n), OKAY);
      expect_read(16'(16'hA000 + 4 * n), 32'(32'h5678_0000 + n), OKAY);
      expect_read(16'(16'hC000 + 8 * n), 32'(32'h9ABC_0000 + n), OKAY);
      expect_read(16'(16'hC004 + 8 * n), 32'(n % 128), OKAY);
    end
  endtask

  task automatic check_response_rules();
    $display("response rules");
    // Misaligned comes first
    expect_read(16'h0001, 32'h0, SLVERR);
    expect_read(16'h0002, 32'h0, SLVERR);
    expect_read(16'h4003, 32'h0, SLVERR);
    expect_write(16'h0006, 32'h0, 4'hF, SLVERR);
    expect_write(16'h3001, 32'h0, 4'h0, SLVERR);
    // Unmapped
    foreach (unmapped_addresses[index]) begin
      expect_read(unmapped_addresses[index], 32'h0, DECERR);
      expect_write(unmapped_addresses[index], 32'h0, 4'h1, DECERR);
    end
    // Strobes
    expect_write(16'h000C, 32'h0, 4'hF, OKAY);
    for (int strobe = 0; strobe < 15; strobe++) begin
      expect_write(16'h000C, 32'h1E, 4'(strobe), SLVERR);
    end
    expect_read(16'h000C, 32'h0, OKAY);
    expect_write(16'h8000, 32'h0, 4'h3, SLVERR);
    // Read-only locations
    expect_write(16'h0200, 32'h0, 4'hF, SLVERR);
    expect_write(16'h1000, 32'h0, 4'hF, SLVERR);
    expect_write(16'h8004, 32'h0, 4'hF, SLVERR);
    expect_write(16'hA008, 32'h0, 4'hF, SLVERR);
    expect_write(16'hC000, 32'h0, 4'hF, SLVERR);
    expect_write(16'hFFFC, 32'h0, 4'hF, SLVERR);
    // Several command bits
    expect_write(16'h0004, 32'h3, 4'hF, SLVERR);
    expect_write(16'h0004, 32'h5, 4'hF, SLVERR);
    expect_write(16'h0004, 32'h6, 4'hF, SLVERR);
    expect_write(16'h0004, 32'h7, 4'hF, SLVERR);
    expect_equal("busy after refused commands", 32'(busy), 32'h0);
  endtask

  task automatic check_busy_rules();
    logic [1:0] response;
    logic [31:0] data;
    $display("BUSY rules");
    expect_write(16'h0004, 32'h2, 4'hF, OKAY);
    expect_equal("busy right after the command response", 32'(busy), 32'h1);
    expect_read(16'h0008, 32'h1, OKAY);
    expect_write(16'h0004, 32'h4, 4'hF, SLVERR);
    expect_write(16'h0004, 32'h0, 4'hF, SLVERR);
    expect_read(16'h2000, 32'h0, SLVERR);
    expect_write(16'h2000, 32'h0, 4'hF, SLVERR);
    expect_read(16'h1000, 32'h0, SLVERR);
    expect_read(16'h8000, 32'h0, SLVERR);
    expect_read(16'hA000, 32'h0, SLVERR);
    expect_read(16'hC004, 32'h0, SLVERR);
    expect_read(16'h0200, result_re[0][31:0], OKAY);
    expect_write(16'h0104, 32'h0000_0123, 4'hF, OKAY);
    expect_read(16'h0104, 32'h0000_0123, OKAY);
    wait_idle();
    expect_read(16'h0008, 32'h4, OKAY);
    // The table entry written while busy was refused
    expect_read(16'h2000, 32'hFFFF_FFFF & 32'h0FFF_0FFF, OKAY);
    expect_write(16'h0008, 32'h4, 4'hF, OKAY);
    expect_read(16'h0008, 32'h0, OKAY);
    // Each command sets its own bit
    expect_write(16'h0004, 32'h1, 4'hF, OKAY);
    wait_idle();
    expect_write(16'h0004, 32'h4, 4'hF, OKAY);
    wait_idle();
    capture_fails = 1'b1;
    expect_write(16'h0004, 32'h1, 4'hF, OKAY);
    wait_idle();
    capture_fails = 1'b0;
    expect_read(16'h0008, 32'h1A, OKAY);
    expect_write(16'h0008, 32'h12, 4'hF, OKAY);
    expect_read(16'h0008, 32'h08, OKAY);
    expect_write(16'h0008, 32'h08, 4'hF, OKAY);
    expect_read(16'h0008, 32'h00, OKAY);
  endtask

  task automatic check_irq();
    $display("irq");
    expect_write(16'h000C, 32'h0, 4'hF, OKAY);
    for (int bit_index = 1; bit_index <= 4; bit_index++) begin
      expect_write(16'h000C, 32'h1E & ~(32'h1 << bit_index), 4'hF, OKAY);
      @(negedge core_clk);
      forced_set[bit_index] = 1'b1;
      @(negedge core_clk);
      forced_set[bit_index] = 1'b0;
      repeat (8) early();
      expect_equal("irq with the bit disabled", 32'(irq), 32'h0);
      expect_write(16'h000C, 32'h1 << bit_index, 4'hF, OKAY);
      repeat (4) early();
      expect_equal("irq with the bit enabled", 32'(irq), 32'h1);
      expect_write(16'h0008, 32'h1 << bit_index, 4'hF, OKAY);
      repeat (4) early();
      expect_equal("irq after the clear", 32'(irq), 32'h0);
    end
    expect_write(16'h000C, 32'h0, 4'hF, OKAY);
  endtask

  // Clear STATUS bit 2 while the engine sets it, at many offsets around the clear
  task automatic check_set_wins();
    int coincident;
    coincident = 0;
    $display("STATUS set against clear");
    for (int offset = 0; offset < 24; offset++) begin
      logic [1:0] response;
      logic [31:0] data;
      longint set_cycle;
      longint clear_cycle;
      @(negedge core_clk);
      forced_set[2] = 1'b1;
      @(negedge core_clk);
      forced_set[2] = 1'b0;
      set_cycle = -1;
      clear_cycle = -1;
      fork
        write(16'h0008, 32'h4, 4'hF, response);
        begin
          repeat (offset) @(negedge core_clk);
          forced_set[2] = 1'b1;
          set_cycle = cycle;
          @(negedge core_clk);
          forced_set[2] = 1'b0;
        end
        begin
          do begin
            @(negedge core_clk);
          end while (!(u_register_file.write_accepted && u_register_file.is_status));
          clear_cycle = cycle;
        end
      join
      read(16'h0008, data, response);
      if (set_cycle == clear_cycle) coincident++;
      expect_equal($sformatf("STATUS after set at %0d and clear at %0d", set_cycle, clear_cycle), data,
                   set_cycle >= clear_cycle ? 32'h4 : 32'h0);
      write(16'h0008, 32'h4, 4'hF, response);
    end
    if (coincident == 0) fail("no set met the clear in the same cycle");
  endtask

  // Write and read presented together: the write goes first
  task automatic check_write_first();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    $display("write and read together");
    for (int round = 0; round < 4; round++) begin
      logic [31:0] value;
      value = {6'd0, 10'(3 * round + 1), 14'd0, 2'(round)};
      fork
        write(16'h0010, value, 4'hF, write_response);
        read(16'h0010, data, read_response);
      join
      expect_equal("write response", 32'(write_response), 32'(OKAY));
      expect_equal("read response", 32'(read_response), 32'(OKAY));
      expect_equal("read after the write", data, value);
    end
  endtask

  // An AXI reset drops a transfer in progress; the core keeps its state
  task automatic check_axi_reset();
    int waited;
    logic [31:0] data;
    logic [1:0] response;
    $display("AXI reset alone");
    expect_write(16'h0010, 32'h0000_0004, 4'hF, OKAY);
    expect_read(16'h0010, 32'h0000_0000, OKAY);
    expect_write(16'h0010, 32'h0004_0001, 4'hF, OKAY);
    for (int delay = 0; delay < 12; delay++) begin
      araddr <= 16'h1020;
      arvalid <= 1'b1;
      repeat (delay) @(posedge core_clk);
      #0.3;
      axi_rst_n = 1'b0;
      arvalid <= 1'b0;
      repeat (4) @(posedge axi_clk);
      #0.2;
      axi_rst_n = 1'b1;
      repeat (3) @(posedge axi_clk);
      expect_read(16'h0010, 32'h0004_0001, OKAY);
      expect_read(16'h1024, high_word({8'(8'h81), 32'h0}), OKAY);
    end
    // irq must fall as soon as the AXI reset asserts
    expect_write(16'h000C, 32'h4, 4'hF, OKAY);
    @(negedge core_clk);
    forced_set[2] = 1'b1;
    @(negedge core_clk);
    forced_set[2] = 1'b0;
    repeat (4) early();
    expect_equal("irq before the AXI reset", 32'(irq), 32'h1);
    #0.3;
    axi_rst_n = 1'b0;
    repeat (4) @(posedge axi_clk);
    #0.2;
    axi_rst_n = 1'b1;
    repeat (4) early();
    expect_equal("irq after the AXI reset", 32'(irq), 32'h1);
    expect_write(16'h0008, 32'h4, 4'hF, OKAY);
    expect_write(16'h000C, 32'h0, 4'hF, OKAY);
    // A command runs on through an AXI reset
    expect_write(16'h0004, 32'h2, 4'hF, OKAY);
    #0.3;
    axi_rst_n = 1'b0;
    repeat (4) @(posedge axi_clk);
    #0.2;
    axi_rst_n = 1'b1;
    wait_idle();
    expect_read(16'h0008, 32'h4, OKAY);
    expect_write(16'h0008, 32'h4, 4'hF, OKAY);
  endtask

  // A core reset answers an accepted transfer with SLVERR and returns every register to reset
  task automatic check_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    $display("core reset");
    for (int delay = 0; delay < 12; delay++) begin
      expect_write(16'h0010, 32'h0001_0001, 4'hF, OKAY);
      fork
        begin
          read(16'h1040, data, response);
          if (response == OKAY) begin
            expect_equal("bin read before the reset", data, 32'hA000_0002);
          end else begin
            expect_equal("read cut by the core reset", 32'(response), 32'(SLVERR));
            expect_equal("read data cut by the core reset", data, 32'h0);
          end
        end
        begin
          repeat (delay) @(posedge core_clk);
          #0.3;
          core_rst_n = 1'b0;
          repeat (8) @(posedge core_clk);
          #0.2;
          core_rst_n = 1'b1;
        end
      join
      repeat (4) @(posedge axi_clk);
      expect_read(16'h0010, 32'h0, OKAY);
    end
    // A transfer presented during the reset waits for its end
    expect_write(16'h0004, 32'h1, 4'hF, OKAY);
    #0.3;
    core_rst_n = 1'b0;
    fork
      expect_read(16'h0008, 32'h0, OKAY);
      begin
        repeat (8) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
      end
    join
    expect_equal("engine idle after the core reset", 32'(busy), 32'h0);
    // Both together
    expect_write(16'h000C, 32'h1E, 4'hF, OKAY);
    reset_both();
    check_reset_values();
  endtask

  // A core reset at every half cycle around a TABLE write: an answer of SLVERR leaves the entry as it was, and
  // OKAY stores it. A reset that asserts before the answer is taken gives SLVERR. This master samples half a
  // core cycle ahead of each axi_clk edge, so a reset in that last half cycle is left out.
  task automatic check_table_write_reset();
    int slverr_count;
    int okay_count;
    slverr_count = 0;
    okay_count = 0;
    $display("TABLE write against a core reset");
    for (int step = 0; step < 40; step++) begin
      logic [1:0] response;
      logic [1:0] read_response;
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [15:0] address;
      realtime assert_time;
      realtime accept_time;
      realtime answer_time;
      if (step % 4 == 2) continue;
      address = 16'(16'h2000 + 4 * (step % 128));
      expect_write(16'h000C, 32'h0, 4'hF, OKAY);
      old_value = (32'h0123_0456 + 32'(step) * 32'h0011_0013) & 32'h0FFF_0FFF;
      expect_write(address, old_value, 4'hF, OKAY);
      new_value = old_value ^ 32'h0555_0AAA;
      assert_time = 0;
      answer_time = 0;
      fork
        begin
          write(address, new_value, 4'hF, response);
        end
        begin
          early();
          #(0.25 + 0.5 * step);
          assert_time = $realtime;
          core_rst_n = 1'b0;
          repeat (8) @(posedge core_clk);
          #0.2;
          core_rst_n = 1'b1;
        end
        begin
          do begin
            late();
          end while (!(awvalid && awready));
          accept_time = $realtime;
          do begin
            late();
          end while (!bvalid);
          answer_time = $realtime;
        end
      join
      repeat (4) early();
      read(address, data, read_response);
      checks++;
      if (response == OKAY) begin
        okay_count++;
        if (data !== (new_value & 32'h0FFF_0FFF)) fail($sformatf("step %0d: OKAY but TABLE holds %h", step, data));
        if (accept_time < assert_time && answer_time > assert_time + 1.5) begin
          fail($sformatf("step %0d: OKAY for a write taken before the core reset and answered after it", step));
        end
      end else begin
        slverr_count++;
        if (data !== old_value) fail($sformatf("step %0d: SLVERR but TABLE changed to %h", step, data));
      end
    end
    $display("  %0d answered OKAY, %0d SLVERR", okay_count, slverr_count);
    if (okay_count == 0 || slverr_count == 0) fail("the sweep did not cross the answer");
  endtask

  initial begin
    $display("tb_axi_regs: start");
    repeat (4) @(negedge core_clk);
    monitor_on = 1'b1;
    reset_both();
    check_reset_values();
    check_registers();
    check_response_rules();
    check_lane_results();
    check_bins();
    check_table();
    check_memories();
    check_busy_rules();
    check_irq();
    check_set_wins();
    check_write_first();
    check_axi_reset();
    check_core_reset();
    check_table_write_reset();
    if (errors == 0) begin
      $display("UNIT PASS: %0d checks", checks);
    end else begin
      $error("UNIT FAIL: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
