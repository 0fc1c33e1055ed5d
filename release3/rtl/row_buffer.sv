// Row register of a capture memory

module row_buffer #(
  parameter int WIDTH = 32
) (
  input  logic               clk,
  input  logic               test_enable,
  input  logic               enable,
  input  logic               write,
  input  logic               window,
  input  logic [10:0]        address,
  input  logic [WIDTH-1:0]   write_data,
  output logic               macro_enable,
  output logic               macro_write,
  output logic [7:0]         macro_address,
  output logic [8*WIDTH-1:0] macro_write_data,
  input  logic [8*WIDTH-1:0] macro_read_data,
  output logic [WIDTH-1:0]   read_data
);

  logic [2:0] slot;

  assign slot = address[2:0];

  // Reach the macro once a row
  // A stream writes the row with slot 7 and reads it with slot 0. A window read takes any slot from the macro.
  assign macro_enable = enable && (write ? slot == 3'd7 : (window || slot == 3'd0));
  assign macro_write = write;
  assign macro_address = address[10:3];

  // Follow each read to its data
  logic       row_fetched;
  logic       macro_read;
  logic [2:0] read_slot;

  always_ff @(posedge clk) begin
    row_fetched <= enable && !write && !window && slot == 3'd0;
    macro_read <= enable && !write && (window || slot == 3'd0);
    read_slot <= slot;
  end

  // Hold one row in seven places
  // A write keeps slots 0 to 6 in places 0 to 6. A fetched row keeps slots 1 to 6 in the same places and slot 7
  // in place 0, which a read never needs, since slot 0 comes from the macro.
  logic [6:0][WIDTH-1:0] place;

  for (genvar index = 0; index < 7; index++) begin : g_place
    localparam int FETCHED = index == 0 ? 7 : index;

    logic             place_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_fetched || (enable && write && slot == index)),
      .test_enable (test_enable),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      value <= row_fetched ? macro_read_data[WIDTH*FETCHED +: WIDTH] : write_data;
    end

    assign place[index] = value;
  end

  // Write slot 7 with the six before it
  assign macro_write_data = {write_data, place};

  // Select the slot
  always_comb begin
    if (macro_read) begin
      read_data = macro_read_data[WIDTH*read_slot +: WIDTH];
    end else if (read_slot == 3'd7) begin
      read_data = place[0];
    end else begin
      read_data = place[read_slot];
    end
  end

endmodule
