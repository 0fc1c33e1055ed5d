// dpd_adapt reference model

package dpd_model;

  localparam int SAMPLES = 2048;
  localparam int BINS = 128;
  localparam int MAX_LANES = 7;

  // Numeric helpers

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int r12(int value);
    return int'(saturate((longint'(value) + 8) >>> 4, 12));
  endfunction

  function automatic int word_i16(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int word_q16(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int word_i12(logic [31:0] word);
    return int'($signed(word[11:0]));
  endfunction

  function automatic int word_q12(logic [31:0] word);
    return int'($signed(word[27:16]));
  endfunction

  function automatic logic [31:0] pack16(longint i, longint q);
    logic [15:0] low;
    logic [15:0] high;
    low = 16'(i);
    high = 16'(q);
    return {high, low};
  endfunction

  function automatic logic [31:0] pack12(int i, int q);
    logic [11:0] low;
    logic [11:0] high;
    low = 12'(i);
    high = 12'(q);
    return {4'b0, high, 4'b0, low};
  endfunction

  // a * conj(b)
  function automatic void conj_product(input longint ar, input longint ai, input longint br, input longint bi,
                                       output longint re, output longint im);
    re = ar * br + ai * bi;
    im = ai * br - ar * bi;
  endfunction

  // a * b
  function automatic void plain_product(input longint ar, input longint ai, input longint br, input longint bi,
                                        output longint re, output longint im);
    re = ar * br - ai * bi;
    im = ai * br + ar * bi;
  endfunction

  function automatic bit fits40(longint value);
    return value >= -(longint'(1) <<< 39) && value < (longint'(1) <<< 39);
  endfunction

  // Register view of a 40-bit sum: word 0 is bits 31:0, word 1 bits 39:32 sign-extended
  function automatic logic [31:0] sum_word(longint value, int high);
    logic [39:0] bits;
    bits = 40'(value);
    if (high != 0)
      return {{24{bits[39]}}, bits[39:32]};
    return bits[31:0];
  endfunction

  // Port streams of a capture
  class port_stream;
    longint first_cycle;
    logic [127:0] tx_data[$];
    logic [3:0] tx_valid[$];
    logic [31:0] obs_data[$];
    logic [6:0] obs_bin[$];
    logic obs_valid[$];

    function new();
      clear(0);
    endfunction

    function void clear(longint cycle);
      first_cycle = cycle;
      tx_data.delete();
      tx_valid.delete();
      obs_data.delete();
      obs_bin.delete();
      obs_valid.delete();
    endfunction

    function void push(logic [127:0] data, logic [3:0] valid, logic [31:0] observation, logic [6:0] bin,
                       logic observation_valid);
      tx_data.push_back(data);
      tx_valid.push_back(valid);
      obs_data.push_back(observation);
      obs_bin.push_back(bin);
      obs_valid.push_back(observation_valid);
    endfunction

    function longint last_cycle();
      return first_cycle + longint'(tx_valid.size()) - 1;
    endfunction
  endclass

  class dpd_reference;
    int lanes;

    // Memories
    logic [31:0] ref_word[SAMPLES];
    logic [31:0] obs_word[SAMPLES];
    logic [6:0] obs_bin[SAMPLES];
    logic [31:0] res_word[SAMPLES];
    logic [31:0] table_word[BINS];
    logic [31:0] tap_word[MAX_LANES];

    // Capture outcome
    longint capture_t0;
    bit capture_error;
    longint capture_error_cycle;
    longint capture_end_cycle;

    // Table pass results
    bit bin_hit[BINS];
    longint bin_xre[BINS];
    longint bin_xim[BINS];
    longint bin_energy[BINS];
    int bin_count[BINS];

    // Correlate results
    longint r_re[MAX_LANES];
    longint r_im[MAX_LANES];
    longint p_re[MAX_LANES];
    longint p_im[MAX_LANES];

    // Smallest I and Q of each multiplier operand, checked by the directed tests
    int min_x;
    int min_x_q;
    int min_y;
    int min_y_q;
    int min_tap;
    int min_tap_q;
    int min_f;
    int min_f_q;
    int min_gain;
    int min_gain_q;
    int min_u12;
    int min_u12_q;
    int min_res12;
    int min_res12_q;
    int overflow_count;

    function new(int lane_count);
      lanes = lane_count;
      for (int n = 0; n < SAMPLES; n++) begin
        ref_word[n] = '0;
        obs_word[n] = '0;
        obs_bin[n] = '0;
        res_word[n] = '0;
      end
      for (int b = 0; b < BINS; b++) begin
        table_word[b] = '0;
        bin_hit[b] = 0;
        bin_xre[b] = 0;
        bin_xim[b] = 0;
        bin_energy[b] = 0;
        bin_count[b] = 0;
      end
      for (int k = 0; k < MAX_LANES; k++) begin
        tap_word[k] = '0;
        r_re[k] = 0;
        r_im[k] = 0;
        p_re[k] = 0;
        p_im[k] = 0;
      end
      capture_t0 = -1;
      capture_error = 0;
      capture_error_cycle = -1;
      capture_end_cycle = -1;
      clear_extremes();
    endfunction

    function void clear_extremes();
      min_x = 0;
      min_x_q = 0;
      min_y = 0;
      min_y_q = 0;
      min_tap = 0;
      min_tap_q = 0;
      min_f = 0;
      min_f_q = 0;
      min_gain = 0;
      min_gain_q = 0;
      min_u12 = 0;
      min_u12_q = 0;
      min_res12 = 0;
      min_res12_q = 0;
      overflow_count = 0;
    endfunction

    function void note_min(inout int minimum_i, inout int minimum_q, input int i, input int q);
      if (i < minimum_i)
        minimum_i = i;
      if (q < minimum_q)
        minimum_q = q;
    endfunction

    function void check_fit(longint value);
      if (!fits40(value))
        overflow_count++;
    endfunction

    // Capture: find t0 after the stream start, copy the windows, flag a dropped valid
    function bit load_capture(port_stream stream, int chain, int align);
      longint offset;
      longint obs_offset;
      capture_t0 = -1;
      capture_error = 0;
      capture_error_cycle = -1;
      for (int index = 0; index < stream.tx_valid.size(); index++) begin
        if (stream.tx_valid[index][chain] === 1'b1) begin
          capture_t0 = stream.first_cycle + index;
          break;
        end
      end
      if (capture_t0 < 0)
        return 0;
      offset = capture_t0 - stream.first_cycle;
      obs_offset = offset + align;
      if (obs_offset + SAMPLES > stream.tx_valid.size() || offset + SAMPLES > stream.tx_valid.size())
        return 0;

      for (int n = 0; n < SAMPLES; n++) begin
        ref_word[n] = stream.tx_data[offset + n][32 * chain +: 32];
        obs_word[n] = stream.obs_data[obs_offset + n];
        obs_bin[n] = stream.obs_bin[obs_offset + n];
      end

      // First dropped valid in either window ends the capture
      for (int n = 1; n < SAMPLES; n++) begin
        if (stream.tx_valid[offset + n][chain] !== 1'b1) begin
          capture_error = 1;
          capture_error_cycle = capture_t0 + n;
          break;
        end
      end
      for (int n = 0; n < SAMPLES; n++) begin
        if (stream.obs_valid[obs_offset + n] !== 1'b1) begin
          if (!capture_error || capture_t0 + align + n < capture_error_cycle) begin
            capture_error = 1;
            capture_error_cycle = capture_t0 + align + n;
          end
          break;
        end
      end
      capture_end_cycle = capture_t0 + align + SAMPLES - 1;
      return 1;
    endfunction

    // Pass 1: filter and bin sums
    function void table_pass();
      int tap_i[MAX_LANES];
      int tap_q[MAX_LANES];
      int y_i[SAMPLES];
      int y_q[SAMPLES];
      for (int k = 0; k < lanes; k++) begin
        tap_i[k] = word_i12(tap_word[k]);
        tap_q[k] = word_q12(tap_word[k]);
        note_min(min_tap, min_tap_q, tap_i[k], tap_q[k]);
      end
      for (int b = 0; b < BINS; b++) begin
        bin_hit[b] = 0;
        bin_xre[b] = 0;
        bin_xim[b] = 0;
        bin_energy[b] = 0;
        bin_count[b] = 0;
      end
      for (int n = 0; n < SAMPLES; n++) begin
        y_i[n] = r12(word_i16(obs_word[n]));
        y_q[n] = r12(word_q16(obs_word[n]));
      end

      for (int n = 0; n < SAMPLES; n++) begin
        longint sum_i;
        longint sum_q;
        longint re;
        longint im;
        int f_i;
        int f_q;
        int x_i;
        int x_q;
        int b;
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < lanes; k++) begin
          if (n - k >= 0) begin
            plain_product(tap_i[k], tap_q[k], y_i[n - k], y_q[n - k], re, im);
            sum_i += re;
            sum_q += im;
          end
        end
        f_i = int'(saturate((sum_i + 512) >>> 10, 12));
        f_q = int'(saturate((sum_q + 512) >>> 10, 12));
        x_i = r12(word_i16(ref_word[n]));
        x_q = r12(word_q16(ref_word[n]));
        note_min(min_y, min_y_q, y_i[n], y_q[n]);
        note_min(min_x, min_x_q, x_i, x_q);
        note_min(min_f, min_f_q, f_i, f_q);

        b = int'(obs_bin[n]);
        conj_product(x_i, x_q, f_i, f_q, re, im);
        bin_hit[b] = 1;
        bin_xre[b] += re;
        bin_xim[b] += im;
        bin_energy[b] += longint'(f_i) * f_i + longint'(f_q) * f_q;
        bin_count[b] += 1;
      end
      for (int b = 0; b < BINS; b++) begin
        check_fit(bin_xre[b]);
        check_fit(bin_xim[b]);
        check_fit(bin_energy[b]);
      end
    endfunction

    // Passes 2 and 3: apply the table, then the two correlation rows
    function void correlate();
      int u12_i[SAMPLES];
      int u12_q[SAMPLES];
      int x_i[SAMPLES];
      int x_q[SAMPLES];
      for (int n = 0; n < SAMPLES; n++) begin
        int gain_i;
        int gain_q;
        int y_i;
        int y_q;
        longint re;
        longint im;
        longint u_i;
        longint u_q;
        gain_i = word_i12(table_word[obs_bin[n]]);
        gain_q = word_q12(table_word[obs_bin[n]]);
        y_i = r12(word_i16(obs_word[n]));
        y_q = r12(word_q16(obs_word[n]));
        plain_product(gain_i, gain_q, y_i, y_q, re, im);
        u_i = saturate((re + 32) >>> 6, 16);
        u_q = saturate((im + 32) >>> 6, 16);
        res_word[n] = pack16(u_i, u_q);
        u12_i[n] = r12(int'(u_i));
        u12_q[n] = r12(int'(u_q));
        x_i[n] = r12(word_i16(ref_word[n]));
        x_q[n] = r12(word_q16(ref_word[n]));
        note_min(min_gain, min_gain_q, gain_i, gain_q);
        note_min(min_u12, min_u12_q, u12_i[n], u12_q[n]);
      end

      for (int k = 0; k < lanes; k++) begin
        r_re[k] = 0;
        r_im[k] = 0;
        p_re[k] = 0;
        p_im[k] = 0;
        for (int n = k; n < SAMPLES; n++) begin
          longint re;
          longint im;
          int res_i;
          int res_q;
          conj_product(u12_i[n], u12_q[n], u12_i[n - k], u12_q[n - k], re, im);
          r_re[k] += re;
          r_im[k] += im;
          res_i = r12(word_i16(res_word[n - k]));
          res_q = r12(word_q16(res_word[n - k]));
          note_min(min_res12, min_res12_q, res_i, res_q);
          conj_product(x_i[n], x_q[n], res_i, res_q, re, im);
          p_re[k] += re;
          p_im[k] += im;
        end
        check_fit(r_re[k]);
        check_fit(r_im[k]);
        check_fit(p_re[k]);
        check_fit(p_im[k]);
      end
    endfunction

    // Expected read of bin b, word j (0 to 6)
    function logic [31:0] bin_read(int b, int j);
      if (!bin_hit[b])
        return '0;
      case (j)
        0: return sum_word(bin_xre[b], 0);
        1: return sum_word(bin_xre[b], 1);
        2: return sum_word(bin_xim[b], 0);
        3: return sum_word(bin_xim[b], 1);
        4: return sum_word(bin_energy[b], 0);
        5: return sum_word(bin_energy[b], 1);
        6: return {20'b0, 12'(bin_count[b])};
        default: return '0;
      endcase
    endfunction

    // Expected read of lane k, word j (0 to 7)
    function logic [31:0] lane_read(int k, int j);
      case (j)
        0: return sum_word(r_re[k], 0);
        1: return sum_word(r_re[k], 1);
        2: return sum_word(r_im[k], 0);
        3: return sum_word(r_im[k], 1);
        4: return sum_word(p_re[k], 0);
        5: return sum_word(p_re[k], 1);
        6: return sum_word(p_im[k], 0);
        default: return sum_word(p_im[k], 1);
      endcase
    endfunction
  endclass

endpackage
