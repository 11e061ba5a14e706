module clock_reset
  import tetbury_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      clk_sys,
  input  logic                      rst_core_n,
  input  logic                      rst_sys_n,
  input  logic                      div_sync,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [NUM_CORE_GATES-1:0] core_gate_en,
  input  logic                      half_gate_en,
  input  logic                      qtr_gate_en,
  input  logic                      sys_gate_en,
  output logic                      clk_half,
  output logic                      clk_qtr,
  output logic [NUM_CORE_GATES-1:0] core_gclk,
  output logic                      half_gclk,
  output logic                      qtr_gclk,
  output logic                      sys_gclk,
  output logic                      rst_core_sync_n,
  output logic                      rst_frame_n,
  output logic                      rst_half_n,
  output logic                      port_clear,
  output logic                      rst_qtr_n,
  output logic                      rst_sys_sync_n,
  output logic                      qtr_window,
  output logic                      half_window,
  output logic                      aligned,
  output logic                      realign_pulse
);

  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  logic       core_sync_n;
  logic       sys_sync_n;
  logic       core_reset_n;
  logic       sync_pulse;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       half_clock;
  logic       qtr_clock;
  logic       realign;
  logic       aligned_next;
  logic [2:0] hold;
  logic [2:0] hold_next;
  logic       frame_run;
  logic       divided_run;
  logic       divided_reset_n;
  logic       divider_reset_n;
  logic       half_sync_n;
  logic       qtr_sync_n;
  logic       test_enable;

  // port resets
  bit_synchronizer u_core_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  bit_synchronizer u_sys_sync (
    .clk   (clk_sys),
    .rst_n (rst_sys_n),
    .d     (1'b1),
    .q     (sys_sync_n)
  );

  // every reset is taken from its port in test_mode, so that shift data passing through a
  // synchronizer or a hold register cannot clear the chains
  assign core_reset_n = test_mode ? rst_core_n : core_sync_n;
  assign rst_core_sync_n = core_reset_n;
  assign rst_sys_sync_n = test_mode ? rst_sys_n : sys_sync_n;

  // divider
  // div_sync is registered on entry, so the count is loaded one edge late, with the value that
  // a clear on the pulse's own edge would have reached by then
  assign count_next = sync_pulse ? 2'd1 : count + 2'd1;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sync_pulse <= 1'b0;
      count <= 2'd0;
      half_window <= 1'b0;
      qtr_window <= 1'b0;
    end else begin
      sync_pulse <= div_sync;
      count <= count_next;
      half_window <= count[0] & ~count_next[0];
      qtr_window <= count[1] & ~count_next[1];
    end
  end

  // divided clocks, reset high to match the cleared count. In test_mode the bypass multiplexers
  // ignore them, so their reset is held inactive there: they sit on the early tap of the clk_core
  // tree, about 2 ns ahead of the core registers, and would otherwise be the only registers on the
  // reset ports' paths in shift that are clocked so early.
  assign divider_reset_n = core_reset_n | test_mode;

  always_ff @(posedge clk_core or negedge divider_reset_n) begin
    if (!divider_reset_n) begin
      half_clock <= 1'b1;
      qtr_clock <= 1'b1;
    end else begin
      half_clock <= ~count_next[0];
      qtr_clock <= ~count_next[1];
    end
  end

  // scan bypass
  sg13g2_mux2_1 u_half_mux (
    .X  (clk_half),
    .A0 (half_clock),
    .A1 (clk_core),
    .S  (test_mode)
  );

  sg13g2_mux2_1 u_qtr_mux (
    .X  (clk_qtr),
    .A0 (qtr_clock),
    .A1 (clk_core),
    .S  (test_mode)
  );

  // alignment
  // the first div_sync after a core reset only aligns the divider. A later one that finds
  // the divider out of phase is counted as a realignment.
  assign realign = sync_pulse & aligned & (count != 2'd0);
  assign aligned_next = aligned | sync_pulse;
  assign hold_next = realign ? HOLD_CYCLES : (hold != 3'd0 ? hold - 3'd1 : 3'd0);

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      aligned <= 1'b0;
      realign_pulse <= 1'b0;
      hold <= 3'd0;
      frame_run <= 1'b0;
      divided_run <= 1'b0;
    end else begin
      aligned <= aligned_next;
      realign_pulse <= realign;
      hold <= hold_next;
      frame_run <= hold_next == 3'd0;
      // the divided resets end only at the edge after a clk_half edge, never on a divided edge
      divided_run <= aligned & (hold_next == 3'd0) & (divided_run | half_window);
    end
  end

  assign rst_frame_n = test_mode ? rst_core_n : frame_run;
  assign divided_reset_n = test_mode ? rst_core_n : divided_run;

  // divided-clock resets
  bit_synchronizer u_half_sync (
    .clk   (clk_half),
    .rst_n (divided_reset_n),
    .d     (1'b1),
    .q     (half_sync_n)
  );

  bit_synchronizer u_qtr_sync (
    .clk   (clk_qtr),
    .rst_n (divided_reset_n),
    .d     (1'b1),
    .q     (qtr_sync_n)
  );

  assign rst_half_n = test_mode ? rst_core_n : half_sync_n;
  assign rst_qtr_n = test_mode ? rst_core_n : qtr_sync_n;

  // The demapper port registers are not on the divided resets, which a realignment asserts between
  // clk_half edges. They clear synchronously while the divided domains are held, so the clk_half
  // gate stays open for them.
  assign port_clear = ~divided_run;

  // root clock gates
  assign test_enable = scan_en | test_mode;

  for (genvar i = 0; i < NUM_CORE_GATES; i++) begin : g_core_gate
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (core_gate_en[i]),
      .test_enable (test_enable),
      .gated_clk   (core_gclk[i])
    );
  end

  clock_gate u_half_gate (
    .clk         (clk_half),
    .enable      (half_gate_en | port_clear),
    .test_enable (test_enable),
    .gated_clk   (half_gclk)
  );

  clock_gate u_qtr_gate (
    .clk         (clk_qtr),
    .enable      (qtr_gate_en),
    .test_enable (test_enable),
    .gated_clk   (qtr_gclk)
  );

  clock_gate u_sys_gate (
    .clk         (clk_sys),
    .enable      (sys_gate_en),
    .test_enable (test_enable),
    .gated_clk   (sys_gclk)
  );

endmodule
