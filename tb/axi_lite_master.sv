// AXI4-Lite master and protocol monitor

package axi_lite_agent;
  timeunit 1ns;
  timeprecision 1ps;
  import bench_report::*;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int DROPPED = -1;
  localparam int TIMEOUT = -2;

  localparam int PENDING = 1;
  localparam int ACCEPTED = 2;
  localparam int DONE = 3;

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      1: return "EXOKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      DROPPED: return "no response";
      default: return "timeout";
    endcase
  endfunction

  class axi_lite_master;
    virtual dpd_signals vif;

    // Settings
    int stall_percent;
    int response_timeout;
    real quarter_period;
    realtime drive_time;
    bit checking;
    bit trace;

    // Last transfer, in core cycles of the sample point
    longint write_present_cycle;
    longint write_accept_cycle;
    longint write_response_cycle;
    longint read_present_cycle;
    longint read_accept_cycle;
    longint read_response_cycle;
    longint transfer_count;

    // Monitor state
    bit write_outstanding;
    bit read_outstanding;
    logic previous_awvalid;
    logic previous_wvalid;
    logic previous_awready;
    logic previous_bvalid;
    logic previous_bready;
    logic [1:0] previous_bresp;
    logic previous_rvalid;
    logic previous_rready;
    logic [1:0] previous_rresp;
    logic [31:0] previous_rdata;
    logic previous_axi_rst_n;
    logic previous_core_rst_n;

    function new(virtual dpd_signals signals);
      vif = signals;
      stall_percent = 0;
      response_timeout = 6000;
      quarter_period = 0.2;
      drive_time = -1.0;
      checking = 0;
      trace = $test$plusargs("trace_axi");
      transfer_count = 0;
      write_present_cycle = -1;
      write_accept_cycle = -1;
      write_response_cycle = -1;
      read_present_cycle = -1;
      read_accept_cycle = -1;
      read_response_cycle = -1;
      write_outstanding = 0;
      read_outstanding = 0;
      previous_awvalid = 0;
      previous_wvalid = 0;
      previous_awready = 0;
      previous_bvalid = 0;
      previous_bready = 0;
      previous_bresp = 0;
      previous_rvalid = 0;
      previous_rready = 0;
      previous_rresp = 0;
      previous_rdata = 0;
      previous_axi_rst_n = 0;
      previous_core_rst_n = 0;
    endfunction

    function void reset_outputs();
      vif.s_axi_awaddr = 0;
      vif.s_axi_awvalid = 0;
      vif.s_axi_wdata = 0;
      vif.s_axi_wstrb = 0;
      vif.s_axi_wvalid = 0;
      vif.s_axi_bready = 1;
      vif.s_axi_araddr = 0;
      vif.s_axi_arvalid = 0;
      vif.s_axi_rready = 1;
    endfunction

    // Drive point: a quarter period after the falling core_clk edge in the first half of an axi_clk cycle.
    // Inputs change away from every clock edge, so the latch of a clock gate never opens on a changing enable.
    task wait_early();
      do
        @(negedge vif.core_clk);
      while (vif.axi_clk !== 1'b1);
      #(quarter_period);
      drive_time = $realtime;
    endtask

    // Sample point: falling core_clk edge just before the next axi_clk rising edge
    task wait_late();
      do
        @(negedge vif.core_clk);
      while (vif.axi_clk !== 1'b0);
    endtask

    function bit at_early();
      return $realtime == drive_time;
    endfunction

    task idle(int axi_cycles);
      repeat (axi_cycles)
        wait_early();
    endtask

    function bit stall();
      return stall_percent > 0 && int'($urandom_range(99, 0)) < stall_percent;
    endfunction

    // One write, one read, or both presented in the same cycle
    task transfer(input bit do_write, input logic [15:0] write_address, input logic [31:0] write_data,
                  input logic [3:0] write_strobe, input bit do_read, input logic [15:0] read_address,
                  output int write_response, output int read_response, output logic [31:0] read_data);
      int write_state;
      int read_state;
      int waited;
      write_state = do_write ? PENDING : DONE;
      read_state = do_read ? PENDING : DONE;
      write_response = do_write ? TIMEOUT : OKAY;
      read_response = do_read ? TIMEOUT : OKAY;
      read_data = '0;
      waited = 0;
      transfer_count++;

      // Present the requests
      if (!at_early())
        wait_early();
      if (do_write) begin
        vif.s_axi_awaddr <= write_address;
        vif.s_axi_wdata <= write_data;
        vif.s_axi_wstrb <= write_strobe;
        write_present_cycle = vif.cycle;
      end
      if (do_read) begin
        vif.s_axi_araddr <= read_address;
        read_present_cycle = vif.cycle;
      end

      forever begin
        vif.s_axi_awvalid <= write_state == PENDING;
        vif.s_axi_wvalid <= write_state == PENDING;
        vif.s_axi_arvalid <= read_state == PENDING;
        vif.s_axi_bready <= !stall();
        vif.s_axi_rready <= !stall();
        wait_late();

        // Reset of the AXI domain drops the transfer
        if (vif.axi_rst_n !== 1'b1) begin
          if (write_state != DONE)
            write_response = DROPPED;
          if (read_state != DONE)
            read_response = DROPPED;
          wait_early();
          vif.s_axi_awvalid <= 0;
          vif.s_axi_wvalid <= 0;
          vif.s_axi_arvalid <= 0;
          vif.s_axi_bready <= 1;
          vif.s_axi_rready <= 1;
          return;
        end

        // Responses first, then acceptances at the coming edge
        if (write_state == ACCEPTED && vif.s_axi_bvalid === 1'b1 && vif.s_axi_bready === 1'b1) begin
          write_response = int'(vif.s_axi_bresp);
          write_response_cycle = vif.cycle;
          write_state = DONE;
        end
        if (read_state == ACCEPTED && vif.s_axi_rvalid === 1'b1 && vif.s_axi_rready === 1'b1) begin
          read_response = int'(vif.s_axi_rresp);
          read_data = vif.s_axi_rdata;
          read_response_cycle = vif.cycle;
          read_state = DONE;
        end
        if (write_state == PENDING && vif.s_axi_awready === 1'b1 && vif.s_axi_wready === 1'b1) begin
          write_state = ACCEPTED;
          write_accept_cycle = vif.cycle;
        end
        if (read_state == PENDING && vif.s_axi_arready === 1'b1) begin
          read_state = ACCEPTED;
          read_accept_cycle = vif.cycle;
        end
        if (write_state == DONE && read_state == DONE)
          break;

        waited++;
        if (waited > response_timeout) begin
          fail($sformatf("AXI transfer to %h/%h got no response in %0d axi_clk cycles", write_address,
                         read_address, response_timeout));
          wait_early();
          vif.s_axi_awvalid <= 0;
          vif.s_axi_wvalid <= 0;
          vif.s_axi_arvalid <= 0;
          return;
        end
        wait_early();
      end
      vif.s_axi_bready <= 1;
      vif.s_axi_rready <= 1;
    endtask

    task write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output int response);
      int unused_response;
      logic [31:0] unused_data;
      transfer(1, address, data, strobe, 0, 16'h0, response, unused_response, unused_data);
    endtask

    task read(input logic [15:0] address, output logic [31:0] data, output int response);
      int unused_response;
      transfer(0, 16'h0, 32'h0, 4'h0, 1, address, unused_response, response, data);
    endtask

    // Protocol checks just before each axi_clk rising edge
    task run_monitor();
      forever begin
        wait_late();
        monitor();
      end
    endtask

    function void keep_previous();
      previous_awvalid = vif.s_axi_awvalid;
      previous_wvalid = vif.s_axi_wvalid;
      previous_awready = vif.s_axi_awready;
      previous_bvalid = vif.s_axi_bvalid;
      previous_bready = vif.s_axi_bready;
      previous_bresp = vif.s_axi_bresp;
      previous_rvalid = vif.s_axi_rvalid;
      previous_rready = vif.s_axi_rready;
      previous_rresp = vif.s_axi_rresp;
      previous_rdata = vif.s_axi_rdata;
      previous_axi_rst_n = vif.axi_rst_n;
      previous_core_rst_n = vif.core_rst_n;
    endfunction

    function bit outputs_low();
      return vif.s_axi_awready === 1'b0 && vif.s_axi_wready === 1'b0 && vif.s_axi_bvalid === 1'b0
             && vif.s_axi_bresp === 2'b0 && vif.s_axi_arready === 1'b0 && vif.s_axi_rvalid === 1'b0
             && vif.s_axi_rresp === 2'b0 && vif.s_axi_rdata === 32'b0;
    endfunction

    function void monitor();
      bit write_handshake;
      bit read_handshake;
      bit write_answer;
      bit read_answer;
      longint cycle;
      cycle = vif.cycle;
      if (!checking) begin
        keep_previous();
        return;
      end

      // Port trace on +trace_axi
      if (trace)
        $display("cycle %0d aw %b%b %h w %b%b %h %h b %b%b %0d ar %b%b %h r %b%b %0d %h rst %b%b irq %b", cycle,
                 vif.s_axi_awvalid, vif.s_axi_awready, vif.s_axi_awaddr, vif.s_axi_wvalid, vif.s_axi_wready,
                 vif.s_axi_wstrb, vif.s_axi_wdata, vif.s_axi_bvalid, vif.s_axi_bready, vif.s_axi_bresp,
                 vif.s_axi_arvalid, vif.s_axi_arready, vif.s_axi_araddr, vif.s_axi_rvalid, vif.s_axi_rready,
                 vif.s_axi_rresp, vif.s_axi_rdata, vif.core_rst_n, vif.axi_rst_n, vif.irq);

      if (vif.axi_rst_n !== 1'b1) begin
        if (!outputs_low())
          fail($sformatf("cycle %0d: AXI output not low during the AXI reset", cycle));
        if (vif.irq !== 1'b0)
          fail($sformatf("cycle %0d: irq not low during the AXI reset", cycle));
        write_outstanding = 0;
        read_outstanding = 0;
        keep_previous();
        previous_awready = 0;
        previous_bvalid = 0;
        previous_rvalid = 0;
        return;
      end

      write_handshake = vif.s_axi_awvalid === 1'b1 && vif.s_axi_awready === 1'b1;
      read_handshake = vif.s_axi_arvalid === 1'b1 && vif.s_axi_arready === 1'b1;
      write_answer = vif.s_axi_bvalid === 1'b1 && vif.s_axi_bready === 1'b1;
      read_answer = vif.s_axi_rvalid === 1'b1 && vif.s_axi_rready === 1'b1;

      // Ready pair
      if (vif.s_axi_awready !== vif.s_axi_wready)
        fail($sformatf("cycle %0d: awready %b and wready %b differ", cycle, vif.s_axi_awready, vif.s_axi_wready));
      if (vif.s_axi_awready === 1'b1 && !(previous_awvalid === 1'b1 && previous_wvalid === 1'b1
                                          && vif.s_axi_awvalid === 1'b1 && vif.s_axi_wvalid === 1'b1))
        fail($sformatf("cycle %0d: awready without a write presented in the cycle before", cycle));
      if (vif.s_axi_awready === 1'b1 && previous_awready === 1'b1)
        fail($sformatf("cycle %0d: awready high for two cycles", cycle));

      // Responses need a transfer taken earlier
      if (vif.s_axi_bvalid === 1'b1 && !write_outstanding)
        fail($sformatf("cycle %0d: bvalid without an accepted write", cycle));
      if (vif.s_axi_rvalid === 1'b1 && !read_outstanding)
        fail($sformatf("cycle %0d: rvalid without an accepted read", cycle));
      if (previous_bvalid === 1'b1 && previous_bready !== 1'b1
          && (vif.s_axi_bvalid !== 1'b1 || vif.s_axi_bresp !== previous_bresp))
        fail($sformatf("cycle %0d: write response changed before bready", cycle));
      if (previous_rvalid === 1'b1 && previous_rready !== 1'b1
          && (vif.s_axi_rvalid !== 1'b1 || vif.s_axi_rresp !== previous_rresp || vif.s_axi_rdata !== previous_rdata))
        fail($sformatf("cycle %0d: read response changed before rready", cycle));
      if (vif.s_axi_rvalid === 1'b1 && vif.s_axi_rresp !== 2'b00 && vif.s_axi_rdata !== 32'b0)
        fail($sformatf("cycle %0d: read data %h with response %0d", cycle, vif.s_axi_rdata, vif.s_axi_rresp));

      // One transfer at a time, never taken while a reset is in effect
      if ((write_handshake || read_handshake) && (write_outstanding || read_outstanding))
        fail($sformatf("cycle %0d: transfer taken before the previous one was answered", cycle));
      if (write_handshake && read_handshake)
        fail($sformatf("cycle %0d: write and read taken at the same edge", cycle));
      if ((write_handshake || read_handshake) && vif.core_rst_n !== 1'b1)
        fail($sformatf("cycle %0d: transfer taken while the core reset is asserted", cycle));
      if ((write_handshake || read_handshake) && (previous_axi_rst_n !== 1'b1 || previous_core_rst_n !== 1'b1))
        fail($sformatf("cycle %0d: transfer taken at the first edge after a reset release", cycle));

      if (write_answer)
        write_outstanding = 0;
      if (read_answer)
        read_outstanding = 0;
      if (write_handshake)
        write_outstanding = 1;
      if (read_handshake)
        read_outstanding = 1;
      keep_previous();
    endfunction

    // Outputs low right after the AXI reset is asserted
    task run_reset_check();
      forever begin
        @(negedge vif.axi_rst_n);
        #(quarter_period / 2.0);
        if (checking && vif.axi_rst_n === 1'b0) begin
          if (!outputs_low())
            fail($sformatf("cycle %0d: AXI outputs not low right after the AXI reset asserted", vif.cycle));
          if (vif.irq !== 1'b0)
            fail($sformatf("cycle %0d: irq not low right after the AXI reset asserted", vif.cycle));
        end
      end
    endtask
  endclass

endpackage
