// Start contents of a macro model

module lockstep_memory_fill #(
  parameter string MACRO = "",
  parameter int WORDS = 1,
  parameter string KEY_FROM = "",
  parameter string KEY_TO = ""
) ();

  // The key is the instance path below the copy, so that both copies get the same words in the same macro.
  function automatic string copy_path(string path);
    int dots = 0;
    for (int position = 0; position < path.len(); position++) begin
      if (path[position] == ".") begin
        dots++;
        if (dots == 2)
          return path.substr(position + 1, path.len() - 1);
      end
    end
    return path;
  endfunction

  // A macro that holds part of another copy's words takes that macro's key, found by renaming its path
  function automatic string key_path(string path);
    if (KEY_FROM == "" || path.len() < KEY_FROM.len() || path.substr(0, KEY_FROM.len() - 1) != KEY_FROM)
      return path;
    return {KEY_TO, path.substr(KEY_FROM.len(), path.len() - 1)};
  endfunction

  function automatic longint unsigned path_hash(string path);
    longint unsigned hash = 64'hCBF2_9CE4_8422_2325;
    for (int position = 0; position < path.len(); position++)
      hash = (hash ^ longint'(path[position])) * 64'h0000_0100_0000_01B3;
    return hash;
  endfunction

  function automatic logic [63:0] mix(longint unsigned value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic longint unsigned start_key();
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return path_hash(key_path(copy_path($sformatf("%m")))) ^ mix(seed);
  endfunction

  longint unsigned key;

  // Fill every word at time 0
  if (MACRO == "fakeram7_2048x39") begin : g_ram_2048x39
    initial begin
      key = start_key();
      for (int word = 0; word < WORDS; word++)
        fakeram7_2048x39.memory[word] = mix(key + word);
    end
  end else if (MACRO == "fakeram7_128x64") begin : g_ram_128x64
    initial begin
      key = start_key();
      for (int word = 0; word < WORDS; word++)
        fakeram7_128x64.memory[word] = mix(key + word);
    end
  end else if (MACRO == "fakeregfile_128x64") begin : g_regfile_128x64
    initial begin
      key = start_key();
      for (int word = 0; word < WORDS; word++)
        fakeregfile_128x64.memory[word] = mix(key + word);
    end
  end else if (MACRO == "fakeram7_256x256") begin : g_ram_256x256
    // Slot s of row r gets the low 32 bits of word 8r+s of the 2048-word macro on the same path
    initial begin
      key = start_key();
      for (int row = 0; row < WORDS; row++)
        for (int slot = 0; slot < 8; slot++)
          fakeram7_256x256.memory[row][32 * slot +: 32] = 32'(mix(key + 8 * row + slot));
    end
  end else if (MACRO == "fakeram_256x64") begin : g_ram_256x64
    // Slot s of row r gets bits 38 to 32 of word 8r+s, the bin of the OBS word, and bits 63 to 56 are random
    initial begin
      logic [63:0] word;
      key = start_key();
      for (int row = 0; row < WORDS; row++) begin
        word = mix(key + 2048 + row);
        for (int slot = 0; slot < 8; slot++)
          word[7 * slot +: 7] = 7'(mix(key + 8 * row + slot) >> 32);
        fakeram_256x64.memory[row] = word;
      end
    end
  end else begin : g_unknown
    initial
      $fatal(1, "lockstep_memory_fill: no fill for macro %s", MACRO);
  end

endmodule
