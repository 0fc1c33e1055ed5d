// Bin accumulation

module bin_accumulate (
  input  logic               clk,
  input  logic               macro_clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               sample_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic               sample_last,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [6:0]         sample_bin,
  input  logic signed [11:0] filter_re,
  input  logic signed [11:0] filter_im,
  input  logic signed [11:0] reference_re,
  input  logic signed [11:0] reference_im,
  output logic               busy,
  input  logic               read_request,
  input  logic [6:0]         read_bin,
  output logic               read_valid,
  output logic [39:0]        read_cross_re,
  output logic [39:0]        read_cross_im,
  output logic [39:0]        read_energy,
  output logic [11:0]        read_count
);

  // Product stage
  logic signed [3:0]  reference_re_high;
  logic signed [3:0]  reference_im_high;
  logic signed [3:0]  filter_re_high;
  logic signed [3:0]  filter_im_high;
  logic signed [4:0]  reference_re_middle;
  logic signed [4:0]  reference_im_middle;
  logic signed [4:0]  filter_re_middle;
  logic signed [4:0]  filter_im_middle;
  logic signed [4:0]  reference_re_low;
  logic signed [4:0]  reference_im_low;
  logic signed [4:0]  filter_re_low;
  logic signed [4:0]  filter_im_low;
  logic               product_valid;
  logic [6:0]         product_bin;
  logic signed [16:0] cross_re_high;
  logic signed [16:0] cross_re_middle;
  logic signed [16:0] cross_re_low;
  logic signed [16:0] cross_im_high;
  logic signed [16:0] cross_im_middle;
  logic signed [16:0] cross_im_low;
  logic [15:0]        energy_high;
  logic signed [16:0] energy_middle;
  logic signed [16:0] energy_low;

  // Address stage
  logic               address_valid;
  logic [6:0]         read_address;
  logic signed [24:0] address_cross_re;
  logic signed [24:0] address_cross_im;
  logic [23:0]        address_energy;
  logic               request_pending;
  logic               read_enable;
  logic               match_select;
  logic               match_data;
  logic               match_sum;
  logic               match_write;

  // Select stage
  logic               select_valid;
  logic [6:0]         select_bin;
  logic signed [24:0] select_cross_re;
  logic signed [24:0] select_cross_im;
  logic [23:0]        select_energy;
  logic               forward_loop;
  logic               forward_sum;
  logic               forward_write;
  logic               forward_hold;
  logic               stored_valid;
  logic               request_ready;
  logic               read_load;
  logic [39:0]        read_next_cross_re;
  logic [39:0]        read_next_cross_im;
  logic [39:0]        read_next_energy;
  logic [11:0]        read_next_count;

  // Data stage
  logic               data_valid;
  logic [6:0]         data_bin;
  logic signed [24:0] data_cross_re;
  logic signed [24:0] data_cross_im;
  logic [23:0]        data_energy;
  logic               loop_select_cross_re;
  logic               loop_select_cross_im;
  logic               loop_select_energy;
  logic               loop_select_count;
  logic [39:0]        read_data_cross_re;
  logic [39:0]        read_data_cross_im;
  logic [39:0]        read_data_energy;
  logic [11:0]        read_data_count;
  logic [39:0]        loop_base_cross_re;
  logic [39:0]        loop_base_cross_im;
  logic [39:0]        loop_base_energy;
  logic [11:0]        loop_base_count;
  logic [39:0]        loop_next_cross_re;
  logic [39:0]        loop_next_cross_im;
  logic [39:0]        loop_next_energy;
  logic [11:0]        loop_next_count;

  // Sum stage
  logic               sum_valid;
  logic [6:0]         sum_bin;
  logic [39:0]        loop_sum_cross_re;
  logic [39:0]        loop_sum_cross_im;
  logic [39:0]        loop_sum_energy;
  logic [11:0]        loop_sum_count;

  // Write stage
  logic               write_enable;
  logic [6:0]         write_address;
  logic [39:0]        write_cross_re;
  logic [39:0]        write_cross_im;
  logic [39:0]        write_energy;
  logic [11:0]        write_count;

  // Hold stage
  logic [39:0]        hold_cross_re;
  logic [39:0]        hold_cross_im;
  logic [39:0]        hold_energy;
  logic [11:0]        hold_count;

  // Bin state and memory words
  logic [127:0]       bin_valid;
  logic               pass_busy;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]        stored_cross_re;
  logic [63:0]        stored_cross_im;
  logic [63:0]        stored_energy;
  // verilator lint_on UNUSEDSIGNAL

  // Track sample valids
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      product_valid <= 1'b0;
      address_valid <= 1'b0;
      select_valid <= 1'b0;
      data_valid <= 1'b0;
      sum_valid <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      address_valid <= product_valid;
      select_valid <= address_valid;
      data_valid <= select_valid;
      sum_valid <= data_valid;
      write_enable <= sum_valid;
    end
  end

  // Cut one operand of each product into three 4-bit slices
  assign reference_re_high = reference_re[11:8];
  assign reference_im_high = reference_im[11:8];
  assign filter_re_high = filter_re[11:8];
  assign filter_im_high = filter_im[11:8];
  assign reference_re_middle = {1'b0, reference_re[7:4]};
  assign reference_im_middle = {1'b0, reference_im[7:4]};
  assign filter_re_middle = {1'b0, filter_re[7:4]};
  assign filter_im_middle = {1'b0, filter_im[7:4]};
  assign reference_re_low = {1'b0, reference_re[3:0]};
  assign reference_im_low = {1'b0, reference_im[3:0]};
  assign filter_re_low = {1'b0, filter_re[3:0]};
  assign filter_im_low = {1'b0, filter_im[3:0]};

  // Multiply the slices and add each pair
  always_ff @(posedge clk) begin
    product_bin <= sample_bin;
    cross_re_high <= reference_re_high * filter_re + reference_im_high * filter_im;
    cross_re_middle <= reference_re_middle * filter_re + reference_im_middle * filter_im;
    cross_re_low <= reference_re_low * filter_re + reference_im_low * filter_im;
    cross_im_high <= reference_im_high * filter_re - reference_re_high * filter_im;
    cross_im_middle <= reference_im_middle * filter_re - reference_re_middle * filter_im;
    cross_im_low <= reference_im_low * filter_re - reference_re_low * filter_im;
    energy_high <= filter_re_high * filter_re + filter_im_high * filter_im;
    energy_middle <= filter_re_middle * filter_re + filter_im_middle * filter_im;
    energy_low <= filter_re_low * filter_re + filter_im_low * filter_im;
  end

  // Join the slices into the increments and register the read address
  always_ff @(posedge clk) begin
    address_cross_re <= {cross_re_high, 8'd0} + {{4{cross_re_middle[16]}}, cross_re_middle, 4'd0} + {{8{cross_re_low[16]}}, cross_re_low};
    address_cross_im <= {cross_im_high, 8'd0} + {{4{cross_im_middle[16]}}, cross_im_middle, 4'd0} + {{8{cross_im_low[16]}}, cross_im_low};
    address_energy <= {energy_high, 8'd0} + {{3{energy_middle[16]}}, energy_middle, 4'd0} + {{7{energy_low[16]}}, energy_low};

    if (product_valid) begin
      read_address <= product_bin;
    end else begin
      read_address <= read_bin;
    end
  end

  assign read_enable = address_valid || request_pending;

  // Compare the bin with the samples ahead
  assign match_select = select_valid && (read_address == select_bin);
  assign match_data = data_valid && (read_address == data_bin);
  assign match_sum = sum_valid && (read_address == sum_bin);
  assign match_write = write_enable && (read_address == write_address);

  always_ff @(posedge clk) begin
    forward_loop <= match_select;
    forward_sum <= match_data;
    forward_write <= match_sum;
    forward_hold <= match_write;
    stored_valid <= bin_valid[read_address];
  end

  // Copy the loop select for each sum
  // One register would drive all 132 mux selects through a buffer tree inside the one-cycle loop.
  always_ff @(posedge clk) begin
    loop_select_cross_re <= forward_loop;
    loop_select_cross_im <= forward_loop;
    loop_select_energy <= forward_loop;
    loop_select_count <= forward_loop;
  end

  // Carry the increments and bins
  always_ff @(posedge clk) begin
    select_bin <= read_address;
    select_cross_re <= address_cross_re;
    select_cross_im <= address_cross_im;
    select_energy <= address_energy;
    data_bin <= select_bin;
    data_cross_re <= select_cross_re;
    data_cross_im <= select_cross_im;
    data_energy <= select_energy;
    sum_bin <= data_bin;
    write_address <= sum_bin;
  end

  // Keep the sums in the three memories
  regfile_128x64 u_xre (
    .clk           (macro_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (stored_cross_re),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({24'd0, write_cross_re})
  );

  regfile_128x64 u_xim (
    .clk           (macro_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (stored_cross_im),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({24'd0, write_cross_im})
  );

  regfile_128x64 u_energy (
    .clk           (macro_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (stored_energy),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({12'd0, write_count, write_energy})
  );

  // Pick the newest sum of the bin
  always_comb begin
    if (forward_sum) begin
      read_next_cross_re = loop_sum_cross_re;
      read_next_cross_im = loop_sum_cross_im;
      read_next_energy = loop_sum_energy;
      read_next_count = loop_sum_count;
    end else if (forward_write) begin
      read_next_cross_re = write_cross_re;
      read_next_cross_im = write_cross_im;
      read_next_energy = write_energy;
      read_next_count = write_count;
    end else if (forward_hold) begin
      read_next_cross_re = hold_cross_re;
      read_next_cross_im = hold_cross_im;
      read_next_energy = hold_energy;
      read_next_count = hold_count;
    end else if (stored_valid) begin
      read_next_cross_re = stored_cross_re[39:0];
      read_next_cross_im = stored_cross_im[39:0];
      read_next_energy = stored_energy[39:0];
      read_next_count = stored_energy[51:40];
    end else begin
      read_next_cross_re = '0;
      read_next_cross_im = '0;
      read_next_energy = '0;
      read_next_count = '0;
    end
  end

  assign read_load = select_valid || request_ready;

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_data_cross_re <= read_next_cross_re;
      read_data_cross_im <= read_next_cross_im;
      read_data_energy <= read_next_energy;
      read_data_count <= read_next_count;
    end
  end

  // Add the increment to the old sum or to the sum just made
  assign loop_base_cross_re = loop_select_cross_re ? loop_sum_cross_re : read_data_cross_re;
  assign loop_base_cross_im = loop_select_cross_im ? loop_sum_cross_im : read_data_cross_im;
  assign loop_base_energy = loop_select_energy ? loop_sum_energy : read_data_energy;
  assign loop_base_count = loop_select_count ? loop_sum_count : read_data_count;

  prefix_adder #(.WIDTH(40)) u_add_cross_re (
    .a   (loop_base_cross_re),
    .b   ({{15{data_cross_re[24]}}, data_cross_re}),
    .sum (loop_next_cross_re)
  );

  prefix_adder #(.WIDTH(40)) u_add_cross_im (
    .a   (loop_base_cross_im),
    .b   ({{15{data_cross_im[24]}}, data_cross_im}),
    .sum (loop_next_cross_im)
  );

  prefix_adder #(.WIDTH(40)) u_add_energy (
    .a   (loop_base_energy),
    .b   ({16'd0, data_energy}),
    .sum (loop_next_energy)
  );

  prefix_adder #(.WIDTH(12)) u_add_count (
    .a   (loop_base_count),
    .b   (12'd1),
    .sum (loop_next_count)
  );

  always_ff @(posedge clk) begin
    loop_sum_cross_re <= loop_next_cross_re;
    loop_sum_cross_im <= loop_next_cross_im;
    loop_sum_energy <= loop_next_energy;
    loop_sum_count <= loop_next_count;
  end

  // Write back and hold one more cycle
  always_ff @(posedge clk) begin
    write_cross_re <= loop_sum_cross_re;
    write_cross_im <= loop_sum_cross_im;
    write_energy <= loop_sum_energy;
    write_count <= loop_sum_count;
    hold_cross_re <= write_cross_re;
    hold_cross_im <= write_cross_im;
    hold_energy <= write_energy;
    hold_count <= write_count;
  end

  // Mark bins as written
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      bin_valid <= '0;
    end else if (write_enable) begin
      bin_valid[write_address] <= 1'b1;
    end
  end

  // Firmware read
  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
      request_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      request_pending <= read_request;
      request_ready <= request_pending;
      read_valid <= request_ready;
    end
  end

  assign read_cross_re = read_data_cross_re;
  assign read_cross_im = read_data_cross_im;
  assign read_energy = read_data_energy;
  assign read_count = read_data_count;

  // Report activity
  assign pass_busy = product_valid || address_valid || select_valid || data_valid || sum_valid || write_enable;
  assign busy = pass_busy || request_pending || request_ready || read_valid;


endmodule
