--- a/tb/unit/tb_axi_regs.sv
+++ b/tb/unit/tb_axi_regs.sv
@@ -49,17 +49,34 @@
   endfunction
 
   // Resets as in the top
-  logic core_reset_sync;
   logic core_reset;
   logic axi_reset;
   logic axi_core_reset;
+  logic axi_reset_core;
 
-  reset_synchronizer u_core_reset_sync (.clk(core_clk), .reset_n_in(core_rst_n), .reset_out(core_reset_sync));
   reset_synchronizer u_axi_reset_sync (.clk(axi_clk), .reset_n_in(axi_rst_n), .reset_out(axi_reset));
   reset_synchronizer u_axi_core_reset_sync (.clk(axi_clk), .reset_n_in(core_rst_n), .reset_out(axi_core_reset));
 
+  // Core reset into the slave, the register file and the unit models, AXI reset into the register file
+  always_ff @(posedge axi_clk) begin
+    core_reset <= axi_core_reset;
+  end
+
   always_ff @(posedge core_clk) begin
-    core_reset <= core_reset_sync;
+    axi_reset_core <= axi_reset;
+  end
+
+  // Time of the axi_clk edge at which the slave takes the core reset, the first that samples core_rst_n low
+  logic core_reset_sampled = 1'b0;
+  realtime slave_reset_time = -1.0;
+
+  always @(posedge axi_clk) begin
+    if (core_rst_n === 1'b1) begin
+      core_reset_sampled = 1'b0;
+    end else if (!core_reset_sampled) begin
+      core_reset_sampled = 1'b1;
+      slave_reset_time = $realtime;
+    end
   end
 
   // AXI master signals
@@ -97,7 +114,7 @@
   axi_slave u_axi_slave (
     .clk                 (axi_clk),
     .rst                 (axi_reset),
-    .core_reset          (axi_core_reset),
+    .core_reset          (core_reset),
     .s_axi_awaddr        (awaddr),
     .s_axi_awvalid       (awvalid),
     .s_axi_awready       (awready),
@@ -228,15 +245,14 @@
   logic [6:0]  commit_address;
   logic [31:0] commit_data;
 
-  // Like table_apply, a write is taken into registers unless the core reset is in effect, and then stored
+  // Like table_apply, a read is dropped by the core reset, and a write is stored through it
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       table_pipe <= '0;
-      table_commit <= 1'b0;
     end else begin
       table_pipe <= {table_pipe[1:0], table_request && !table_write};
-      table_commit <= table_request && table_write;
     end
+    table_commit <= table_request && table_write;
     commit_address <= table_address;
     commit_data <= table_write_data;
     if (table_commit) begin
@@ -275,7 +291,7 @@
   ) u_register_file (
     .clk                 (core_clk),
     .rst                 (core_reset),
-    .axi_reset           (axi_reset),
+    .axi_reset           (axi_reset_core),
     .request_toggle      (request_toggle),
     .request_write       (request_write),
     .request_address     (request_address),
@@ -387,7 +403,8 @@
       if (arready && !previous_arvalid) fail("arready without a read presented before");
       if (awready && previous_awready) fail("awready for two cycles");
       if (arready && previous_arready) fail("arready for two cycles");
-      if ((awready || arready) && (core_rst_n !== 1'b1 || axi_rst_n !== 1'b1)) fail("ready during a reset");
+      if ((awready || arready) && axi_rst_n !== 1'b1) fail("ready during a reset");
+      if ((awready || arready) && core_rst_n !== 1'b1 && core_reset_sampled) fail("ready during a reset");
       if (awready && arready) fail("write and read taken together");
       if (previous_bvalid && !previous_bready && (!bvalid || bresp !== previous_bresp))
         fail("write response changed before bready");
@@ -418,16 +435,19 @@
     previous_rdata = rdata;
   endfunction
 
-  // Outputs must drop at once when a reset asserts
+  // Outputs must drop at once when the AXI reset asserts
   always @(negedge axi_rst_n) begin
     #0.1;
     if (monitor_on && (awready || wready || arready || bvalid || rvalid || bresp != 0 || rresp != 0 || rdata != 0
                        || irq)) fail("AXI outputs not low right after the AXI reset asserted");
   end
 
+  // Readies low from the axi_clk edge at which the slave takes the core reset
   always @(negedge core_rst_n) begin
+    @(posedge axi_clk);
     #0.1;
-    if (monitor_on && (awready || wready || arready)) fail("readies not low right after the core reset asserted");
+    if (monitor_on && core_rst_n === 1'b0 && (awready || wready || arready))
+      fail("readies not low right after the slave took the core reset");
   end
 
   // Addresses that no register or window covers
@@ -902,8 +922,9 @@
   endtask
 
   // A core reset at every half cycle around a TABLE write: an answer of SLVERR leaves the entry as it was, and
-  // OKAY stores it. A reset that asserts before the answer is taken gives SLVERR. This master samples half a
-  // core cycle ahead of each axi_clk edge, so a reset in that last half cycle is left out.
+  // OKAY stores it. A write that the slave has taken but not answered at the axi_clk edge at which it takes the
+  // core reset gives SLVERR, and one answered up to that edge gives OKAY. A reset in the last half cycle before
+  // an axi_clk edge falls after this master's sample, and the slave takes it at that edge.
   task automatic check_table_write_reset();
     int slverr_count;
     int okay_count;
@@ -920,7 +941,6 @@
       realtime assert_time;
       realtime accept_time;
       realtime answer_time;
-      if (step % 4 == 2) continue;
       address = 16'(16'h2000 + 4 * (step % 128));
       expect_write(16'h000C, 32'h0, 4'hF, OKAY);
       old_value = (32'h0123_0456 + 32'(step) * 32'h0011_0013) & 32'h0FFF_0FFF;
@@ -952,18 +972,26 @@
           answer_time = $realtime;
         end
       join
+      if (slave_reset_time <= assert_time || slave_reset_time >= assert_time + 2.0) begin
+        fail($sformatf("step %0d: core reset at %0.1f ns taken by the slave at %0.1f ns", step, assert_time,
+                       slave_reset_time));
+      end
       repeat (4) early();
       read(address, data, read_response);
       checks++;
       if (response == OKAY) begin
         okay_count++;
         if (data !== (new_value & 32'h0FFF_0FFF)) fail($sformatf("step %0d: OKAY but TABLE holds %h", step, data));
-        if (accept_time < assert_time && answer_time > assert_time + 1.5) begin
-          fail($sformatf("step %0d: OKAY for a write taken before the core reset and answered after it", step));
+        if (accept_time + 0.5 <= slave_reset_time && answer_time - 1.5 > slave_reset_time) begin
+          fail($sformatf("step %0d: OKAY for a write taken up to the slave's core reset edge and answered after it",
+                         step));
         end
       end else begin
         slverr_count++;
         if (data !== old_value) fail($sformatf("step %0d: SLVERR but TABLE changed to %h", step, data));
+        if (answer_time - 1.5 <= slave_reset_time) begin
+          fail($sformatf("step %0d: SLVERR for a write answered up to the slave's core reset edge", step));
+        end
       end
     end
     $display("  %0d answered OKAY, %0d SLVERR", okay_count, slverr_count);
--- a/tb/unit/tb_capture.sv
+++ b/tb/unit/tb_capture.sv
@@ -191,12 +191,21 @@
   end
 
   // The bus leaves exactly two cycles later
+  // tx_out_valid comes from a register that the synchronized core reset clears, so it is low from the first edge
+  // after core_rst_n falls. At power-up the pin is low from time zero without a falling edge, the synchronizer
+  // asserts only at the first edge, and the register keeps its unknown start value until the second.
   longint release_cycle = 0;
 
   always @(negedge core_clk) begin
     if (core_rst_n !== 1'b1) begin
       release_cycle = cycle;
-      if (tx_out_valid !== 4'd0) fail("tx_out_valid during the core reset");
+      if (cycle == 1) begin
+        for (int chain_index = 0; chain_index < 4; chain_index++) begin
+          if (tx_out_valid[chain_index] === 1'b1) fail("tx_out_valid high at the first edge of the core reset");
+        end
+      end else if (tx_out_valid !== 4'd0) begin
+        fail("tx_out_valid during the core reset");
+      end
     end else if (cycle > release_cycle + 4) begin
       checks++;
       if (tx_out_valid !== valid_history[(cycle - 2) % HISTORY]) fail("tx_out_valid not the input two cycles before");
--- a/tb/unit/tb_reset_edges.sv
+++ b/tb/unit/tb_reset_edges.sv
@@ -0,0 +1,647 @@
+// Reset edges at the top level
+
+`timescale 1ns/1ps
+
+module tb_reset_edges #(
+  parameter int LANES = 6
+);
+
+  localparam int TIMEOUT = 100;
+
+  // Clock periods on the 1 ps grid, so that a reset held for a number of cycles is held for exactly that time
+  localparam realtime CORE_PERIOD = 0.814;
+  localparam realtime AXI_PERIOD = 2 * CORE_PERIOD;
+
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
+
+  localparam logic [15:0] INFO = 16'h0000;
+  localparam logic [15:0] TAP = 16'h0100;
+  localparam logic [15:0] TABLE = 16'h2000;
+
+  // Clocks with coinciding rising edges
+  logic   core_clk = 1'b0;
+  logic   axi_clk = 1'b0;
+  logic   core_rst_n = 1'b0;
+  logic   axi_rst_n = 1'b0;
+  longint cycle = 0;
+  int     errors = 0;
+  int     checks = 0;
+
+  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
+
+  initial begin
+    #(CORE_PERIOD / 2);
+    forever begin
+      axi_clk = ~axi_clk;
+      #(AXI_PERIOD / 2);
+    end
+  end
+
+  always @(posedge core_clk) begin
+    cycle <= cycle + 1;
+  end
+
+  function automatic void fail(string text);
+    errors++;
+    if (errors < 60) begin
+      $display("ERROR cycle %0d: %s", cycle, text);
+    end
+  endfunction
+
+  // Ports
+  logic [127:0] tx_in_data = '0;
+  logic [3:0]   tx_in_valid = 4'hF;
+  logic [127:0] tx_out_data;
+  logic [3:0]   tx_out_valid;
+  logic [15:0]  awaddr = '0;
+  logic         awvalid = 1'b0;
+  logic         awready;
+  logic [31:0]  wdata = '0;
+  logic [3:0]   wstrb = 4'hF;
+  logic         wvalid = 1'b0;
+  logic         wready;
+  logic [1:0]   bresp;
+  logic         bvalid;
+  logic         bready = 1'b1;
+  logic [15:0]  araddr = '0;
+  logic         arvalid = 1'b0;
+  logic         arready;
+  logic [31:0]  rdata;
+  logic [1:0]   rresp;
+  logic         rvalid;
+  logic         rready = 1'b1;
+  logic         irq;
+  logic [15:0]  scan_out;
+
+  dpd_adapt #(
+    .LANES (LANES)
+  ) dut (
+    .core_clk      (core_clk),
+    .axi_clk       (axi_clk),
+    .core_rst_n    (core_rst_n),
+    .axi_rst_n     (axi_rst_n),
+    .tx_in_data    (tx_in_data),
+    .tx_in_valid   (tx_in_valid),
+    .tx_out_data   (tx_out_data),
+    .tx_out_valid  (tx_out_valid),
+    .obs_data      (32'd0),
+    .obs_bin       (7'd0),
+    .obs_valid     (1'b0),
+    .s_axi_awaddr  (awaddr),
+    .s_axi_awvalid (awvalid),
+    .s_axi_awready (awready),
+    .s_axi_wdata   (wdata),
+    .s_axi_wstrb   (wstrb),
+    .s_axi_wvalid  (wvalid),
+    .s_axi_wready  (wready),
+    .s_axi_bresp   (bresp),
+    .s_axi_bvalid  (bvalid),
+    .s_axi_bready  (bready),
+    .s_axi_araddr  (araddr),
+    .s_axi_arvalid (arvalid),
+    .s_axi_arready (arready),
+    .s_axi_rdata   (rdata),
+    .s_axi_rresp   (rresp),
+    .s_axi_rvalid  (rvalid),
+    .s_axi_rready  (rready),
+    .irq           (irq),
+    .scan_en       (1'b0),
+    .scan_in       (16'd0),
+    .scan_out      (scan_out)
+  );
+
+  // Time of the last rising edge of each clock
+  realtime core_edge = -1.0;
+  realtime axi_edge = -1.0;
+
+  always @(posedge core_clk) begin
+    core_edge = $realtime;
+  end
+
+  always @(posedge axi_clk) begin
+    axi_edge = $realtime;
+  end
+
+  // Edge assertion on the watched signals, for the whole run
+  // The readies may still drop at once on the AXI reset, which is their own domain's.
+  localparam int WATCHED = 8;
+
+  string watched_name [WATCHED] = '{"s_axi_awready", "s_axi_wready", "s_axi_arready", "tx_out_valid",
+                                    "u_axi_slave.core_reset", "u_register_file.axi_reset", "u_register_file.rst",
+                                    "core_reset"};
+  bit    watched_on_axi [WATCHED] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
+  int    watched_changes [WATCHED] = '{default: 0};
+  int    watched_misses [WATCHED] = '{default: 0};
+
+  // Print the first misses of each signal, so that one signal cannot hide another
+  function automatic void check_edge(int index);
+    realtime last;
+    last = watched_on_axi[index] ? axi_edge : core_edge;
+    watched_changes[index]++;
+    if ($realtime != last) begin
+      watched_misses[index]++;
+      errors++;
+      if (watched_misses[index] <= 4) begin
+        $display("ERROR cycle %0d: %s changed to %0h at %0.3f ns, %0.3f ns after the last %s edge", cycle,
+                 watched_name[index], watched_value(index), $realtime, $realtime - last,
+                 watched_on_axi[index] ? "axi_clk" : "core_clk");
+      end
+    end
+  endfunction
+
+  function automatic logic [3:0] watched_value(int index);
+    case (index)
+      0: return 4'(awready);
+      1: return 4'(wready);
+      2: return 4'(arready);
+      3: return tx_out_valid;
+      4: return 4'(dut.u_axi_slave.core_reset);
+      5: return 4'(dut.u_register_file.axi_reset);
+      6: return 4'(dut.u_register_file.rst);
+      default: return 4'(dut.core_reset);
+    endcase
+  endfunction
+
+  always @(awready) if (axi_rst_n === 1'b1) check_edge(0);
+  always @(wready) if (axi_rst_n === 1'b1) check_edge(1);
+  always @(arready) if (axi_rst_n === 1'b1) check_edge(2);
+  always @(tx_out_valid) check_edge(3);
+  always @(dut.u_axi_slave.core_reset) check_edge(4);
+  always @(dut.u_register_file.axi_reset) check_edge(5);
+  always @(dut.u_register_file.rst) check_edge(6);
+  always @(dut.core_reset) check_edge(7);
+
+  // The core reset reaches the units, the register file and the slave at the first axi_clk edge that samples
+  // core_rst_n low after it falls. The edge is found before the registers change, since they change in the same
+  // time step. At power-up the pin is low without a falling edge, and that first rise is left out.
+  localparam int TAKERS = 3;
+
+  realtime core_reset_edge = -1.0;
+  bit      core_reset_fell = 1'b0;
+  bit      core_reset_pending = 1'b0;
+  int      taker_watched [TAKERS] = '{7, 4, 6};
+  int      taker_rises [TAKERS] = '{default: 0};
+  int      taker_misses [TAKERS] = '{default: 0};
+
+  always @(negedge core_rst_n) begin
+    core_reset_fell = 1'b1;
+    core_reset_pending = 1'b1;
+  end
+
+  always @(posedge axi_clk) begin
+    if (core_reset_pending && core_rst_n === 1'b0) begin
+      core_reset_pending = 1'b0;
+      core_reset_edge = $realtime;
+    end
+  end
+
+  function automatic void check_rise(int index);
+    if (!core_reset_fell) return;
+    taker_rises[index]++;
+    if (core_reset_pending || $realtime != core_reset_edge) begin
+      taker_misses[index]++;
+      errors++;
+      if (taker_misses[index] <= 4) begin
+        $display("ERROR cycle %0d: %s rose at %0.3f ns, %s", cycle, watched_name[taker_watched[index]], $realtime,
+                 core_reset_pending ? "before the first axi_clk edge of the core reset"
+                                    : $sformatf("the first axi_clk edge of the core reset was at %0.3f ns",
+                                                core_reset_edge));
+      end
+    end
+  endfunction
+
+  always @(posedge dut.core_reset) check_rise(0);
+  always @(posedge dut.u_axi_slave.core_reset) check_rise(1);
+  always @(posedge dut.u_register_file.rst) check_rise(2);
+
+  // Handshakes and answers at each axi_clk edge
+  // An AXI reset drops a transfer without an answer, so the counts start again after it.
+  int address_count = 0;
+  int data_count = 0;
+  int read_count = 0;
+  int write_answers = 0;
+  int read_answers = 0;
+
+  always @(posedge axi_clk) begin
+    if (axi_rst_n !== 1'b1) begin
+      address_count = 0;
+      data_count = 0;
+      read_count = 0;
+      write_answers = 0;
+      read_answers = 0;
+    end else begin
+      if (awvalid && awready) address_count++;
+      if (wvalid && wready) data_count++;
+      if (arvalid && arready) read_count++;
+      if (bvalid && bready) write_answers++;
+      if (rvalid && rready) read_answers++;
+      if (address_count != data_count) begin
+        fail($sformatf("%0d address and %0d data handshakes", address_count, data_count));
+        data_count = address_count;
+      end
+      if (write_answers > address_count) begin
+        fail($sformatf("%0d write answers for %0d writes", write_answers, address_count));
+        write_answers = address_count;
+      end
+      if (read_answers > read_count) begin
+        fail($sformatf("%0d read answers for %0d reads", read_answers, read_count));
+        read_answers = read_count;
+      end
+    end
+  end
+
+  // Judge the counts away from an edge, after the counting of the last one
+  task automatic check_answered(input string where);
+    #(CORE_PERIOD * 0.1);
+    checks++;
+    if (write_answers != address_count || read_answers != read_count) begin
+      fail($sformatf("%s: %0d of %0d writes and %0d of %0d reads answered", where, write_answers, address_count,
+                     read_answers, read_count));
+      write_answers = address_count;
+      read_answers = read_count;
+    end
+  endtask
+
+  // AXI master
+  // The handshake and the answer are judged at the axi_clk edge itself, and the valids change between edges.
+  task automatic early();
+    @(posedge axi_clk);
+    #(CORE_PERIOD * 0.3);
+  endtask
+
+  task automatic present_write(input logic [15:0] address, input logic [31:0] data);
+    awaddr = address;
+    wdata = data;
+    awvalid = 1'b1;
+    wvalid = 1'b1;
+  endtask
+
+  task automatic present_read(input logic [15:0] address);
+    araddr = address;
+    arvalid = 1'b1;
+  endtask
+
+  // Finish a presented write, or give up when the AXI reset asserts
+  task automatic finish_write(output logic [1:0] response, output realtime taken, output bit done);
+    int waited;
+    waited = 0;
+    done = 1'b0;
+    taken = -1.0;
+    do begin
+      @(posedge axi_clk);
+      waited++;
+    end while (!(awvalid && awready && wvalid && wready) && axi_rst_n === 1'b1 && waited < TIMEOUT);
+    if (axi_rst_n !== 1'b1) return;
+    if (waited >= TIMEOUT) begin
+      fail($sformatf("write to %h not taken", awaddr));
+      return;
+    end
+    taken = $realtime;
+    #(CORE_PERIOD * 0.3);
+    awvalid = 1'b0;
+    wvalid = 1'b0;
+    do begin
+      @(posedge axi_clk);
+      waited++;
+    end while (!(bvalid && bready) && axi_rst_n === 1'b1 && waited < TIMEOUT);
+    if (axi_rst_n !== 1'b1) return;
+    if (waited >= TIMEOUT) begin
+      fail($sformatf("write to %h not answered", awaddr));
+      return;
+    end
+    response = bresp;
+    done = 1'b1;
+  endtask
+
+  task automatic finish_read(output logic [31:0] data, output logic [1:0] response, output realtime taken,
+                             output bit done);
+    int waited;
+    waited = 0;
+    done = 1'b0;
+    taken = -1.0;
+    do begin
+      @(posedge axi_clk);
+      waited++;
+    end while (!(arvalid && arready) && axi_rst_n === 1'b1 && waited < TIMEOUT);
+    if (axi_rst_n !== 1'b1) return;
+    if (waited >= TIMEOUT) begin
+      fail($sformatf("read of %h not taken", araddr));
+      return;
+    end
+    taken = $realtime;
+    #(CORE_PERIOD * 0.3);
+    arvalid = 1'b0;
+    do begin
+      @(posedge axi_clk);
+      waited++;
+    end while (!(rvalid && rready) && axi_rst_n === 1'b1 && waited < TIMEOUT);
+    if (axi_rst_n !== 1'b1) return;
+    if (waited >= TIMEOUT) begin
+      fail($sformatf("read of %h not answered", araddr));
+      return;
+    end
+    data = rdata;
+    response = rresp;
+    done = 1'b1;
+  endtask
+
+  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input string what);
+    logic [1:0] response;
+    realtime taken;
+    bit done;
+    early();
+    present_write(address, data);
+    finish_write(response, taken, done);
+    checks++;
+    if (done && response !== OKAY) fail($sformatf("%s: write of %h answered %b", what, address, response));
+  endtask
+
+  task automatic expect_read(input logic [15:0] address, input logic [31:0] wanted, input string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    realtime taken;
+    bit done;
+    early();
+    present_read(address);
+    finish_read(data, response, taken, done);
+    checks++;
+    if (done && (response !== OKAY || data !== wanted)) begin
+      fail($sformatf("%s: read of %h gave %h with %b, expected %h", what, address, data, response, wanted));
+    end
+  endtask
+
+  function automatic string response_name(logic [1:0] response);
+    return response === OKAY ? "OKAY" : (response === SLVERR ? "SLVERR" : $sformatf("%b", response));
+  endfunction
+
+  // Points of a cycle at which a reset falls, on both sides of the core_clk edge in the middle of an axi_clk cycle
+  real fractions [6] = '{0.1, 0.3, 0.45, 0.55, 0.7, 0.9};
+  int  holds [2] = '{8, 20};
+
+  // A core reset that falls alone during a write of TAP[0], a write of TABLE or a read of TAP[1], a delay in
+  // axi_clk cycles after the edge at which the slave raised its readies
+  localparam int TAP_WRITE = 0;
+  localparam int TABLE_WRITE = 1;
+  localparam int TAP_READ = 2;
+
+  string kind_name [3] = '{"TAP[0] write", "TABLE write", "TAP[1] read"};
+  int    slverr_count [3] = '{default: 0};
+  int    okay_count [3] = '{default: 0};
+
+  task automatic core_reset_in_transfer(input int kind, input real delay, input int hold, input int seed);
+    logic [15:0] table_address;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] tap_value;
+    logic [31:0] data;
+    logic [1:0]  response;
+    realtime     taken;
+    realtime     released;
+    bit          done;
+    string       where;
+    table_address = 16'(TABLE + 4 * ((37 * seed) % 128));
+    old_value = {4'd0, 12'(12'h135 + 97 * seed), 4'd0, 12'(12'hA02 + 31 * seed)};
+    new_value = old_value ^ 32'h0555_0AAA;
+    tap_value = {4'd0, 12'(12'h3C0 + seed), 4'd0, 12'(12'h0F0 + 5 * seed)};
+    where = $sformatf("%s, core reset %0.2f axi_clk cycles after the readies rose, held %0d cycles",
+                      kind_name[kind], delay, hold);
+
+    // Set what the transfer touches
+    if (kind == TABLE_WRITE) begin
+      expect_write(table_address, old_value, "TABLE before the core reset");
+      expect_read(table_address, old_value, "TABLE before the core reset");
+    end
+    if (kind == TAP_READ) expect_write(TAP + 4, tap_value, "TAP[1] before the core reset");
+
+    // Present the transfer, which the slave takes up at the next edge
+    early();
+    case (kind)
+      TAP_WRITE: present_write(TAP, new_value);
+      TABLE_WRITE: present_write(table_address, new_value);
+      default: present_read(TAP + 4);
+    endcase
+    @(posedge axi_clk);
+    fork
+      begin
+        #(delay * AXI_PERIOD);
+        if (delay < 1.0) begin
+          checks++;
+          if (kind == TAP_READ ? arready !== 1'b1 : (awready !== 1'b1 || wready !== 1'b1)) begin
+            fail($sformatf("%s: readies low when the reset falls", where));
+          end
+        end
+        core_rst_n = 1'b0;
+        #(hold * CORE_PERIOD);
+        core_rst_n = 1'b1;
+        released = $realtime;
+      end
+      begin
+        if (kind == TAP_READ) begin
+          finish_read(data, response, taken, done);
+        end else begin
+          finish_write(response, taken, done);
+        end
+      end
+    join
+    repeat (8) @(posedge axi_clk);
+    check_answered(where);
+    if (!done) return;
+    $display("  %s: %s, taken %s the release", where, response_name(response), taken < released ? "before" : "after");
+
+    // Judge the answer by what the transfer left
+    checks++;
+    if (response === OKAY) begin
+      okay_count[kind]++;
+    end else if (response === SLVERR) begin
+      slverr_count[kind]++;
+      if (taken > released) fail($sformatf("%s: taken after the release but answered SLVERR", where));
+    end else begin
+      fail($sformatf("%s: answered %b", where, response));
+    end
+    case (kind)
+      TAP_WRITE: begin
+        expect_read(TAP, taken < released ? 32'h0 : new_value, "TAP[0] after the core reset");
+      end
+      TABLE_WRITE: begin
+        expect_read(table_address, response === OKAY ? new_value : old_value,
+                    $sformatf("TABLE after a write answered %s", response_name(response)));
+      end
+      default: begin
+        checks++;
+        if (response === OKAY && data !== (taken < released ? tap_value : 32'h0)) begin
+          fail($sformatf("%s: OKAY with %h", where, data));
+        end
+        if (response === SLVERR && data !== 32'h0) fail($sformatf("%s: SLVERR with %h", where, data));
+      end
+    endcase
+
+    // Run a transfer after the reset
+    expect_write(TAP + 8, tap_value ^ 32'h0FFF_0000, "TAP[2] after the core reset");
+    expect_read(TAP + 8, tap_value ^ 32'h0FFF_0000, "TAP[2] after the core reset");
+    check_answered("transfers after the core reset");
+  endtask
+
+  function automatic void report_answers(string sweep);
+    for (int kind = 0; kind < 3; kind++) begin
+      if (okay_count[kind] + slverr_count[kind] > 0) begin
+        $display("  %s %s: %0d answered OKAY, %0d SLVERR", kind_name[kind], sweep, okay_count[kind],
+                 slverr_count[kind]);
+      end
+      okay_count[kind] = 0;
+      slverr_count[kind] = 0;
+    end
+  endfunction
+
+  // A core reset that falls alone at a point of the core_clk cycle while tx_out_valid is high
+  task automatic core_reset_at_valid(input int point, input int hold);
+    int back;
+    @(posedge core_clk);
+    #(fractions[point] * CORE_PERIOD);
+    checks++;
+    if (tx_out_valid !== 4'hF) fail($sformatf("tx_out_valid %h before the core reset", tx_out_valid));
+    core_rst_n = 1'b0;
+    fork
+      begin
+        #(hold * CORE_PERIOD);
+        core_rst_n = 1'b1;
+      end
+      begin
+        for (int count = 1; count <= hold; count++) begin
+          @(posedge core_clk);
+          #(CORE_PERIOD * 0.25);
+          checks++;
+          if (tx_out_valid !== 4'h0) begin
+            fail($sformatf("tx_out_valid %h after edge %0d of the core reset, falling at %0.0f%%", tx_out_valid,
+                           count, 100 * fractions[point]));
+          end
+        end
+      end
+    join
+    back = 0;
+    while (tx_out_valid !== 4'hF && back < 8) begin
+      @(posedge core_clk);
+      #(CORE_PERIOD * 0.25);
+      back++;
+    end
+    checks++;
+    if (tx_out_valid !== 4'hF) fail($sformatf("tx_out_valid %h 8 cycles after the core reset", tx_out_valid));
+    $display("  reset at %0.0f%% held %0d cycles: tx_out_valid low from the first edge, back after %0d edges",
+             100 * fractions[point], hold, back);
+  endtask
+
+  // An AXI reset alone at a point of a register write
+  // The slave drops the write without an answer, and TAP[3] may keep its old value or take the new one.
+  task automatic axi_reset_in_write(input int point);
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] data;
+    logic [1:0]  response;
+    realtime     taken;
+    bit          done;
+    bit          answered;
+    old_value = {4'd0, 12'(12'h111 * (point + 1)), 4'd0, 12'(12'h0C3 + point)};
+    new_value = old_value ^ 32'h0FFF_0FFF;
+    expect_write(TAP + 12, old_value, "TAP[3] before the AXI reset");
+    early();
+    present_write(TAP + 12, new_value);
+    fork
+      begin
+        #((0.1 + 0.37 * point) * AXI_PERIOD);
+        axi_rst_n = 1'b0;
+        awvalid = 1'b0;
+        wvalid = 1'b0;
+        #(4 * AXI_PERIOD);
+        axi_rst_n = 1'b1;
+      end
+      begin
+        finish_write(response, taken, done);
+      end
+    join
+    answered = done && response === OKAY;
+    repeat (3) @(posedge axi_clk);
+    expect_read(INFO, 32'(LANES), "INFO after the AXI reset");
+    early();
+    present_read(TAP + 12);
+    finish_read(data, response, taken, done);
+    checks++;
+    if (!done || response !== OKAY || (data !== new_value && (answered || data !== old_value))) begin
+      fail($sformatf("TAP[3] after an AXI reset %0.2f axi_clk cycles into a write%s: %h with %b", 0.1 + 0.37 * point,
+                     answered ? " answered OKAY" : "", data, response));
+    end
+    check_answered("transfers after the AXI reset");
+    $display("  reset %0.2f axi_clk cycles after the write was presented: %s, TAP[3] holds the %s value",
+             0.1 + 0.37 * point, answered ? "answered OKAY" : "dropped", data === new_value ? "new" : "old");
+  endtask
+
+  initial begin
+    $display("tb_reset_edges: start");
+    repeat (8) @(negedge core_clk);
+    core_rst_n = 1'b1;
+    axi_rst_n = 1'b1;
+    repeat (10) @(negedge core_clk);
+    expect_read(INFO, 32'(LANES), "INFO");
+
+    $display("core reset while the readies are high");
+    foreach (holds[hold]) begin
+      foreach (fractions[point]) begin
+        for (int kind = 0; kind < 3; kind++) begin
+          core_reset_in_transfer(kind, fractions[point], holds[hold], 6 * hold + point);
+        end
+      end
+    end
+    report_answers("with the readies high");
+
+    // Cross the answer of a TABLE write, which the readies window above does not reach
+    $display("core reset after the handshake");
+    for (int point = 0; point < 8; point++) begin
+      core_reset_in_transfer(TABLE_WRITE, 1.1 + 0.37 * point, 8, 20 + point);
+      core_reset_in_transfer(TAP_READ, 1.1 + 0.37 * point, 8, 20 + point);
+    end
+    checks++;
+    if (okay_count[TABLE_WRITE] == 0 || slverr_count[TABLE_WRITE] == 0) fail("the sweep did not cross the answer");
+    report_answers("after the handshake");
+
+    $display("core reset against tx_out_valid");
+    foreach (holds[hold]) begin
+      foreach (fractions[point]) begin
+        core_reset_at_valid(point, holds[hold]);
+      end
+    end
+
+    $display("AXI reset during a register write");
+    for (int point = 0; point < 16; point++) begin
+      axi_reset_in_write(point);
+    end
+    expect_write(TAP + 12, 32'h0ABC_0DEF, "TAP[3] after the AXI resets");
+    expect_read(TAP + 12, 32'h0ABC_0DEF, "TAP[3] after the AXI resets");
+
+    // Report the edge assertion, which must have seen every watched signal move
+    for (int index = 0; index < WATCHED; index++) begin
+      $display("%s: %0d changes, %0d between edges", watched_name[index], watched_changes[index],
+               watched_misses[index]);
+      checks++;
+      if (watched_changes[index] == 0) fail($sformatf("%s never changed", watched_name[index]));
+    end
+    for (int index = 0; index < TAKERS; index++) begin
+      $display("%s: %0d rises, %0d away from the first axi_clk edge of the core reset",
+               watched_name[taker_watched[index]], taker_rises[index], taker_misses[index]);
+      checks++;
+      if (taker_rises[index] == 0) fail($sformatf("%s never rose", watched_name[taker_watched[index]]));
+    end
+
+    if (errors == 0) begin
+      $display("UNIT PASS: %0d checks", checks);
+    end else begin
+      $error("UNIT FAIL: %0d of %0d checks failed", errors, checks);
+    end
+    $finish;
+  end
+
+  initial begin
+    #200000;
+    $error("UNIT FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
