// Sample bus and observation source with the bus check

package sample_stimulus;
  timeunit 1ns;
  timeprecision 1ps;
  import dpd_model::*;
  import bench_report::*;

  localparam int BIN_FROM_MAGNITUDE = 0;
  localparam int BIN_UNIFORM = 1;

  class sample_source;
    virtual dpd_signals vif;

    // Free-running stimulus
    int tx_valid_percent;
    int obs_valid_percent;
    int bin_mode;
    int bin_low;
    int bin_high;
    int spread;

    // Valids forced by the reset tests
    bit force_valid;
    logic [3:0] forced_tx_valid;

    // Capture plan
    bit arm_request;
    bit armed;
    int plan_chain;
    int plan_align;
    longint plan_t0;
    longint plan_drop_tx;
    longint plan_drop_obs;
    bit plan_tx_gap_after;
    bit plan_obs_gap_outside;
    bit use_ref_plan;
    bit use_obs_plan;
    bit use_bin_plan;
    logic [31:0] ref_plan[SAMPLES];
    logic [31:0] obs_plan[SAMPLES];
    logic [6:0] bin_plan[SAMPLES];
    port_stream stream;

    // Bus check
    bit checking;
    real quarter_period;
    longint release_cycle;
    int release_window;
    longint quiet_until;
    logic previous_rst_n;
    logic [127:0] data_history[4];
    logic [3:0] valid_history[4];
    bit history_known[4];
    longint checked_words;

    function new(virtual dpd_signals signals);
      vif = signals;
      tx_valid_percent = 97;
      obs_valid_percent = 97;
      bin_mode = BIN_FROM_MAGNITUDE;
      bin_low = 0;
      bin_high = 127;
      spread = 4096;
      force_valid = 0;
      forced_tx_valid = 0;
      arm_request = 0;
      armed = 0;
      plan_chain = 0;
      plan_align = 0;
      plan_t0 = -1;
      clear_plan();
      stream = new();
      checking = 0;
      quarter_period = 0.2;
      release_cycle = 0;
      release_window = 16;
      quiet_until = -1;
      previous_rst_n = 0;
      checked_words = 0;
      for (int slot = 0; slot < 4; slot++) begin
        data_history[slot] = '0;
        valid_history[slot] = '0;
        history_known[slot] = 0;
      end
      for (int n = 0; n < SAMPLES; n++) begin
        ref_plan[n] = '0;
        obs_plan[n] = '0;
        bin_plan[n] = '0;
      end
    endfunction

    function void reset_outputs();
      vif.tx_in_data = '0;
      vif.tx_in_valid = '0;
      vif.obs_data = '0;
      vif.obs_bin = '0;
      vif.obs_valid = 0;
    endfunction

    // Hold the chain's valid low from the next cycle on and record the ports
    function void arm(int chain);
      plan_chain = chain;
      plan_t0 = -1;
      arm_request = 1;
    endfunction

    function void launch(longint t0, int align);
      plan_t0 = t0;
      plan_align = align;
    endfunction

    function void clear_plan();
      plan_drop_tx = -1;
      plan_drop_obs = -1;
      plan_tx_gap_after = 0;
      plan_obs_gap_outside = 0;
      use_ref_plan = 0;
      use_obs_plan = 0;
      use_bin_plan = 0;
    endfunction

    function bit plan_finished();
      return !armed && !arm_request;
    endfunction

    // Roughly Gaussian sample, clipped to 16 bits
    function logic [15:0] gaussian();
      int sum;
      sum = 0;
      for (int term = 0; term < 4; term++)
        sum += int'($urandom_range(2 * spread - 1, 0)) - spread;
      if (sum > 32767)
        sum = 32767;
      if (sum < -32768)
        sum = -32768;
      return 16'(sum);
    endfunction

    function logic [6:0] magnitude_bin(logic [31:0] word);
      int i;
      int q;
      int bin;
      i = word_i16(word);
      q = word_q16(word);
      if (i < 0)
        i = -i;
      if (q < 0)
        q = -q;
      bin = (i + q) >> 8;
      if (bin > 127)
        bin = 127;
      return 7'(bin);
    endfunction

    function bit percent(int value);
      return int'($urandom_range(99, 0)) < value;
    endfunction

    task run();
      forever begin
        @(negedge vif.core_clk);
        check_bus();
        #(quarter_period);
        drive_cycle();
      end
    endtask

    function void check_bus();
      int slot;
      bit lenient;
      bit held;
      longint cycle;
      cycle = vif.cycle;
      if (vif.core_rst_n === 1'b1 && previous_rst_n !== 1'b1)
        release_cycle = cycle;
      held = previous_rst_n === 1'b0 && vif.core_rst_n === 1'b0;
      previous_rst_n = vif.core_rst_n;
      if (!checking)
        return;

      // The cycle that asserts the reset is left to run_reset_check
      if (vif.core_rst_n !== 1'b1) begin
        if (!held)
          return;
        if (vif.tx_out_valid !== 4'b0)
          fail($sformatf("cycle %0d: tx_out_valid %b during the core reset", cycle, vif.tx_out_valid));
        return;
      end
      if (cycle <= quiet_until && vif.tx_out_valid !== 4'b0)
        fail($sformatf("cycle %0d: tx_out_valid %b from inputs given during the core reset", cycle,
                       vif.tx_out_valid));

      // After a release the synchronizer may hold the bus off for a few cycles
      slot = int'((cycle - 2) % 4);
      lenient = cycle < release_cycle + release_window;
      for (int chain = 0; chain < 4; chain++) begin
        logic expected_valid;
        logic [31:0] expected_data;
        if (!history_known[slot]) begin
          if (vif.tx_out_valid[chain] !== 1'b0 && !lenient)
            fail($sformatf("cycle %0d: tx_out_valid[%0d] high with no input two cycles before", cycle, chain));
          continue;
        end
        expected_valid = valid_history[slot][chain];
        expected_data = data_history[slot][32 * chain +: 32];
        if (lenient && vif.tx_out_valid[chain] === 1'b0)
          continue;
        if (vif.tx_out_valid[chain] !== expected_valid)
          fail($sformatf("cycle %0d: tx_out_valid[%0d] %b, input two cycles before %b", cycle, chain,
                         vif.tx_out_valid[chain], expected_valid));
        else if (expected_valid === 1'b1) begin
          checked_words++;
          if (vif.tx_out_data[32 * chain +: 32] !== expected_data)
            fail($sformatf("cycle %0d: tx_out_data chain %0d %h, expected %h", cycle, chain,
                           vif.tx_out_data[32 * chain +: 32], expected_data));
        end
      end
    endfunction

    function void drive_cycle();
      logic [127:0] data;
      logic [3:0] valid;
      logic [31:0] observation;
      logic [6:0] bin;
      logic observation_valid;
      int slot;
      longint cycle;
      cycle = vif.cycle;

      // Free-running values
      for (int chain = 0; chain < 4; chain++) begin
        data[32 * chain +: 32] = {gaussian(), gaussian()};
        valid[chain] = percent(tx_valid_percent);
      end
      observation = {gaussian(), gaussian()};
      observation_valid = percent(obs_valid_percent);
      if (bin_mode == BIN_UNIFORM)
        bin = 7'($urandom_range(bin_high, bin_low));
      else
        bin = magnitude_bin(observation);

      // Capture plan
      if (arm_request) begin
        arm_request = 0;
        armed = 1;
        stream.clear(cycle);
      end
      if (armed) begin
        if (plan_t0 < 0 || cycle < plan_t0)
          valid[plan_chain] = 0;
        else begin
          longint n;
          longint m;
          n = cycle - plan_t0;
          m = n - plan_align;
          if (n < SAMPLES) begin
            valid[plan_chain] = cycle != plan_drop_tx;
            if (use_ref_plan)
              data[32 * plan_chain +: 32] = ref_plan[n];
          end
          else if (n == SAMPLES && plan_tx_gap_after)
            valid[plan_chain] = 0;
          if (m >= 0 && m < SAMPLES) begin
            observation_valid = cycle != plan_drop_obs;
            if (use_obs_plan)
              observation = obs_plan[m];
            if (use_bin_plan)
              bin = bin_plan[m];
            else if (bin_mode != BIN_UNIFORM)
              bin = magnitude_bin(observation);
          end
          else if ((m == -1 || m == SAMPLES) && plan_obs_gap_outside)
            observation_valid = 0;
        end
      end
      if (force_valid)
        valid = forced_tx_valid;

      vif.tx_in_data <= data;
      vif.tx_in_valid <= valid;
      vif.obs_data <= observation;
      vif.obs_bin <= bin;
      vif.obs_valid <= observation_valid;

      slot = int'(cycle % 4);
      data_history[slot] = data;
      valid_history[slot] = valid;
      history_known[slot] = 1;

      if (armed) begin
        stream.push(data, valid, observation, bin, observation_valid);
        if (plan_t0 >= 0 && cycle > plan_t0 + plan_align + SAMPLES + 2)
          armed = 0;
      end
    endfunction

    // tx_out_valid low right after the core reset is asserted
    task run_reset_check();
      forever begin
        @(negedge vif.core_rst_n);
        #(quarter_period / 2.0);
        if (checking && vif.core_rst_n === 1'b0 && vif.tx_out_valid !== 4'b0)
          fail($sformatf("cycle %0d: tx_out_valid %b right after the core reset asserted", vif.cycle,
                         vif.tx_out_valid));
      end
    endtask
  endclass

endpackage
