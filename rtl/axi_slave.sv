// AXI4-Lite slave

module axi_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_reset,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic        request_strobe_full,
  output logic        phase,
  input  logic        response_toggle,
  input  logic [1:0]  response_code,
  input  logic [31:0] response_data,
  input  logic        irq_level
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACCEPT = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] RESPOND = 2'd3;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Take a write first, and nothing while the core is in reset
  logic [1:0] state;
  logic       write_ready;
  logic       read_ready;
  logic       answered;

  assign answered = response_toggle == request_toggle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!core_reset && s_axi_awvalid && s_axi_wvalid) begin
            state <= ACCEPT;
            write_ready <= 1'b1;
          end else if (!core_reset && s_axi_arvalid) begin
            state <= ACCEPT;
            read_ready <= 1'b1;
          end
        end
        ACCEPT: begin
          write_ready <= 1'b0;
          read_ready <= 1'b0;
          if (core_reset) begin
            state <= IDLE;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_reset || answered) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (request_write ? s_axi_bready : s_axi_rready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the transfer for the core from the handshake on
  always_ff @(posedge clk) begin
    if (write_ready) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr;
      request_data <= s_axi_wdata;
      request_strobe_full <= &s_axi_wstrb;
    end else if (read_ready) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || core_reset) begin
      request_toggle <= 1'b0;
    end else if (state == ACCEPT) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Answer from the core, or with SLVERR when the core reset cut the transfer off
  logic       write_answer;
  logic       read_answer;
  logic       write_valid;
  logic [1:0] write_code;
  logic       read_valid;
  logic [1:0] read_code;
  logic [31:0] read_word;

  assign write_answer = state == WAIT && (core_reset || answered) && request_write;
  assign read_answer = state == WAIT && (core_reset || answered) && !request_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (write_answer) begin
      write_valid <= 1'b1;
    end else if (s_axi_bready) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (read_answer) begin
      read_valid <= 1'b1;
    end else if (s_axi_rready) begin
      read_valid <= 1'b0;
    end
  end

  // Reset the response codes, so that bresp and rresp are known while their valids are low
  always_ff @(posedge clk) begin
    if (rst) begin
      write_code <= OKAY;
    end else if (write_answer) begin
      write_code <= core_reset ? SLVERR : response_code;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_code <= OKAY;
    end else if (read_answer) begin
      read_code <= core_reset ? SLVERR : response_code;
    end
  end

  always_ff @(posedge clk) begin
    if (read_answer) begin
      read_word <= core_reset ? 32'd0 : response_data;
    end
  end

  // Mark every axi_clk edge for the core side
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Pass the interrupt level on
  logic irq_register;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_register <= 1'b0;
    end else begin
      irq_register <= irq_level;
    end
  end

  // Force the outputs low from the moment a reset asserts, which comes between clock edges.
  assign s_axi_awready = write_ready && !rst && !core_reset;
  assign s_axi_wready = write_ready && !rst && !core_reset;
  assign s_axi_arready = read_ready && !rst && !core_reset;
  assign s_axi_bvalid = write_valid && !rst;
  assign s_axi_bresp = write_code & {2{~rst}};
  assign s_axi_rvalid = read_valid && !rst;
  assign s_axi_rresp = read_code & {2{~rst}};
  assign s_axi_rdata = read_word & {32{~rst}};
  assign irq = irq_register && !rst;

endmodule
