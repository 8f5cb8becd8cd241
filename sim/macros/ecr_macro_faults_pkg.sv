// Planted stuck-at-1 bit of the macro models, set by a testbench at run time
//
// The bench names the macro by its MBIST number (engines 0 to 15, matrix 16 to 18, context 19 and
// 20), and each model finds its own number from its instance path. Only the names along the path
// are read, so a netlist whose instance names are flattened gives the same numbers. The guard lets
// every model's file list carry this file.
`ifndef ECR_MACRO_FAULTS
`define ECR_MACRO_FAULTS
package ecr_macro_faults_pkg;

  int fault_macro = -1;
  int fault_word = 0;
  int fault_bit = 0;

  function automatic int find_text(string text, string key, int from = 0);
    for (int i = from; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) return i;
    end
    return -1;
  endfunction

  function automatic int digit(byte character);
    return int'(character) - 48;
  endfunction

  function automatic int macro_number(string path);
    int at;
    int engine;
    at = find_text(path, "u_engine");
    if (at >= 0) begin
      engine = digit(path[at + 8]);
      if (find_text(path, "u_outbuf", at) >= 0) return 4 * engine + 3;
      at = find_text(path, "g_bank[", at);
      return at < 0 ? -1 : 4 * engine + digit(path[at + 7]);
    end
    at = find_text(path, "g_macro[");
    if (at >= 0) return 16 + digit(path[at + 8]);
    at = find_text(path, "g_bank[");
    if (at >= 0) return 19 + digit(path[at + 7]);
    return -1;
  endfunction

  function automatic bit planted(int number, int address);
    return fault_macro >= 0 && fault_macro == number && fault_word == address;
  endfunction

endpackage
`endif
