`timescale 1ns/1ps

// one frame of a case, run after the power-up reset and again after a core reset, with the macro pins
// of both passes compared edge by edge
module rules_repeat;

  import rules_pkg::*;

  localparam int SYMBOLS = 3780;
  localparam int TAPS = 256;
  localparam int MAX_LINES = 8192;
  localparam int SYNC_CYCLES = 200;
  localparam int PASS_LIMIT = 150000;
  localparam int SETTLE_CYCLES = 2000;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;

  // design ports; the demapper is always ready
  logic clk_core = 1'b0, clk_sys = 1'b0;
  logic rst_core_n = 1'b1, rst_sys_n = 1'b1, div_sync = 1'b0;
  logic syn_sample_valid = 1'b0, syn_sample_first = 1'b0;
  logic [9:0] syn_sample_re = '0, syn_sample_im = '0;
  logic syn_cir_valid = 1'b0, syn_cir_first = 1'b0;
  logic [7:0] syn_cir_phase = '0;
  logic [15:0] syn_cir_re = '0, syn_cir_im = '0;
  logic dmp_valid, dmp_first, dmp_ready = 1'b1;
  logic [11:0] dmp_re, dmp_im;
  logic [5:0] dmp_csi;
  logic reg_req = 1'b0, reg_write = 1'b0, reg_ack;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0, reg_rdata;
  logic test_mode = 1'b0, scan_en = 1'b0;
  logic [7:0] scan_in = '0, scan_out;

  tetbury_ce dut (.*);

  always #5 clk_core = ~clk_core;
  always #18.5185 clk_sys = ~clk_sys;

  // case files
  string case_name = "deep_notch";
  logic [31:0] meta [16];
  logic [31:0] samples [MAX_LINES];
  logic [31:0] response [TAPS + 1];
  logic [31:0] expected [SYMBOLS];
  int lines;
  int header;

  // clk_core edges counted from the start; the pass's div_sync is taken at edge sync_edge
  longint edge_count = 0;
  longint sync_edge = -1;
  int symbols = 0;
  longint last_symbol_edge = 0;

  task automatic stop(input string seen);
    fail("repeat", "rules_repeat", seen);
    $finish;
  endtask

  task automatic load_case();
    int file;
    file = $fopen({"tests/cases/", case_name, "/samples.hex"}, "r");
    if (file == 0) begin
      stop({"case files of ", case_name, " not found"});
      return;
    end
    $fclose(file);
    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
    lines = int'(meta[2]);
    header = int'(meta[8]);
    if (meta[3] != 1 || meta[4] != 1 || lines > MAX_LINES) begin
      stop($sformatf("case %s is not one frame with one response", case_name));
      return;
    end
    $readmemh({"tests/cases/", case_name, "/samples.hex"}, samples, 0, lines - 1);
    $readmemh({"tests/cases/", case_name, "/responses.hex"}, response);
    $readmemh({"tests/cases/", case_name, "/expected.hex"}, expected);
  endtask

  // demapper port, always ready; a transfer at each clk_half edge with dmp_valid high
  always @(posedge clk_core) begin
    edge_count++;
    if (sync_edge >= 0 && edge_count > sync_edge && (edge_count - sync_edge) % 2 == 0 && dmp_valid) begin
      if (symbols < SYMBOLS && (dmp_first != (symbols == 0) ||
          {dmp_csi, dmp_im, dmp_re} != expected[symbols][29:0]))
        fail("repeat", "rules_repeat", $sformatf("pass %0d: symbol %0d is not the case's", pass + 1, symbols));
      symbols++;
      last_symbol_edge = edge_count;
    end
  end

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    int waited;
    @(negedge clk_sys);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    for (waited = 0; !reg_ack; waited++) begin
      if (waited > 100)
        stop("no reg_ack");
      @(negedge clk_sys);
    end
    reg_req = 1'b0;
    while (reg_ack)
      @(negedge clk_sys);
  endtask

  // inputs change between edges; sample and tap lines are idle at zero
  task automatic stream();
    int line;
    int tap;
    int rate;
    line = 0;
    tap = -1;
    rate = 0;
    while (line < lines || tap >= 0) begin
      @(negedge clk_core);
      if ((edge_count + 1 - sync_edge) % 4 == 0) begin
        {syn_sample_valid, syn_sample_first, syn_sample_re, syn_sample_im} = '0;
        {syn_cir_valid, syn_cir_first, syn_cir_phase, syn_cir_re, syn_cir_im} = '0;

        // 7.56 Msample/s on the 25 MHz clk_qtr
        rate += 756;
        if (rate >= 2500 && line < lines) begin
          rate -= 2500;
          {syn_sample_first, syn_sample_re, syn_sample_im} = samples[line][20:0];
          syn_sample_valid = 1'b1;
          if (line == header)
            tap = 0;
          line++;
        end

        // the response while the frame's body comes in
        if (tap >= 0) begin
          syn_cir_valid = 1'b1;
          syn_cir_first = tap == 0;
          syn_cir_phase = tap == 0 ? response[0][7:0] : 8'h00;
          {syn_cir_re, syn_cir_im} = response[1 + tap];
          tap = tap == TAPS - 1 ? -1 : tap + 1;
        end
      end
    end
    @(negedge clk_core);
    {syn_sample_valid, syn_sample_first, syn_sample_re, syn_sample_im} = '0;
    {syn_cir_valid, syn_cir_first, syn_cir_phase, syn_cir_re, syn_cir_im} = '0;
  endtask

  // resets asserted and released between edges, the host's released first
  task automatic reset_block(input bit host);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_sys_n = !host;
    repeat (8)
      @(negedge clk_core);
    rst_sys_n = 1'b1;
    repeat (4)
      @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // one pass from a reset's release; pass 0 sets the length of the recorded window
  task automatic run_pass(input int number, inout longint window);
    @(posedge clk_core);
    origin[number] = $time;
    pass = number;
    sync_edge = edge_count + SYNC_CYCLES;
    symbols = 0;
    write_register(ADDR_CONTROL, meta[0][15:0]);
    if (edge_count >= sync_edge - 2)
      stop("CONTROL written too late for div_sync");
    while (edge_count < sync_edge - 1)
      @(posedge clk_core);
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;

    stream();
    while (symbols < SYMBOLS && edge_count < sync_edge + PASS_LIMIT)
      @(posedge clk_core);
    if (symbols < SYMBOLS)
      stop($sformatf("pass %0d: %0d of %0d symbols within %0d cycles", number + 1, symbols, SYMBOLS, PASS_LIMIT));
    if (number == 0)
      window = last_symbol_edge + SETTLE_CYCLES - sync_edge;
    while (edge_count < sync_edge + window)
      @(posedge clk_core);
    pass = -1;
    $display("pass %0d: last symbol %0d cycles after div_sync, %0d cycles recorded", number + 1,
             last_symbol_edge - sync_edge, window + SYNC_CYCLES);
  endtask

  initial begin
    longint window;
    void'($value$plusargs("case=%s", case_name));
    load_case();

    // power-up, then a core reset alone
    #1;
    reset_block(1'b1);
    run_pass(0, window);
    reset_block(1'b0);
    run_pass(1, window);

    foreach (first_edges[path])
      if (!second_edges.exists(path) || second_edges[path] != first_edges[path])
        fail("repeat", path, $sformatf("%0d macro clock edges in the first pass, %0d in the second", first_edges[path],
                                       second_edges.exists(path) ? second_edges[path] : 0));
    foreach (second_edges[path])
      if (!first_edges.exists(path))
        fail("repeat", path, $sformatf("%0d macro clock edges in the second pass, none in the first",
                                       second_edges[path]));
    $finish;
  end

endmodule
