// Gain table lookup and application

module table_apply (
  input  logic               clk,
  input  logic               macro_clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               stream_valid,
  input  logic               stream_last,
  input  logic signed [11:0] stream_y_re,
  input  logic signed [11:0] stream_y_im,
  input  logic [6:0]         stream_bin,
  input  logic               table_request,
  input  logic               table_write,
  input  logic [6:0]         table_address,
  input  logic [31:0]        table_write_data,
  output logic               table_read_valid,
  output logic [31:0]        table_read_data,
  output logic               res_write,
  output logic [10:0]        res_address,
  output logic [38:0]        res_write_data,
  output logic               u_valid,
  output logic               u_last,
  output logic signed [11:0] u_re,
  output logic signed [11:0] u_im,
  output logic               busy
);

  // Drive the table pins from registers, firmware or the stream
  logic macro_enable;
  logic macro_write;
  logic [6:0] macro_address;
  logic [11:0] macro_gain_re;
  logic [11:0] macro_gain_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= stream_valid || table_request;
      macro_write <= table_request && table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      macro_address <= table_address;
    end else begin
      macro_address <= stream_bin;
    end
  end

  always_ff @(posedge clk) begin
    macro_gain_re <= table_write_data[11:0];
    macro_gain_im <= table_write_data[27:16];
  end

  // Keep the unnamed bits of a table word at zero
  logic [63:0] table_word;

  sram_128x64 u_table (
    .clk        (macro_clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data ({36'd0, macro_gain_im, 4'd0, macro_gain_re}),
    .read_data  (table_word)
  );

  // Track stream samples and firmware reads up to the table output
  logic lookup_valid;
  logic lookup_last;
  logic fetch_valid;
  logic fetch_last;
  logic gain_valid;
  logic gain_last;
  logic firmware_lookup;
  logic firmware_fetch;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_last <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      gain_valid <= 1'b0;
      gain_last <= 1'b0;
      firmware_lookup <= 1'b0;
      firmware_fetch <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      lookup_valid <= stream_valid;
      lookup_last <= stream_valid && stream_last;
      fetch_valid <= lookup_valid;
      fetch_last <= lookup_last;
      gain_valid <= fetch_valid;
      gain_last <= fetch_last;
      firmware_lookup <= table_request && !table_write;
      firmware_fetch <= firmware_lookup;
      table_read_valid <= firmware_fetch;
    end
  end

  // Delay y to meet the gain
  logic signed [11:0] lookup_y_re;
  logic signed [11:0] lookup_y_im;
  logic signed [11:0] fetch_y_re;
  logic signed [11:0] fetch_y_im;
  logic signed [11:0] gain_y_re;
  logic signed [11:0] gain_y_im;

  always_ff @(posedge clk) begin
    lookup_y_re <= stream_y_re;
    lookup_y_im <= stream_y_im;
    fetch_y_re <= lookup_y_re;
    fetch_y_im <= lookup_y_im;
    gain_y_re <= fetch_y_re;
    gain_y_im <= fetch_y_im;
  end

  // Register the gain read from the table
  logic signed [11:0] gain_re;
  logic signed [11:0] gain_im;

  always_ff @(posedge clk) begin
    gain_re <= table_word[11:0];
    gain_im <= table_word[27:16];
  end

  assign table_read_data = {4'd0, gain_im, 4'd0, gain_re};

  // Multiply G*y, with the rounding constant of u added inside the multiplier
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;

  complex_multiplier #(
    .ROUNDING (10'd32)
  ) u_multiplier (
    .clk        (clk),
    .conjugate  (1'b0),
    .a_re       (gain_re),
    .a_im       (gain_im),
    .b_re       (gain_y_re),
    .b_im       (gain_y_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  logic multiply_valid;
  logic multiply_last;
  logic product_valid;
  logic product_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      multiply_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      multiply_valid <= gain_valid;
      multiply_last <= gain_last;
      product_valid <= multiply_valid;
      product_last <= multiply_last;
    end
  end

  // Drop six bits and saturate u to sixteen
  logic signed [18:0] scaled_re;
  logic signed [18:0] scaled_im;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  assign scaled_re = 19'(product_re >>> 6);
  assign scaled_im = 19'(product_im >>> 6);
  assign result_re = scaled_re[18:15] != {4{scaled_re[18]}} ? {scaled_re[18], {15{~scaled_re[18]}}} : scaled_re[15:0];
  assign result_im = scaled_im[18:15] != {4{scaled_im[18]}} ? {scaled_im[18], {15{~scaled_im[18]}}} : scaled_im[15:0];

  // Write u into RES, from address 0 at every pass
  logic write_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_write <= 1'b0;
      write_last <= 1'b0;
    end else begin
      res_write <= product_valid;
      write_last <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    res_write_data <= {7'd0, result_im, result_re};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      res_address <= '1;
    end else if (product_valid) begin
      res_address <= res_address + 11'd1;
    end
  end

  // Round u to the lane operand
  logic signed [11:0] operand_re;
  logic signed [11:0] operand_im;

  operand_round u_round_re (.value(res_write_data[15:0]), .operand(operand_re));
  operand_round u_round_im (.value(res_write_data[31:16]), .operand(operand_im));

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
      u_last <= 1'b0;
    end else begin
      u_valid <= res_write;
      u_last <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    u_re <= operand_re;
    u_im <= operand_im;
  end

  assign busy = macro_enable || lookup_valid || fetch_valid || gain_valid || multiply_valid || product_valid ||
                res_write || u_valid || firmware_lookup || firmware_fetch || table_read_valid;

endmodule
