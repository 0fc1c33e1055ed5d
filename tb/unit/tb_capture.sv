// Capture unit test, with the sample pipe, the sequencer and the clock gate

`timescale 1ns/1ps

module tb_capture;

  localparam int LANES = 6;
  localparam int SAMPLES = 2048;
  localparam int HISTORY = 65536;
  localparam int ERROR_LATENCY = 8;

  // Clock and reset
  logic   core_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  int     checks = 0;

  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    errors++;
    if (errors < 30) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  logic core_reset_sync;
  logic core_reset;

  reset_synchronizer u_core_reset_sync (.clk(core_clk), .reset_n_in(core_rst_n), .reset_out(core_reset_sync));

  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_sync;
  end

  // Ports
  logic [127:0] tx_in_data = '0;
  logic [3:0]   tx_in_valid = '0;
  logic [127:0] tx_out_data;
  logic [3:0]   tx_out_valid;
  logic [31:0]  obs_data = '0;
  logic [6:0]   obs_bin = '0;
  logic         obs_valid = 1'b0;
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

  // Sequencer with idle datapath units
  logic command_capture = 1'b0;
  logic busy;
  logic capture_done_pulse;
  logic capture_error_pulse;
  logic capture_start;
  logic gate_capture_enable;
  logic capture_clk;
  logic capture_done;
  logic capture_error;
  logic [1:0] chain = '0;
  logic [9:0] align = '0;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (core_clk),
    .rst                   (core_reset),
    .command_capture       (command_capture),
    .command_table         (1'b0),
    .command_correlate     (1'b0),
    .capture_done          (capture_done),
    .capture_error         (capture_error),
    .replay_busy           (1'b0),
    .lane_busy             ('0),
    .adder_busy            (1'b0),
    .bin_busy              (1'b0),
    .table_busy            (1'b0),
    .firmware_bin_access   (1'b0),
    .firmware_table_access (1'b0),
    .busy                  (busy),
    .capture_done_pulse    (capture_done_pulse),
    .capture_error_pulse   (capture_error_pulse),
    .table_done_pulse      (),
    .correlate_done_pulse  (),
    .capture_start         (capture_start),
    .pass_start            (),
    .lane_clear            (),
    .table_pass_start      (),
    .auto_pass_start       (),
    .cross_pass_start      (),
    .pass                  (),
    .filter_mode           (),
    .accumulate_enable     (),
    .gate_capture_enable   (gate_capture_enable),
    .gate_replay_enable    (),
    .gate_bin_enable       (),
    .gate_table_enable     ()
  );

  clock_gate u_gate_capture (
    .clk         (core_clk),
    .enable      (gate_capture_enable),
    .test_enable (1'b0),
    .gated_clk   (capture_clk)
  );

  logic        ref_write;
  logic [10:0] ref_address;
  logic [38:0] ref_write_data;
  logic        obs_write;
  logic [10:0] obs_address;
  logic [38:0] obs_write_data;
  logic [38:0] ref_read_data;
  logic [38:0] obs_read_data;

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
    .ref_write      (ref_write),
    .ref_address    (ref_address),
    .ref_write_data (ref_write_data),
    .obs_write      (obs_write),
    .obs_address    (obs_address),
    .obs_write_data (obs_write_data),
    .done           (capture_done),
    .error          (capture_error)
  );

  sram_2048x39 u_ref (.clk(core_clk), .enable(ref_write), .write(ref_write), .address(ref_address),
                      .write_data(ref_write_data), .read_data(ref_read_data));
  sram_2048x39 u_obs (.clk(core_clk), .enable(obs_write), .write(obs_write), .address(obs_address),
                      .write_data(obs_write_data), .read_data(obs_read_data));

  // Port history, by the cycle in which a value is presented
  logic [127:0] data_history [HISTORY];
  logic [3:0]   valid_history [HISTORY];
  logic [38:0]  obs_history [HISTORY];
  logic         obs_valid_history [HISTORY];

  // Stimulus: each cycle's values are set at the falling edge
  int  tx_drop_cycle = -1;
  int  tx_drop_chain = 0;
  int  obs_drop_cycle = -1;
  int  valid_from = 0;
  int  obs_from = 0;
  bit  valid_gaps = 1'b0;

  always @(negedge core_clk) begin
    logic [127:0] data;
    logic [3:0] valid;
    for (int word = 0; word < 4; word++) begin
      data[32 * word +: 32] = $urandom;
    end
    for (int chain_index = 0; chain_index < 4; chain_index++) begin
      valid[chain_index] = cycle >= valid_from && !(valid_gaps && ($urandom % 4 == 0));
    end
    if (cycle == tx_drop_cycle) begin
      valid[tx_drop_chain] = 1'b0;
    end
    tx_in_data = data;
    tx_in_valid = valid;
    obs_data = $urandom;
    obs_bin = 7'($urandom);
    obs_valid = cycle >= obs_from && cycle != obs_drop_cycle;
    data_history[cycle % HISTORY] = data;
    valid_history[cycle % HISTORY] = valid;
    obs_history[cycle % HISTORY] = {obs_bin, obs_data};
    obs_valid_history[cycle % HISTORY] = obs_valid;
  end

  // The bus leaves exactly two cycles later
  longint release_cycle = 0;

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      release_cycle = cycle;
      if (tx_out_valid !== 4'd0) fail("tx_out_valid during the core reset");
    end else if (cycle > release_cycle + 4) begin
      checks++;
      if (tx_out_valid !== valid_history[(cycle - 2) % HISTORY]) fail("tx_out_valid not the input two cycles before");
      for (int chain_index = 0; chain_index < 4; chain_index++) begin
        if (tx_out_valid[chain_index] && tx_out_data[32 * chain_index +: 32]
            !== data_history[(cycle - 2) % HISTORY][32 * chain_index +: 32]) begin
          fail("tx_out_data not the input two cycles before");
        end
      end
    end
  end

  // BUSY must fall in the cycle in which a done bit is set
  always @(negedge core_clk) begin
    if ((capture_done_pulse || capture_error_pulse) && !busy) fail("done pulse outside BUSY");
  end

  // Run one capture and return the cycle of its end
  longint command_cycle;
  longint end_cycle;
  bit     ended_with_error;

  task automatic run_capture(input logic [1:0] chain_value, input logic [9:0] align_value, input int limit);
    chain = chain_value;
    align = align_value;
    @(negedge core_clk);
    command_capture = 1'b1;
    command_cycle = cycle;
    @(negedge core_clk);
    command_capture = 1'b0;
    // A later change of the settings must not reach the running capture
    repeat (3) @(negedge core_clk);
    chain = chain_value + 2'd1;
    align = align_value ^ 10'h155;
    end_cycle = -1;
    while (end_cycle < 0 && cycle < command_cycle + limit) begin
      @(negedge core_clk);
      if (capture_done_pulse || capture_error_pulse) begin
        end_cycle = cycle;
        ended_with_error = capture_error_pulse;
      end
    end
    if (end_cycle < 0) fail("capture did not end");
    @(negedge core_clk);
    if (busy) fail("BUSY after the done bit");
    if (gate_capture_enable) fail("capture clock still enabled");
  endtask

  // Compare REF and OBS with the ports from t0 on
  task automatic check_contents(input logic [1:0] chain_value, input logic [9:0] align_value, input longint t0);
    for (int n = 0; n < SAMPLES; n++) begin
      logic [38:0] wanted_ref;
      wanted_ref = {7'd0, data_history[(t0 + n) % HISTORY][32 * chain_value +: 32]};
      checks++;
      if (u_ref.u_macro.memory[n] !== wanted_ref) begin
        fail($sformatf("REF[%0d] %h, expected %h", n, u_ref.u_macro.memory[n], wanted_ref));
      end
      checks++;
      if (u_obs.u_macro.memory[n] !== obs_history[(t0 + align_value + n) % HISTORY]) begin
        fail($sformatf("OBS[%0d] %h, expected %h", n, u_obs.u_macro.memory[n],
                       obs_history[(t0 + align_value + n) % HISTORY]));
      end
    end
  endtask

  // The capture starts at a known rise of the valid
  task automatic check_aligned(input logic [1:0] chain_value, input logic [9:0] align_value);
    longint t0;
    $display("capture chain %0d align %0d", chain_value, align_value);
    valid_from = int'(cycle) + 40;
    obs_from = valid_from;
    t0 = valid_from;
    run_capture(chain_value, align_value, 4000);
    if (ended_with_error) fail("capture ended with an error");
    check_contents(chain_value, align_value, t0);
    if (end_cycle > t0 + align_value + SAMPLES + 8) fail($sformatf("capture ended late, at %0d", end_cycle - t0));
  endtask

  // The valid is high throughout: t0 is found from REF[0], and must be just after the command
  task automatic check_free_running(input logic [1:0] chain_value, input logic [9:0] align_value);
    longint t0;
    $display("capture chain %0d align %0d, valid throughout", chain_value, align_value);
    valid_from = 0;
    obs_from = 0;
    run_capture(chain_value, align_value, 4000);
    t0 = -1;
    for (longint candidate = command_cycle; candidate < command_cycle + 16; candidate++) begin
      if (u_ref.u_macro.memory[0] === {7'd0, data_history[candidate % HISTORY][32 * chain_value +: 32]}) begin
        t0 = candidate;
      end
    end
    if (t0 < 0) begin
      fail("REF[0] matches no sample just after the command");
    end else begin
      $display("  t0 is %0d cycles after the command", t0 - command_cycle);
      check_contents(chain_value, align_value, t0);
    end
  endtask

  // Gaps in the valid before t0 and in the observation before t0 + ALIGN are allowed
  task automatic check_gaps_allowed();
    $display("gaps before the windows");
    valid_from = int'(cycle) + 30;
    obs_from = valid_from + 300;
    run_capture(2'd1, 10'd300, 4000);
    if (ended_with_error) fail("gap outside the windows gave an error");
    check_contents(2'd1, 10'd300, valid_from);
  endtask

  // A drop in either window ends the capture at once with an error
  task automatic check_drop(input int tx_offset, input int obs_offset, input logic [9:0] align_value);
    longint t0;
    longint drop;
    valid_from = int'(cycle) + 30;
    obs_from = valid_from;
    t0 = valid_from;
    tx_drop_chain = 2;
    tx_drop_cycle = tx_offset < 0 ? -1 : int'(t0) + tx_offset;
    obs_drop_cycle = obs_offset < 0 ? -1 : int'(t0) + align_value + obs_offset;
    drop = tx_offset >= 0 ? tx_drop_cycle : obs_drop_cycle;
    run_capture(2'd2, align_value, 4000);
    if (!ended_with_error) begin
      fail($sformatf("no error for a drop at tx %0d obs %0d", tx_offset, obs_offset));
    end else if (end_cycle > drop + ERROR_LATENCY) begin
      fail($sformatf("error came %0d cycles after the drop", end_cycle - drop));
    end
    tx_drop_cycle = -1;
    obs_drop_cycle = -1;
  endtask

  task automatic check_drop_outside(input logic [9:0] align_value);
    longint t0;
    $display("drops outside the windows");
    valid_from = int'(cycle) + 30;
    obs_from = valid_from;
    t0 = valid_from;
    tx_drop_chain = 3;
    tx_drop_cycle = int'(t0) + SAMPLES;
    obs_drop_cycle = int'(t0) + align_value - 1;
    run_capture(2'd3, align_value, 4000);
    if (ended_with_error) fail("drop outside the windows gave an error");
    check_contents(2'd3, align_value, t0);
    tx_drop_cycle = -1;
    obs_drop_cycle = -1;
  endtask

  initial begin
    $display("tb_capture: start");
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    check_aligned(2'd0, 10'd0);
    check_aligned(2'd1, 10'd1);
    check_aligned(2'd2, 10'd2);
    check_aligned(2'd3, 10'd1023);
    check_free_running(2'd2, 10'd0);
    check_free_running(2'd0, 10'd7);
    check_gaps_allowed();
    $display("drops inside the windows");
    check_drop(1, -1, 10'd0);
    check_drop(2047, -1, 10'd5);
    check_drop(700, -1, 10'd100);
    check_drop(-1, 0, 10'd0);
    check_drop(-1, 0, 10'd9);
    check_drop(-1, 2047, 10'd3);
    check_drop(-1, 1500, 10'd600);
    check_drop_outside(10'd4);
    // The capture must run again after an error
    check_aligned(2'd1, 10'd33);
    // A core reset in the middle of a capture ends it without a done bit
    $display("core reset during a capture");
    valid_from = int'(cycle) + 30;
    obs_from = valid_from;
    chain = 2'd0;
    align = 10'd0;
    @(negedge core_clk);
    command_capture = 1'b1;
    @(negedge core_clk);
    command_capture = 1'b0;
    end_cycle = -1;
    repeat (300) @(negedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2500) begin
      @(negedge core_clk);
      if (capture_done_pulse || capture_error_pulse) end_cycle = cycle;
      if (busy) fail("BUSY after a core reset");
    end
    if (end_cycle >= 0) fail("done bit after a core reset");
    if (u_capture.state != 2'd0) fail("capture running after a core reset");
    check_aligned(2'd3, 10'd12);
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
