// Bin accumulation unit test

`timescale 1ns/1ps

module tb_bin_accumulate;

  localparam int READ_LATENCY = 3;
  localparam int DRAIN_LIMIT = 16;
  localparam int SAMPLE_BUSY_CYCLES = 6;
  localparam int READ_BUSY_CYCLES = 3;
  localparam int ERROR_PRINT_LIMIT = 20;

  logic               clk = 1'b0;
  logic               rst;
  logic               clear;
  logic               sample_valid;
  logic               sample_last;
  logic [6:0]         sample_bin;
  logic signed [11:0] filter_re;
  logic signed [11:0] filter_im;
  logic signed [11:0] reference_re;
  logic signed [11:0] reference_im;
  logic               busy;
  logic               read_request;
  logic [6:0]         read_bin;
  logic               read_valid;
  logic [39:0]        read_cross_re;
  logic [39:0]        read_cross_im;
  logic [39:0]        read_energy;
  logic [11:0]        read_count;

  // Reference sums per bin
  longint model_cross_re [128];
  longint model_cross_im [128];
  longint model_energy [128];
  int     model_count [128];

  int     errors = 0;
  int     reads_checked = 0;
  int     samples_sent = 0;
  longint cycle = 0;
  int     request_bins [$];
  longint request_cycles [$];
  string  phase = "reset";
  int     bubble_bins = 128;
  int     quiet_cycles = 0;
  bit     response_held = 1'b0;
  logic [131:0] last_response;

  always #0.4069 clk = ~clk;

  bin_accumulate dut (
    .clk           (clk),
    .macro_clk     (clk),
    .rst           (rst),
    .clear         (clear),
    .sample_valid  (sample_valid),
    .sample_last   (sample_last),
    .sample_bin    (sample_bin),
    .filter_re     (filter_re),
    .filter_im     (filter_im),
    .reference_re  (reference_re),
    .reference_im  (reference_im),
    .busy          (busy),
    .read_request  (read_request),
    .read_bin      (read_bin),
    .read_valid    (read_valid),
    .read_cross_re (read_cross_re),
    .read_cross_im (read_cross_im),
    .read_energy   (read_energy),
    .read_count    (read_count)
  );

  // Report a mismatch
  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("MISMATCH [%s] cycle %0d: %s", phase, cycle, text);
    end
  endfunction

  // Check read responses against the reference
  always @(posedge clk) begin
    if (read_request === 1'b1) begin
      request_bins.push_back(int'(read_bin));
      request_cycles.push_back(cycle);
    end

    if (read_valid === 1'b1) begin
      if (request_bins.size() == 0) begin
        fail("read_valid without a request");
      end else begin
        int     bin;
        longint requested;
        bin = request_bins.pop_front();
        requested = request_cycles.pop_front();
        reads_checked++;

        if (cycle - requested != longint'(READ_LATENCY)) begin
          fail($sformatf("bin %0d answered after %0d cycles", bin, cycle - requested));
        end

        if (read_cross_re !== model_cross_re[bin][39:0]) begin
          fail($sformatf("bin %0d cross re %h, expected %h", bin, read_cross_re, model_cross_re[bin][39:0]));
        end

        if (read_cross_im !== model_cross_im[bin][39:0]) begin
          fail($sformatf("bin %0d cross im %h, expected %h", bin, read_cross_im, model_cross_im[bin][39:0]));
        end

        if (read_energy !== model_energy[bin][39:0]) begin
          fail($sformatf("bin %0d energy %h, expected %h", bin, read_energy, model_energy[bin][39:0]));
        end

        if (read_count !== 12'(model_count[bin])) begin
          fail($sformatf("bin %0d count %0d, expected %0d", bin, read_count, model_count[bin]));
        end
      end

      last_response = {read_count, read_energy, read_cross_im, read_cross_re};
      response_held = 1'b1;
    end else if (read_valid !== 1'b0 && rst === 1'b0) begin
      fail("read_valid unknown");
    end else if (response_held && quiet_cycles > 8) begin
      if ({read_count, read_energy, read_cross_im, read_cross_re} !== last_response) begin
        fail("read outputs changed after the response");
      end
    end

    if (sample_valid === 1'b1 || rst === 1'b1) begin
      quiet_cycles = 0;
      response_held = 1'b0;
    end else begin
      quiet_cycles++;
    end

    if (busy !== 1'b0 && busy !== 1'b1 && rst === 1'b0) begin
      fail("busy unknown");
    end

    cycle++;
  end

  // Clear the reference
  task automatic model_clear();
    for (int b = 0; b < 128; b++) begin
      model_cross_re[b] = 0;
      model_cross_im[b] = 0;
      model_energy[b] = 0;
      model_count[b] = 0;
    end
  endtask

  // Draw the bin that an idle read port shows
  function automatic logic [6:0] idle_bin();
    if ($urandom_range(0, 1) == 1) begin
      return 'x;
    end
    return 7'($urandom_range(0, bubble_bins - 1));
  endfunction

  // Drive one idle cycle with unknown or random data
  task automatic idle();
    @(negedge clk);
    clear = 1'b0;
    read_request = 1'b0;
    sample_valid = 1'b0;
    sample_last = 1'b0;
    read_bin = idle_bin();
    if ($urandom_range(0, 1) == 1) begin
      sample_bin = 'x;
      filter_re = 'x;
      filter_im = 'x;
      reference_re = 'x;
      reference_im = 'x;
    end else begin
      sample_bin = 7'($urandom_range(0, bubble_bins - 1));
      filter_re = 12'($urandom_range(0, 4095));
      filter_im = 12'($urandom_range(0, 4095));
      reference_re = 12'($urandom_range(0, 4095));
      reference_im = 12'($urandom_range(0, 4095));
    end
  endtask

  // Drive one sample and add it to the reference
  task automatic send(int bin, int x_re, int x_im, int f_re, int f_im);
    @(negedge clk);
    clear = 1'b0;
    read_request = 1'b0;
    sample_valid = 1'b1;
    sample_last = 1'b0;
    sample_bin = 7'(bin);
    reference_re = 12'(x_re);
    reference_im = 12'(x_im);
    filter_re = 12'(f_re);
    filter_im = 12'(f_im);
    read_bin = idle_bin();
    samples_sent++;
    model_cross_re[bin] += longint'(x_re * f_re + x_im * f_im);
    model_cross_im[bin] += longint'(x_im * f_re - x_re * f_im);
    model_energy[bin] += longint'(f_re * f_re + f_im * f_im);
    model_count[bin] += 1;
  endtask

  // Draw an operand, often at an end of the range
  function automatic int operand();
    int choice;
    choice = $urandom_range(0, 15);
    case (choice)
      0: return -2048;
      1: return 2047;
      2: return -1;
      3: return 0;
      default: return int'($signed(12'($urandom_range(0, 4095))));
    endcase
  endfunction

  task automatic send_random(int bin);
    send(bin, operand(), operand(), operand(), operand());
  endtask

  // Start a pass; a sample in the clear cycle is dropped
  task automatic start_pass(bit with_sample);
    @(negedge clk);
    clear = 1'b1;
    read_request = 1'b0;
    sample_valid = with_sample;
    sample_last = 1'b0;
    sample_bin = 7'($urandom_range(0, 127));
    reference_re = 12'(operand());
    reference_im = 12'(operand());
    filter_re = 12'(operand());
    filter_im = 12'(operand());
    read_bin = 'x;
    model_clear();
  endtask

  // Reset with samples in flight
  task automatic pulse_reset(int cycles);
    @(negedge clk);
    rst = 1'b1;
    clear = 1'b0;
    read_request = 1'b0;
    sample_valid = 1'b1;
    sample_bin = 7'($urandom_range(0, 127));
    model_clear();
    repeat (cycles) begin
      @(negedge clk);
      sample_valid = 1'(($urandom_range(0, 1)));
    end
    rst = 1'b0;
    sample_valid = 1'b0;
  endtask

  // Wait until the pipeline has drained
  task automatic drain();
    int waited;
    waited = 0;
    idle();
    while (busy !== 1'b0) begin
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail("busy did not fall");
        return;
      end
      idle();
    end
  endtask

  // Read every bin through the firmware port and compare
  task automatic check_bins(bit back_to_back);
    int waited;
    drain();
    for (int b = 0; b < 128; b++) begin
      @(negedge clk);
      read_request = 1'b1;
      read_bin = 7'(b);
      if (!back_to_back) begin
        repeat ($urandom_range(0, 3)) begin
          idle();
        end
      end
    end
    idle();
    waited = 0;
    while (request_bins.size() != 0 && waited < 2 * READ_LATENCY) begin
      waited++;
      idle();
    end
    if (request_bins.size() != 0) begin
      fail("read requests left unanswered");
      request_bins.delete();
      request_cycles.delete();
    end
    $display("[%s] checked 128 bins, %0d samples so far, %0d mismatches", phase, samples_sent, errors);
  endtask

  // Put every k-th sample into one bin and the others elsewhere
  task automatic every_kth(int k, int bin, int count);
    for (int n = 0; n < count; n++) begin
      if (n % k == 0) begin
        send_random(bin);
      end else begin
        send_random((bin + 1 + $urandom_range(0, 125)) % 128);
      end
    end
  endtask

  // Count the cycles of busy after one sample and after one read
  task automatic measure_busy();
    int cycles;
    drain();
    send_random(42);
    cycles = 0;
    idle();
    while (busy === 1'b1 && cycles < DRAIN_LIMIT) begin
      cycles++;
      idle();
    end
    $display("[%s] busy for %0d cycles after a sample", phase, cycles);
    if (cycles != SAMPLE_BUSY_CYCLES) begin
      fail($sformatf("busy for %0d cycles after a sample, expected %0d", cycles, SAMPLE_BUSY_CYCLES));
    end

    @(negedge clk);
    read_request = 1'b1;
    read_bin = 7'd42;
    cycles = 0;
    idle();
    while (busy === 1'b1 && cycles < DRAIN_LIMIT) begin
      cycles++;
      idle();
    end
    $display("[%s] busy for %0d cycles after a read", phase, cycles);
    if (cycles != READ_BUSY_CYCLES) begin
      fail($sformatf("busy for %0d cycles after a read, expected %0d", cycles, READ_BUSY_CYCLES));
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    rst = 1'b1;
    model_clear();
    idle();
    repeat (4) idle();
    rst = 1'b0;
    idle();

    // Bins read 0 after reset
    phase = "after reset";
    check_bins(1'b1);

    // Firmware read while a sample is in flight, to see the assertion fail
    if ($test$plusargs("contract_violation")) begin
      phase = "contract violation";
      send_random(1);
      @(negedge clk);
      sample_valid = 1'b0;
      read_request = 1'b1;
      read_bin = 7'd1;
      drain();
    end

    // First pass
    phase = "first sample in bin 127";
    start_pass(1'b0);
    send_random(127);
    check_bins(1'b1);

    phase = "run in one bin";
    for (int n = 0; n < 100; n++) begin
      send_random(5);
    end
    check_bins(1'b0);

    phase = "alternate bins";
    for (int n = 0; n < 100; n++) begin
      send_random(6 + n % 2);
    end
    check_bins(1'b1);

    for (int k = 2; k <= 6; k++) begin
      phase = $sformatf("every sample %0d in one bin", k);
      every_kth(k, 20 + k, 30 * k);
      check_bins(1'b1);
    end

    phase = "few bins with gaps";
    bubble_bins = 4;
    for (int n = 0; n < 1500; n++) begin
      if ($urandom_range(0, 1) == 1) begin
        send_random($urandom_range(0, 3));
      end else begin
        idle();
      end
    end
    bubble_bins = 128;
    check_bins(1'b0);

    phase = "random stream";
    for (int n = 0; n < 2048; n++) begin
      if ($urandom_range(0, 9) != 0) begin
        send_random($urandom_range(0, 127));
      end else begin
        idle();
      end
    end
    check_bins(1'b1);

    // Second pass without clear adds to the first
    phase = "second pass without clear";
    for (int n = 0; n < 1000; n++) begin
      send_random($urandom_range(0, 127));
    end
    check_bins(1'b1);

    // Third pass with clear
    phase = "pass with clear";
    start_pass(1'b0);
    for (int n = 0; n < 600; n++) begin
      send_random($urandom_range(0, 15));
    end
    check_bins(1'b1);

    phase = "-2048 on every operand";
    start_pass(1'b0);
    for (int n = 0; n < 2048; n++) begin
      send(127, -2048, -2048, -2048, -2048);
    end
    check_bins(1'b1);

    phase = "ends of the range";
    start_pass(1'b0);
    for (int n = 0; n < 2048; n++) begin
      send(n % 3, -2048, ($urandom_range(0, 1) == 1) ? 2047 : -2048, 2047, -2048);
    end
    check_bins(1'b1);

    // Clear and reset with samples in flight
    phase = "clear in flight";
    for (int n = 0; n < 40; n++) begin
      send_random(9 + n % 2);
    end
    start_pass(1'b1);
    for (int n = 0; n < 40; n++) begin
      send_random(9 + n % 3);
    end
    check_bins(1'b1);

    phase = "reset in flight";
    for (int n = 0; n < 40; n++) begin
      send_random(11);
    end
    pulse_reset(3);
    for (int n = 0; n < 40; n++) begin
      send_random(11 + n % 4);
    end
    check_bins(1'b0);

    phase = "busy";
    measure_busy();

    if (errors == 0) begin
      $display("UNIT PASS: %0d samples, %0d reads checked", samples_sent, reads_checked);
    end else begin
      $error("UNIT FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $error("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
