// Start contents of a macro model

module lockstep_memory_fill #(
  parameter string MACRO = "",
  parameter int WORDS = 1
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
    return path_hash(copy_path($sformatf("%m"))) ^ mix(seed);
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
  end else begin : g_unknown
    initial
      $fatal(1, "lockstep_memory_fill: no fill for macro %s", MACRO);
  end

endmodule
