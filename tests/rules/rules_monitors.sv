// pins of one SRAM macro, checked and recorded at each of its clock edges
module rules_macro #(
  parameter int ADDRESS_BITS = 10,
  parameter int DATA_BITS = 64
) (
  input logic                    clk,
  input logic                    men,
  input logic                    wen,
  input logic                    ren,
  input logic [ADDRESS_BITS-1:0] addr,
  input logic [DATA_BITS-1:0]    din,
  input logic [DATA_BITS-1:0]    bm
);

  import rules_pkg::*;

  typedef struct packed {
    longint      at;
    logic        men;
    logic        wen;
    logic        ren;
    logic [9:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
  } pins_t;

  string path;
  pins_t first_pass [$];
  int compared = 0;
  bit differed = 1'b0;
  bit idle_seen = 1'b0;

  initial path = parent($sformatf("%m"));

  function automatic string differences(input pins_t first, input pins_t second);
    string text;
    text = $sformatf("edge %0d, %0d ns after the reset release, A_MEN/A_WEN/A_REN %b%b%b:", compared, second.at,
                     second.men, second.wen, second.ren);
    if (first.at != second.at)
      text = {text, $sformatf(" the first pass's edge %0d came %0d ns after its release", compared, first.at)};
    if (first.men != second.men || first.wen != second.wen || first.ren != second.ren)
      text = {text, $sformatf(" A_MEN/A_WEN/A_REN %b%b%b then %b%b%b", first.men, first.wen, first.ren, second.men,
                              second.wen, second.ren)};
    if (first.addr != second.addr)
      text = {text, $sformatf(" A_ADDR 0x%0h then 0x%0h", first.addr, second.addr)};
    if (first.din != second.din)
      text = {text, $sformatf(" A_DIN 0x%0h then 0x%0h", first.din, second.din)};
    if (first.bm != second.bm)
      text = {text, $sformatf(" A_BM 0x%0h then 0x%0h", first.bm, second.bm)};
    return text;
  endfunction

  always @(posedge clk) begin
    pins_t now;
    macro_edges++;

    // read enable only in a read
    if (ren && !(men && !wen))
      fail("read enable", path, $sformatf("A_REN 1 with A_MEN %0b and A_WEN %0b", men, wen));
    if (ren && men && !wen)
      macro_reads++;

    // no clock with no frame in hand
    if (idle) begin
      idle_edges++;
      if (!idle_seen)
        fail("idle clocks", path, "macro clock edge with no frame in hand");
      idle_seen = 1'b1;
    end

    // two passes of one frame
    if (pass >= 0) begin
      now = '{at: $time - origin[pass], men: men, wen: wen, ren: ren, addr: 10'(addr), din: 64'(din), bm: 64'(bm)};
      count_edge(path);
      if (pass == 0) begin
        first_pass.push_back(now);
      end else begin
        if (!differed && compared >= first_pass.size()) begin
          differed = 1'b1;
          fail("repeat", path, $sformatf("edge %0d, %0d ns after the reset release, is past the first pass's last",
                                         compared, now.at));
        end else if (!differed && now != first_pass[compared]) begin
          differed = 1'b1;
          fail("repeat", path, differences(first_pass[compared], now));
        end
        compared++;
      end
    end
  end

endmodule

// idle stretches: from a core reset's release until the first transfer on the synchronizer ports,
// in functional mode
module rules_idle (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic scan_en,
  input logic sample_valid,
  input logic response_valid
);

  import rules_pkg::*;

  string path;
  bit reset_seen = 1'b0;
  bit traffic = 1'b0;
  longint least_idle = 0;
  bit need_dones = 1'b0;

  initial begin
    path = parent($sformatf("%m"));
    if (!$value$plusargs("rules_idle_cycles=%d", least_idle))
      least_idle = 0;
    need_dones = $test$plusargs("rules_dones");
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      traffic = 1'b0;
      idle = 1'b0;
    end else begin
      if (sample_valid || response_valid)
        traffic = 1'b1;
      idle = reset_seen && !traffic && !test_mode && !scan_en;
      if (idle)
        idle_cycles++;
    end
  end

  // the run's summary and verdict
  final begin
    string pulses;
    pulses = "";
    foreach (done_pulses[name]) begin
      pulses = {pulses, $sformatf(" %s %0d", name, done_pulses[name])};
      if (need_dones && done_pulses[name] == 0)
        fail("done pulse", path, $sformatf("%s never pulsed in a run with frames", name));
    end
    if (idle_cycles < least_idle)
      fail("idle clocks", path, $sformatf("%0d idle clk_core cycles, the run must have at least %0d", idle_cycles,
                                          least_idle));
    $display("rules: %0d macro clock edges, %0d reads; %0d idle clk_core cycles, %0d macro clock edges in them",
             macro_edges, macro_reads, idle_cycles, idle_edges);
    $display("rules: done pulses%s", pulses);
    if (failures > shown)
      $display("rules: %0d more failures not shown", failures - shown);
    $display("%s", failures == 0 ? "RULES PASS" : "RULES FAIL");
  end

endmodule

// the done inputs of the frame sequencer, each a single clk_core cycle
module rules_done #(
  parameter int COUNT = 5,
  parameter string NAMES [COUNT] = '{"transform_done", "equalizer_done", "conv_done", "copy_done", "drain_done"}
) (
  input logic             clk,
  input logic             rst_n,
  input logic [COUNT-1:0] done
);

  import rules_pkg::*;

  string path;
  int high [COUNT];

  initial begin
    path = parent($sformatf("%m"));
    foreach (NAMES[i]) begin
      done_pulses[NAMES[i]] = 0;
      high[i] = 0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (high[i])
        high[i] = 0;
    end else begin
      foreach (high[i]) begin
        if (!done[i]) begin
          high[i] = 0;
        end else begin
          high[i]++;
          if (high[i] == 1)
            done_pulses[NAMES[i]]++;
          if (high[i] == 2)
            fail("done pulse", path, $sformatf("%s high for a second clk_core cycle", NAMES[i]));
        end
      end
    end
  end

endmodule
