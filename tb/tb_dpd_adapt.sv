// dpd_adapt testbench

module tb_dpd_adapt;
  timeunit 1ns;
  timeprecision 1ps;
  import bench_report::*;
  import dpd_tests::*;

  logic core_clk;
  logic axi_clk;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  real period_ns;
  longint watchdog_cycles;
  string test_name;
  int seed;
  dpd_test test = null;

  dpd_signals ports (
    .core_clk(core_clk),
    .axi_clk(axi_clk)
  );

  dpd_adapt dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(ports.core_rst_n),
    .axi_rst_n(ports.axi_rst_n),
    .tx_in_data(ports.tx_in_data),
    .tx_in_valid(ports.tx_in_valid),
    .tx_out_data(ports.tx_out_data),
    .tx_out_valid(ports.tx_out_valid),
    .obs_data(ports.obs_data),
    .obs_bin(ports.obs_bin),
    .obs_valid(ports.obs_valid),
    .s_axi_awaddr(ports.s_axi_awaddr),
    .s_axi_awvalid(ports.s_axi_awvalid),
    .s_axi_awready(ports.s_axi_awready),
    .s_axi_wdata(ports.s_axi_wdata),
    .s_axi_wstrb(ports.s_axi_wstrb),
    .s_axi_wvalid(ports.s_axi_wvalid),
    .s_axi_wready(ports.s_axi_wready),
    .s_axi_bresp(ports.s_axi_bresp),
    .s_axi_bvalid(ports.s_axi_bvalid),
    .s_axi_bready(ports.s_axi_bready),
    .s_axi_araddr(ports.s_axi_araddr),
    .s_axi_arvalid(ports.s_axi_arvalid),
    .s_axi_arready(ports.s_axi_arready),
    .s_axi_rdata(ports.s_axi_rdata),
    .s_axi_rresp(ports.s_axi_rresp),
    .s_axi_rvalid(ports.s_axi_rvalid),
    .s_axi_rready(ports.s_axi_rready),
    .irq(ports.irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks: axi_clk rises with every second core_clk rising edge
  initial begin
    core_clk = 0;
    axi_clk = 0;
    period_ns = 0.8138;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // Watchdog
  event watchdog_start;

  initial begin
    @(watchdog_start);
    #(real'(watchdog_cycles) * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish();
  end

  initial begin
    start();
    scan_en = 0;
    scan_in = '0;
    ports.core_rst_n = 0;
    ports.axi_rst_n = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    #0.001;
    $display("test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": watchdog_cycles = 600_000;
      "same_bin": watchdog_cycles = 300_000;
      "axi": watchdog_cycles = 500_000;
      "resets": watchdog_cycles = 800_000;
      "capture": watchdog_cycles = 600_000;
      default: watchdog_cycles = 300_000;
    endcase
    -> watchdog_start;

    test = new(ports, period_ns);
    test.start_agents();
    test.run(test_name);
    finish();
  end

endmodule
