module views_harness (
  input         clk_core,
  input         clk_sys,
  input         rst_core_n,
  input         rst_sys_n,
  input         div_sync,
  input         syn_sample_valid,
  input         syn_sample_first,
  input  [9:0]  syn_sample_re,
  input  [9:0]  syn_sample_im,
  input         syn_cir_valid,
  input         syn_cir_first,
  input  [7:0]  syn_cir_phase,
  input  [15:0] syn_cir_re,
  input  [15:0] syn_cir_im,
  output        dmp_valid,
  output        dmp_first,
  output [11:0] dmp_re,
  output [11:0] dmp_im,
  output [5:0]  dmp_csi,
  input         dmp_ready,
  input         reg_req,
  input         reg_write,
  input  [7:0]  reg_addr,
  input  [15:0] reg_wdata,
  output        reg_ack,
  output [15:0] reg_rdata,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  wire core_tree, sys_tree, divider_tree;
  wire syn_pulse, syn_not0, syn_next0, syn_same, syn_next1, syn_clock_next, syn_clock, syn_clk_qtr;
  wire [1:0] syn_count;
  wire dmp_pulse, dmp_not0, dmp_next0, dmp_clock_next, dmp_clock, dmp_clk_half;
  wire dmp_count;

  // chip clock tree to the neighbours, with an early tap for their dividers
  sg13g2_buf_8 u_core_tree (.A(clk_core), .X(core_tree));
  sg13g2_buf_8 u_sys_tree (.A(clk_sys), .X(sys_tree));
  sg13g2_buf_8 u_divider_tree (.A(clk_core), .X(divider_tree));

  // synchronizer's divider by four, loaded by div_sync as the block's
  sg13g2_dfrbpq_1 u_syn_pulse (.CLK(divider_tree), .D(div_sync), .RESET_B(rst_core_n), .Q(syn_pulse));
  sg13g2_inv_1 u_syn_not0 (.A(syn_count[0]), .Y(syn_not0));
  sg13g2_or2_1 u_syn_next0 (.A(syn_pulse), .B(syn_not0), .X(syn_next0));
  sg13g2_xnor2_1 u_syn_same (.A(syn_count[1]), .B(syn_count[0]), .Y(syn_same));
  sg13g2_nor2_1 u_syn_next1 (.A(syn_pulse), .B(syn_same), .Y(syn_next1));
  sg13g2_dfrbpq_1 u_syn_count0 (.CLK(divider_tree), .D(syn_next0), .RESET_B(rst_core_n), .Q(syn_count[0]));
  sg13g2_dfrbpq_1 u_syn_count1 (.CLK(divider_tree), .D(syn_next1), .RESET_B(rst_core_n), .Q(syn_count[1]));
  sg13g2_inv_1 u_syn_low (.A(syn_next1), .Y(syn_clock_next));
  sg13g2_dfrbpq_1 u_syn_clock (.CLK(divider_tree), .D(syn_clock_next), .RESET_B(rst_core_n), .Q(syn_clock));
  sg13g2_buf_8 u_qtr_tree (.A(syn_clock), .X(syn_clk_qtr));

  // demapper's divider by two
  sg13g2_dfrbpq_1 u_dmp_pulse (.CLK(divider_tree), .D(div_sync), .RESET_B(rst_core_n), .Q(dmp_pulse));
  sg13g2_inv_1 u_dmp_not0 (.A(dmp_count), .Y(dmp_not0));
  sg13g2_or2_1 u_dmp_next0 (.A(dmp_pulse), .B(dmp_not0), .X(dmp_next0));
  sg13g2_dfrbpq_1 u_dmp_count0 (.CLK(divider_tree), .D(dmp_next0), .RESET_B(rst_core_n), .Q(dmp_count));
  sg13g2_nor2_1 u_dmp_low (.A(dmp_pulse), .B(dmp_not0), .Y(dmp_clock_next));
  sg13g2_dfrbpq_1 u_dmp_clock (.CLK(divider_tree), .D(dmp_clock_next), .RESET_B(rst_core_n), .Q(dmp_clock));
  sg13g2_buf_8 u_half_tree (.A(dmp_clock), .X(dmp_clk_half));

  tetbury_ce u_block (
    .clk_core         (clk_core),
    .clk_sys          (clk_sys),
    .rst_core_n       (rst_core_n),
    .rst_sys_n        (rst_sys_n),
    .div_sync         (div_sync),
    .syn_sample_valid (syn_sample_valid),
    .syn_sample_first (syn_sample_first),
    .syn_sample_re    (syn_sample_re),
    .syn_sample_im    (syn_sample_im),
    .syn_cir_valid    (syn_cir_valid),
    .syn_cir_first    (syn_cir_first),
    .syn_cir_phase    (syn_cir_phase),
    .syn_cir_re       (syn_cir_re),
    .syn_cir_im       (syn_cir_im),
    .dmp_valid        (dmp_valid),
    .dmp_first        (dmp_first),
    .dmp_re           (dmp_re),
    .dmp_im           (dmp_im),
    .dmp_csi          (dmp_csi),
    .dmp_ready        (dmp_ready),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
