// Lockstep bench of a baseline release against a later release

module tb_lockstep;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int AXI_TIMEOUT = 4000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [15:0] INFO = 16'h0000;
  localparam logic [15:0] COMMAND = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] CAPTURE_CONFIG = 16'h0010;
  localparam logic [15:0] CAPTURE_ERROR_INFO = 16'h0014;

  localparam int CAPTURE = 0;
  localparam int TABLE_PASS = 1;
  localparam int CORRELATE = 2;
  localparam int CAPTURE_DONE = 1;
  localparam int TABLE_DONE = 2;
  localparam int CORRELATE_DONE = 3;
  localparam int CAPTURE_ERROR = 4;

  // Inputs, shared by both copies
  logic         core_clk;
  logic         axi_clk;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic [127:0] tx_in_data;
  logic [3:0]   tx_in_valid;
  logic [31:0]  obs_data;
  logic [6:0]   obs_bin;
  logic         obs_valid;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic [15:0]  scan_in;

  // Outputs of the baseline, which the bench follows
  logic [127:0] ref_tx_out_data;
  logic [3:0]   ref_tx_out_valid;
  logic         ref_awready;
  logic         ref_wready;
  logic [1:0]   ref_bresp;
  logic         ref_bvalid;
  logic         ref_arready;
  logic [31:0]  ref_rdata;
  logic [1:0]   ref_rresp;
  logic         ref_rvalid;
  logic         ref_irq;
  logic [15:0]  ref_scan_out;

  // Outputs of the release under test
  logic [127:0] new_tx_out_data;
  logic [3:0]   new_tx_out_valid;
  logic         new_awready;
  logic         new_wready;
  logic [1:0]   new_bresp;
  logic         new_bvalid;
  logic         new_arready;
  logic [31:0]  new_rdata;
  logic [1:0]   new_rresp;
  logic         new_rvalid;
  logic         new_irq;
  logic [15:0]  new_scan_out;

  baseline_dpd_adapt baseline (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .tx_in_data    (tx_in_data),
    .tx_in_valid   (tx_in_valid),
    .tx_out_data   (ref_tx_out_data),
    .tx_out_valid  (ref_tx_out_valid),
    .obs_data      (obs_data),
    .obs_bin       (obs_bin),
    .obs_valid     (obs_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (ref_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (ref_wready),
    .s_axi_bresp   (ref_bresp),
    .s_axi_bvalid  (ref_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (ref_arready),
    .s_axi_rdata   (ref_rdata),
    .s_axi_rresp   (ref_rresp),
    .s_axi_rvalid  (ref_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (ref_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (ref_scan_out)
  );

  dpd_adapt dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .tx_in_data    (tx_in_data),
    .tx_in_valid   (tx_in_valid),
    .tx_out_data   (new_tx_out_data),
    .tx_out_valid  (new_tx_out_valid),
    .obs_data      (obs_data),
    .obs_bin       (obs_bin),
    .obs_valid     (obs_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (new_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (new_wready),
    .s_axi_bresp   (new_bresp),
    .s_axi_bvalid  (new_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (new_arready),
    .s_axi_rdata   (new_rdata),
    .s_axi_rresp   (new_rresp),
    .s_axi_rvalid  (new_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (new_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (new_scan_out)
  );

  // Give the macros of both copies the same random contents
  bind fakeram7_2048x39 lockstep_memory_fill #(.MACRO("fakeram7_2048x39"), .WORDS(2048)) u_lockstep_fill ();
  bind fakeram7_128x64 lockstep_memory_fill #(.MACRO("fakeram7_128x64"), .WORDS(128)) u_lockstep_fill ();
  bind fakeregfile_128x64 lockstep_memory_fill #(.MACRO("fakeregfile_128x64"), .WORDS(128)) u_lockstep_fill ();

  // Clocks: axi_clk rises with every second core_clk rising edge
  // The period comes from +core_ns, 678.1 ps (2.0) unless given, and the inputs change three quarters of a
  // period after each rising edge.
  real core_ns = 0.6781;
  real drive_ns = 0.75 * 0.6781;
  string release_name = "2.0";

  task automatic run_clocks();
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(core_ns / 2.0);
      core_clk = 1;
      axi_clk = !axi_clk;
      #(core_ns / 2.0);
      core_clk = 0;
    end
  endtask

  longint core_cycle = 0;
  longint axi_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge axi_clk)
    axi_cycle <= axi_cycle + 1;

  // Run state
  string phase;
  int unsigned seed;
  longint mismatches = 0;
  longint compares = 0;
  longint unknown_compares = 0;
  longint first_mismatch_cycle = -1;
  int report_limit = 10;
  longint stop_after = 200;
  int bench_errors = 0;
  bit finishing = 0;

  function automatic void bench_error(string message);
    bench_errors++;
    $display("lockstep: BENCH ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("lockstep: %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  // Compare every output port at both edges of core_clk
  // At a rising edge the values are those before the edge, at a falling edge those after it, so every value
  // that a port takes in a cycle of either clock is seen. A mismatch is reported when it starts on its port.
  bit mismatching [string];
  longint mismatch_starts = 0;
  logic [15:0] last_read_address = 'x;
  logic [15:0] last_write_address = 'x;

  function automatic void compare_port(string name, logic [127:0] reference, logic [127:0] release2,
                                       string edge_name);
    compares++;
    if ($isunknown(reference) || $isunknown(release2))
      unknown_compares++;
    if (reference === release2) begin
      mismatching[name] = 0;
      return;
    end
    mismatches++;
    if (first_mismatch_cycle < 0)
      first_mismatch_cycle = core_cycle;
    if (mismatching.exists(name) && mismatching[name])
      return;
    mismatching[name] = 1;
    mismatch_starts++;
    if (mismatch_starts <= report_limit)
      $display("lockstep: MISMATCH in %s at %0.3f ns, core cycle %0d, axi cycle %0d, %s edge of core_clk, port %s: baseline %0h, %s %0h (last read %h, last write %h)",
               phase, $realtime, core_cycle, axi_cycle, edge_name, name, reference, release_name, release2,
               last_read_address, last_write_address);
  endfunction

  // A difference in a memory that no port shows yet
  function automatic void content_mismatch(string message);
    mismatches++;
    if (first_mismatch_cycle < 0)
      first_mismatch_cycle = core_cycle;
    mismatch_starts++;
    if (mismatch_starts <= report_limit)
      $display("lockstep: MISMATCH in %s at %0.3f ns, core cycle %0d, axi cycle %0d, contents: %s", phase, $realtime,
               core_cycle, axi_cycle, message);
  endfunction

  // Reads that a release's own rule lets differ
  // Where the early-end rule of 3.0 holds, lockstep_rows is bound into the copy under test. It sets rule_on, marks
  // each read of a word that may differ so that s_axi_rdata is not compared while that word is on the port, and
  // counts what it skipped and checked in rule_counts.
  bit rule_on = 0;
  bit rdata_skip = 0;
  longint skipped_compares = 0;
  longint rule_counts [string];

  function automatic void count_rule(string name);
    if (!rule_counts.exists(name))
      rule_counts[name] = 0;
    rule_counts[name]++;
  endfunction

  function automatic void compare_ports(string edge_name);
    compare_port("tx_out_data", ref_tx_out_data, new_tx_out_data, edge_name);
    compare_port("tx_out_valid", ref_tx_out_valid, new_tx_out_valid, edge_name);
    compare_port("s_axi_awready", ref_awready, new_awready, edge_name);
    compare_port("s_axi_wready", ref_wready, new_wready, edge_name);
    compare_port("s_axi_bresp", ref_bresp, new_bresp, edge_name);
    compare_port("s_axi_bvalid", ref_bvalid, new_bvalid, edge_name);
    compare_port("s_axi_arready", ref_arready, new_arready, edge_name);
    if (rdata_skip)
      skipped_compares++;
    else
      compare_port("s_axi_rdata", ref_rdata, new_rdata, edge_name);
    compare_port("s_axi_rresp", ref_rresp, new_rresp, edge_name);
    compare_port("s_axi_rvalid", ref_rvalid, new_rvalid, edge_name);
    compare_port("irq", ref_irq, new_irq, edge_name);
    compare_port("scan_out", ref_scan_out, new_scan_out, edge_name);
  endfunction

  always @(posedge core_clk)
    compare_ports("rising");

  always @(negedge core_clk)
    compare_ports("falling");

  // Stop soon after the first mismatch
  always @(posedge core_clk)
    if (first_mismatch_cycle >= 0 && core_cycle == first_mismatch_cycle + stop_after)
      finish_run();

  // Sample stream
  // Inputs change three quarters of a cycle after each rising edge. Sample s is the one taken at rising edge s.
  localparam int BIN_RANDOM = 0;
  localparam int BIN_RUNS = 1;
  localparam int BIN_ALTERNATE = 2;
  localparam int BIN_THIRD = 3;

  int bin_mode = BIN_RANDOM;
  logic [6:0] bin_plan [0:2047];
  longint plan_first = -1;
  int capture_chain = 0;
  longint chain_low_until = -1;
  longint chain_drop_at = -1;
  longint obs_drop_at = -1;
  bit chain_noise = 0;
  logic [6:0] run_bin;
  int run_left = 0;
  logic [6:0] pair_bins [2];
  int pattern_count = 0;

  function automatic logic [6:0] stream_bin(longint sample);
    logic [6:0] value;
    if (plan_first >= 0 && sample >= plan_first && sample < plan_first + 2048)
      return bin_plan[sample - plan_first];
    case (bin_mode)
      BIN_RUNS: begin
        if (run_left == 0) begin
          run_bin = $urandom;
          run_left = $urandom_range(40, 1);
        end
        run_left--;
        value = run_bin;
      end
      BIN_ALTERNATE: begin
        if (pattern_count % 64 == 0) begin
          pair_bins[0] = $urandom;
          pair_bins[1] = $urandom;
        end
        value = pair_bins[pattern_count % 2];
        pattern_count++;
      end
      BIN_THIRD: begin
        if (pattern_count % 96 == 0)
          run_bin = $urandom;
        value = (pattern_count % 3 == 0) ? run_bin : 7'($urandom);
        pattern_count++;
      end
      default: value = $urandom;
    endcase
    return value;
  endfunction

  function automatic logic [15:0] sample_word();
    case ($urandom_range(3))
      0: return $urandom;
      1: return 16'($signed(12'($urandom)));
      2: return {$urandom_range(1) ? 9'h1FF : 9'h000, 7'($urandom)};
      default: return $urandom_range(1) ? 16'h7FFF : 16'h8000;
    endcase
  endfunction

  always @(posedge core_clk) begin
    longint sample;
    #(drive_ns);
    sample = core_cycle + 1;
    for (int chain = 0; chain < 4; chain++) begin
      tx_in_data[32 * chain +: 32] <= {sample_word(), sample_word()};
      if (chain == capture_chain)
        tx_in_valid[chain] <= !(sample < chain_low_until || sample == chain_drop_at);
      else
        tx_in_valid[chain] <= chain_noise ? ($urandom_range(7) != 0) : 1'b1;
    end
    obs_data <= {sample_word(), sample_word()};
    obs_bin <= stream_bin(sample);
    obs_valid <= sample != obs_drop_at;
    scan_in <= $urandom;
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(drive_ns);
  endtask

  // AXI master
  // Each channel is driven by one task at a time. A reset of the AXI domain drops every valid and abandons the
  // transfers in flight, which get no response.
  bit axi_abort = 0;
  int ready_percent = 100;
  int delay_percent = 0;
  longint count_transfers = 0;
  longint count_okay = 0;
  longint count_slverr = 0;
  longint count_decerr = 0;
  longint count_dropped = 0;

  function automatic int pick_delay();
    if ($urandom_range(99) >= delay_percent)
      return 0;
    return $urandom_range(4, 1);
  endfunction

  function automatic bit pick_ready();
    return $urandom_range(99) < ready_percent;
  endfunction

  function automatic void count_response(logic [1:0] response);
    count_transfers++;
    case (response)
      OKAY: count_okay++;
      SLVERR: count_slverr++;
      DECERR: count_decerr++;
      default: bench_error($sformatf("response %b from the baseline", response));
    endcase
  endfunction

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit answered);
    int address_delay;
    int data_delay;
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    last_write_address = address;
    address_delay = pick_delay();
    data_delay = pick_delay();
    address_done = 0;
    data_done = 0;
    answered = 0;
    response = 'x;
    for (int step = 0; step < AXI_TIMEOUT; step++) begin
      if (axi_abort) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
        count_dropped++;
        return;
      end
      if (!address_done && step >= address_delay) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1;
      end
      if (!data_done && step >= data_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1;
      end
      s_axi_bready = pick_ready();
      @(posedge axi_clk);
      address_taken = s_axi_awvalid && ref_awready;
      data_taken = s_axi_wvalid && ref_wready;
      response_taken = ref_bvalid && s_axi_bready && address_done && data_done;
      response = ref_bresp;
      #(drive_ns);
      if (axi_abort)
        continue;
      if (address_taken) begin
        address_done = 1;
        s_axi_awvalid = 0;
        s_axi_awaddr = $urandom;
      end
      if (data_taken) begin
        data_done = 1;
        s_axi_wvalid = 0;
        s_axi_wdata = $urandom;
        s_axi_wstrb = $urandom;
      end
      if (response_taken) begin
        s_axi_bready = 0;
        answered = 1;
        count_response(response);
        return;
      end
    end
    bench_error($sformatf("write of %h got no response", address));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered);
    int address_delay;
    bit address_done;
    bit address_taken;
    bit response_taken;
    last_read_address = address;
    address_delay = pick_delay();
    address_done = 0;
    answered = 0;
    response = 'x;
    data = 'x;
    for (int step = 0; step < AXI_TIMEOUT; step++) begin
      if (axi_abort) begin
        s_axi_arvalid = 0;
        s_axi_rready = 0;
        count_dropped++;
        return;
      end
      if (!address_done && step >= address_delay) begin
        s_axi_araddr = address;
        s_axi_arvalid = 1;
      end
      s_axi_rready = pick_ready();
      @(posedge axi_clk);
      address_taken = s_axi_arvalid && ref_arready;
      response_taken = ref_rvalid && s_axi_rready && address_done;
      response = ref_rresp;
      data = ref_rdata;
      #(drive_ns);
      if (axi_abort)
        continue;
      if (address_taken) begin
        address_done = 1;
        s_axi_arvalid = 0;
        s_axi_araddr = $urandom;
      end
      if (response_taken) begin
        s_axi_rready = 0;
        answered = 1;
        count_response(response);
        return;
      end
    end
    bench_error($sformatf("read of %h got no response", address));
  endtask

  // Firmware steps, each waiting for its response
  task automatic write_word(input logic [15:0] address, input logic [31:0] data,
                            input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit answered;
    axi_write(address, data, 4'hF, response, answered);
    if (answered && response !== expected)
      bench_error($sformatf("write of %h with %h answered %b, expected %b", address, data, response, expected));
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data,
                           input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit answered;
    axi_read(address, data, response, answered);
    if (answered && response !== expected)
      bench_error($sformatf("read of %h answered %b, expected %b", address, response, expected));
  endtask

  task automatic axi_idle(int cycles);
    s_axi_bready = 0;
    s_axi_rready = 0;
    repeat (cycles) @(posedge axi_clk);
    #(drive_ns);
  endtask

  task automatic start_command(int command);
    write_word(COMMAND, 32'h1 << command);
  endtask

  // Poll STATUS until a done bit is set, then clear every done bit
  task automatic wait_done(input int done_bit, input int timeout_cycles, input string name,
                           output logic [31:0] status);
    longint start = core_cycle;
    do begin
      axi_idle($urandom_range(30, 2));
      read_word(STATUS, status);
    end while (status[done_bit] !== 1'b1 && core_cycle < start + timeout_cycles);
    if (status[done_bit] !== 1'b1)
      bench_error($sformatf("%s not done after %0d cycles, STATUS %h", name, core_cycle - start, status));
    write_word(STATUS, 32'h1E);
  endtask

  task automatic run_command(int command, int done_bit, string name);
    logic [31:0] status;
    start_command(command);
    wait_done(done_bit, 20000, name, status);
  endtask

  // Configuration and tables
  function automatic logic [31:0] gain_word();
    logic [11:0] real_part;
    logic [11:0] imaginary_part;
    case ($urandom_range(3))
      0: begin
        real_part = 12'd1024;
        imaginary_part = 12'd0;
      end
      1: begin
        real_part = 12'($signed(11'($urandom)));
        imaginary_part = 12'($signed(11'($urandom)));
      end
      default: begin
        real_part = $urandom;
        imaginary_part = $urandom;
      end
    endcase
    return {4'($urandom), imaginary_part, 4'($urandom), real_part};
  endfunction

  task automatic write_taps();
    for (int lane = 0; lane < 7; lane++)
      write_word(16'h0100 + 16'(4 * lane), (lane == 0 && $urandom_range(1)) ? 32'd1024 : gain_word());
  endtask

  task automatic write_table();
    for (int bin = 0; bin < 128; bin++)
      write_word(16'h2000 + 16'(4 * bin), gain_word());
  endtask

  task automatic write_config(int chain, int align, bit auto_table);
    capture_chain = chain;
    write_word(CAPTURE_CONFIG, {6'($urandom), 10'(align), 13'($urandom), auto_table, 2'(chain)});
  endtask

  task automatic read_bins();
    logic [31:0] data;
    for (int bin = 0; bin < 128; bin++)
      for (int word = 0; word < 7; word++)
        read_word(16'h1000 + 16'(32 * bin + 4 * word), data);
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    for (int lane = 0; lane < 7; lane++)
      for (int word = 0; word < 8; word++)
        read_word(16'h0200 + 16'(32 * lane + 4 * word), data);
  endtask

  task automatic read_memories(int count);
    logic [31:0] data;
    for (int index = 0; index < count; index++) begin
      int n = $urandom_range(2047);
      read_word(16'h8000 + 16'(4 * n), data);
      read_word(16'hA000 + 16'(4 * n), data);
      read_word(16'hC000 + 16'(8 * n), data);
      read_word(16'hC004 + 16'(8 * n), data);
    end
  endtask

  task automatic read_registers();
    logic [31:0] data;
    logic [15:0] addresses [5] = '{INFO, STATUS, IRQ_ENABLE, CAPTURE_CONFIG, CAPTURE_ERROR_INFO};
    foreach (addresses[index])
      read_word(addresses[index], data);
  endtask

  // Capture with the first valid of the chain in a known cycle, so that sample n of the capture is known
  task automatic capture_at(input int chain, input int align, input bit auto_table, output longint first);
    chain_low_until = core_cycle + 1000000;
    core_wait(2);
    write_config(chain, align, auto_table);
    start_command(CAPTURE);
    core_wait($urandom_range(20, 8));
    first = core_cycle + 1 + $urandom_range(6, 2);
    chain_low_until = first;
  endtask

  task automatic finish_capture();
    logic [31:0] status;
    wait_done(CAPTURE_DONE, 8000, "capture", status);
    chain_low_until = -1;
  endtask

  // Random transfers on every register and memory window
  function automatic logic [15:0] random_address();
    logic [15:0] address;
    case ($urandom_range(12))
      0: address = 16'(4 * $urandom_range(7));
      1: address = 16'h0100 + 16'(4 * $urandom_range(7));
      2: address = 16'h0200 + 16'(32 * $urandom_range(7) + 4 * $urandom_range(7));
      3, 4: address = 16'h1000 + 16'(32 * $urandom_range(127) + 4 * $urandom_range(7));
      5: address = 16'h2000 + 16'(4 * $urandom_range(127));
      6: address = 16'h8000 + 16'(4 * $urandom_range(2047));
      7: address = 16'hA000 + 16'(4 * $urandom_range(2047));
      8: address = 16'hC000 + 16'(4 * $urandom_range(4095));
      9: address = 16'(4 * $urandom_range(63));
      10: address = STATUS;
      11: address = COMMAND;
      default: address = $urandom;
    endcase
    if ($urandom_range(9) == 0)
      address[1:0] = $urandom_range(3, 1);
    return address;
  endfunction

  function automatic logic [31:0] random_data(logic [15:0] address);
    case (address)
      COMMAND: begin
        case ($urandom_range(5))
          0: return 32'h1;
          1: return 32'h2;
          2: return 32'h4;
          3: return 32'h0;
          4: return 32'($urandom_range(7));
          default: return $urandom;
        endcase
      end
      CAPTURE_CONFIG: return {6'($urandom), 10'($urandom_range(80)), 13'($urandom), 3'($urandom)};
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [3:0] random_strobe();
    return ($urandom_range(5) == 0) ? 4'($urandom) : 4'hF;
  endfunction

  task automatic random_transfer();
    logic [15:0] address;
    logic [15:0] read_address;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_answered;
    bit read_answered;
    address = random_address();
    read_address = random_address();
    case ($urandom_range(9))
      0, 1, 2, 3: axi_write(address, random_data(address), random_strobe(), write_response, write_answered);
      4: begin
        fork
          axi_write(address, random_data(address), random_strobe(), write_response, write_answered);
          axi_read(read_address, data, read_response, read_answered);
        join
      end
      default: axi_read(read_address, data, read_response, read_answered);
    endcase
  endtask

  // Traffic in the background until stopped; a paused thread finishes its transfer and idles
  bit traffic_pause = 0;
  bit traffic_stop = 0;
  bit traffic_idle = 1;

  task automatic random_traffic();
    while (!traffic_stop) begin
      if (traffic_pause || axi_rst_n !== 1'b1) begin
        traffic_idle = 1;
        core_wait(1);
        continue;
      end
      traffic_idle = 0;
      random_transfer();
      traffic_idle = 1;
      if (!traffic_pause && $urandom_range(3) == 0)
        axi_idle($urandom_range(6, 1));
    end
    traffic_idle = 1;
  endtask

  // Resets at the drive point, held for whole cycles
  task automatic reset_both(int cycles);
    core_rst_n = 0;
    axi_rst_n = 0;
    axi_abort = 1;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    core_wait(cycles);
    core_rst_n = 1;
    axi_rst_n = 1;
    axi_abort = 0;
  endtask

  // An access presented in the first cycle after a reset ends
  task automatic first_access();
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    address = random_address();
    if ($urandom_range(1))
      axi_write(address, random_data(address), random_strobe(), response, answered);
    else
      axi_read(address, data, response, answered);
  endtask

  // A command started between two transfers of the background traffic
  task automatic traffic_command();
    int command;
    logic [1:0] response;
    bit answered;
    command = $urandom_range(3);
    traffic_pause = 1;
    wait (traffic_idle);
    if (command == 3) begin
      write_config($urandom_range(3), $urandom_range(30), 1);
      command = CAPTURE;
    end
    axi_write(COMMAND, 32'h1 << command, 4'hF, response, answered);
    note($sformatf("command %0d answered %b", command, response));
    traffic_pause = 0;
  endtask

  // Reset episodes in the middle of traffic and commands
  localparam int RESET_CORE = 0;
  localparam int RESET_AXI = 1;
  localparam int RESET_BOTH = 2;

  task automatic reset_episode(int kind, int cycles);
    string name;
    name = kind == RESET_CORE ? "core" : (kind == RESET_AXI ? "axi" : "both");
    if (kind != RESET_AXI)
      core_rst_n = 0;
    if (kind != RESET_CORE) begin
      axi_rst_n = 0;
      axi_abort = 1;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
    end
    traffic_pause = 1;
    note($sformatf("%s reset for %0d core cycles", name, cycles));
    core_wait(cycles);
    core_rst_n = 1;
    axi_rst_n = 1;
    axi_abort = 0;
    if (traffic_idle)
      first_access();
    traffic_pause = 0;
  endtask

  // Phases
  task automatic workload();
    longint first;
    ready_percent = 80;
    delay_percent = 20;
    for (int iteration = 0; iteration < 2; iteration++) begin
      note($sformatf("workload: iteration %0d", iteration));
      write_taps();
      capture_at($urandom_range(3), $urandom_range(iteration == 0 ? 40 : 1023), 0, first);
      finish_capture();
      run_command(TABLE_PASS, TABLE_DONE, "TABLE_PASS");
      read_bins();
      write_table();
      run_command(CORRELATE, CORRELATE_DONE, "CORRELATE");
      read_lanes();
      read_memories(32);
      read_registers();
    end
  endtask

  task automatic same_bin();
    longint first;
    int modes [3] = '{BIN_RUNS, BIN_ALTERNATE, BIN_THIRD};
    foreach (modes[index]) begin
      bin_mode = modes[index];
      pattern_count = 0;
      note($sformatf("same_bin: bin pattern %0d", bin_mode));
      write_taps();
      capture_at($urandom_range(3), $urandom_range(30), 0, first);
      finish_capture();
      run_command(TABLE_PASS, TABLE_DONE, "TABLE_PASS");
      read_bins();
    end
    bin_mode = BIN_RANDOM;
  endtask

  task automatic axi_traffic();
    ready_percent = 60;
    delay_percent = 40;
    chain_noise = 1;
    write_word(IRQ_ENABLE, $urandom);
    for (int transfer = 0; transfer < 3000; transfer++) begin
      random_transfer();
      if ($urandom_range(4) == 0)
        axi_idle($urandom_range(8, 1));
      if (transfer % 500 == 499) begin
        ready_percent = $urandom_range(100, 20);
        delay_percent = $urandom_range(80);
      end
    end
    chain_noise = 0;
  endtask

  task automatic auto_table();
    logic [31:0] status;
    longint first;
    for (int round = 0; round < 2; round++) begin
      note($sformatf("auto_table: round %0d", round));
      write_taps();
      write_word(IRQ_ENABLE, 32'h4);
      capture_at($urandom_range(3), $urandom_range(50), 1, first);
      // Change a tap and the configuration while the capture runs
      write_word(16'h0100 + 16'(4 * $urandom_range(6)), gain_word());
      write_word(CAPTURE_CONFIG, {6'd0, 10'($urandom_range(50)), 13'd0, 1'b0, 2'($urandom)});
      read_word(COMMAND, status);
      write_word(COMMAND, 32'h2, SLVERR);
      wait_done(TABLE_DONE, 12000, "automatic table pass", status);
      chain_low_until = -1;
      read_bins();
      read_registers();
    end
  endtask

  task automatic capture_error();
    logic [31:0] status;
    longint first;
    int align;
    // Reference drop, observation drop, both in one cycle, and a legal drop after the reference window
    for (int kind = 0; kind < 4; kind++) begin
      note($sformatf("capture_error: case %0d", kind));
      align = $urandom_range(60);
      capture_at($urandom_range(3), align, kind == 2, first);
      case (kind)
        0: chain_drop_at = first + $urandom_range(2047, 1);
        1: obs_drop_at = first + align + $urandom_range(2047);
        2: begin
          chain_drop_at = first + align + $urandom_range(2047 - align, 1);
          obs_drop_at = chain_drop_at;
        end
        default: chain_drop_at = first + 2048 + $urandom_range(20);
      endcase
      wait_done(kind == 3 ? CAPTURE_DONE : CAPTURE_ERROR, 8000, "failed capture", status);
      chain_low_until = -1;
      chain_drop_at = -1;
      obs_drop_at = -1;
      read_registers();
      read_memories(4);
    end
  endtask

  task automatic resets();
    int kinds [18] = '{RESET_CORE, RESET_AXI, RESET_BOTH, RESET_CORE, RESET_AXI, RESET_BOTH,
                       RESET_CORE, RESET_AXI, RESET_BOTH, RESET_CORE, RESET_AXI, RESET_BOTH,
                       RESET_BOTH, RESET_CORE, RESET_AXI, RESET_BOTH, RESET_CORE, RESET_AXI};
    ready_percent = 70;
    delay_percent = 30;
    write_taps();
    write_word(IRQ_ENABLE, 32'h1E);
    fork
      random_traffic();
    join_none
    foreach (kinds[index]) begin
      int cycles;
      if ($urandom_range(2) != 0) begin
        traffic_command();
        core_wait($urandom_range(2500, 1));
      end else begin
        core_wait($urandom_range(3000, 200));
      end
      if (index < 12)
        cycles = 8;
      else
        cycles = $urandom_range(40, 9);
      reset_episode(kinds[index], cycles);
    end
    core_wait(500);
    traffic_stop = 1;
    wait (traffic_idle);
  endtask

  // Bin sequence of a capture whose first bin equals bin 2047 - back, and no other bin of the first or last
  // eight equals another
  function automatic void plan_boundary(int back);
    logic [6:0] used [$];
    logic [6:0] value;
    for (int n = 0; n < 2048; n++)
      bin_plan[n] = $urandom;
    for (int n = 0; n < 16; n++) begin
      do
        value = $urandom;
      while (value inside {used});
      used.push_back(value);
      bin_plan[n < 8 ? n : 2047 - (n - 8)] = value;
    end
    bin_plan[2047 - back] = bin_plan[0];
  endfunction

  // Bin sequence of a capture whose sample early is the only one of the first and last eight in bin stale
  function automatic void plan_stale(int early, logic [6:0] stale);
    logic [6:0] used [$];
    logic [6:0] value;
    for (int n = 0; n < 2048; n++)
      bin_plan[n] = $urandom;
    used.push_back(stale);
    for (int n = 0; n < 16; n++) begin
      do
        value = $urandom;
      while (value inside {used});
      used.push_back(value);
      bin_plan[n < 8 ? n : 2047 - (n - 8)] = value;
    end
    bin_plan[early] = stale;
  endfunction

  task automatic check_plan();
    logic [31:0] data;
    int samples [6] = '{0, 1, 2044, 2045, 2046, 2047};
    foreach (samples[index]) begin
      int n = samples[index];
      read_word(16'hC004 + 16'(8 * n), data);
      if (data !== {25'd0, bin_plan[n]})
        bench_error($sformatf("OBS_BIN[%0d] reads %h, planned %h", n, data, bin_plan[n]));
    end
  endtask

  task automatic pass_boundary();
    longint first;
    int align;
    for (int back = 0; back < 4; back++) begin
      note($sformatf("pass_boundary: first bin equals bin %0d of the pass before", 2047 - back));
      plan_boundary(back);
      write_taps();
      align = $urandom_range(40);
      capture_at($urandom_range(3), align, 0, first);
      plan_first = first + align;
      finish_capture();
      plan_first = -1;
      check_plan();
      run_command(TABLE_PASS, TABLE_DONE, "first TABLE_PASS");
      run_command(TABLE_PASS, TABLE_DONE, "second TABLE_PASS");
      read_bins();
    end

    // Passes whose early bins equal the bin that the bin pipeline holds when a pass starts
    // Between samples the pipeline carries the bin field of the last AXI address, bits 11 to 5, which is 0 after
    // the COMMAND write. A forward from a stage without a sample then meets a real bin.
    for (int early = 0; early < 4; early++) begin
      note($sformatf("pass_boundary: bin %0d of the pass equals the bin of the COMMAND address", early));
      plan_stale(early, 7'd0);
      write_taps();
      align = $urandom_range(40);
      capture_at($urandom_range(3), align, 0, first);
      plan_first = first + align;
      finish_capture();
      plan_first = -1;
      check_plan();
      run_command(TABLE_PASS, TABLE_DONE, "first TABLE_PASS");
      read_bins();
      run_command(TABLE_PASS, TABLE_DONE, "second TABLE_PASS");
      read_bins();
    end

    // The same with the bin of a refused bin read presented together with the TABLE_PASS write
    for (int early = 0; early < 4; early++) begin
      logic [6:0] stale;
      logic [31:0] data;
      logic [1:0] write_response;
      logic [1:0] read_response;
      bit write_answered;
      bit read_answered;
      logic [31:0] status;
      stale = $urandom_range(127, 1);
      note($sformatf("pass_boundary: bin %0d of the pass equals bin %0d of a read refused at the pass start",
                     early, stale));
      plan_stale(early, stale);
      write_taps();
      align = $urandom_range(40);
      capture_at($urandom_range(3), align, 0, first);
      plan_first = first + align;
      finish_capture();
      plan_first = -1;
      check_plan();
      for (int pass = 0; pass < 2; pass++) begin
        ready_percent = 100;
        delay_percent = 0;
        fork
          axi_write(COMMAND, 32'h2, 4'hF, write_response, write_answered);
          axi_read(16'h1000 + 16'(32 * stale + 4 * $urandom_range(6)), data, read_response, read_answered);
        join
        if (write_response !== OKAY || read_response !== SLVERR)
          bench_error($sformatf("TABLE_PASS answered %b and the bin read %b", write_response, read_response));
        wait_done(TABLE_DONE, 12000, "TABLE_PASS", status);
        read_bins();
      end
    end

    // A pass written in the first cycle after the core reset ends
    note("pass_boundary: TABLE_PASS right after a core reset");
    write_taps();
    run_command(TABLE_PASS, TABLE_DONE, "TABLE_PASS before the reset");
    core_rst_n = 0;
    core_wait(8);
    core_rst_n = 1;
    start_command(TABLE_PASS);
    begin
      logic [31:0] status;
      wait_done(TABLE_DONE, 12000, "TABLE_PASS after the reset", status);
    end
    read_bins();
  endtask

  // Edges of the baseline, as core_cycle reads at a rising edge
  // Even edges are also rising edges of axi_clk. Each memory's pins are read before the edge, so the address is
  // the one that the macro takes at that edge.
  localparam int MEMORY_REF = 0;
  localparam int MEMORY_OBS = 1;
  localparam int MEMORY_RES = 2;

  function automatic int written_address(int memory);
    case (memory)
      MEMORY_REF: return (baseline.u_ref.u_macro.ce_in === 1'b1 && baseline.u_ref.u_macro.we_in === 1'b1)
                         ? int'(baseline.u_ref.u_macro.addr_in) : -1;
      MEMORY_OBS: return (baseline.u_obs.u_macro.ce_in === 1'b1 && baseline.u_obs.u_macro.we_in === 1'b1)
                         ? int'(baseline.u_obs.u_macro.addr_in) : -1;
      default: return (baseline.u_res.u_macro.ce_in === 1'b1 && baseline.u_res.u_macro.we_in === 1'b1)
                      ? int'(baseline.u_res.u_macro.addr_in) : -1;
    endcase
  endfunction

  // Last address that the baseline wrote in the capture or second pass, the edge at which BUSY last fell, and the edge
  // that ended the last check of an access
  int last_written [3] = '{-1, -1, -1};
  longint idle_edge = -1;
  longint check_edge = -1;

  always @(posedge core_clk) begin
    if (baseline.u_sequencer.state == 3'd0 && baseline.u_sequencer.next_state == 3'd1) begin
      last_written[MEMORY_REF] = -1;
      last_written[MEMORY_OBS] = -1;
    end
    if (baseline.u_sequencer.next_start && baseline.u_sequencer.next_state == 3'd3)
      last_written[MEMORY_RES] = -1;
    for (int memory = 0; memory < 3; memory++)
      if (written_address(memory) >= 0)
        last_written[memory] = written_address(memory);
    if (baseline.u_sequencer.state != 3'd0 && baseline.u_sequencer.next_state == 3'd0)
      idle_edge = core_cycle;
    if (baseline.u_register_file.state == 2'd1)
      check_edge = core_cycle;
  end

  // Window words of sample n
  localparam int WORD_REF = 0;
  localparam int WORD_OBS = 1;
  localparam int WORD_BIN = 2;
  localparam int WORD_RES = 3;
  localparam string WORD_NAMES [4] = '{"REF", "OBS", "OBS_BIN", "RES"};

  function automatic logic [15:0] window_address(int word, int n);
    case (word)
      WORD_REF: return 16'h8000 + 16'(4 * n);
      WORD_OBS: return 16'hC000 + 16'(8 * n);
      WORD_BIN: return 16'hC004 + 16'(8 * n);
      default: return 16'hA000 + 16'(4 * n);
    endcase
  endfunction

  task automatic read_window(int word);
    logic [31:0] data;
    for (int n = 0; n < 2048; n++)
      read_word(window_address(word, n), data);
  endtask

  task automatic read_every_sample();
    for (int word = 0; word < 4; word++)
      read_window(word);
  endtask

  // Read a window word in the first cycle that BUSY allows after a capture or a CORRELATE
  // The fall of BUSY is foreseen from the baseline's write of OBS sample 2047 - MARK_BACK, or from the third pass's read of
  // that sample, and the read is presented so that its check lands in the cycle after the fall. A check can only
  // follow an odd edge, so the fall must come at an odd edge, which a capture gets when t0 plus ALIGN is even.
  localparam int MARK_BACK = 24;
  localparam int CAPTURE_TAIL = 24;
  localparam int CROSS_TAIL = 32;
  localparam int FIRST_PARITY = 0;

  task automatic read_at_idle(input bit after_capture, input int word, input int n);
    longint limit;
    longint mark;
    longint fall;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    limit = core_cycle + 30000;
    mark = -1;
    while (mark < 0 && core_cycle < limit) begin
      @(posedge core_clk);
      if (after_capture ? written_address(MEMORY_OBS) == 2047 - MARK_BACK
                        : (baseline.u_sequencer.state == 3'd4 && baseline.u_replay.read_enable === 1'b1
                           && baseline.u_replay.read_address == 11'(2047 - MARK_BACK)))
        mark = core_cycle;
    end
    if (mark < 0) begin
      bench_error($sformatf("no mark for the read of %s[%0d]", WORD_NAMES[word], n));
      return;
    end
    fall = mark + (after_capture ? CAPTURE_TAIL : CROSS_TAIL);
    if (fall % 2 == 0) begin
      bench_error($sformatf("BUSY will fall at the even edge %0d", fall));
      return;
    end

    // Present the address at the axi_clk edge three edges before the fall
    repeat (fall - 4 - mark) @(posedge core_clk);
    #(drive_ns);
    axi_read(window_address(word, n), data, response, answered);
    if (!answered || response !== OKAY)
      bench_error($sformatf("read of %s[%0d] after the %s answered %b", WORD_NAMES[word], n,
                            after_capture ? "capture" : "CORRELATE", response));
    if (idle_edge != fall)
      bench_error($sformatf("BUSY fell at edge %0d, %0d after the mark, foreseen at %0d", idle_edge,
                            idle_edge - mark, fall));
    if (check_edge != fall + 1)
      bench_error($sformatf("the read of %s[%0d] was checked at edge %0d, planned %0d", WORD_NAMES[word], n,
                            check_edge, fall + 1));
    note($sformatf("%s[%0d] read in the first cycle after BUSY fell at the end of the %s", WORD_NAMES[word], n,
                   after_capture ? "capture" : "CORRELATE"));
  endtask

  // Reset leads of the baseline
  // The lead is the count of samples that the baseline still writes after core_rst_n falls at the drive point
  // that follows an edge at which it writes, indexed by the parity of that edge. It depends on the clock of the
  // baseline's core reset register, so early_end measures it at its start rather than assuming one release.
  int capture_lead [2] = '{-1, -1};
  int pass_lead [2] = '{-1, -1};
  longint capture_offset = -1;

  task automatic pulse_core_reset();
    #(drive_ns);
    core_rst_n = 0;
    core_wait(8);
    core_rst_n = 1;
    core_wait(4);
  endtask

  // Reset after a write of sample 64 or later at an edge of the given parity
  task automatic measure_lead(input int memory, input int parity, output int lead, output longint origin);
    longint limit;
    int written;
    lead = -1;
    origin = -1;
    limit = core_cycle + 30000;
    do
      @(posedge core_clk);
    while (!(written_address(memory) >= 64 && core_cycle % 2 == parity) && core_cycle < limit);
    if (core_cycle >= limit) begin
      bench_error($sformatf("no write of %s at an edge of parity %0d to measure the reset lead",
                            memory == MEMORY_RES ? "RES" : "REF", parity));
      return;
    end
    written = written_address(memory);
    origin = core_cycle - written;
    pulse_core_reset();
    lead = last_written[memory] - written;
  endtask

  // Two captures and two second passes ended by a core reset, one after an even edge and one after an odd edge
  task automatic measure_reset_leads();
    longint first;
    longint origin;
    longint offsets [2];
    for (int parity = 0; parity < 2; parity++) begin
      write_taps();
      capture_at($urandom_range(3), 0, 0, first);
      measure_lead(MEMORY_REF, parity, capture_lead[parity], origin);
      chain_low_until = -1;
      offsets[parity] = origin - first;
    end
    if (offsets[0] != offsets[1])
      bench_error($sformatf("REF sample 0 written %0d and %0d edges after t0", offsets[0], offsets[1]));
    capture_offset = offsets[0];
    for (int parity = 0; parity < 2; parity++) begin
      start_command(CORRELATE);
      measure_lead(MEMORY_RES, parity, pass_lead[parity], origin);
    end
    foreach (capture_lead[parity])
      if (capture_lead[parity] < 1 || pass_lead[parity] < 1)
        bench_error($sformatf("reset leads after an edge of parity %0d: capture %0d, second pass %0d", parity,
                              capture_lead[parity], pass_lead[parity]));
    note($sformatf("early_end: the baseline writes %0d and %0d more samples of a capture, and %0d and %0d of a second pass, after core_rst_n falls behind an even and an odd edge; REF sample 0 is written %0d edges after t0",
                   capture_lead[0], capture_lead[1], pass_lead[0], pass_lead[1], capture_offset));
  endtask

  // Whether some fall of core_rst_n leaves sample target as the last write of a stream whose sample n is written
  // at edge origin + n
  function automatic bit reachable(longint origin, int target, int lead [2]);
    for (int parity = 0; parity < 2; parity++)
      if ((origin + target - lead[parity]) % 2 == parity)
        return 1;
    return 0;
  endfunction

  // Edge at which the baseline wrote sample 0 of a stream that is being written
  task automatic write_origin(input int memory, output longint origin);
    longint limit;
    limit = core_cycle + 30000;
    do
      @(posedge core_clk);
    while (written_address(memory) < 0 && core_cycle < limit);
    if (written_address(memory) < 0) begin
      bench_error($sformatf("no write of %s by the baseline", memory == MEMORY_RES ? "RES" : "REF"));
      origin = -1;
      return;
    end
    origin = core_cycle - written_address(memory);
  endtask

  // Core reset timed from the writes of the baseline, so that its last write in the capture or pass is sample target
  task automatic reset_at_write(int memory, int target, int lead [2]);
    longint limit;
    int written;
    limit = core_cycle + 30000;
    do begin
      @(posedge core_clk);
      written = written_address(memory);
    end while (!(written >= 0 && written == target - lead[core_cycle % 2]) && written < target
               && core_cycle < limit);
    if (written < 0 || written != target - lead[core_cycle % 2]) begin
      bench_error($sformatf("no write of the baseline at an edge that ends the stream at sample %0d", target));
      return;
    end
    pulse_core_reset();
  endtask

  // The usual passes on the capture in the memories
  task automatic iteration();
    write_taps();
    run_command(TABLE_PASS, TABLE_DONE, "TABLE_PASS");
    read_bins();
    write_table();
    run_command(CORRELATE, CORRELATE_DONE, "CORRELATE");
    read_lanes();
    read_window(WORD_RES);
  endtask

  // Window reads of the first and last rows right after each capture and CORRELATE, then passes that follow
  // their capture or pass as closely as the baseline runs them
  task automatic row_edges();
    longint first;
    int align;
    int word;
    int samples [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 2040, 2041, 2042, 2043, 2044, 2045, 2046, 2047};
    logic [31:0] status;
    word = (seed - 1) % 4;
    write_taps();
    write_table();
    foreach (samples[index]) begin
      align = $urandom_range(40);
      capture_at($urandom_range(3), align, 0, first);
      // Move t0 by a cycle where needed, so that BUSY falls on the edge that lets the read be checked at once
      if ((first + align) % 2 != FIRST_PARITY) begin
        first++;
        chain_low_until = first;
      end
      read_at_idle(1, word, samples[index]);
      wait_done(CAPTURE_DONE, 1000, "capture", status);
      chain_low_until = -1;
      start_command(CORRELATE);
      read_at_idle(0, word, samples[index]);
      wait_done(CORRELATE_DONE, 1000, "CORRELATE", status);
    end

    note("row_edges: capture with AUTO_TABLE, then CORRELATE");
    capture_at($urandom_range(3), $urandom_range(40), 1, first);
    wait_done(TABLE_DONE, 12000, "automatic table pass", status);
    chain_low_until = -1;
    read_bins();
    run_command(CORRELATE, CORRELATE_DONE, "CORRELATE");
    read_lanes();
    read_window(word);
  endtask

  // Captures ended in one slot cycle by a core reset or a dropped valid, and a second pass ended by a core reset
  localparam int END_RESET = 0;
  localparam int END_CHAIN = 1;
  localparam int END_OBS = 2;
  localparam string END_NAMES [3] = '{"core reset", "chain valid dropped", "obs_valid dropped"};

  task automatic early_capture(int kind, int align, int slot);
    longint first;
    int target;
    int memory;
    logic [31:0] status;
    target = 8 * $urandom_range(255, 2) + slot;
    memory = kind == END_OBS ? MEMORY_OBS : MEMORY_REF;
    note($sformatf("early_end: %s at %s sample %0d (row %0d, slot %0d), ALIGN %0d", END_NAMES[kind],
                   kind == END_OBS ? "OBS" : "REF", target, target / 8, slot, align));
    write_taps();
    capture_at($urandom_range(3), align, 0, first);
    // Move t0 by a cycle where the baseline's reset edges cannot end the capture at the target
    if (kind == END_RESET && !reachable(first + capture_offset, target, capture_lead)) begin
      first++;
      chain_low_until = first;
    end
    case (kind)
      END_RESET: reset_at_write(MEMORY_REF, target, capture_lead);
      END_CHAIN: begin
        chain_drop_at = first + target;
        wait_done(CAPTURE_ERROR, 8000, "failed capture", status);
      end
      default: begin
        obs_drop_at = first + align + target;
        wait_done(CAPTURE_ERROR, 8000, "failed capture", status);
      end
    endcase
    chain_low_until = -1;
    chain_drop_at = -1;
    obs_drop_at = -1;
    if (last_written[memory] != target)
      bench_error($sformatf("the baseline last wrote sample %0d, planned %0d", last_written[memory], target));
    read_every_sample();
    iteration();
  endtask

  task automatic early_pass(int slot);
    longint first;
    longint origin;
    int target;
    target = 8 * $urandom_range(255, 1) + slot;
    note($sformatf("early_end: core reset at RES sample %0d (row %0d, slot %0d) of the second pass", target,
                   target / 8, slot));
    write_taps();
    capture_at($urandom_range(3), $urandom_range(40), 0, first);
    finish_capture();
    write_table();
    start_command(CORRELATE);

    // Take the next sample where no fall of core_rst_n can end the pass at the target
    // The pass starts at a fixed phase of axi_clk, so a baseline whose core reset lands only at axi_clk edges
    // can end it after samples of one parity only.
    write_origin(MEMORY_RES, origin);
    if (origin >= 0 && !reachable(origin, target, pass_lead)) begin
      note($sformatf("early_end: no core reset of the baseline ends the second pass at RES sample %0d, so it ends at %0d (slot %0d)",
                     target, target + 1, (target + 1) % 8));
      target++;
    end
    reset_at_write(MEMORY_RES, target, pass_lead);
    if (last_written[MEMORY_RES] != target)
      bench_error($sformatf("the baseline last wrote RES sample %0d, planned %0d", last_written[MEMORY_RES], target));
    read_every_sample();
    iteration();
  endtask

  // Seeds 1 to 8 end captures at ALIGN 0 and a second pass in slot cycles 0 to 7, and seeds 9 to 16 end captures at
  // ALIGN 13, which puts OBS 13 samples (one or two rows) behind REF.
  task automatic early_end();
    int slot;
    bit aligned;
    slot = (seed - 1) % 8;
    aligned = ((seed - 1) / 8) % 2 == 0;
    measure_reset_leads();
    for (int kind = 0; kind < 3; kind++)
      early_capture(kind, aligned ? 0 : 13, slot);
    if (aligned)
      early_pass(slot);
  endtask

  // Run one phase
  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    note($sformatf("%0d core cycles, %0d axi cycles, %0d port compares (%0d with unknown bits), %0d mismatches (%0d starts)",
                   core_cycle, axi_cycle, compares, unknown_compares, mismatches, mismatch_starts));
    note($sformatf("%0d transfers answered by the baseline (OKAY %0d, SLVERR %0d, DECERR %0d), %0d dropped by a reset",
                   count_transfers, count_okay, count_slverr, count_decerr, count_dropped));
    if (rule_on) begin
      note($sformatf("rows: %0d s_axi_rdata compares skipped under the early-end rule", skipped_compares));
      foreach (rule_counts[name])
        note($sformatf("rows: %s: %0d", name, rule_counts[name]));
    end
    if (mismatches > 0 || bench_errors > 0) begin
      $error("lockstep: phase %s seed %0d failed with %0d mismatches and %0d bench errors", phase, seed,
             mismatches, bench_errors);
      $display("LOCKSTEP FAIL");
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  endtask

  initial begin
    longint limit;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("phase=%s", phase))
      phase = "workload";
    limit = 1000000;
    void'($value$plusargs("cycles=%d", limit));
    void'($value$plusargs("report=%d", report_limit));
    void'($value$plusargs("stop_after=%d", stop_after));
    void'($value$plusargs("core_ns=%f", core_ns));
    void'($value$plusargs("release=%s", release_name));
    drive_ns = 0.75 * core_ns;
    $display("lockstep: phase %s, seed %0d, core_clk %0.4f ns", phase, seed, core_ns);

    scan_en = 0;
    scan_in = '0;
    tx_in_data = '0;
    tx_in_valid = '0;
    obs_data = '0;
    obs_bin = '0;
    obs_valid = 0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    fork
      run_clocks();
      begin
        core_wait(limit);
        bench_error($sformatf("phase %s still running after %0d cycles", phase, limit));
        finish_run();
      end
    join_none

    reset_both(16);
    core_wait(4);
    case (phase)
      "workload": workload();
      "same_bin": same_bin();
      "axi_traffic": axi_traffic();
      "auto_table": auto_table();
      "capture_error": capture_error();
      "resets": resets();
      "pass_boundary": pass_boundary();
      "row_edges": row_edges();
      "early_end": early_end();
      default: bench_error($sformatf("no phase %s", phase));
    endcase
    core_wait(50);
    finish_run();
  end

endmodule
