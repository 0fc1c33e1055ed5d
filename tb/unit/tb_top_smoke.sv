// Smoke test of the top level: capture, table pass and correlate

`timescale 1ns/1ps

module tb_top_smoke #(
  parameter int LANES = 6
);

  localparam int SAMPLES = 2048;
  localparam int HISTORY = 16384;
  localparam int TIMEOUT = 400;
  localparam int CHAIN = 1;
  localparam int ALIGN = 5;
  localparam longint ITERATION_LIMIT = 6400;

  // Clocks with coinciding rising edges
  logic   core_clk = 1'b0;
  logic   axi_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   axi_rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  int     checks = 0;

  always #0.4069 core_clk = ~core_clk;

  initial begin
    #0.4069;
    forever begin
      axi_clk = ~axi_clk;
      #0.8138;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    errors++;
    if (errors < 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Ports
  logic [127:0] tx_in_data = '0;
  logic [3:0]   tx_in_valid = '0;
  logic [127:0] tx_out_data;
  logic [3:0]   tx_out_valid;
  logic [31:0]  obs_data = '0;
  logic [6:0]   obs_bin = '0;
  logic         obs_valid = 1'b0;
  logic [15:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b1;
  logic [15:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b1;
  logic         irq;
  logic [15:0]  scan_out;

  dpd_adapt #(
    .LANES (LANES)
  ) dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .tx_in_data    (tx_in_data),
    .tx_in_valid   (tx_in_valid),
    .tx_out_data   (tx_out_data),
    .tx_out_valid  (tx_out_valid),
    .obs_data      (obs_data),
    .obs_bin       (obs_bin),
    .obs_valid     (obs_valid),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Sample streams, recorded by the cycle in which they are presented
  logic [31:0] chain_history [HISTORY];
  logic [38:0] obs_history [HISTORY];

  always @(negedge core_clk) begin
    logic [127:0] data;
    for (int word = 0; word < 4; word++) begin
      data[32 * word +: 32] = $urandom;
    end
    tx_in_data = data;
    tx_in_valid = core_rst_n ? 4'hF : 4'h0;
    obs_data = $urandom;
    obs_bin = 7'($urandom);
    obs_valid = core_rst_n;
    chain_history[cycle % HISTORY] = data[32 * CHAIN +: 32];
    obs_history[cycle % HISTORY] = {obs_bin, obs_data};
  end

  // AXI master: drive just after an axi_clk rising edge, sample just before the next one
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

  longint write_present_cycle;

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    waited = 0;
    early();
    write_present_cycle = cycle;
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do begin
      late();
      waited++;
    end while (!awready && waited < TIMEOUT);
    early();
    awvalid = 1'b0;
    wvalid = 1'b0;
    do begin
      late();
      waited++;
    end while (!bvalid && waited < TIMEOUT);
    if (waited >= TIMEOUT || bresp != 2'b00) fail($sformatf("write %h: response %0d", address, bresp));
    early();
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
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
    end while (!rvalid && waited < TIMEOUT);
    if (waited >= TIMEOUT || rresp != 2'b00) fail($sformatf("read %h: response %0d", address, rresp));
    data = rdata;
    early();
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    read(address, data);
    checks++;
    if (data !== wanted) fail($sformatf("%s: %h, expected %h", what, data, wanted));
  endtask

  // Command from its write to the irq of its done bit
  longint irq_rise_cycle;
  logic   irq_before = 1'b0;

  always @(negedge core_clk) begin
    if (irq && !irq_before) irq_rise_cycle = cycle;
    irq_before = irq;
  end

  task automatic run_command(input int command_bit, input int done_bit, output longint cycles);
    logic [31:0] status;
    irq_rise_cycle = -1;
    write(16'h0004, 32'h1 << command_bit);
    cycles = -1;
    read(16'h0008, status);
    if (status[0] !== 1'b1) fail("BUSY not set after the command");
    for (int wait_cycle = 0; wait_cycle < 8000 && irq_rise_cycle < 0; wait_cycle++) begin
      @(negedge core_clk);
    end
    if (irq_rise_cycle < 0) begin
      fail($sformatf("command %0d did not end", command_bit));
      return;
    end
    cycles = irq_rise_cycle - write_present_cycle;
    read(16'h0008, status);
    if (status !== (32'h1 << done_bit)) fail($sformatf("STATUS %h after command %0d", status, command_bit));
    write(16'h0008, status);
  endtask

  // Model of the three passes
  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    return value > high ? high : (value < low ? low : value);
  endfunction

  function automatic longint r12(logic [15:0] value);
    return saturate((longint'($signed(value)) + 8) >>> 4, 12);
  endfunction

  longint x_re [SAMPLES];
  longint x_im [SAMPLES];
  longint y_re [SAMPLES];
  longint y_im [SAMPLES];
  int     bin_of [SAMPLES];
  longint u_re [SAMPLES];
  longint u_im [SAMPLES];
  longint h_re [LANES];
  longint h_im [LANES];
  longint g_re [128];
  longint g_im [128];
  longint bin_cross_re [128];
  longint bin_cross_im [128];
  longint bin_energy [128];
  int     bin_count [128];
  longint auto_re [LANES];
  longint auto_im [LANES];
  longint cross_re [LANES];
  longint cross_im [LANES];

  function automatic void model_capture(longint t0);
    for (int n = 0; n < SAMPLES; n++) begin
      logic [31:0] sample;
      logic [38:0] observation;
      sample = chain_history[(t0 + n) % HISTORY];
      observation = obs_history[(t0 + ALIGN + n) % HISTORY];
      x_re[n] = r12(sample[15:0]);
      x_im[n] = r12(sample[31:16]);
      y_re[n] = r12(observation[15:0]);
      y_im[n] = r12(observation[31:16]);
      bin_of[n] = int'(observation[38:32]);
    end
  endfunction

  function automatic void model_table_pass();
    for (int b = 0; b < 128; b++) begin
      bin_cross_re[b] = 0;
      bin_cross_im[b] = 0;
      bin_energy[b] = 0;
      bin_count[b] = 0;
    end
    for (int n = 0; n < SAMPLES; n++) begin
      longint sum_re;
      longint sum_im;
      longint f_re;
      longint f_im;
      sum_re = 0;
      sum_im = 0;
      for (int k = 0; k < LANES; k++) begin
        if (n >= k) begin
          sum_re += h_re[k] * y_re[n - k] - h_im[k] * y_im[n - k];
          sum_im += h_im[k] * y_re[n - k] + h_re[k] * y_im[n - k];
        end
      end
      f_re = saturate((sum_re + 512) >>> 10, 12);
      f_im = saturate((sum_im + 512) >>> 10, 12);
      bin_cross_re[bin_of[n]] += x_re[n] * f_re + x_im[n] * f_im;
      bin_cross_im[bin_of[n]] += x_im[n] * f_re - x_re[n] * f_im;
      bin_energy[bin_of[n]] += f_re * f_re + f_im * f_im;
      bin_count[bin_of[n]]++;
    end
  endfunction

  function automatic void model_correlate();
    longint v_re [SAMPLES];
    longint v_im [SAMPLES];
    for (int n = 0; n < SAMPLES; n++) begin
      longint product_re;
      longint product_im;
      product_re = g_re[bin_of[n]] * y_re[n] - g_im[bin_of[n]] * y_im[n];
      product_im = g_im[bin_of[n]] * y_re[n] + g_re[bin_of[n]] * y_im[n];
      u_re[n] = saturate((product_re + 32) >>> 6, 16);
      u_im[n] = saturate((product_im + 32) >>> 6, 16);
      v_re[n] = r12(16'(u_re[n]));
      v_im[n] = r12(16'(u_im[n]));
    end
    for (int k = 0; k < LANES; k++) begin
      auto_re[k] = 0;
      auto_im[k] = 0;
      cross_re[k] = 0;
      cross_im[k] = 0;
      for (int n = k; n < SAMPLES; n++) begin
        auto_re[k] += v_re[n] * v_re[n - k] + v_im[n] * v_im[n - k];
        auto_im[k] += v_im[n] * v_re[n - k] - v_re[n] * v_im[n - k];
        cross_re[k] += x_re[n] * v_re[n - k] + x_im[n] * v_im[n - k];
        cross_im[k] += x_im[n] * v_re[n - k] - x_re[n] * v_im[n - k];
      end
    end
  endfunction

  function automatic logic [31:0] low_word(longint value);
    return value[31:0];
  endfunction

  function automatic logic [31:0] high_word(longint value);
    return {{24{value[39]}}, value[39:32]};
  endfunction

  // Find t0 from REF[0], then compare some memory words with the ports
  longint t0;

  task automatic check_capture();
    logic [31:0] first;
    read(16'h8000, first);
    t0 = -1;
    for (longint candidate = cycle - 3000; candidate < cycle; candidate++) begin
      if (chain_history[candidate % HISTORY] === first && t0 < 0) t0 = candidate;
    end
    if (t0 < 0) begin
      fail("REF[0] matches no sample of the chain");
      return;
    end
    for (int n = 0; n < SAMPLES; n += 97) begin
      expect_read(16'(16'h8000 + 4 * n), chain_history[(t0 + n) % HISTORY], $sformatf("REF[%0d]", n));
      expect_read(16'(16'hC000 + 8 * n), obs_history[(t0 + ALIGN + n) % HISTORY][31:0], $sformatf("OBS[%0d]", n));
      expect_read(16'(16'hC004 + 8 * n), 32'(obs_history[(t0 + ALIGN + n) % HISTORY][38:32]),
                  $sformatf("OBS_BIN[%0d]", n));
    end
    model_capture(t0);
  endtask

  task automatic check_bins();
    int hits;
    hits = 0;
    for (int b = 0; b < 128; b++) begin
      logic [15:0] base;
      base = 16'(16'h1000 + 32 * b);
      expect_read(base + 0, low_word(bin_cross_re[b]), $sformatf("bin %0d XRE low", b));
      expect_read(base + 4, high_word(bin_cross_re[b]), $sformatf("bin %0d XRE high", b));
      expect_read(base + 8, low_word(bin_cross_im[b]), $sformatf("bin %0d XIM low", b));
      expect_read(base + 12, high_word(bin_cross_im[b]), $sformatf("bin %0d XIM high", b));
      expect_read(base + 16, low_word(bin_energy[b]), $sformatf("bin %0d EN low", b));
      expect_read(base + 20, high_word(bin_energy[b]), $sformatf("bin %0d EN high", b));
      expect_read(base + 24, 32'(bin_count[b]), $sformatf("bin %0d count", b));
      hits += bin_count[b];
    end
    if (hits != SAMPLES) fail($sformatf("%0d hits in all", hits));
  endtask

  task automatic check_lanes();
    for (int k = 0; k < LANES; k++) begin
      logic [15:0] base;
      base = 16'(16'h0200 + 32 * k);
      expect_read(base + 0, low_word(auto_re[k]), $sformatf("R[%0d] re low", k));
      expect_read(base + 4, high_word(auto_re[k]), $sformatf("R[%0d] re high", k));
      expect_read(base + 8, low_word(auto_im[k]), $sformatf("R[%0d] im low", k));
      expect_read(base + 12, high_word(auto_im[k]), $sformatf("R[%0d] im high", k));
      expect_read(base + 16, low_word(cross_re[k]), $sformatf("p[%0d] re low", k));
      expect_read(base + 20, high_word(cross_re[k]), $sformatf("p[%0d] re high", k));
      expect_read(base + 24, low_word(cross_im[k]), $sformatf("p[%0d] im low", k));
      expect_read(base + 28, high_word(cross_im[k]), $sformatf("p[%0d] im high", k));
    end
    for (int n = 0; n < SAMPLES; n += 211) begin
      expect_read(16'(16'hA000 + 4 * n), {16'(u_im[n]), 16'(u_re[n])}, $sformatf("RES[%0d]", n));
    end
  endtask

  // Taps and gains: a unit first tap and small others, gains near one
  task automatic write_taps();
    for (int k = 0; k < LANES; k++) begin
      h_re[k] = k == 0 ? 1024 : $signed(12'($urandom_range(400, 0))) - 200;
      h_im[k] = k == 0 ? 0 : $signed(12'($urandom_range(400, 0))) - 200;
      write(16'(16'h0100 + 4 * k), {4'd0, 12'(h_im[k]), 4'd0, 12'(h_re[k])});
    end
  endtask

  task automatic write_table();
    for (int b = 0; b < 128; b++) begin
      g_re[b] = 1024 + longint'($urandom_range(600, 0)) - 300;
      g_im[b] = longint'($urandom_range(600, 0)) - 300;
      write(16'(16'h2000 + 4 * b), {4'hF, 12'(g_im[b]), 4'hF, 12'(g_re[b])});
    end
    for (int b = 0; b < 128; b += 9) begin
      expect_read(16'(16'h2000 + 4 * b), {4'd0, 12'(g_im[b]), 4'd0, 12'(g_re[b])}, $sformatf("TABLE[%0d]", b));
    end
  endtask

  // A core reset of the shortest length in the middle of a table pass ends it without a done bit
  task automatic reset_during_pass();
    logic [31:0] status;
    $display("core reset during a table pass");
    write(16'h0004, 32'h2);
    repeat (700) @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3000) begin
      @(negedge core_clk);
      if (irq) fail("irq after the core reset");
    end
    read(16'h0008, status);
    checks++;
    if (status !== 32'h0) fail($sformatf("STATUS %h after the core reset", status));
    expect_read(16'h0010, 32'h0, "CAPTURE_CONFIG after the core reset");
    expect_read(16'h0100, 32'h0, "TAP[0] after the core reset");
    write(16'h000C, 32'h1E);
  endtask

  longint table_cycles;
  longint correlate_cycles;
  longint capture_cycles;

  initial begin
    $display("tb_top_smoke: start");
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    expect_read(16'h0000, 32'(LANES), "INFO");
    write(16'h000C, 32'h1E);
    write(16'h0010, {6'd0, 10'(ALIGN), 14'd0, 2'(CHAIN)});

    $display("capture");
    run_command(0, 1, capture_cycles);
    check_capture();

    for (int iteration = 0; iteration < 2; iteration++) begin
      if (iteration == 1) begin
        reset_during_pass();
      end
      $display("iteration %0d: table pass", iteration);
      write_taps();
      run_command(1, 2, table_cycles);
      model_table_pass();
      check_bins();
      $display("iteration %0d: correlate", iteration);
      write_table();
      run_command(2, 3, correlate_cycles);
      model_correlate();
      check_lanes();
      $display("iteration %0d: TABLE_PASS %0d + CORRELATE %0d = %0d cycles from the command writes to irq",
               iteration, table_cycles, correlate_cycles, table_cycles + correlate_cycles);
      if (table_cycles < 0 || correlate_cycles < 0 || table_cycles + correlate_cycles > ITERATION_LIMIT) begin
        fail("iteration too long");
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS: %0d checks", checks);
    end else begin
      $error("UNIT FAIL: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
