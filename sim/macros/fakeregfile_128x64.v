// Register file 128x64 model

module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg [63:0] memory [0:127];
  reg [63:0] read_word;

  assign rdata_out = read_word;

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, X when not enabled
  // Both clocks are tied in this design, so a write seen at the read edge is a write of the same edge,
  // and a read of the address being written returns X.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        read_word <= {64{1'bx}};
      end else begin
        read_word <= memory[raddr_in];
      end
    end else begin
      read_word <= {64{1'bx}};
    end
  end

endmodule
