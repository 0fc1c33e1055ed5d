// Simulation model of the fakeram_256x64 macro

module fakeram_256x64 (
  output reg  [63:0]  rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [63:0] memory [0:255];

  // Write as given, read synchronously, and show X when no read is made
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else begin
      // Spoil the word on unknown enables so that a bad access is not hidden in four-state runs.
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0) begin
        memory[addr_in] <= {64{1'bx}};
      end
    end
  end

endmodule
