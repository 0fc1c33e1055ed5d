// Unit testbench of the replay datapath

module tb_lanes #(
  parameter int LANES = 6
);

  localparam int SAMPLES = 2048;
  localparam int PASS_LIMIT = SAMPLES + 50;

  // Clock and reset
  logic clk;
  logic rst = 1'b1;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Sequencer side
  logic start = 1'b0;
  logic [1:0] pass = 2'd0;
  logic clear = 1'b0;
  logic filter_mode = 1'b0;
  logic accumulate_enable = 1'b0;
  logic tap_load = 1'b0;
  logic result_load = 1'b0;
  logic signed [11:0] tap_re [LANES];
  logic signed [11:0] tap_im [LANES];

  // Firmware side of TABLE
  logic table_request = 1'b0;
  logic table_write = 1'b0;
  logic [6:0] table_address = '0;
  logic [31:0] table_write_data = '0;
  logic table_read_valid;
  logic [31:0] table_read_data;

  // Capture side of REF and OBS
  logic load_enable = 1'b0;
  logic [10:0] load_address = '0;
  logic [38:0] load_ref_word = '0;
  logic [38:0] load_obs_word = '0;
  logic check_res = 1'b0;

  // Datapath wires
  logic read_enable;
  logic [10:0] read_address;
  logic [38:0] ref_read_data;
  logic [38:0] obs_read_data;
  logic [38:0] res_read_data;
  logic stream_valid;
  logic stream_last;
  logic signed [11:0] stream_y_re;
  logic signed [11:0] stream_y_im;
  logic [6:0] stream_bin;
  logic lane_valid;
  logic lane_last;
  logic signed [11:0] lane_a_re;
  logic signed [11:0] lane_a_im;
  logic signed [11:0] lane_b_re;
  logic signed [11:0] lane_b_im;
  logic signed [11:0] side_x_re;
  logic signed [11:0] side_x_im;
  logic [6:0] side_bin;
  logic replay_busy;
  logic u_valid;
  logic u_last;
  logic signed [11:0] u_re;
  logic signed [11:0] u_im;
  logic res_write;
  logic [10:0] res_address;
  logic [38:0] res_write_data;
  logic table_busy;
  logic filter_valid;
  logic filter_last;
  logic signed [11:0] filter_re;
  logic signed [11:0] filter_im;
  logic signed [11:0] filter_x_re;
  logic signed [11:0] filter_x_im;
  logic [6:0] filter_bin;
  logic tree_busy;

  logic signed [11:0] b_chain_re [LANES+1];
  logic signed [11:0] b_chain_im [LANES+1];
  logic product_valid [LANES];
  logic product_last [LANES];
  logic [25*LANES-1:0] products_re;
  logic [25*LANES-1:0] products_im;
  logic signed [39:0] accumulator_re [LANES];
  logic signed [39:0] accumulator_im [LANES];
  logic signed [39:0] result_re [LANES];
  logic signed [39:0] result_im [LANES];
  logic [LANES-1:0] lane_busy;

  // Memories as the top connects them
  logic ref_enable;
  logic obs_enable;
  logic res_enable;
  logic [10:0] ref_address;
  logic [10:0] res_memory_address;

  assign ref_enable = load_enable || (read_enable && pass != 2'd2);
  assign obs_enable = load_enable || (read_enable && pass != 2'd3);
  assign res_enable = res_write || check_res || (read_enable && pass == 2'd3);
  assign ref_address = load_enable ? load_address : read_address;
  assign res_memory_address = res_write ? res_address : (check_res ? load_address : read_address);

  sram_2048x39 u_ref (
    .clk        (clk),
    .enable     (ref_enable),
    .write      (load_enable),
    .address    (ref_address),
    .write_data (load_ref_word),
    .read_data  (ref_read_data)
  );

  sram_2048x39 u_obs (
    .clk        (clk),
    .enable     (obs_enable),
    .write      (load_enable),
    .address    (ref_address),
    .write_data (load_obs_word),
    .read_data  (obs_read_data)
  );

  sram_2048x39 u_res (
    .clk        (clk),
    .enable     (res_enable),
    .write      (res_write),
    .address    (res_memory_address),
    .write_data (res_write_data),
    .read_data  (res_read_data)
  );

  // Units under test
  replay u_replay (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .pass          (pass),
    .ref_read_data (ref_read_data[31:0]),
    .obs_read_data (obs_read_data),
    .res_read_data (res_read_data[31:0]),
    .u_valid       (u_valid),
    .u_last        (u_last),
    .u_re          (u_re),
    .u_im          (u_im),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .stream_valid  (stream_valid),
    .stream_last   (stream_last),
    .stream_y_re   (stream_y_re),
    .stream_y_im   (stream_y_im),
    .stream_bin    (stream_bin),
    .lane_valid    (lane_valid),
    .lane_last     (lane_last),
    .lane_a_re     (lane_a_re),
    .lane_a_im     (lane_a_im),
    .lane_b_re     (lane_b_re),
    .lane_b_im     (lane_b_im),
    .side_x_re     (side_x_re),
    .side_x_im     (side_x_im),
    .side_bin      (side_bin),
    .busy          (replay_busy)
  );

  assign b_chain_re[0] = lane_b_re;
  assign b_chain_im[0] = lane_b_im;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lane u_lane (
      .clk               (clk),
      .rst               (rst),
      .clear             (clear),
      .filter_mode       (filter_mode),
      .accumulate_enable (accumulate_enable),
      .tap_load          (tap_load),
      .tap_re            (tap_re[k]),
      .tap_im            (tap_im[k]),
      .in_valid          (lane_valid),
      .in_last           (lane_last),
      .a_re              (lane_a_re),
      .a_im              (lane_a_im),
      .b_in_re           (b_chain_re[k]),
      .b_in_im           (b_chain_im[k]),
      .result_load       (result_load),
      .b_out_re          (b_chain_re[k+1]),
      .b_out_im          (b_chain_im[k+1]),
      .product_valid     (product_valid[k]),
      .product_last      (product_last[k]),
      .product_re        (products_re[25*k +: 25]),
      .product_im        (products_im[25*k +: 25]),
      .accumulator_re    (accumulator_re[k]),
      .accumulator_im    (accumulator_im[k]),
      .result_re         (result_re[k]),
      .result_im         (result_im[k]),
      .busy              (lane_busy[k])
    );
  end

  adder_tree #(
    .LANES (LANES)
  ) u_adder_tree (
    .clk           (clk),
    .rst           (rst),
    .product_valid (product_valid[0]),
    .product_last  (product_last[0]),
    .products_re   (products_re),
    .products_im   (products_im),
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
    .busy          (tree_busy)
  );

  table_apply u_table_apply (
    .clk              (clk),
    .macro_clk        (clk),
    .rst              (rst),
    .clear            (clear),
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
    .res_write        (res_write),
    .res_address      (res_address),
    .res_write_data   (res_write_data),
    .u_valid          (u_valid),
    .u_last           (u_last),
    .u_re             (u_re),
    .u_im             (u_im),
    .busy             (table_busy)
  );

  // Reference model state
  int errors = 0;
  int test_count = 0;
  longint cycle = 0;
  int unsigned random_state = 32'h2545f491;
  longint sample_ref_re [SAMPLES];
  longint sample_ref_im [SAMPLES];
  longint sample_obs_re [SAMPLES];
  longint sample_obs_im [SAMPLES];
  int sample_bin [SAMPLES];
  longint gain_re [128];
  longint gain_im [128];
  longint expect_f_re [SAMPLES];
  longint expect_f_im [SAMPLES];
  longint expect_u_re [SAMPLES];
  longint expect_u_im [SAMPLES];
  longint expect_r_re [LANES];
  longint expect_r_im [LANES];
  longint expect_p_re [LANES];
  longint expect_p_im [LANES];
  int saturations_r12 = 0;
  int saturations_f_high = 0;
  int saturations_f_low = 0;
  int saturations_u_high = 0;
  int saturations_u_low = 0;
  int operands_at_minimum = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Draw the next pseudo-random word, the same in every simulator
  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint r12(longint value);
    longint shifted;
    shifted = (value + 8) >>> 4;
    if (shifted > 2047) begin
      saturations_r12++;
    end
    return saturate(shifted, 12);
  endfunction

  function automatic longint sign_extend(longint value, int width);
    longint masked;
    masked = value & ((longint'(1) <<< width) - 1);
    if (masked >= (longint'(1) <<< (width - 1))) begin
      return masked - (longint'(1) <<< width);
    end
    return masked;
  endfunction

  function automatic void check(string what, longint got, longint expected);
    test_count++;
    if (got != expected) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s: got %0d, expected %0d (cycle %0d)", what, got, expected, cycle);
      end
    end
  endfunction

  function automatic void check_bits(string what, logic [63:0] got, logic [63:0] expected);
    test_count++;
    if (got !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s: got %h, expected %h (cycle %0d)", what, got, expected, cycle);
      end
    end
  endfunction

  // Work out f, u, R and p for the loaded capture, taps and table
  task automatic compute_reference();
    longint x_re [SAMPLES];
    longint x_im [SAMPLES];
    longint y_re [SAMPLES];
    longint y_im [SAMPLES];
    longint v_re [SAMPLES];
    longint v_im [SAMPLES];
    longint sum_re;
    longint sum_im;
    longint h_re;
    longint h_im;
    longint g_re;
    longint g_im;
    for (int n = 0; n < SAMPLES; n++) begin
      x_re[n] = r12(sample_ref_re[n]);
      x_im[n] = r12(sample_ref_im[n]);
      y_re[n] = r12(sample_obs_re[n]);
      y_im[n] = r12(sample_obs_im[n]);
    end
    for (int n = 0; n < SAMPLES; n++) begin
      sum_re = 0;
      sum_im = 0;
      for (int k = 0; k < LANES; k++) begin
        if (n - k >= 0) begin
          h_re = longint'(tap_re[k]);
          h_im = longint'(tap_im[k]);
          sum_re += h_re * y_re[n-k] - h_im * y_im[n-k];
          sum_im += h_im * y_re[n-k] + h_re * y_im[n-k];
        end
      end
      if (((sum_re + 512) >>> 10) > 2047 || ((sum_im + 512) >>> 10) > 2047) begin
        saturations_f_high++;
      end
      if (((sum_re + 512) >>> 10) < -2048 || ((sum_im + 512) >>> 10) < -2048) begin
        saturations_f_low++;
      end
      expect_f_re[n] = saturate((sum_re + 512) >>> 10, 12);
      expect_f_im[n] = saturate((sum_im + 512) >>> 10, 12);
      g_re = gain_re[sample_bin[n]];
      g_im = gain_im[sample_bin[n]];
      sum_re = (g_re * y_re[n] - g_im * y_im[n] + 32) >>> 6;
      sum_im = (g_im * y_re[n] + g_re * y_im[n] + 32) >>> 6;
      if (sum_re > 32767 || sum_im > 32767) begin
        saturations_u_high++;
      end
      if (sum_re < -32768 || sum_im < -32768) begin
        saturations_u_low++;
      end
      expect_u_re[n] = saturate(sum_re, 16);
      expect_u_im[n] = saturate(sum_im, 16);
      v_re[n] = r12(expect_u_re[n]);
      v_im[n] = r12(expect_u_im[n]);
      if (x_re[n] == -2048 && x_im[n] == -2048 && v_re[n] == -2048 && v_im[n] == -2048) begin
        operands_at_minimum++;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      expect_r_re[k] = 0;
      expect_r_im[k] = 0;
      expect_p_re[k] = 0;
      expect_p_im[k] = 0;
      for (int n = k; n < SAMPLES; n++) begin
        expect_r_re[k] += v_re[n] * v_re[n-k] + v_im[n] * v_im[n-k];
        expect_r_im[k] += v_im[n] * v_re[n-k] - v_re[n] * v_im[n-k];
        expect_p_re[k] += x_re[n] * v_re[n-k] + x_im[n] * v_im[n-k];
        expect_p_im[k] += x_im[n] * v_re[n-k] - x_re[n] * v_im[n-k];
      end
    end
  endtask

  // Write the capture into REF and OBS as the capture unit would
  task automatic load_capture();
    for (int n = 0; n < SAMPLES; n++) begin
      @(negedge clk);
      load_enable = 1'b1;
      load_address = 11'(n);
      load_ref_word = {7'd0, 16'(sample_ref_im[n]), 16'(sample_ref_re[n])};
      load_obs_word = {7'(sample_bin[n]), 16'(sample_obs_im[n]), 16'(sample_obs_re[n])};
    end
    @(negedge clk);
    load_enable = 1'b0;
  endtask

  // Write TABLE through the firmware port, with junk in the unnamed bits
  task automatic load_table();
    for (int b = 0; b < 128; b++) begin
      @(negedge clk);
      table_request = 1'b1;
      table_write = 1'b1;
      table_address = 7'(b);
      table_write_data = {4'(draw()), 12'(gain_im[b]), 4'(draw()), 12'(gain_re[b])};
      @(negedge clk);
      table_request = 1'b0;
      table_write = 1'b0;
      table_write_data = draw();
      wait_idle();
    end
  endtask

  // Read a few TABLE words back and check the fixed latency
  task automatic read_table(int count);
    int b;
    for (int index = 0; index < count; index++) begin
      b = int'(draw() % 128);
      @(negedge clk);
      table_request = 1'b1;
      table_write = 1'b0;
      table_address = 7'(b);
      @(negedge clk);
      table_request = 1'b0;
      table_address = 7'(draw());
      check("table_read_valid at +1", longint'(table_read_valid), 0);
      @(negedge clk);
      check("table_read_valid at +2", longint'(table_read_valid), 0);
      @(negedge clk);
      check("table_read_valid at +3", longint'(table_read_valid), 1);
      check_bits("table_read_data", 64'(table_read_data), {32'd0, 4'd0, 12'(gain_im[b]), 4'd0, 12'(gain_re[b])});
      @(negedge clk);
      check("table_read_valid at +4", longint'(table_read_valid), 0);
    end
  endtask

  function automatic logic all_busy_low();
    return !replay_busy && !table_busy && !tree_busy && lane_busy == '0;
  endfunction

  task automatic wait_idle();
    while (!all_busy_low()) begin
      @(negedge clk);
    end
  endtask

  // Start one pass as the sequencer does and wait until every unit is idle
  task automatic run_pass(int number, logic load_result);
    longint started;
    @(negedge clk);
    pass = 2'(number);
    filter_mode = number == 1;
    accumulate_enable = number != 1;
    start = 1'b1;
    clear = 1'b1;
    tap_load = number == 1;
    result_load = load_result;
    started = cycle;
    @(negedge clk);
    start = 1'b0;
    clear = 1'b0;
    tap_load = 1'b0;
    result_load = 1'b0;
    wait_idle();
    $display("pass %0d: idle %0d cycles after start", number, cycle - started);
    if (cycle - started > longint'(PASS_LIMIT)) begin
      errors++;
      $display("MISMATCH pass %0d took %0d cycles, more than %0d", number, cycle - started, PASS_LIMIT);
    end
  endtask

  // Check the filter output of the first pass
  int filter_index = 0;

  always @(posedge clk) begin
    if (!rst && filter_valid) begin
      if (pass != 2'd1) begin
        errors++;
        $display("MISMATCH filter output outside the first pass (cycle %0d)", cycle);
      end else if (filter_index < SAMPLES) begin
        check("f re", longint'(filter_re), expect_f_re[filter_index]);
        check("f im", longint'(filter_im), expect_f_im[filter_index]);
        check("x re", longint'(filter_x_re), r12(sample_ref_re[filter_index]));
        check("x im", longint'(filter_x_im), r12(sample_ref_im[filter_index]));
        check("bin", longint'(filter_bin), longint'(sample_bin[filter_index]));
        check("filter_last", longint'(filter_last), longint'(filter_index == SAMPLES - 1));
      end
      filter_index <= filter_index + 1;
    end
  end

  // Check the RES writes of the second pass
  int write_index = 0;

  always @(posedge clk) begin
    if (!rst && res_write) begin
      if (pass != 2'd2) begin
        errors++;
        $display("MISMATCH RES write outside the second pass (cycle %0d)", cycle);
      end else if (write_index < SAMPLES) begin
        check("res_address", longint'(res_address), longint'(write_index));
        check_bits("res_write_data", 64'(res_write_data),
                   {25'd0, 7'd0, 16'(expect_u_im[write_index]), 16'(expect_u_re[write_index])});
      end
      write_index <= write_index + 1;
    end
  end

  // Watch for unknown control outputs
  logic [LANES+8:0] controls;

  assign controls = {replay_busy, table_busy, tree_busy, lane_busy, filter_valid, res_write, u_valid, lane_valid,
                     read_enable, table_read_valid};

  always @(posedge clk) begin
    if (!rst && $isunknown(controls)) begin
      errors++;
      $display("MISMATCH unknown control value (cycle %0d)", cycle);
    end
  end

  // Read RES back through the wrapper
  task automatic check_res_memory();
    for (int n = 0; n < SAMPLES; n++) begin
      @(negedge clk);
      check_res = 1'b1;
      load_address = 11'(n);
      @(negedge clk);
      check_res = 1'b0;
      check_bits("RES word", 64'(res_read_data), {25'd0, 7'd0, 16'(expect_u_im[n]), 16'(expect_u_re[n])});
    end
  endtask

  // Run one iteration: table pass, then both correlation passes
  task automatic run_iteration(string name);
    $display("iteration %s: LANES = %0d", name, LANES);
    compute_reference();
    load_capture();
    load_table();
    read_table(8);
    filter_index = 0;
    run_pass(1, 1'b0);
    check("filter outputs", longint'(filter_index), longint'(SAMPLES));
    write_index = 0;
    run_pass(2, 1'b0);
    check("RES writes", longint'(write_index), longint'(SAMPLES));
    run_pass(3, 1'b1);
    for (int k = 0; k < LANES; k++) begin
      check($sformatf("R[%0d] re", k), longint'(result_re[k]), expect_r_re[k]);
      check($sformatf("R[%0d] im", k), longint'(result_im[k]), expect_r_im[k]);
      check($sformatf("p[%0d] re", k), longint'(accumulator_re[k]), expect_p_re[k]);
      check($sformatf("p[%0d] im", k), longint'(accumulator_im[k]), expect_p_im[k]);
    end
    check_res_memory();
    $display("iteration %s: %0d checks, %0d mismatches so far", name, test_count, errors);
  endtask

  // Pick a sample that sits at a rounding or saturation edge
  function automatic longint edge_sample();
    case (draw() % 12)
      0: return -32768;
      1: return 32767;
      2: return 32760;
      3: return 32759;
      4: return -32761;
      5: return 7;
      6: return 8;
      7: return -8;
      8: return -9;
      9: return 0;
      default: return sign_extend(longint'(draw()), 16);
    endcase
  endfunction

  function automatic longint edge_coefficient();
    case (draw() % 6)
      0: return 2047;
      1: return -2048;
      2: return 1024;
      3: return -1024;
      default: return sign_extend(longint'(draw()), 12);
    endcase
  endfunction

  task automatic fill_random();
    for (int n = 0; n < SAMPLES; n++) begin
      sample_ref_re[n] = sign_extend(longint'(draw()), 16);
      sample_ref_im[n] = sign_extend(longint'(draw()), 16);
      sample_obs_re[n] = sign_extend(longint'(draw()), 16);
      sample_obs_im[n] = sign_extend(longint'(draw()), 16);
      sample_bin[n] = int'(draw() % 128);
    end
    for (int k = 0; k < LANES; k++) begin
      tap_re[k] = 12'(draw());
      tap_im[k] = 12'(draw());
    end
    for (int b = 0; b < 128; b++) begin
      gain_re[b] = sign_extend(longint'(draw()), 12);
      gain_im[b] = sign_extend(longint'(draw()), 12);
    end
  endtask

  // Every operand at -2048: the table gain 2.0 turns y = -2048 into u at the negative limit
  task automatic fill_minimum();
    for (int n = 0; n < SAMPLES; n++) begin
      sample_ref_re[n] = -32768;
      sample_ref_im[n] = -32768;
      sample_obs_re[n] = -32768;
      sample_obs_im[n] = -32768;
      sample_bin[n] = (n < SAMPLES / 2 || draw() % 4 != 0) ? 1 : 0;
    end
    for (int k = 0; k < LANES; k++) begin
      tap_re[k] = -12'sd2048;
      tap_im[k] = -12'sd2048;
    end
    for (int b = 0; b < 128; b++) begin
      gain_re[b] = -2048;
      gain_im[b] = -2048;
    end
    gain_re[1] = 2047;
    gain_im[1] = 0;
  endtask

  task automatic fill_edges();
    for (int n = 0; n < SAMPLES; n++) begin
      sample_ref_re[n] = edge_sample();
      sample_ref_im[n] = edge_sample();
      sample_obs_re[n] = edge_sample();
      sample_obs_im[n] = edge_sample();
      sample_bin[n] = int'(draw() % 128);
    end
    for (int k = 0; k < LANES; k++) begin
      tap_re[k] = 12'(edge_coefficient());
      tap_im[k] = 12'(edge_coefficient());
    end
    for (int b = 0; b < 128; b++) begin
      gain_re[b] = edge_coefficient();
      gain_im[b] = edge_coefficient();
    end
  endtask

  // Main sequence
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 32'(seed);
    end
    for (int k = 0; k < LANES; k++) begin
      tap_re[k] = '0;
      tap_im[k] = '0;
    end
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    fill_random();
    run_iteration("random");
    fill_minimum();
    run_iteration("minimum");
    fill_edges();
    run_iteration("edges");
    fill_random();
    run_iteration("random after history");

    check("operands at -2048 seen", longint'(operands_at_minimum > 0), 1);
    check("r12 saturation seen", longint'(saturations_r12 > 0), 1);
    check("f saturation high seen", longint'(saturations_f_high > 0), 1);
    check("f saturation low seen", longint'(saturations_f_low > 0), 1);
    check("u saturation high seen", longint'(saturations_u_high > 0), 1);
    check("u saturation low seen", longint'(saturations_u_low > 0), 1);
    $display("saturations seen: r12 %0d, f high %0d, f low %0d, u high %0d, u low %0d",
             saturations_r12, saturations_f_high, saturations_f_low, saturations_u_high, saturations_u_low);
    $display("samples with every correlator operand at -2048: %0d", operands_at_minimum);
    if (errors == 0) begin
      $display("UNIT PASS: %0d checks", test_count);
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL: %0d of %0d checks failed", errors, test_count);
    end
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    $fatal(1, "UNIT FAIL: watchdog");
  end

endmodule
