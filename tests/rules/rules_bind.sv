bind RM_IHPSG13_1P_1024x64_c2_bm_bist rules_macro #(.ADDRESS_BITS(10), .DATA_BITS(64)) rules_pins (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .bm(A_BM)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist rules_macro #(.ADDRESS_BITS(9), .DATA_BITS(64)) rules_pins (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .bm(A_BM)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist rules_macro #(.ADDRESS_BITS(9), .DATA_BITS(32)) rules_pins (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .bm(A_BM)
);

bind tetbury_ce rules_idle rules_idle (
  .clk(clk_core), .rst_n(rst_core_n), .test_mode(test_mode), .scan_en(scan_en),
  .sample_valid(syn_sample_valid), .response_valid(syn_cir_valid)
);

bind frame_sequencer rules_done rules_done (
  .clk(clk_core), .rst_n(rst_n), .done({drain_done, copy_done, conv_done, equalizer_done, transform_done})
);
