// dpd_adapt port signals

interface dpd_signals (
  input logic core_clk,
  input logic axi_clk
);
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

  // Index of the current core_clk cycle
  longint cycle;

  initial
    cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;
endinterface
