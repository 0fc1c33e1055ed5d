// dpd_adapt test flows

package dpd_tests;
  timeunit 1ns;
  timeprecision 1ps;
  import dpd_model::*;
  import bench_report::*;
  import axi_lite_agent::*;
  import sample_stimulus::*;

  // Register map
  localparam logic [15:0] INFO = 16'h0000;
  localparam logic [15:0] COMMAND = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] CAPTURE_CONFIG = 16'h0010;
  localparam logic [15:0] TAP_BASE = 16'h0100;
  localparam logic [15:0] LANE_BASE = 16'h0200;
  localparam logic [15:0] BIN_BASE = 16'h1000;
  localparam logic [15:0] TABLE_BASE = 16'h2000;
  localparam logic [15:0] REF_BASE = 16'h8000;
  localparam logic [15:0] RES_BASE = 16'hA000;
  localparam logic [15:0] OBS_BASE = 16'hC000;

  localparam int CAPTURE = 0;
  localparam int TABLE_PASS = 1;
  localparam int CORRELATE = 2;
  localparam int CAPTURE_DONE = 1;
  localparam int TABLE_DONE = 2;
  localparam int CORRELATE_DONE = 3;
  localparam int CAPTURE_ERROR = 4;
  localparam logic [31:0] ALL_DONE_BITS = 32'h1E;
  localparam longint ITERATION_LIMIT = 6400;
  localparam int CROSSING_CYCLES = 20;

  class dpd_test;
    virtual dpd_signals vif;
    axi_lite_master master;
    sample_source source;
    dpd_reference model;
    real period_ns;

    // irq edges, in core cycles
    logic irq_previous;
    longint irq_rise_cycle;
    longint irq_fall_cycle;
    int irq_rises;

    // Bench state
    int lanes;
    logic [31:0] irq_enable_shadow;
    logic [31:0] capture_config_shadow;
    logic [31:0] status_sticky;
    bit table_known;
    longint command_cycle;
    int command_irq_rises;
    longint max_iteration_cycles;
    int iterations_measured;

    function new(virtual dpd_signals signals, real period);
      vif = signals;
      period_ns = period;
      master = new(signals);
      source = new(signals);
      master.quarter_period = period / 4.0;
      source.quarter_period = period / 4.0;
      irq_previous = 0;
      irq_rise_cycle = -1;
      irq_fall_cycle = -1;
      irq_rises = 0;
      lanes = 4;
      irq_enable_shadow = 0;
      capture_config_shadow = 0;
      status_sticky = 0;
      table_known = 0;
      command_cycle = 0;
      command_irq_rises = 0;
      max_iteration_cycles = 0;
      iterations_measured = 0;
      model = new(lanes);
    endfunction

    task run_irq_monitor();
      forever begin
        @(negedge vif.core_clk);
        if (vif.irq === 1'b1 && irq_previous !== 1'b1) begin
          irq_rise_cycle = vif.cycle;
          irq_rises++;
        end
        if (vif.irq !== 1'b1 && irq_previous === 1'b1)
          irq_fall_cycle = vif.cycle;
        irq_previous = vif.irq;
      end
    endtask

    // Start the sources and monitors
    task start_agents();
      master.reset_outputs();
      source.reset_outputs();
      fork
        source.run();
        source.run_reset_check();
        master.run_monitor();
        master.run_reset_check();
        run_irq_monitor();
      join_none
    endtask

    task run(string test_name);
      power_on_reset(test_name == "start");
      case (test_name)
        "workload": test_workload();
        "same_bin": test_same_bin();
        "axi": test_axi();
        "resets": test_resets();
        "capture": test_capture();
        "start": test_start();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      master.idle(4);
      note($sformatf("%0d AXI transfers, %0d bus words checked", master.transfer_count, source.checked_words));
      if (iterations_measured > 0)
        $display("FIGURE iteration_cycles %0d", max_iteration_cycles);
    endtask

    // Reporting helpers

    function void note(string message);
      $display("[cycle %0d] %s", vif.cycle, message);
    endfunction

    // Register access

    task write_register(input logic [15:0] address, input logic [31:0] data, input int expected = OKAY,
                        input logic [3:0] strobe = 4'hF);
      int response;
      master.write(address, data, strobe, response);
      if (response != expected)
        fail($sformatf("cycle %0d: write %h <= %h strobe %h answered %s, expected %s", vif.cycle, address, data, strobe,
                       response_name(response), response_name(expected)));
    endtask

    task read_register(input logic [15:0] address, output logic [31:0] data, input int expected = OKAY);
      int response;
      master.read(address, data, response);
      if (response != expected)
        fail($sformatf("cycle %0d: read %h answered %s, expected %s", vif.cycle, address, response_name(response),
                       response_name(expected)));
      if (response != OKAY && data !== 32'b0)
        fail($sformatf("cycle %0d: read %h answered %s with data %h", vif.cycle, address, response_name(response),
                       data));
    endtask

    task expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
      logic [31:0] data;
      read_register(address, data);
      if (data !== expected)
        fail($sformatf("cycle %0d: %s (%h) reads %h, expected %h", vif.cycle, name, address, data, expected));
    endtask

    task expect_response(input bit is_write, input logic [15:0] address, input int expected,
                         input logic [3:0] strobe = 4'hF, input logic [31:0] data = 32'hFFFF_FFFF);
      logic [31:0] read_data;
      if (is_write)
        write_register(address, data, expected, strobe);
      else
        read_register(address, read_data, expected);
    endtask

    // Tick helpers

    task wait_cycles(int count);
      repeat (count)
        @(negedge vif.core_clk);
    endtask

    task wait_until_cycle(longint target);
      while (vif.cycle < target)
        @(negedge vif.core_clk);
    endtask

    // irq must reach the expected level within four axi_clk cycles of the last response
    task expect_irq(input logic expected, input string context_name);
      master.idle(5);
      if (vif.irq !== expected)
        fail($sformatf("cycle %0d: irq %b, expected %b (%s)", vif.cycle, vif.irq, expected, context_name));
    endtask

    function logic expected_irq();
      return |(status_sticky & irq_enable_shadow & ALL_DONE_BITS);
    endfunction

    task set_irq_enable(logic [31:0] value);
      write_register(IRQ_ENABLE, value);
      irq_enable_shadow = value & ALL_DONE_BITS;
    endtask

    // Clear STATUS bits and check the rest
    task clear_status(logic [31:0] bits);
      write_register(STATUS, bits);
      status_sticky &= ~bits;
      expect_register(STATUS, status_sticky, "STATUS after clear");
    endtask

    // Commands

    task start_command(int command);
      logic [31:0] status;
      command_irq_rises = irq_rises;
      write_register(COMMAND, 32'h1 << command);
      command_cycle = master.write_present_cycle;
      read_register(STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("cycle %0d: BUSY not set after the command %0d write response (STATUS %h)", vif.cycle, command,
                       status));
      if ((status & ALL_DONE_BITS) !== status_sticky)
        fail($sformatf("cycle %0d: STATUS %h at the start of command %0d, expected done bits %h", vif.cycle, status,
                       command, status_sticky));
    endtask

    // Wait for the done bit by irq or by polling, then check STATUS
    task wait_command(input int done_bit, input longint timeout, input bit poll, output longint cycles,
                      input bit clear = 1);
      logic [31:0] status;
      longint limit;
      cycles = -1;
      limit = vif.cycle + timeout;
      if (!poll) begin
        while (irq_rises == command_irq_rises && vif.cycle < limit)
          master.idle(1);
        if (irq_rises == command_irq_rises) begin
          fail($sformatf("cycle %0d: no irq for done bit %0d within %0d cycles", vif.cycle, done_bit, timeout));
          return;
        end
        cycles = irq_rise_cycle - command_cycle;
      end
      else begin
        forever begin
          read_register(STATUS, status);
          if (status[0] === 1'b1 && status[done_bit] === 1'b1 && status_sticky[done_bit] !== 1'b1)
            fail($sformatf("cycle %0d: STATUS %h has BUSY and done bit %0d together", vif.cycle, status, done_bit));
          if (status[0] === 1'b0)
            break;
          if (vif.cycle > limit) begin
            fail($sformatf("cycle %0d: BUSY still set after %0d cycles", vif.cycle, timeout));
            return;
          end
        end
      end

      status_sticky |= 32'h1 << done_bit;
      expect_register(STATUS, status_sticky, "STATUS at command end");
      expect_irq(expected_irq(), "command end");
      if (clear)
        clear_status(32'h1 << done_bit);
      if (clear && !poll)
        expect_irq(expected_irq(), "done bit cleared");
    endtask

    // Capture

    task write_capture_config(int chain, int align);
      capture_config_shadow = {6'b0, 10'(align), 14'b0, 2'(chain)};
      write_register(CAPTURE_CONFIG, capture_config_shadow);
    endtask

    // Start a capture and release the chain's valid a few cycles after the response; returns t0
    task capture_begin(input int chain, input int align, output longint t0, input bit hold = 0,
                       input bit configure = 1);
      if (configure)
        write_capture_config(chain, align);
      source.arm(chain);
      wait_cycles(2);
      start_command(CAPTURE);
      t0 = -1;
      if (!hold)
        capture_launch(align, t0);
    endtask

    function void capture_launch(input int align, output longint t0);
      t0 = vif.cycle + 3 + longint'($urandom_range(12, 0));
      source.launch(t0, align);
    endfunction

    // Move CAPTURE_CONFIG while the capture waits for t0 and again inside its window
    task move_capture_config(input logic [31:0] before_t0, input logic [31:0] in_window, input int align,
                             output longint t0);
      write_register(CAPTURE_CONFIG, before_t0);
      expect_register(CAPTURE_CONFIG, before_t0, "CAPTURE_CONFIG written while the capture waits");
      capture_launch(align, t0);
      wait_until_cycle(t0 + 300);
      write_register(CAPTURE_CONFIG, in_window);
      expect_register(CAPTURE_CONFIG, in_window, "CAPTURE_CONFIG written during the capture");
      capture_config_shadow = in_window;
    endtask

    // Wait for the capture to end and check it against the port streams
    task capture_end(input int chain, input int align, input longint t0, input int readback, input bit poll,
                     input bit clear = 1);
      longint unused_cycles;
      int done_bit;
      longint rise;
      bit aligned;
      while (!source.plan_finished())
        @(negedge vif.core_clk);
      aligned = model.load_capture(source.stream, chain, align);
      if (!aligned || model.capture_t0 != t0) begin
        fail($sformatf("bench: capture stream of chain %0d gives t0 %0d, planned %0d", chain, model.capture_t0, t0));
        return;
      end
      done_bit = model.capture_error ? CAPTURE_ERROR : CAPTURE_DONE;
      wait_command(done_bit, 4000, poll, unused_cycles, clear);
      rise = irq_rise_cycle;
      if (!poll && model.capture_error) begin
        if (rise <= model.capture_error_cycle || rise > model.capture_error_cycle + 40)
          fail($sformatf("cycle %0d: CAPTURE_ERROR raised irq at cycle %0d, valid dropped in cycle %0d", vif.cycle,
                         rise, model.capture_error_cycle));
      end
      else if (!poll && rise <= model.capture_end_cycle)
        fail($sformatf("cycle %0d: CAPTURE_DONE raised irq at cycle %0d, before the last sample in cycle %0d",
                       vif.cycle, rise, model.capture_end_cycle));
      source.clear_plan();
      if (!model.capture_error && readback > 0)
        check_capture_memory(readback > 1);
    endtask

    task run_capture(input int chain, input int align, input int readback = 1, input bit poll = 0);
      longint t0;
      capture_begin(chain, align, t0);
      capture_end(chain, align, t0, readback, poll);
    endtask

    task check_sample(int n);
      expect_register(REF_BASE + 16'(4 * n), model.ref_word[n], $sformatf("REF[%0d]", n));
      expect_register(OBS_BASE + 16'(8 * n), model.obs_word[n], $sformatf("OBS[%0d]", n));
      expect_register(OBS_BASE + 16'(8 * n + 4), {25'b0, model.obs_bin[n]}, $sformatf("OBS_BIN[%0d]", n));
    endtask

    task check_capture_memory(bit all);
      if (all) begin
        for (int n = 0; n < SAMPLES; n++)
          check_sample(n);
      end
      else begin
        for (int n = 0; n < 4; n++) begin
          check_sample(n);
          check_sample(SAMPLES - 1 - n);
        end
        repeat (16)
          check_sample(int'($urandom_range(SAMPLES - 1, 0)));
      end
    endtask

    // Taps and table

    task write_taps();
      for (int k = 0; k < lanes; k++)
        write_register(TAP_BASE + 16'(4 * k), model.tap_word[k]);
    endtask

    task write_table();
      for (int b = 0; b < BINS; b++)
        write_register(TABLE_BASE + 16'(4 * b), model.table_word[b]);
      table_known = 1;
    endtask

    function int random_range(int low, int high);
      return low + int'($urandom_range(high - low, 0));
    endfunction

    // style 0: near-unity filter, 1: any value
    function void random_taps(int style);
      for (int k = 0; k < MAX_LANES; k++) begin
        if (k >= lanes)
          model.tap_word[k] = '0;
        else if (style == 0)
          model.tap_word[k] = pack12(k == 0 ? random_range(700, 1300) : random_range(-200, 200),
                                     random_range(-200, 200));
        else
          model.tap_word[k] = pack12(random_range(-2048, 2047), random_range(-2048, 2047));
      end
    endfunction

    function void random_table(int style);
      for (int b = 0; b < BINS; b++) begin
        if (style == 0)
          model.table_word[b] = pack12(random_range(600, 1600), random_range(-400, 400));
        else
          model.table_word[b] = pack12(random_range(-2048, 2047), random_range(-2048, 2047));
      end
    endfunction

    // Result checks

    task check_bins();
      logic [31:0] data;
      int mismatches;
      mismatches = 0;
      for (int b = 0; b < BINS; b++) begin
        for (int j = 0; j < 7; j++) begin
          read_register(BIN_BASE + 16'(32 * b + 4 * j), data);
          if (data !== model.bin_read(b, j)) begin
            mismatches++;
            if (mismatches <= 6)
              fail($sformatf("cycle %0d: bin %0d word %0d reads %h, expected %h (hits %0d)", vif.cycle, b, j, data,
                             model.bin_read(b, j), model.bin_count[b]));
          end
        end
      end
      if (mismatches > 6)
        fail($sformatf("%0d bin words differ in all", mismatches));
    endtask

    task check_bins_clear();
      logic [31:0] data;
      int mismatches;
      mismatches = 0;
      for (int b = 0; b < BINS; b++) begin
        for (int j = 0; j < 7; j++) begin
          read_register(BIN_BASE + 16'(32 * b + 4 * j), data);
          if (data !== 32'b0) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("cycle %0d: bin %0d word %0d reads %h after its valid bit was cleared", vif.cycle, b, j,
                             data));
          end
        end
      end
    endtask

    task check_lanes();
      logic [31:0] data;
      for (int k = 0; k < lanes; k++) begin
        for (int j = 0; j < 8; j++) begin
          read_register(LANE_BASE + 16'(32 * k + 4 * j), data);
          if (data !== model.lane_read(k, j))
            fail($sformatf("cycle %0d: lane %0d word %0d (%s) reads %h, expected %h", vif.cycle, k, j,
                           j < 4 ? "R" : "p", data, model.lane_read(k, j)));
        end
      end
    endtask

    task check_res(bit all);
      if (all) begin
        for (int n = 0; n < SAMPLES; n++)
          expect_register(RES_BASE + 16'(4 * n), model.res_word[n], $sformatf("RES[%0d]", n));
      end
      else begin
        for (int n = 0; n < 4; n++) begin
          expect_register(RES_BASE + 16'(4 * n), model.res_word[n], $sformatf("RES[%0d]", n));
          expect_register(RES_BASE + 16'(4 * (SAMPLES - 1 - n)), model.res_word[SAMPLES - 1 - n],
                          $sformatf("RES[%0d]", SAMPLES - 1 - n));
        end
        repeat (16) begin
          int n;
          n = int'($urandom_range(SAMPLES - 1, 0));
          expect_register(RES_BASE + 16'(4 * n), model.res_word[n], $sformatf("RES[%0d]", n));
        end
      end
    endtask

    task check_table();
      for (int b = 0; b < BINS; b++)
        expect_register(TABLE_BASE + 16'(4 * b), model.table_word[b], $sformatf("TABLE[%0d]", b));
    endtask

    // Iteration

    task table_pass(output longint cycles, input bit poll = 0);
      start_command(TABLE_PASS);
      wait_command(TABLE_DONE, 4000, poll, cycles);
      model.table_pass();
      check_bins();
    endtask

    task correlate(output longint cycles, input bit poll = 0);
      start_command(CORRELATE);
      wait_command(CORRELATE_DONE, 6000, poll, cycles);
      model.correlate();
      check_lanes();
      check_res(0);
    endtask

    task note_iteration(longint pass_cycles, longint correlate_cycles);
      longint total;
      if (pass_cycles < 0 || correlate_cycles < 0)
        return;
      total = pass_cycles + correlate_cycles;
      note($sformatf("iteration: TABLE_PASS %0d + CORRELATE %0d = %0d cycles", pass_cycles, correlate_cycles, total));
      iterations_measured++;
      if (total > max_iteration_cycles)
        max_iteration_cycles = total;
      if (total > ITERATION_LIMIT)
        fail($sformatf("iteration took %0d cycles, more than %0d", total, ITERATION_LIMIT));
    endtask

    // Taps, TABLE_PASS and bin check, table, CORRELATE and result check
    task iteration(input int tap_style, input int table_style, input bit poll = 0);
      longint pass_cycles;
      longint correlate_cycles;
      if (tap_style >= 0)
        random_taps(tap_style);
      write_taps();
      table_pass(pass_cycles, poll);
      if (table_style >= 0)
        random_table(table_style);
      write_table();
      correlate(correlate_cycles, poll);
      note_iteration(pass_cycles, correlate_cycles);
      if (model.overflow_count != 0)
        fail($sformatf("bench: %0d model sums leave 40 bits", model.overflow_count));
    endtask

    // Resets

    task assert_resets(bit core, bit axi);
      master.wait_early();
      if (core)
        vif.core_rst_n = 0;
      if (axi)
        vif.axi_rst_n = 0;
    endtask

    task release_resets(bit core, bit axi);
      master.wait_early();
      if (core)
        vif.core_rst_n = 1;
      if (axi)
        vif.axi_rst_n = 1;
    endtask

    // Drive point of the core_clk cycle count cycles ahead, a quarter period after its rising edge. The sample at
    // the falling edge of that cycle then sees the new input, also in the second core_clk cycle of an axi_clk cycle.
    task wait_core_cycles(int count);
      if (count > 0) begin
        repeat (count)
          @(posedge vif.core_clk);
        #(period_ns / 4.0);
      end
    endtask

    // Hold a reset for its minimum length, 8 core_clk and so 4 axi_clk periods
    task pulse_minimum(bit core);
      if (core)
        vif.core_rst_n = 0;
      else
        vif.axi_rst_n = 0;
      #(8.0 * period_ns);
      if (core)
        vif.core_rst_n = 1;
      else
        vif.axi_rst_n = 1;
    endtask

    // Core reset clears every register of the map
    task core_reset_state();
      irq_enable_shadow = 0;
      capture_config_shadow = 0;
      status_sticky = 0;
      for (int k = 0; k < MAX_LANES; k++)
        model.tap_word[k] = '0;
      for (int b = 0; b < BINS; b++)
        model.bin_hit[b] = 0;
    endtask

    task check_registers();
      expect_register(INFO, 32'(lanes), "INFO");
      expect_register(COMMAND, 32'h0, "COMMAND");
      expect_register(STATUS, status_sticky, "STATUS");
      expect_register(IRQ_ENABLE, irq_enable_shadow, "IRQ_ENABLE");
      expect_register(CAPTURE_CONFIG, capture_config_shadow, "CAPTURE_CONFIG");
      for (int k = 0; k < lanes; k++)
        expect_register(TAP_BASE + 16'(4 * k), model.tap_word[k], $sformatf("TAP[%0d]", k));
    endtask

    // Both resets from time zero. The minimum form releases them after exactly 8 core_clk and 4 axi_clk rising
    // edges, the shortest reset that the interface allows.
    task power_on_reset(bit minimum);
      logic [31:0] info;
      vif.core_rst_n = 0;
      vif.axi_rst_n = 0;

      // Judge nothing until the resets have acted
      wait_cycles(4);
      source.checking = 1;
      master.checking = 1;
      if (minimum) begin
        wait_cycles(4);
        #(period_ns / 4.0);
        note("both resets released after their minimum lengths");
        vif.core_rst_n = 1;
        vif.axi_rst_n = 1;
      end
      else begin
        wait_cycles(12);
        release_resets(1, 1);
      end
      master.idle(2);

      read_register(INFO, info);
      lanes = int'(info[3:0]);
      note($sformatf("INFO reads %h, %0d lanes", info, lanes));
      if (info[31:4] !== 28'b0 || lanes < 4 || lanes > MAX_LANES) begin
        fail($sformatf("INFO %h out of range", info));
        lanes = 4;
      end
      model = new(lanes);
      core_reset_state();
    endtask

    // Workload: captures of every kind, iterated with every result checked

    task test_workload();
      int chains[4];
      int aligns[3];
      logic [31:0] moved;
      longint t0;
      set_irq_enable(ALL_DONE_BITS);
      chains = '{0, 1, 2, 3};
      for (int index = 3; index > 0; index--) begin
        int other;
        int swap;
        other = int'($urandom_range(index, 0));
        swap = chains[index];
        chains[index] = chains[other];
        chains[other] = swap;
      end
      aligns[0] = random_range(0, 15);
      aligns[1] = random_range(900, 1023);
      aligns[2] = random_range(100, 800);

      for (int capture_index = 0; capture_index < 3; capture_index++) begin
        source.bin_mode = capture_index == 1 ? BIN_UNIFORM : BIN_FROM_MAGNITUDE;
        source.bin_low = 0;
        source.bin_high = 127;
        source.spread = capture_index == 2 ? 7000 : 4096;
        note($sformatf("capture %0d: chain %0d, ALIGN %0d", capture_index, chains[capture_index],
                       aligns[capture_index]));

        // Move CAPTURE_CONFIG before t0 and inside the window
        capture_begin(chains[capture_index], aligns[capture_index], t0, 1);
        moved = {6'b0, 10'(aligns[(capture_index + 1) % 3]), 14'b0, 2'(chains[3])};
        move_capture_config(moved, {6'b0, 10'(random_range(0, 1023)), 14'b0, 2'(chains[(capture_index + 1) % 4])},
                            aligns[capture_index], t0);
        capture_end(chains[capture_index], aligns[capture_index], t0, 1, 0);

        for (int pass = 0; pass < 2; pass++)
          iteration(pass, pass == 0 ? 0 : 1);
      end
    endtask

    // Same-bin runs at full rate and -2048 operands

    function void plan_same_bin();
      int n;
      int period;
      n = 0;

      // Background of random samples over all bins
      for (int index = 0; index < SAMPLES; index++) begin
        source.ref_plan[index] = {source.gaussian(), source.gaussian()};
        source.obs_plan[index] = {source.gaussian(), source.gaussian()};
        source.bin_plan[index] = 7'($urandom_range(126, 0));
      end

      // First sample in bin 127
      source.bin_plan[n++] = 7'd127;

      // Run of one bin
      repeat (200)
        source.bin_plan[n++] = 7'd5;

      // Alternate, then every third, fourth and fifth sample
      for (period = 2; period <= 5; period++) begin
        for (int index = 0; index < 200; index++)
          source.bin_plan[n++] = 7'(10 * period + index % period);
      end

      // Bin 70 at distances 1 to 6 in turn
      for (int gap = 1; n < 1200; gap = gap % 6 + 1) begin
        source.bin_plan[n++] = 7'd70;
        for (int filler = 1; filler < gap && n < 1200; filler++)
          source.bin_plan[n++] = 7'(70 + filler);
      end

      // Random over two and three bins
      while (n < 1400)
        source.bin_plan[n++] = 7'(60 + $urandom_range(1, 0));
      while (n < 1600)
        source.bin_plan[n++] = 7'(62 + $urandom_range(2, 0));

      // Extreme operands: x = -2048, y alternating (2047, 0) and (-2048, -2048) in blocks of eight
      for (int index = 0; index < 160; index++) begin
        bit block;
        block = (index / 8) % 2 == 1;
        source.ref_plan[n] = 32'h8000_8000;
        source.obs_plan[n] = block ? 32'h8000_8000 : 32'h0000_7FF0;
        source.bin_plan[n] = block ? 7'd101 : 7'd100;
        n++;
      end
      for (int index = 0; index < 16; index++) begin
        source.ref_plan[n] = 32'h7FFF_8000;
        source.obs_plan[n] = 32'h8000_7FFF;
        source.bin_plan[n] = 7'd102;
        n++;
      end

      // Last samples in bin 127, so the next pass starts on the same bin
      for (int index = SAMPLES - 6; index < SAMPLES; index++)
        source.bin_plan[index] = 7'd127;
    endfunction

    function void check_same_bin_plan();
      int distance_pairs[6];
      int longest;
      int run;
      for (int d = 0; d < 6; d++)
        distance_pairs[d] = 0;
      longest = 0;
      run = 1;
      for (int n = 1; n < SAMPLES; n++) begin
        for (int d = 1; d <= 5 && d <= n; d++) begin
          if (source.bin_plan[n] == source.bin_plan[n - d]) begin
            distance_pairs[d]++;
            break;
          end
        end
        run = source.bin_plan[n] == source.bin_plan[n - 1] ? run + 1 : 1;
        if (run > longest)
          longest = run;
      end
      note($sformatf("newest same-bin match at distance 1..5: %0d %0d %0d %0d %0d, longest run %0d", distance_pairs[1],
                     distance_pairs[2], distance_pairs[3], distance_pairs[4], distance_pairs[5], longest));
      for (int d = 1; d <= 5; d++) begin
        if (distance_pairs[d] < 50)
          fail($sformatf("bench: same-bin plan has only %0d newest matches at distance %0d", distance_pairs[d], d));
      end
      if (source.bin_plan[0] != 7'd127 || source.bin_plan[SAMPLES - 1] != 7'd127 || longest < 200)
        fail("bench: same-bin plan lost its first, last or long run");
    endfunction

    function void extreme_taps(int variant);
      for (int k = 0; k < MAX_LANES; k++)
        model.tap_word[k] = '0;
      for (int k = 0; k < lanes; k++) begin
        if (variant == 0)
          case (k % 3)
            0: model.tap_word[k] = pack12(-2048, -2048);
            1: model.tap_word[k] = pack12(-2048, 0);
            default: model.tap_word[k] = pack12(0, -2048);
          endcase
        else
          model.tap_word[k] = pack12(k % 2 == 0 ? 2047 : -2048, -2048);
      end
    endfunction

    function void extreme_table();
      random_table(1);
      model.table_word[100] = pack12(-2048, -2048);
      model.table_word[101] = pack12(-2048, 0);
      model.table_word[102] = pack12(0, -2048);
      model.table_word[127] = pack12(-2048, 2047);
    endfunction

    task test_same_bin();
      longint t0;
      longint pass_cycles;
      longint correlate_cycles;
      set_irq_enable(ALL_DONE_BITS);
      source.spread = 8000;
      plan_same_bin();
      check_same_bin_plan();
      source.use_ref_plan = 1;
      source.use_obs_plan = 1;
      source.use_bin_plan = 1;
      capture_begin(1, 37, t0);
      capture_end(1, 37, t0, 1, 0);
      model.clear_extremes();

      // Two iterations on the capture, and two table passes back to back
      extreme_taps(0);
      extreme_table();
      iteration(-1, -1);
      extreme_taps(1);
      extreme_table();
      iteration(-1, -1);
      random_taps(1);
      write_taps();
      table_pass(pass_cycles);
      random_taps(0);
      write_taps();
      table_pass(pass_cycles);
      random_table(0);
      write_table();
      correlate(correlate_cycles);
      note_iteration(pass_cycles, correlate_cycles);

      note($sformatf("smallest operands: x %0d y %0d tap %0d f %0d gain %0d r12(u) %0d r12(RES) %0d", model.min_x,
                     model.min_y, model.min_tap, model.min_f, model.min_gain, model.min_u12, model.min_res12));
      if (model.min_x != -2048 || model.min_y != -2048 || model.min_tap != -2048 || model.min_f != -2048
          || model.min_gain != -2048 || model.min_u12 != -2048 || model.min_res12 != -2048)
        fail("bench: an operand never reached -2048");
      if (model.min_x_q != -2048 || model.min_y_q != -2048 || model.min_tap_q != -2048 || model.min_f_q != -2048
          || model.min_gain_q != -2048 || model.min_u12_q != -2048 || model.min_res12_q != -2048)
        fail("bench: a Q operand never reached -2048");
    endtask

    // AXI: every window, every response rule, simultaneous requests, W1C, irq

    task check_shadows();
      check_registers();
      if (table_known)
        check_table();
    endtask

    task idle_response_rules();
      logic [15:0] address;
      int b;

      // Unaligned, checked before the map
      for (int index = 0; index < 17; index++) begin
        logic [15:0] unaligned[17];
        unaligned = '{16'h0001, 16'h0002, 16'h0003, 16'h0006, 16'h000D, 16'h0016, 16'h0102, 16'h0203, 16'h1001,
                      16'h1FFE, 16'h2002, 16'h7FFD, 16'h8001, 16'hA002, 16'hC003, 16'hC006, 16'hFFFF};
        expect_response(0, unaligned[index], SLVERR);
        expect_response(1, unaligned[index], SLVERR);
        expect_response(1, unaligned[index], SLVERR, 4'h1);
      end
      write_register(16'h0005, 32'h1, SLVERR);

      // Unmapped: gaps, taps and lanes at k >= LANES, word 7 of every bin, above TABLE
      for (int index = 0; index < 10; index++) begin
        logic [15:0] unmapped[10];
        unmapped = '{16'h0014, 16'h0018, 16'h0080, 16'h00FC, 16'h01FC, 16'h0FFC, 16'h2200, 16'h3000, 16'h4000,
                     16'h7FFC};
        expect_response(0, unmapped[index], DECERR);
        expect_response(1, unmapped[index], DECERR);
        expect_response(1, unmapped[index], DECERR, 4'h3);
      end
      for (int k = lanes; k < 8; k++) begin
        address = TAP_BASE + 16'(4 * k);
        expect_response(0, address, DECERR);
        expect_response(1, address, DECERR);
        for (int j = 0; j < 8; j++) begin
          address = LANE_BASE + 16'(32 * k + 4 * j);
          expect_response(0, address, DECERR);
          expect_response(1, address, DECERR, 4'h0);
        end
      end
      for (int k = 8; k < 32; k += 7) begin
        expect_response(0, TAP_BASE + 16'(4 * k), DECERR);
        expect_response(0, LANE_BASE + 16'(32 * k), DECERR);
      end
      for (b = 0; b < BINS; b++) begin
        address = BIN_BASE + 16'(32 * b + 28);
        expect_response(0, address, DECERR);
        if (b % 16 == 3)
          expect_response(1, address, DECERR);
      end

      // Partial strobes
      for (int index = 0; index < 5; index++) begin
        logic [3:0] strobes[5];
        strobes = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
        write_register(IRQ_ENABLE, 32'hFFFF_FFFF, SLVERR, strobes[index]);
        write_register(CAPTURE_CONFIG, 32'hFFFF_FFFF, SLVERR, strobes[index]);
        write_register(TAP_BASE + 16'(4 * (index % lanes)), 32'h0555_0555, SLVERR, strobes[index]);
        write_register(TABLE_BASE + 16'(4 * (index * 25)), 32'h0555_0555, SLVERR, strobes[index]);
        write_register(COMMAND, 32'h2, SLVERR, strobes[index]);
      end
      write_register(STATUS, ALL_DONE_BITS, SLVERR, 4'h1);
      write_register(INFO, 32'h0, SLVERR, 4'h1);

      // Read-only locations
      write_register(INFO, 32'h0, SLVERR);
      for (int k = 0; k < lanes; k++)
        for (int j = 0; j < 8; j += 3)
          write_register(LANE_BASE + 16'(32 * k + 4 * j), 32'h0, SLVERR);
      for (b = 0; b < BINS; b += 9)
        for (int j = 0; j < 7; j++)
          write_register(BIN_BASE + 16'(32 * b + 4 * j), 32'h0, SLVERR);
      for (int n = 0; n < SAMPLES; n += 511) begin
        write_register(REF_BASE + 16'(4 * n), 32'h1234_5678, SLVERR);
        write_register(RES_BASE + 16'(4 * n), 32'h1234_5678, SLVERR);
        write_register(OBS_BASE + 16'(8 * n), 32'h1234_5678, SLVERR);
        write_register(OBS_BASE + 16'(8 * n + 4), 32'h0000_0055, SLVERR);
      end

      // Write only
      expect_register(COMMAND, 32'h0, "COMMAND");

      // Multi-bit commands and commands with no named bit start nothing
      for (int index = 0; index < 4; index++) begin
        logic [31:0] commands[4];
        commands = '{32'h3, 32'h5, 32'h6, 32'h7};
        write_register(COMMAND, commands[index], SLVERR);
      end
      write_register(COMMAND, 32'h0);
      write_register(COMMAND, 32'h8);
      write_register(COMMAND, 32'hFFFF_FFF8);
      master.idle(20);
      expect_register(STATUS, status_sticky, "STATUS after commands that start nothing");
    endtask

    // Accesses while a capture waits for its first valid sample
    task busy_response_rules();
      logic [31:0] data;
      write_capture_config(2, 5);
      source.arm(2);
      wait_cycles(2);
      start_command(CAPTURE);

      // Memory windows
      read_register(BIN_BASE + 16'h0004, data, SLVERR);
      read_register(BIN_BASE + 16'(32 * 127 + 24), data, SLVERR);
      read_register(TABLE_BASE + 16'h0010, data, SLVERR);
      read_register(REF_BASE + 16'h0000, data, SLVERR);
      read_register(RES_BASE + 16'h1FFC, data, SLVERR);
      read_register(OBS_BASE + 16'h3FF8, data, SLVERR);
      read_register(OBS_BASE + 16'h3FFC, data, SLVERR);
      write_register(TABLE_BASE + 16'h0010, 32'h0ABC_0DEF, SLVERR);
      write_register(TABLE_BASE + 16'h01FC, 32'h0123_0456, SLVERR);

      // Earlier rules still come first
      read_register(BIN_BASE + 16'h001C, data, DECERR);
      write_register(TABLE_BASE + 16'h0012, 32'h0, SLVERR);
      read_register(LANE_BASE + 16'(32 * lanes), data, DECERR);
      write_register(REF_BASE + 16'h0040, 32'h0, SLVERR);
      write_register(TABLE_BASE + 16'h0020, 32'h0, SLVERR, 4'h3);
      write_register(16'h2400, 32'h0, DECERR);

      // Commands while busy
      write_register(COMMAND, 32'h1, SLVERR);
      write_register(COMMAND, 32'h2, SLVERR);
      write_register(COMMAND, 32'h4, SLVERR);
      write_register(COMMAND, 32'h0, SLVERR);
      write_register(COMMAND, 32'h3, SLVERR);

      // Registers stay open
      for (int k = 0; k < lanes; k++)
        for (int j = 0; j < 8; j++)
          read_register(LANE_BASE + 16'(32 * k + 4 * j), data);
      expect_register(INFO, 32'(lanes), "INFO while busy");
      set_irq_enable(32'h1E);
      expect_register(STATUS, 32'h1 | status_sticky, "STATUS while the capture waits");
    endtask

    // W1C of CAPTURE_ERROR swept across the cycle in which the engine sets it
    task w1c_collision_sweep();
      int kept;
      int cleared;
      logic [31:0] status;
      kept = 0;
      cleared = 0;
      set_irq_enable(32'h10);
      for (int shift = -8; shift <= 28; shift++) begin
        longint present;
        longint t0;
        int irq_seen;
        source.clear_plan();
        source.arm(0);
        wait_cycles(2);
        write_capture_config(0, 0);
        start_command(CAPTURE);
        master.wait_early();
        present = vif.cycle + 40;
        t0 = present + shift - 1;
        source.plan_drop_tx = t0 + 1;
        source.launch(t0, 0);
        irq_seen = irq_rises;
        while (vif.cycle < present)
          master.wait_early();
        if (vif.cycle != present)
          fail("bench: W1C not presented in its planned cycle");
        write_register(STATUS, 32'h10);
        wait_until_cycle((t0 > present ? t0 : present) + 48);
        read_register(STATUS, status);
        if (status !== 32'h10 && status !== 32'h0)
          fail($sformatf("cycle %0d: STATUS %h after a capture ended by a dropped valid", vif.cycle, status));
        if (status[4] === 1'b1)
          kept++;
        else begin
          cleared++;
          if (irq_rises == irq_seen)
            fail($sformatf("cycle %0d: CAPTURE_ERROR cleared with no irq, W1C at %0d, drop at %0d: the write won",
                           vif.cycle, present, t0 + 1));
        end
        if (status[4] === 1'b1) begin
          write_register(STATUS, 32'h10);
        end
        status_sticky = 0;
        expect_irq(0, "after the collision trial");
      end
      note($sformatf("W1C sweep: bit kept %0d times, cleared %0d times", kept, cleared));
      if (kept == 0 || cleared == 0)
        fail("bench: W1C sweep did not cross the set cycle");
      source.clear_plan();
      wait_cycles(4);
    endtask

    task irq_rules();
      longint unused_cycles;
      longint t0;

      // All four STATUS bits set, then each enable alone
      source.clear_plan();
      set_irq_enable(32'h0);
      capture_begin(3, 0, t0);
      source.plan_drop_obs = t0 + 10;
      capture_end(3, 0, t0, 0, 1, 0);
      expect_irq(0, "CAPTURE_ERROR set, not enabled");
      source.clear_plan();
      capture_begin(1, 3, t0);
      wait_until_cycle(t0 + 100);
      capture_end(1, 3, t0, 1, 1, 0);
      write_taps();
      start_command(TABLE_PASS);
      wait_command(TABLE_DONE, 4000, 1, unused_cycles, 0);
      model.table_pass();
      write_table();
      start_command(CORRELATE);
      wait_command(CORRELATE_DONE, 6000, 1, unused_cycles, 0);
      model.correlate();
      expect_register(STATUS, 32'h1E, "STATUS with every bit set");
      expect_irq(0, "nothing enabled");

      for (int bit_index = 1; bit_index <= 4; bit_index++) begin
        set_irq_enable(32'h1 << bit_index);
        expect_irq(1, $sformatf("STATUS bit %0d enabled", bit_index));
      end
      set_irq_enable(32'hFFFF_FFFF);
      expect_register(IRQ_ENABLE, 32'h1E, "IRQ_ENABLE");
      for (int bit_index = 1; bit_index <= 4; bit_index++) begin
        expect_irq(1, $sformatf("bit %0d still set", bit_index));
        write_register(STATUS, 32'h0);
        write_register(STATUS, 32'h1);
        expect_register(STATUS, status_sticky, "STATUS after writing 0 and the BUSY bit");
        clear_status(32'h1 << bit_index);
      end
      expect_irq(0, "every bit cleared");
      check_bins();
      check_lanes();
    endtask

    // Same-cycle write and read
    task simultaneous_requests();
      int write_response;
      int read_response;
      logic [31:0] data;
      for (int trial = 0; trial < 6; trial++) begin
        logic [15:0] address;
        logic [31:0] value;
        logic [3:0] strobe;
        int k;
        k = trial % lanes;
        address = trial < 3 ? TAP_BASE + 16'(4 * k) : IRQ_ENABLE;
        value = $urandom;
        strobe = trial == 2 || trial == 5 ? 4'h3 : 4'hF;
        master.transfer(1, address, value, strobe, 1, address, write_response, read_response, data);
        if (strobe == 4'hF) begin
          if (address == IRQ_ENABLE)
            irq_enable_shadow = value & ALL_DONE_BITS;
          else
            model.tap_word[k] = value & 32'h0FFF_0FFF;
        end
        if (write_response != (strobe == 4'hF ? OKAY : SLVERR) || read_response != OKAY)
          fail($sformatf("cycle %0d: write and read of %h in one cycle answered %s and %s", vif.cycle, address,
                         response_name(write_response), response_name(read_response)));
        if (master.read_accept_cycle <= master.write_response_cycle)
          fail($sformatf("cycle %0d: read taken in cycle %0d, write answered in cycle %0d", vif.cycle,
                         master.read_accept_cycle, master.write_response_cycle));
        if (data !== (address == IRQ_ENABLE ? irq_enable_shadow : model.tap_word[k]))
          fail($sformatf("cycle %0d: read in the write's cycle returned %h, value after the write %h", vif.cycle, data,
                         address == IRQ_ENABLE ? irq_enable_shadow : model.tap_word[k]));
      end

      // Different addresses
      master.transfer(1, CAPTURE_CONFIG, 32'h0155_0002, 4'hF, 1, IRQ_ENABLE, write_response, read_response, data);
      capture_config_shadow = 32'h0155_0002;
      if (write_response != OKAY || read_response != OKAY || data !== irq_enable_shadow)
        fail("write of CAPTURE_CONFIG with a read of IRQ_ENABLE in one cycle");
      check_registers();
    endtask

    task test_axi();
      longint t0;
      longint pass_cycles;
      longint correlate_cycles;
      logic [31:0] data;
      logic [31:0] new_taps[MAX_LANES];
      master.stall_percent = 30;

      // Reset values and field masks
      check_registers();
      set_irq_enable(32'hFFFF_FFFF);
      write_register(CAPTURE_CONFIG, 32'hFFFF_FFFF);
      capture_config_shadow = 32'h03FF_0003;
      for (int k = 0; k < lanes; k++) begin
        write_register(TAP_BASE + 16'(4 * k), 32'hFFFF_FFFF);
        model.tap_word[k] = 32'h0FFF_0FFF;
      end
      check_registers();
      for (int b = 0; b < BINS; b++) begin
        write_register(TABLE_BASE + 16'(4 * b), b % 2 == 0 ? 32'hFFFF_FFFF : 32'hF000_F000);
        model.table_word[b] = b % 2 == 0 ? 32'h0FFF_0FFF : 32'h0;
      end
      table_known = 1;
      check_table();
      random_taps(1);
      write_taps();
      random_table(1);
      write_table();
      write_capture_config(1, 2);

      // Idle rules, then nothing changed
      idle_response_rules();
      check_shadows();
      simultaneous_requests();

      // Busy rules while a capture waits, then config and taps written while it is busy
      busy_response_rules();
      write_register(CAPTURE_CONFIG, 32'h0011_0001);
      for (int k = 0; k < lanes; k++) begin
        new_taps[k] = pack12(random_range(-2048, 2047), random_range(-2048, 2047));
        write_register(TAP_BASE + 16'(4 * k), new_taps[k]);
        expect_register(TAP_BASE + 16'(4 * k), new_taps[k], "TAP written while busy");
      end
      t0 = vif.cycle + 4;
      source.launch(t0, 5);
      capture_end(2, 5, t0, 1, 1);
      capture_config_shadow = 32'h0011_0001;
      expect_register(CAPTURE_CONFIG, capture_config_shadow, "CAPTURE_CONFIG after the capture");
      check_table();

      // Taps written during a command apply to the next table pass
      for (int k = 0; k < lanes; k++)
        model.tap_word[k] = new_taps[k];
      start_command(TABLE_PASS);
      for (int k = 0; k < lanes; k++) begin
        new_taps[k] = pack12(random_range(-2048, 2047), random_range(-2048, 2047));
        write_register(TAP_BASE + 16'(4 * k), new_taps[k]);
      end
      read_register(BIN_BASE, data, SLVERR);
      read_register(LANE_BASE + 16'h0004, data);
      wait_command(TABLE_DONE, 4000, 1, pass_cycles);
      model.table_pass();
      check_bins();
      for (int k = 0; k < lanes; k++)
        model.tap_word[k] = new_taps[k];
      check_registers();

      // A table write during CORRELATE is refused and changes nothing
      start_command(CORRELATE);
      for (int k = 0; k < lanes; k++)
        read_register(LANE_BASE + 16'(32 * k), data);
      write_register(TABLE_BASE + 16'h0040, 32'h0123_0321, SLVERR);
      read_register(RES_BASE, data, SLVERR);
      wait_command(CORRELATE_DONE, 6000, 1, correlate_cycles);
      model.correlate();
      check_lanes();
      check_res(0);
      check_table();

      // The next table pass takes the taps written during the last one
      master.stall_percent = 0;
      table_pass(pass_cycles);
      random_table(1);
      write_table();
      correlate(correlate_cycles);
      note_iteration(pass_cycles, correlate_cycles);
      master.stall_percent = 30;

      irq_rules();
      master.stall_percent = 0;
      w1c_collision_sweep();
    endtask

    // Resets

    task reset_pulse(bit core, bit axi, int axi_cycles);
      assert_resets(core, axi);
      master.idle(axi_cycles - 1);
      release_resets(core, axi);
      if (core)
        core_reset_state();
    endtask

    // A request in the first cycle after the release must wait and then be answered
    task first_cycle_access(logic [15:0] address, logic [31:0] expected, string name);
      expect_register(address, expected, name);
    endtask

    // Core reset of minimum length asserted in each core_clk cycle of a transfer, from the cycle in which it is
    // presented to a few cycles after its response
    task core_reset_sweep(bit is_write);
      int write_response;
      int read_response;
      logic [31:0] data;
      int outcome[4];
      outcome = '{0, 0, 0, 0};
      for (int offset = 0; offset < CROSSING_CYCLES; offset++) begin
        int b;
        int n;
        logic [31:0] new_value;
        longint assert_cycle;
        b = (offset * 13) % BINS;
        n = (offset * 201) % SAMPLES;
        new_value = pack12(random_range(-2048, 2047), random_range(-2048, 2047));
        assert_cycle = -1;
        master.wait_early();
        fork
          begin
            if (is_write)
              master.transfer(1, TABLE_BASE + 16'(4 * b), new_value, 4'hF, 0, 16'h0, write_response, read_response,
                              data);
            else
              master.transfer(0, 16'h0, 32'h0, 4'h0, 1, REF_BASE + 16'(4 * n), write_response, read_response, data);
            outcome[is_write ? write_response : read_response]++;
          end
          begin
            wait_core_cycles(offset);
            assert_cycle = vif.cycle;
            pulse_minimum(1);
          end
        join
        core_reset_state();

        if (is_write) begin
          if (write_response == OKAY && master.write_response_cycle <= assert_cycle + 1)
            model.table_word[b] = new_value;
          else if (master.write_accept_cycle < assert_cycle) begin
            if (write_response != SLVERR)
              fail($sformatf("cycle %0d: TABLE write taken in cycle %0d, core reset in cycle %0d, answered %s",
                             vif.cycle, master.write_accept_cycle, assert_cycle, response_name(write_response)));
          end
          else if (write_response != OKAY)
            fail($sformatf("cycle %0d: TABLE write taken after the core reset answered %s", vif.cycle,
                           response_name(write_response)));
          else
            model.table_word[b] = new_value;
          expect_register(TABLE_BASE + 16'(4 * b), model.table_word[b],
                          $sformatf("TABLE[%0d] after a core reset at offset %0d", b, offset));
        end
        else begin
          if (read_response == OKAY && master.read_response_cycle <= assert_cycle + 1) begin
            if (data !== model.ref_word[n])
              fail($sformatf("cycle %0d: REF[%0d] read %h, expected %h", vif.cycle, n, data, model.ref_word[n]));
          end
          else if (master.read_accept_cycle < assert_cycle) begin
            if (read_response != SLVERR || data !== 32'b0)
              fail($sformatf("cycle %0d: REF read taken in cycle %0d, core reset in cycle %0d, answered %s data %h",
                             vif.cycle, master.read_accept_cycle, assert_cycle, response_name(read_response), data));
          end
          else if (read_response != OKAY || data !== model.ref_word[n])
            fail($sformatf("cycle %0d: REF[%0d] read after the core reset answered %s data %h, expected %h",
                           vif.cycle, n, response_name(read_response), data, model.ref_word[n]));
        end
      end
      if (is_write)
        note($sformatf("TABLE write sweep: %0d OKAY, %0d SLVERR", outcome[OKAY], outcome[SLVERR]));
      else
        note($sformatf("REF read sweep: %0d OKAY, %0d SLVERR", outcome[OKAY], outcome[SLVERR]));
      check_registers();
    endtask

    // AXI reset of minimum length in each core_clk cycle of a TAP write, a TABLE read and a TABLE write: no
    // response, then a clean slave
    task axi_reset_sweep();
      int write_response;
      int read_response;
      logic [31:0] data;
      for (int offset = 0; offset < CROSSING_CYCLES; offset++) begin
        for (int kind = 0; kind < 3; kind++) begin
          bit is_write;
          int b;
          int response;
          logic [15:0] address;
          logic [31:0] value;
          logic [31:0] previous;
          is_write = kind != 1;
          b = offset + 32 * kind;
          address = kind == 0 ? TAP_BASE : TABLE_BASE + 16'(4 * b);
          value = pack12(random_range(-2048, 2047), random_range(-2048, 2047));
          previous = kind == 0 ? model.tap_word[0] : model.table_word[b];
          master.wait_early();
          fork
            begin
              if (is_write)
                master.transfer(1, address, value, 4'hF, 0, 16'h0, write_response, read_response, data);
              else
                master.transfer(0, 16'h0, 32'h0, 4'h0, 1, address, write_response, read_response, data);
            end
            begin
              wait_core_cycles(offset);
              pulse_minimum(0);
            end
          join
          response = is_write ? write_response : read_response;
          if (response != DROPPED)
            note($sformatf("AXI reset at offset %0d came after the response to %h (%s)", offset, address,
                           response_name(response)));
          if (response != DROPPED && response != OKAY)
            fail($sformatf("cycle %0d: %h answered %s around an AXI reset", vif.cycle, address,
                           response_name(response)));
          if (!is_write && response == OKAY && data !== previous)
            fail($sformatf("cycle %0d: TABLE[%0d] read %h around an AXI reset, expected %h", vif.cycle, b, data,
                           previous));
          master.idle(8);

          // A dropped write may or may not have been stored, an answered one was
          if (is_write) begin
            logic [31:0] stored;
            read_register(address, stored);
            if (stored !== value && (response == OKAY || stored !== previous))
              fail($sformatf("cycle %0d: %h reads %h after a write of %h answered %s, before %h", vif.cycle,
                             address, stored, value, response_name(response), previous));
            if (kind == 0)
              model.tap_word[0] = stored;
            else
              model.table_word[b] = stored;
          end
          expect_register(TABLE_BASE + 16'h0008, model.table_word[2], "TABLE[2] after an AXI reset");
        end
      end
    endtask

    // Inputs during the core reset are ignored
    task reset_ignores_inputs();
      source.forced_tx_valid = 4'hF;
      source.force_valid = 1;
      assert_resets(1, 0);
      master.idle(5);
      source.forced_tx_valid = 4'h0;
      master.wait_early();
      source.quiet_until = vif.cycle + 24;
      vif.core_rst_n = 1;
      core_reset_state();
      wait_cycles(26);
      source.force_valid = 0;
    endtask

    task test_resets();
      longint t0;
      longint pass_cycles;
      longint correlate_cycles;
      logic [31:0] data;
      logic [31:0] status;
      set_irq_enable(ALL_DONE_BITS);
      random_taps(0);
      random_table(0);
      run_capture(2, 40, 1);
      iteration(-1, -1);
      write_capture_config(1, 9);

      // AXI reset during a table pass: the pass completes, registers keep their values
      note("AXI reset during TABLE_PASS");
      start_command(TABLE_PASS);
      wait_cycles(300);
      reset_pulse(0, 1, 4);
      read_register(STATUS, status);
      if (status !== 32'h1)
        fail($sformatf("cycle %0d: STATUS %h after an AXI reset during TABLE_PASS, expected BUSY", vif.cycle, status));
      wait_command(TABLE_DONE, 4000, 0, pass_cycles);
      model.table_pass();
      check_bins();
      check_registers();

      // AXI reset during a capture: done bit kept for the next read
      note("AXI reset during CAPTURE");
      set_irq_enable(ALL_DONE_BITS);
      capture_begin(1, 9, t0);
      wait_until_cycle(t0 + 500);
      reset_pulse(0, 1, 6);
      first_cycle_access(CAPTURE_CONFIG, capture_config_shadow, "CAPTURE_CONFIG after an AXI reset");
      capture_end(1, 9, t0, 1, 0);
      iteration(0, 0);

      // AXI reset during transfers
      note("AXI reset during transfers");
      axi_reset_sweep();
      check_registers();

      // Core reset during a capture: no done bit, registers and bin valid bits cleared
      note("core reset during CAPTURE");
      capture_begin(3, 100, t0);
      wait_until_cycle(t0 + 700);
      reset_pulse(1, 0, 4);
      first_cycle_access(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a core reset");
      check_registers();
      set_irq_enable(ALL_DONE_BITS);
      while (!source.plan_finished())
        @(negedge vif.core_clk);
      master.idle(50);
      expect_register(STATUS, 32'h0, "STATUS after a capture cut by the core reset");
      if (vif.irq !== 1'b0)
        fail("irq after a capture cut by the core reset");
      check_bins_clear();
      check_table();
      source.clear_plan();

      // Core reset during a table pass and during CORRELATE
      note("core reset during TABLE_PASS");
      run_capture(0, 3, 1);
      iteration(1, 1);
      random_taps(0);
      write_taps();
      start_command(TABLE_PASS);
      wait_cycles(1000);
      reset_pulse(1, 0, 4);
      first_cycle_access(STATUS, 32'h0, "STATUS after a core reset");
      check_registers();
      check_bins_clear();
      check_capture_memory(0);
      check_res(0);
      check_table();

      note("core reset during CORRELATE");
      set_irq_enable(ALL_DONE_BITS);
      iteration(0, -1);
      start_command(CORRELATE);
      wait_cycles(3000);
      reset_pulse(1, 0, 4);
      check_registers();
      check_bins_clear();
      check_table();
      set_irq_enable(ALL_DONE_BITS);
      iteration(0, 0);

      // Core reset clears STATUS and so irq
      note("core reset with irq high");
      start_command(TABLE_PASS);
      wait_command(TABLE_DONE, 4000, 0, pass_cycles, 0);
      model.table_pass();
      if (vif.irq !== 1'b1)
        fail("irq low with TABLE_DONE set and enabled");
      assert_resets(1, 0);
      master.idle(6);
      if (vif.irq !== 1'b0)
        fail("irq still high five axi_clk cycles into the core reset");
      release_resets(1, 0);
      core_reset_state();
      check_registers();
      check_bins_clear();

      // Core reset across an AXI transfer into the core domain
      note("core reset in each cycle of a TABLE write and a REF read");
      core_reset_sweep(1);
      core_reset_sweep(0);

      // Minimum lengths, alone, together and staggered
      note("minimum reset lengths");
      set_irq_enable(32'h6);
      write_capture_config(3, 1023);
      random_taps(1);
      write_taps();
      reset_pulse(0, 1, 4);
      first_cycle_access(CAPTURE_CONFIG, capture_config_shadow, "CAPTURE_CONFIG after a minimum AXI reset");
      check_registers();
      reset_pulse(1, 0, 4);
      first_cycle_access(TAP_BASE, 32'h0, "TAP[0] after a minimum core reset");
      check_registers();
      set_irq_enable(32'h6);
      write_capture_config(3, 1023);
      reset_pulse(1, 1, 4);
      first_cycle_access(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both minimum resets");
      check_registers();
      set_irq_enable(32'h6);
      assert_resets(1, 1);
      master.idle(3);
      release_resets(0, 1);
      master.idle(3);
      fork
        expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE read while only the core reset is held");
        begin
          master.idle(4);
          vif.core_rst_n = 1;
        end
      join
      core_reset_state();
      check_registers();

      // Writes presented in the first cycle after each reset ends
      reset_pulse(0, 1, 4);
      set_irq_enable(32'h6);
      expect_register(IRQ_ENABLE, 32'h6, "IRQ_ENABLE written in the first cycle after an AXI reset");
      reset_pulse(1, 0, 4);
      write_capture_config(2, 77);
      check_registers();

      // Inputs are ignored while the core reset is held
      note("valid inputs during the core reset");
      reset_ignores_inputs();
      check_registers();

      // Everything still works
      set_irq_enable(ALL_DONE_BITS);
      run_capture(1, 200, 1);
      iteration(0, 0);
    endtask

    // Captures: dropped valids, boundaries, bin ranges in turn

    task capture_in_range(int chain, int align, int low, int high);
      source.bin_mode = BIN_UNIFORM;
      source.bin_low = low;
      source.bin_high = high;
      run_capture(chain, align, 1);
    endtask

    task test_capture();
      longint t0;
      set_irq_enable(ALL_DONE_BITS);
      source.tx_valid_percent = 60;
      source.obs_valid_percent = 70;

      // Valids low right outside both windows, maximum ALIGN, every sample read back
      note("capture at ALIGN 1023 with gaps outside the windows");
      source.plan_tx_gap_after = 1;
      source.plan_obs_gap_outside = 1;
      capture_begin(2, 1023, t0);
      capture_end(2, 1023, t0, 2, 0);

      // Dropped valids end the capture with CAPTURE_ERROR
      for (int trial = 0; trial < 6; trial++) begin
        int chain;
        int align;
        longint offset;
        bit on_tx;
        chain = trial % 4;
        align = trial == 2 ? 1023 : trial == 3 ? 7 : trial * 100;
        on_tx = trial < 3;
        case (trial)
          0: offset = 1;
          1: offset = 2047;
          2: offset = 1000;
          3: offset = 0;
          4: offset = 2047;
          default: offset = 600;
        endcase
        note($sformatf("capture with %s valid low at sample %0d, ALIGN %0d", on_tx ? "tx" : "obs", offset, align));
        source.clear_plan();
        capture_begin(chain, align, t0);
        if (on_tx)
          source.plan_drop_tx = t0 + offset;
        else
          source.plan_drop_obs = t0 + align + offset;
        capture_end(chain, align, t0, 0, 0);
        if (!model.capture_error)
          fail("bench: planned drop not seen by the model");
      end
      source.clear_plan();

      // ALIGN 0 with the config moved during the capture
      note("capture at ALIGN 0 with the config moved");
      source.bin_mode = BIN_FROM_MAGNITUDE;
      capture_begin(3, 0, t0, 1);
      move_capture_config(32'h03FF_0001, 32'h0001_0002, 0, t0);
      capture_end(3, 0, t0, 1, 0);
      iteration(0, 0);

      // The next capture takes the values written during the last one
      note("capture with the config left by the last capture");
      capture_begin(2, 1, t0, 0, 0);
      capture_end(2, 1, t0, 1, 0);

      // Two bin ranges in turn, every bin read
      note("bins 0 to 63, then 64 to 127, then 20 to 40");
      capture_in_range(0, 11, 0, 63);
      iteration(0, 0);
      capture_in_range(1, 500, 64, 127);
      iteration(1, 0);
      capture_in_range(0, 11, 20, 40);
      iteration(0, 1);
      source.tx_valid_percent = 97;
      source.obs_valid_percent = 97;
    endtask

    // Random start: every unit from its reset, then one checked iteration

    task test_start();
      set_irq_enable(32'h0);
      check_registers();
      if (vif.irq !== 1'b0)
        fail("irq high after reset");
      check_bins_clear();
      set_irq_enable(ALL_DONE_BITS);
      random_taps(1);
      random_table(1);
      run_capture(0, 1, 1);
      iteration(-1, -1);
      iteration(0, 0);
    endtask
  endclass

endpackage
