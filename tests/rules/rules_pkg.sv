package rules_pkg;

  int failures = 0;
  int shown = 0;

  // no frame in hand, set by rules_idle
  bit idle = 1'b0;
  longint idle_cycles = 0;
  longint idle_edges = 0;

  longint macro_edges = 0;
  longint macro_reads = 0;
  longint done_pulses [string];

  // repeated passes: the pass being recorded (-1 for none) and the time of each pass's first
  // clk_core edge after its reset release
  int pass = -1;
  longint origin [2];
  longint first_edges [string];
  longint second_edges [string];

  function automatic void fail(input string rule, input string path, input string seen);
    failures++;
    if (shown < 20) begin
      shown++;
      $display("RULE FAIL %s: %s: %s (%0d ns)", rule, path, seen, $time);
    end
  endfunction

  function automatic void count_edge(input string path);
    if (pass == 0)
      first_edges[path] = first_edges.exists(path) ? first_edges[path] + 1 : 1;
    else
      second_edges[path] = second_edges.exists(path) ? second_edges[path] + 1 : 1;
  endfunction

  // the instance that a bound monitor sits in
  function automatic string parent(input string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

endpackage
