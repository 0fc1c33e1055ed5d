// DPD adaptation engine

module dpd_adapt #(
  parameter int LANES = 7
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic [127:0] tx_in_data,
  input  logic [3:0]   tx_in_valid,
  output logic [127:0] tx_out_data,
  output logic [3:0]   tx_out_valid,
  input  logic [31:0]  obs_data,
  input  logic [6:0]   obs_bin,
  input  logic         obs_valid,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Synchronize the resets
  logic core_reset_sync;
  logic core_reset;
  logic axi_reset;
  logic axi_core_reset;

  reset_synchronizer u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset_sync)
  );

  reset_synchronizer u_axi_reset_sync (
    .clk        (axi_clk),
    .reset_n_in (axi_rst_n),
    .reset_out  (axi_reset)
  );

  // The AXI slave takes the core reset on its own clock, so that its readies fall as soon as the core reset
  // asserts while their timing stays within axi_clk.
  reset_synchronizer u_axi_core_reset_sync (
    .clk        (axi_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (axi_core_reset)
  );

  // Register the core reset once more before its wide fanout
  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_sync;
  end

  // Carry the sample bus
  logic [127:0] tap_data;
  logic [3:0]   tap_valid;

  sample_pipe u_sample_pipe (
    .clk          (core_clk),
    .rst          (core_reset_sync),
    .tx_in_data   (tx_in_data),
    .tx_in_valid  (tx_in_valid),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .tap_data     (tap_data),
    .tap_valid    (tap_valid)
  );

  // Gate the unit clocks
  logic gate_capture_enable;
  logic gate_replay_enable;
  logic gate_bin_enable;
  logic gate_table_enable;
  logic capture_clk;
  logic replay_clk;
  logic bin_clk;
  logic table_clk;

  clock_gate u_gate_capture (
    .clk         (core_clk),
    .enable      (gate_capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_gate_replay (
    .clk         (core_clk),
    .enable      (gate_replay_enable),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  clock_gate u_gate_bin (
    .clk         (core_clk),
    .enable      (gate_bin_enable),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  clock_gate u_gate_table (
    .clk         (core_clk),
    .enable      (gate_table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Capture into REF and OBS
  logic        capture_start;
  logic [1:0]  chain;
  logic [9:0]  align;
  logic        capture_ref_write;
  logic [10:0] capture_ref_address;
  logic [38:0] capture_ref_data;
  logic        capture_obs_write;
  logic [10:0] capture_obs_address;
  logic [38:0] capture_obs_data;
  logic        capture_done;
  logic        capture_error;

  capture u_capture (
    .clk            (capture_clk),
    .rst            (core_reset),
    .start          (capture_start),
    .chain          (chain),
    .align          (align),
    .tap_data       (tap_data),
    .tap_valid      (tap_valid),
    .obs_data       (obs_data),
    .obs_bin        (obs_bin),
    .obs_valid      (obs_valid),
    .ref_write      (capture_ref_write),
    .ref_address    (capture_ref_address),
    .ref_write_data (capture_ref_data),
    .obs_write      (capture_obs_write),
    .obs_address    (capture_obs_address),
    .obs_write_data (capture_obs_data),
    .done           (capture_done),
    .error          (capture_error)
  );

  // Capture and result memories
  logic        ref_enable;
  logic        ref_write;
  logic [10:0] ref_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [38:0] ref_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        obs_enable;
  logic        obs_write;
  logic [10:0] obs_address;
  logic [38:0] obs_read_data;
  logic        res_enable;
  logic        res_write;
  logic [10:0] res_address;
  logic [38:0] res_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [38:0] res_read_data;
  // verilator lint_on UNUSEDSIGNAL

  sram_2048x39 u_ref (
    .clk        (core_clk),
    .enable     (ref_enable),
    .write      (ref_write),
    .address    (ref_address),
    .write_data (capture_ref_data),
    .read_data  (ref_read_data)
  );

  sram_2048x39 u_obs (
    .clk        (core_clk),
    .enable     (obs_enable),
    .write      (obs_write),
    .address    (obs_address),
    .write_data (capture_obs_data),
    .read_data  (obs_read_data)
  );

  sram_2048x39 u_res (
    .clk        (core_clk),
    .enable     (res_enable),
    .write      (res_write),
    .address    (res_address),
    .write_data (res_write_data),
    .read_data  (res_read_data)
  );

  // Replay the capture
  logic               pass_start;
  logic [LANES-1:0]   lane_clear;
  logic               table_pass_start;
  logic               auto_pass_start;
  logic               cross_pass_start;
  logic [1:0]         pass;
  logic               filter_mode;
  logic               accumulate_enable;
  logic               replay_read_enable;
  logic [10:0]        replay_read_address;
  logic               stream_valid;
  logic               stream_last;
  logic signed [11:0] stream_y_re;
  logic signed [11:0] stream_y_im;
  logic [6:0]         stream_bin;
  logic               u_valid;
  logic               u_last;
  logic signed [11:0] u_re;
  logic signed [11:0] u_im;
  logic               lane_valid;
  logic               lane_last;
  logic signed [11:0] lane_a_re;
  logic signed [11:0] lane_a_im;
  logic signed [11:0] side_x_re;
  logic signed [11:0] side_x_im;
  logic [6:0]         side_bin;
  logic               replay_busy;
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES:0][11:0] delay_re;
  logic [LANES:0][11:0] delay_im;
  // verilator lint_on UNUSEDSIGNAL

  replay u_replay (
    .clk           (replay_clk),
    .rst           (core_reset),
    .start         (pass_start),
    .pass          (pass),
    .ref_read_data (ref_read_data[31:0]),
    .obs_read_data (obs_read_data),
    .res_read_data (res_read_data[31:0]),
    .u_valid       (u_valid),
    .u_last        (u_last),
    .u_re          (u_re),
    .u_im          (u_im),
    .read_enable   (replay_read_enable),
    .read_address  (replay_read_address),
    .stream_valid  (stream_valid),
    .stream_last   (stream_last),
    .stream_y_re   (stream_y_re),
    .stream_y_im   (stream_y_im),
    .stream_bin    (stream_bin),
    .lane_valid    (lane_valid),
    .lane_last     (lane_last),
    .lane_a_re     (lane_a_re),
    .lane_a_im     (lane_a_im),
    .lane_b_re     (delay_re[0]),
    .lane_b_im     (delay_im[0]),
    .side_x_re     (side_x_re),
    .side_x_im     (side_x_im),
    .side_bin      (side_bin),
    .busy          (replay_busy)
  );

  // Lanes, each taking the delay line from the one before
  logic [LANES-1:0][11:0] tap_re;
  logic [LANES-1:0][11:0] tap_im;
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0]       product_valid;
  logic [LANES-1:0]       product_last;
  // verilator lint_on UNUSEDSIGNAL
  logic [LANES-1:0][24:0] product_re;
  logic [LANES-1:0][24:0] product_im;
  logic [LANES-1:0][39:0] accumulator_re;
  logic [LANES-1:0][39:0] accumulator_im;
  logic [LANES-1:0][39:0] result_re;
  logic [LANES-1:0][39:0] result_im;
  logic [LANES-1:0]       lane_busy;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lane u_lane (
      .clk               (replay_clk),
      .rst               (core_reset),
      .clear             (lane_clear[k]),
      .filter_mode       (filter_mode),
      .accumulate_enable (accumulate_enable),
      .tap_load          (table_pass_start),
      .tap_re            (tap_re[k]),
      .tap_im            (tap_im[k]),
      .in_valid          (lane_valid),
      .in_last           (lane_last),
      .a_re              (lane_a_re),
      .a_im              (lane_a_im),
      .b_in_re           (delay_re[k]),
      .b_in_im           (delay_im[k]),
      .result_load       (cross_pass_start),
      .b_out_re          (delay_re[k+1]),
      .b_out_im          (delay_im[k+1]),
      .product_valid     (product_valid[k]),
      .product_last      (product_last[k]),
      .product_re        (product_re[k]),
      .product_im        (product_im[k]),
      .accumulator_re    (accumulator_re[k]),
      .accumulator_im    (accumulator_im[k]),
      .result_re         (result_re[k]),
      .result_im         (result_im[k]),
      .busy              (lane_busy[k])
    );
  end

  // Sum the filter products
  logic               filter_valid;
  logic               filter_last;
  logic signed [11:0] filter_re;
  logic signed [11:0] filter_im;
  logic signed [11:0] filter_x_re;
  logic signed [11:0] filter_x_im;
  logic [6:0]         filter_bin;
  logic               adder_busy;

  adder_tree #(
    .LANES (LANES)
  ) u_adder_tree (
    .clk           (replay_clk),
    .rst           (core_reset),
    .product_valid (product_valid[0]),
    .product_last  (product_last[0]),
    .products_re   (product_re),
    .products_im   (product_im),
    .side_x_re     (side_x_re),
    .side_x_im     (side_x_im),
    .side_bin      (side_bin),
    .filter_valid  (filter_valid),
    .filter_last   (filter_last),
    .filter_re     (filter_re),
    .filter_im     (filter_im),
    .filter_x_re   (filter_x_re),
    .filter_x_im   (filter_x_im),
    .filter_bin    (filter_bin),
    .busy          (adder_busy)
  );

  // Add each sample into its bin
  logic        bin_busy;
  logic        bin_access;
  logic        bin_read_request;
  logic [6:0]  bin_read_bin;
  logic        bin_read_valid;
  logic [39:0] bin_read_cross_re;
  logic [39:0] bin_read_cross_im;
  logic [39:0] bin_read_energy;
  logic [11:0] bin_read_count;

  bin_accumulate u_bin (
    .clk           (bin_clk),
    .macro_clk     (core_clk),
    .rst           (core_reset),
    .clear         (table_pass_start),
    .sample_valid  (filter_valid),
    .sample_last   (filter_last),
    .sample_bin    (filter_bin),
    .filter_re     (filter_re),
    .filter_im     (filter_im),
    .reference_re  (filter_x_re),
    .reference_im  (filter_x_im),
    .busy          (bin_busy),
    .read_request  (bin_read_request),
    .read_bin      (bin_read_bin),
    .read_valid    (bin_read_valid),
    .read_cross_re (bin_read_cross_re),
    .read_cross_im (bin_read_cross_im),
    .read_energy   (bin_read_energy),
    .read_count    (bin_read_count)
  );

  // Apply the gain table and write RES
  logic        table_busy;
  logic        table_access;
  logic        table_request;
  logic        table_write;
  logic [6:0]  table_address;
  logic [31:0] table_write_data;
  logic        table_read_valid;
  logic [31:0] table_read_data;
  logic        table_res_write;
  logic [10:0] table_res_address;

  table_apply u_table_apply (
    .clk              (table_clk),
    .macro_clk        (core_clk),
    .rst              (core_reset),
    .clear            (auto_pass_start),
    .stream_valid     (stream_valid),
    .stream_last      (stream_last),
    .stream_y_re      (stream_y_re),
    .stream_y_im      (stream_y_im),
    .stream_bin       (stream_bin),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data),
    .res_write        (table_res_write),
    .res_address      (table_res_address),
    .res_write_data   (res_write_data),
    .u_valid          (u_valid),
    .u_last           (u_last),
    .u_re             (u_re),
    .u_im             (u_im),
    .busy             (table_busy)
  );

  // Run the commands
  logic busy;
  logic command_capture;
  logic command_table;
  logic command_correlate;
  logic capture_done_pulse;
  logic capture_error_pulse;
  logic table_done_pulse;
  logic correlate_done_pulse;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (core_clk),
    .rst                   (core_reset),
    .command_capture       (command_capture),
    .command_table         (command_table),
    .command_correlate     (command_correlate),
    .capture_done          (capture_done),
    .capture_error         (capture_error),
    .replay_busy           (replay_busy),
    .lane_busy             (lane_busy),
    .adder_busy            (adder_busy),
    .bin_busy              (bin_busy),
    .table_busy            (table_busy),
    .firmware_bin_access   (bin_access),
    .firmware_table_access (table_access),
    .busy                  (busy),
    .capture_done_pulse    (capture_done_pulse),
    .capture_error_pulse   (capture_error_pulse),
    .table_done_pulse      (table_done_pulse),
    .correlate_done_pulse  (correlate_done_pulse),
    .capture_start         (capture_start),
    .pass_start            (pass_start),
    .lane_clear            (lane_clear),
    .table_pass_start      (table_pass_start),
    .auto_pass_start       (auto_pass_start),
    .cross_pass_start      (cross_pass_start),
    .pass                  (pass),
    .filter_mode           (filter_mode),
    .accumulate_enable     (accumulate_enable),
    .gate_capture_enable   (gate_capture_enable),
    .gate_replay_enable    (gate_replay_enable),
    .gate_bin_enable       (gate_bin_enable),
    .gate_table_enable     (gate_table_enable)
  );

  // Registers and memory windows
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
    .capture_done        (capture_done_pulse),
    .capture_error       (capture_error_pulse),
    .table_done          (table_done_pulse),
    .correlate_done      (correlate_done_pulse),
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
    .pass                (pass),
    .replay_read_enable  (replay_read_enable),
    .replay_read_address (replay_read_address),
    .capture_ref_write   (capture_ref_write),
    .capture_ref_address (capture_ref_address),
    .capture_obs_write   (capture_obs_write),
    .capture_obs_address (capture_obs_address),
    .table_res_write     (table_res_write),
    .table_res_address   (table_res_address),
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

  // AXI4-Lite slave
  axi_slave u_axi_slave (
    .clk                 (axi_clk),
    .rst                 (axi_reset),
    .core_reset          (axi_core_reset),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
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

endmodule
