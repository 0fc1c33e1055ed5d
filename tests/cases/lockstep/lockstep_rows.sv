// Row rules of the 3.0 capture memories

bind dpd_adapt lockstep_rows u_lockstep_rows ();
bind fakeram7_256x256 lockstep_memory_fill #(.MACRO("fakeram7_256x256"), .WORDS(256)) u_lockstep_fill ();
bind fakeram_256x64 lockstep_memory_fill #(.MACRO("fakeram_256x64"), .WORDS(256), .KEY_FROM("u_obs_bin."),
  .KEY_TO("u_obs.")) u_lockstep_fill ();

module lockstep_rows;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int IDLE = 0;
  localparam int CAPTURE = 1;
  localparam int TABLE = 2;
  localparam int AUTO = 3;
  localparam int CROSS = 4;
  localparam int REF = 0;
  localparam int OBS = 1;
  localparam int RES = 2;
  localparam string NAMES [3] = '{"REF", "OBS", "RES"};

  // Writes of a capture or pass have landed this many edges after BUSY falls or a reset starts
  localparam int SETTLE = 4;

  initial
    tb_lockstep.rule_on = 1;

  // Rows of REF, OBS and RES whose words may differ from the baseline's after an early end
  // A row is marked when a capture or second pass ends while it collects the row, and is clear again once a
  // later one writes the row whole. A RES row written from a marked OBS row is marked too.
  bit marked [3][256];
  bit bin_marked [128];
  bit result_marked = 0;
  bit accumulator_marked = 0;
  bit accumulator_next = 0;

  function automatic bit any_marked(int stream);
    for (int row = 0; row < 256; row++)
      if (marked[stream][row])
        return 1;
    return 0;
  endfunction

  // Words of both copies
  function automatic logic [31:0] new_sample(int stream, int row, int slot);
    case (stream)
      REF: return tb_lockstep.dut.u_ref.u_macro.memory[row][32 * slot +: 32];
      OBS: return tb_lockstep.dut.u_obs.u_macro.memory[row][32 * slot +: 32];
      default: return tb_lockstep.dut.u_res.u_macro.memory[row][32 * slot +: 32];
    endcase
  endfunction

  function automatic logic [63:0] new_bins(int row);
    return tb_lockstep.dut.u_obs_bin.u_macro.memory[row];
  endfunction

  function automatic logic [38:0] old_word(int stream, int n);
    case (stream)
      REF: return tb_lockstep.baseline.u_ref.u_macro.memory[n];
      OBS: return tb_lockstep.baseline.u_obs.u_macro.memory[n];
      default: return tb_lockstep.baseline.u_res.u_macro.memory[n];
    endcase
  endfunction

  // 3.0's rows when a capture or second pass starts
  logic [255:0] rows_before [3][256];
  logic [63:0]  bins_before [256];

  function automatic void keep_rows(int stream);
    for (int row = 0; row < 256; row++) begin
      case (stream)
        REF: rows_before[REF][row] = tb_lockstep.dut.u_ref.u_macro.memory[row];
        OBS: begin
          rows_before[OBS][row] = tb_lockstep.dut.u_obs.u_macro.memory[row];
          bins_before[row] = new_bins(row);
        end
        default: rows_before[RES][row] = tb_lockstep.dut.u_res.u_macro.memory[row];
      endcase
    end
  endfunction

  // Compare a stream's rows after its capture or pass ended with the baseline's last write at sample last
  // Rows written whole must hold the baseline's words (a RES row only where its OBS row is not marked), and the row being
  // collected and those after it must hold what 3.0 held at the start.
  function automatic void check_rows(int stream, int last);
    int whole;
    string where;
    logic [63:0] bin_row;
    whole = (last + 1) / 8;
    for (int row = 0; row < 256; row++) begin
      if (row < whole && stream == RES && marked[OBS][row]) begin
        tb_lockstep.count_rule("RES rows written from a marked OBS row, not compared");
        continue;
      end
      if (row < whole) begin
        bin_row = new_bins(row);
        for (int slot = 0; slot < 8; slot++) begin
          logic [38:0] word;
          word = old_word(stream, 8 * row + slot);
          if (new_sample(stream, row, slot) !== word[31:0])
            tb_lockstep.content_mismatch($sformatf("%s row %0d slot %0d holds %h, the baseline holds %h at sample %0d",
                                                   NAMES[stream], row, slot, new_sample(stream, row, slot),
                                                   word[31:0], 8 * row + slot));
          if (stream == OBS && bin_row[7 * slot +: 7] !== word[38:32])
            tb_lockstep.content_mismatch($sformatf("OBS_BIN row %0d slot %0d holds %h, the baseline holds %h at sample %0d",
                                                   row, slot, bin_row[7 * slot +: 7], word[38:32], 8 * row + slot));
        end
        if (stream == OBS && bin_row[63:56] !== 8'd0)
          tb_lockstep.content_mismatch($sformatf("OBS_BIN row %0d holds %h in bits 63 to 56", row, bin_row[63:56]));
        tb_lockstep.count_rule($sformatf("%s rows compared with the baseline", NAMES[stream]));
      end else begin
        where = row == whole && (last + 1) % 8 != 0 ? "being collected" : "not reached";
        case (stream)
          REF: if (tb_lockstep.dut.u_ref.u_macro.memory[row] !== rows_before[REF][row])
            tb_lockstep.content_mismatch($sformatf("REF row %0d (%s) changed from %h to %h", row, where,
                                                   rows_before[REF][row], tb_lockstep.dut.u_ref.u_macro.memory[row]));
          OBS: begin
            if (tb_lockstep.dut.u_obs.u_macro.memory[row] !== rows_before[OBS][row])
              tb_lockstep.content_mismatch($sformatf("OBS row %0d (%s) changed from %h to %h", row, where,
                                                     rows_before[OBS][row], tb_lockstep.dut.u_obs.u_macro.memory[row]));
            if (new_bins(row) !== bins_before[row])
              tb_lockstep.content_mismatch($sformatf("OBS_BIN row %0d (%s) changed from %h to %h", row, where,
                                                     bins_before[row], new_bins(row)));
          end
          default: if (tb_lockstep.dut.u_res.u_macro.memory[row] !== rows_before[RES][row])
            tb_lockstep.content_mismatch($sformatf("RES row %0d (%s) changed from %h to %h", row, where,
                                                   rows_before[RES][row], tb_lockstep.dut.u_res.u_macro.memory[row]));
        endcase
        if (where == "being collected")
          tb_lockstep.count_rule($sformatf("%s rows being collected at an early end, kept as before", NAMES[stream]));
      end
    end
  endfunction

  // Mark the rows of an early end
  function automatic void end_rows(int stream, int last);
    int whole;
    whole = (last + 1) / 8;
    for (int row = 0; row < whole; row++)
      marked[stream][row] = stream == RES ? marked[OBS][row] : 1'b0;
    if ((last + 1) % 8 != 0)
      marked[stream][last / 8] = 1;
  endfunction

  // Mark the bins of a table pass
  // A filter output takes the OBS samples of the seven lanes before it, so every bin of a sample within eight of
  // a marked REF or OBS row is marked, under the bin of either copy.
  function automatic void mark_bins();
    int count;
    foreach (bin_marked[bin])
      bin_marked[bin] = 0;
    for (int row = 0; row < 256; row++) begin
      if (!marked[REF][row] && !marked[OBS][row])
        continue;
      for (int n = 8 * row - 8; n < 8 * row + 16; n++) begin
        logic [38:0] word;
        logic [63:0] bin_row;
        if (n < 0 || n > 2047)
          continue;
        word = old_word(OBS, n);
        bin_row = new_bins(n / 8);
        bin_marked[word[38:32]] = 1;
        bin_marked[bin_row[7 * (n % 8) +: 7]] = 1;
      end
    end
    count = 0;
    foreach (bin_marked[bin])
      count += bin_marked[bin];
    if (count > 0) begin
      tb_lockstep.note($sformatf("rows: table pass on marked rows, %0d bins marked", count));
      tb_lockstep.count_rule("table passes on marked rows");
    end
  endfunction

  // Decide at the check of each read whether its word may differ
  string pending = "";

  function automatic void decide_read();
    logic [15:0] address;
    if (tb_lockstep.baseline.u_register_file.state != 2'd1)
      return;
    pending = "";
    if (tb_lockstep.baseline.u_register_file.reset_any || !tb_lockstep.baseline.u_register_file.accepted
        || tb_lockstep.baseline.u_register_file.request_write)
      return;
    address = tb_lockstep.baseline.u_register_file.request_address;
    if (tb_lockstep.baseline.u_register_file.is_ref && marked[REF][address[12:5]])
      pending = "REF";
    else if (tb_lockstep.baseline.u_register_file.is_res && marked[RES][address[12:5]])
      pending = "RES";
    else if (tb_lockstep.baseline.u_register_file.is_obs && marked[OBS][address[13:6]])
      pending = address[2] ? "OBS_BIN" : "OBS";
    else if (tb_lockstep.baseline.u_register_file.is_bin && bin_marked[address[11:5]])
      pending = "bin";
    else if (tb_lockstep.baseline.u_register_file.is_lane && (address[4] ? accumulator_marked : result_marked))
      pending = "lane";
  endfunction

  // Skip s_axi_rdata from the answer of a marked read to the next answer
  string answered = "";

  always @(posedge tb_lockstep.axi_clk) begin
    if (tb_lockstep.baseline.u_axi_slave.read_answer) begin
      if (pending != "" && !tb_lockstep.baseline.u_axi_slave.core_reset) begin
        tb_lockstep.rdata_skip <= 1'b1;
        tb_lockstep.count_rule($sformatf("%s reads skipped", pending));
        answered = pending;
      end else begin
        tb_lockstep.rdata_skip <= 1'b0;
      end
      pending = "";
    end
  end

  always @(negedge tb_lockstep.core_clk) begin
    if (answered != "" && tb_lockstep.ref_rdata !== tb_lockstep.new_rdata)
      tb_lockstep.count_rule($sformatf("%s reads skipped that differed", answered));
    answered = "";
  end

  // Distance from the write of row 255 to the next read of the same macro, at the pins of 3.0 and of the baseline
  // Reads within CLOSE cycles by a pass, or of row 255 by a window read, are noted and counted.
  localparam int CLOSE = 16;

  longint written_new [3] = '{-1, -1, -1};
  longint written_old [3] = '{-1, -1, -1};
  longint distance_old [3] = '{-1, -1, -1};

  function automatic void new_pins(int stream, output logic enable, output logic write, output logic [7:0] row);
    case (stream)
      REF: begin
        enable = tb_lockstep.dut.u_ref.u_macro.ce_in;
        write = tb_lockstep.dut.u_ref.u_macro.we_in;
        row = tb_lockstep.dut.u_ref.u_macro.addr_in;
      end
      OBS: begin
        enable = tb_lockstep.dut.u_obs.u_macro.ce_in;
        write = tb_lockstep.dut.u_obs.u_macro.we_in;
        row = tb_lockstep.dut.u_obs.u_macro.addr_in;
      end
      default: begin
        enable = tb_lockstep.dut.u_res.u_macro.ce_in;
        write = tb_lockstep.dut.u_res.u_macro.we_in;
        row = tb_lockstep.dut.u_res.u_macro.addr_in;
      end
    endcase
  endfunction

  function automatic void old_pins(int stream, output logic enable, output logic write, output logic [10:0] address,
                                   output logic window);
    case (stream)
      REF: begin
        enable = tb_lockstep.baseline.u_ref.u_macro.ce_in;
        write = tb_lockstep.baseline.u_ref.u_macro.we_in;
        address = tb_lockstep.baseline.u_ref.u_macro.addr_in;
        window = tb_lockstep.baseline.u_register_file.firmware_ref_read;
      end
      OBS: begin
        enable = tb_lockstep.baseline.u_obs.u_macro.ce_in;
        write = tb_lockstep.baseline.u_obs.u_macro.we_in;
        address = tb_lockstep.baseline.u_obs.u_macro.addr_in;
        window = tb_lockstep.baseline.u_register_file.firmware_obs_read;
      end
      default: begin
        enable = tb_lockstep.baseline.u_res.u_macro.ce_in;
        write = tb_lockstep.baseline.u_res.u_macro.we_in;
        address = tb_lockstep.baseline.u_res.u_macro.addr_in;
        window = tb_lockstep.baseline.u_register_file.firmware_res_read;
      end
    endcase
  endfunction

  function automatic void follow_last_rows();
    logic enable;
    logic write;
    logic [7:0] row;
    logic [10:0] address;
    logic window;
    string key;
    for (int stream = 0; stream < 3; stream++) begin
      old_pins(stream, enable, write, address, window);
      if (enable === 1'b1 && write === 1'b1 && address == 11'd2047) begin
        written_old[stream] = tb_lockstep.core_cycle;
      end else if (enable === 1'b1 && write === 1'b0 && written_old[stream] >= 0) begin
        distance_old[stream] = tb_lockstep.core_cycle - written_old[stream];
        written_old[stream] = -1;
      end
      new_pins(stream, enable, write, row);
      if (enable === 1'b1 && write === 1'b1 && row == 8'd255) begin
        written_new[stream] = tb_lockstep.core_cycle;
      end else if (enable === 1'b1 && write === 1'b0 && written_new[stream] >= 0) begin
        if (tb_lockstep.core_cycle - written_new[stream] <= CLOSE && (!window || row == 8'd255)) begin
          key = $sformatf("%s row %0d read by %s %0d cycles after row 255 was written (baseline: %0d)", NAMES[stream],
                          row, window ? "a window read" : "the pass", tb_lockstep.core_cycle - written_new[stream],
                          distance_old[stream]);
          if (!tb_lockstep.rule_counts.exists(key))
            tb_lockstep.note($sformatf("rows: %s", key));
          tb_lockstep.count_rule(key);
        end
        written_new[stream] = -1;
      end
    end
  endfunction

  // Last addresses that the baseline wrote, cleared once a capture's or pass's rows are checked
  // These are kept here rather than taken from the bench, which clears its own at the start of a capture. A
  // capture can start within SETTLE edges of the end of the one before, before those rows are checked.
  int written [3] = '{-1, -1, -1};

  function automatic void follow_writes();
    for (int stream = 0; stream < 3; stream++)
      if (tb_lockstep.written_address(stream) >= 0)
        written[stream] = tb_lockstep.written_address(stream);
  endfunction

  // Follow the commands of the baseline
  longint capture_settle = -1;
  bit capture_complete = 0;
  bit capture_keep = 0;
  longint pass_settle = -1;
  bit pass_complete = 0;

  function automatic void follow_sequencer();
    logic [2:0] state;
    logic [2:0] next_state;
    logic reset;
    state = tb_lockstep.baseline.u_sequencer.state;
    next_state = tb_lockstep.baseline.u_sequencer.next_state;
    reset = tb_lockstep.baseline.u_sequencer.rst;

    // Capture
    // A capture that starts before the rows of the one before are checked takes its snapshot after the check.
    // Its first row reaches the macros well after that.
    if (!reset && state == IDLE && next_state == CAPTURE) begin
      if (capture_settle >= tb_lockstep.core_cycle) begin
        capture_keep = 1;
      end else begin
        keep_rows(REF);
        keep_rows(OBS);
      end
    end
    if (state == CAPTURE && (reset || next_state != CAPTURE)) begin
      capture_complete = !reset && tb_lockstep.baseline.u_sequencer.capture_done;
      if (capture_complete) begin
        end_rows(REF, 2047);
        end_rows(OBS, 2047);
      end
      capture_settle = tb_lockstep.core_cycle + SETTLE;
    end

    // Second pass
    if (state == AUTO && (reset || tb_lockstep.baseline.u_sequencer.pass_end)) begin
      pass_complete = !reset;
      if (pass_complete)
        end_rows(RES, 2047);
      pass_settle = tb_lockstep.core_cycle + SETTLE;
    end
    if (!reset && tb_lockstep.baseline.u_sequencer.next_start) begin
      case (next_state)
        TABLE: mark_bins();
        AUTO: begin
          keep_rows(RES);
          accumulator_next = any_marked(OBS);
        end
        CROSS: accumulator_next = any_marked(REF) || any_marked(RES);
        default: ;
      endcase
    end

    // Lanes clear their accumulators one edge after the start, and the third pass takes the results there
    if (tb_lockstep.baseline.u_sequencer.lane_clear[0] && tb_lockstep.baseline.u_sequencer.accumulate_enable) begin
      if (tb_lockstep.baseline.u_sequencer.cross_pass_start)
        result_marked = accumulator_marked;
      accumulator_marked = accumulator_next;
    end
  endfunction

  // Check the rows once the writes have landed
  function automatic void settle();
    int last [3];
    if (tb_lockstep.core_cycle == capture_settle) begin
      last[REF] = written[REF];
      last[OBS] = written[OBS];
      written[REF] = -1;
      written[OBS] = -1;
      if (capture_complete && (last[REF] != 2047 || last[OBS] != 2047))
        tb_lockstep.bench_error($sformatf("capture done with the baseline's last writes at %0d and %0d", last[REF], last[OBS]));
      check_rows(REF, last[REF]);
      check_rows(OBS, last[OBS]);
      if (!capture_complete) begin
        end_rows(REF, last[REF]);
        end_rows(OBS, last[OBS]);
        tb_lockstep.note($sformatf("rows: capture ended with REF sample %0d and OBS sample %0d",
                                   last[REF], last[OBS]));
      end
      if (capture_keep) begin
        keep_rows(REF);
        keep_rows(OBS);
        capture_keep = 0;
        tb_lockstep.count_rule("captures started before the rows of the capture before were checked");
      end
    end
    if (tb_lockstep.core_cycle == pass_settle) begin
      last[RES] = written[RES];
      written[RES] = -1;
      if (pass_complete && last[RES] != 2047)
        tb_lockstep.bench_error($sformatf("second pass done with the baseline's last write at %0d", last[RES]));
      check_rows(RES, last[RES]);
      if (!pass_complete) begin
        end_rows(RES, last[RES]);
        tb_lockstep.note($sformatf("rows: second pass ended with RES sample %0d", last[RES]));
      end
    end
  endfunction

  always @(posedge tb_lockstep.core_clk) begin
    decide_read();
    follow_last_rows();
    follow_writes();
    follow_sequencer();
    settle();
  end

endmodule
