module tetbury_ce #(
  parameter int LANES = 16
) (
  input  logic        clk_core,
  input  logic        clk_sys,
  input  logic        rst_core_n,
  input  logic        rst_sys_n,
  input  logic        div_sync,

  input  logic        syn_sample_valid,
  input  logic        syn_sample_first,
  input  logic [9:0]  syn_sample_re,
  input  logic [9:0]  syn_sample_im,
  input  logic        syn_cir_valid,
  input  logic        syn_cir_first,
  input  logic [7:0]  syn_cir_phase,
  input  logic [15:0] syn_cir_re,
  input  logic [15:0] syn_cir_im,

  output logic        dmp_valid,
  output logic        dmp_first,
  output logic [11:0] dmp_re,
  output logic [11:0] dmp_im,
  output logic [5:0]  dmp_csi,
  input  logic        dmp_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import tetbury_pkg::*;

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  // clocks and resets
  logic                      clk_half;
  logic                      clk_qtr;
  logic [NUM_CORE_GATES-1:0] core_gate_en;
  logic [NUM_CORE_GATES-1:0] core_gclk;
  logic                      half_gate_en;
  logic                      qtr_gate_en;
  logic                      sys_gate_en;
  logic                      half_gclk;
  logic                      qtr_gclk;
  logic                      sys_gclk;
  logic                      rst_core_sync_n;
  logic                      rst_frame_n;
  logic                      rst_half_n;
  logic                      port_clear;
  logic                      rst_qtr_n;
  logic                      rst_sys_sync_n;
  logic                      qtr_window;
  logic                      half_window;
  logic                      aligned;
  logic                      realign_pulse;

  clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .clk_sys         (clk_sys),
    .rst_core_n      (rst_core_n),
    .rst_sys_n       (rst_sys_n),
    .div_sync        (div_sync),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .core_gate_en    (core_gate_en),
    .half_gate_en    (half_gate_en),
    .qtr_gate_en     (qtr_gate_en),
    .sys_gate_en     (sys_gate_en),
    .clk_half        (clk_half),
    .clk_qtr         (clk_qtr),
    .core_gclk       (core_gclk),
    .half_gclk       (half_gclk),
    .qtr_gclk        (qtr_gclk),
    .sys_gclk        (sys_gclk),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_frame_n     (rst_frame_n),
    .rst_half_n      (rst_half_n),
    .port_clear      (port_clear),
    .rst_qtr_n       (rst_qtr_n),
    .rst_sys_sync_n  (rst_sys_sync_n),
    .qtr_window      (qtr_window),
    .half_window     (half_window),
    .aligned         (aligned),
    .realign_pulse   (realign_pulse)
  );

  // register port
  logic        ctrl_enable;
  logic        ctrl_refine;
  logic [1:0]  ctrl_header;
  logic        ctrl_variable;
  logic [1:0]  ctrl_qam;
  logic        status_busy;
  logic        status_changes_valid;
  logic [11:0] decision_changes;
  logic        event_frame_done;
  logic        event_frame_dropped;
  logic        event_phase_mismatch;

  register_port u_register_port (
    .clk_sys              (clk_sys),
    .sys_gclk             (sys_gclk),
    .rst_sys_n            (rst_sys_sync_n),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .sys_gate_en          (sys_gate_en),
    .ctrl_enable          (ctrl_enable),
    .ctrl_refine          (ctrl_refine),
    .ctrl_header          (ctrl_header),
    .ctrl_variable        (ctrl_variable),
    .ctrl_qam             (ctrl_qam),
    .status_aligned       (aligned),
    .status_busy          (status_busy),
    .status_changes_valid (status_changes_valid),
    .decision_changes     (decision_changes),
    .event_frame_done     (event_frame_done),
    .event_frame_dropped  (event_frame_dropped),
    .event_phase_mismatch (event_phase_mismatch),
    .event_realign        (realign_pulse)
  );

  // memory requests and grants
  mem_req_t [NUM_MEMS-1:0]       writer_req;
  mem_req_t [NUM_MEMS-1:0]       transform_req;
  mem_req_t [NUM_MEMS-1:0]       equalizer_req;
  mem_req_t [NUM_MEMS-1:0]       convolver_req;
  mem_req_t [NUM_MEMS-1:0]       sequencer_req;
  logic [NUM_MEMS-1:0]           transform_gnt;
  logic [NUM_MEMS-1:0]           equalizer_gnt;
  logic [NUM_MEMS-1:0]           convolver_gnt;
  logic [NUM_MEMS-1:0]           sequencer_gnt;
  logic [NUM_MEMS-1:0][63:0]     mem_rdata;
  mem_req_t [NUM_MEMS-1:0]       macro_req;
  logic [NUM_MEMS-1:0][63:0]     macro_dout;
  logic [NUM_MEMS-1:0]           mem_active;
  logic [NUM_MEMS-1:0]           mem_clk;

  // unit controls
  logic        transform_start;
  logic [1:0]  transform_op;
  logic        transform_cir_slot;
  logic        transform_done;
  logic        equalizer_start;
  logic        equalizer_second_pass;
  logic [1:0]  equalizer_qam;
  logic        equalizer_compare;
  logic        equalizer_done;
  logic [11:0] equalizer_change_count;
  logic        conv_start;
  logic        conv_done;
  logic        copy_start;
  logic        copy_done;
  logic        conv_cir_slot;
  logic        conv_frame_slot;
  logic [1:0]  conv_header_tail;
  logic [1:0]  conv_header_head;
  logic [7:0]  conv_phase_tail;
  logic [7:0]  conv_phase_head;
  logic [2:0]  unit_gate_en;

  // frame slots
  logic [1:0]      frame_ready;
  logic [1:0]      response_complete;
  logic [1:0][1:0] frame_header;
  logic [1:0]      frame_variable;
  logic [1:0][7:0] response_phase;
  logic [1:0]      frame_generation;
  logic            writer_dropped;
  logic [1:0]      slot_release;

  frame_writer u_frame_writer (
    .clk_qtr          (clk_qtr),
    .qtr_gclk         (qtr_gclk),
    .rst_qtr_n        (rst_qtr_n),
    .clk_core         (clk_core),
    .rst_n            (rst_frame_n),
    .qtr_window       (qtr_window),
    .syn_sample_valid (syn_sample_valid),
    .syn_sample_first (syn_sample_first),
    .syn_sample_re    (syn_sample_re),
    .syn_sample_im    (syn_sample_im),
    .syn_cir_valid    (syn_cir_valid),
    .syn_cir_first    (syn_cir_first),
    .syn_cir_phase    (syn_cir_phase),
    .syn_cir_re       (syn_cir_re),
    .syn_cir_im       (syn_cir_im),
    .ctrl_enable      (ctrl_enable),
    .ctrl_header      (ctrl_header),
    .ctrl_variable    (ctrl_variable),
    .writer_req       (writer_req),
    .qtr_gate_en      (qtr_gate_en),
    .frame_ready       (frame_ready),
    .response_complete (response_complete),
    .frame_header      (frame_header),
    .frame_variable    (frame_variable),
    .response_phase    (response_phase),
    .frame_generation  (frame_generation),
    .writer_dropped    (writer_dropped),
    .slot_release      (slot_release)
  );

  frame_sequencer u_frame_sequencer (
    .clk_core               (clk_core),
    .rst_n                  (rst_frame_n),
    .half_gclk              (half_gclk),
    .rst_half_n             (rst_half_n),
    .rst_port_n             (rst_core_sync_n),
    .port_clear             (port_clear),
    .half_window            (half_window),
    .frame_ready            (frame_ready),
    .response_complete      (response_complete),
    .frame_header           (frame_header),
    .frame_variable         (frame_variable),
    .response_phase         (response_phase),
    .frame_generation       (frame_generation),
    .writer_dropped         (writer_dropped),
    .slot_release           (slot_release),
    .transform_start        (transform_start),
    .transform_op           (transform_op),
    .transform_cir_slot     (transform_cir_slot),
    .transform_done         (transform_done),
    .equalizer_start        (equalizer_start),
    .equalizer_second_pass  (equalizer_second_pass),
    .equalizer_qam          (equalizer_qam),
    .equalizer_compare      (equalizer_compare),
    .equalizer_done         (equalizer_done),
    .equalizer_change_count (equalizer_change_count),
    .conv_start             (conv_start),
    .conv_done              (conv_done),
    .copy_start             (copy_start),
    .copy_done              (copy_done),
    .conv_cir_slot          (conv_cir_slot),
    .conv_frame_slot        (conv_frame_slot),
    .conv_header_tail       (conv_header_tail),
    .conv_header_head       (conv_header_head),
    .conv_phase_tail        (conv_phase_tail),
    .conv_phase_head        (conv_phase_head),
    .sequencer_req          (sequencer_req),
    .sequencer_gnt          (sequencer_gnt),
    .mem_rdata              (mem_rdata),
    .dmp_valid              (dmp_valid),
    .dmp_first              (dmp_first),
    .dmp_re                 (dmp_re),
    .dmp_im                 (dmp_im),
    .dmp_csi                (dmp_csi),
    .dmp_ready              (dmp_ready),
    .ctrl_refine            (ctrl_refine),
    .ctrl_qam               (ctrl_qam),
    .status_busy            (status_busy),
    .status_changes_valid   (status_changes_valid),
    .decision_changes       (decision_changes),
    .event_frame_done       (event_frame_done),
    .event_frame_dropped    (event_frame_dropped),
    .event_phase_mismatch   (event_phase_mismatch),
    .unit_gate_en           (unit_gate_en),
    .half_gate_en           (half_gate_en)
  );

  spill_convolver #(
    .LANES (LANES)
  ) u_spill_convolver (
    .clk         (core_gclk[GATE_CONVOLVER]),
    .rst_n       (rst_frame_n),
    .conv_start  (conv_start),
    .conv_done   (conv_done),
    .copy_start  (copy_start),
    .copy_done   (copy_done),
    .cir_slot    (conv_cir_slot),
    .frame_slot  (conv_frame_slot),
    .header_tail (conv_header_tail),
    .header_head (conv_header_head),
    .phase_tail  (conv_phase_tail),
    .phase_head  (conv_phase_head),
    .mem_req     (convolver_req),
    .mem_gnt     (convolver_gnt),
    .mem_rdata   (mem_rdata)
  );

  // the engine's own register-bank gates open in scan like the root gates
  logic gate_test_enable;

  assign gate_test_enable = scan_en | test_mode;

  transform_engine u_transform_engine (
    .clk         (core_gclk[GATE_TRANSFORM]),
    .rst_n       (rst_frame_n),
    .test_enable (gate_test_enable),
    .start       (transform_start),
    .op          (transform_op),
    .cir_slot    (transform_cir_slot),
    .done        (transform_done),
    .mem_req     (transform_req),
    .mem_gnt     (transform_gnt),
    .mem_rdata   (mem_rdata)
  );

  equalizer_estimator u_equalizer_estimator (
    .clk          (core_gclk[GATE_EQUALIZER]),
    .rst_n        (rst_frame_n),
    .start        (equalizer_start),
    .second_pass  (equalizer_second_pass),
    .qam          (equalizer_qam),
    .compare      (equalizer_compare),
    .done         (equalizer_done),
    .change_count (equalizer_change_count),
    .mem_req      (equalizer_req),
    .mem_gnt      (equalizer_gnt),
    .mem_rdata    (mem_rdata)
  );

  // root clock gates
  assign core_gate_en[GATE_TRANSFORM] = unit_gate_en[0];
  assign core_gate_en[GATE_EQUALIZER] = unit_gate_en[1];
  assign core_gate_en[GATE_CONVOLVER] = unit_gate_en[2];
  assign core_gate_en[GATE_FB] = |mem_active[MEM_FB3:MEM_FB0];
  assign core_gate_en[GATE_WS] = |mem_active[MEM_WS1:MEM_WS0];
  assign core_gate_en[GATE_CH] = |mem_active[MEM_CH1:MEM_CH0];
  assign core_gate_en[GATE_DEC] = mem_active[MEM_DEC];
  assign core_gate_en[GATE_CIR] = mem_active[MEM_CIR];

  assign mem_clk[MEM_FB0] = core_gclk[GATE_FB];
  assign mem_clk[MEM_FB1] = core_gclk[GATE_FB];
  assign mem_clk[MEM_FB2] = core_gclk[GATE_FB];
  assign mem_clk[MEM_FB3] = core_gclk[GATE_FB];
  assign mem_clk[MEM_WS0] = core_gclk[GATE_WS];
  assign mem_clk[MEM_WS1] = core_gclk[GATE_WS];
  assign mem_clk[MEM_CH0] = core_gclk[GATE_CH];
  assign mem_clk[MEM_CH1] = core_gclk[GATE_CH];
  assign mem_clk[MEM_DEC] = core_gclk[GATE_DEC];
  assign mem_clk[MEM_CIR] = core_gclk[GATE_CIR];

  // memory steering
  memory_steering u_memory_steering (
    .clk_core      (clk_core),
    .rst_n         (rst_core_sync_n),
    .mem_clk       (mem_clk),
    .qtr_window    (qtr_window),
    .writer_req    (writer_req),
    .transform_req (transform_req),
    .equalizer_req (equalizer_req),
    .convolver_req (convolver_req),
    .sequencer_req (sequencer_req),
    .transform_gnt (transform_gnt),
    .equalizer_gnt (equalizer_gnt),
    .convolver_gnt (convolver_gnt),
    .sequencer_gnt (sequencer_gnt),
    .mem_rdata     (mem_rdata),
    .macro_req     (macro_req),
    .macro_dout    (macro_dout),
    .mem_active    (mem_active)
  );

  // frame buffer
  sram_1024x64 u_fb0 (
    .clk   (mem_clk[MEM_FB0]),
    .req   (macro_req[MEM_FB0].req),
    .we    (macro_req[MEM_FB0].we),
    .addr  (macro_req[MEM_FB0].addr),
    .wdata (macro_req[MEM_FB0].wdata),
    .mask  (macro_req[MEM_FB0].mask),
    .rdata (macro_dout[MEM_FB0])
  );

  sram_1024x64 u_fb1 (
    .clk   (mem_clk[MEM_FB1]),
    .req   (macro_req[MEM_FB1].req),
    .we    (macro_req[MEM_FB1].we),
    .addr  (macro_req[MEM_FB1].addr),
    .wdata (macro_req[MEM_FB1].wdata),
    .mask  (macro_req[MEM_FB1].mask),
    .rdata (macro_dout[MEM_FB1])
  );

  sram_1024x64 u_fb2 (
    .clk   (mem_clk[MEM_FB2]),
    .req   (macro_req[MEM_FB2].req),
    .we    (macro_req[MEM_FB2].we),
    .addr  (macro_req[MEM_FB2].addr),
    .wdata (macro_req[MEM_FB2].wdata),
    .mask  (macro_req[MEM_FB2].mask),
    .rdata (macro_dout[MEM_FB2])
  );

  sram_1024x64 u_fb3 (
    .clk   (mem_clk[MEM_FB3]),
    .req   (macro_req[MEM_FB3].req),
    .we    (macro_req[MEM_FB3].we),
    .addr  (macro_req[MEM_FB3].addr),
    .wdata (macro_req[MEM_FB3].wdata),
    .mask  (macro_req[MEM_FB3].mask),
    .rdata (macro_dout[MEM_FB3])
  );

  // workspace
  sram_1024x64 u_ws0 (
    .clk   (mem_clk[MEM_WS0]),
    .req   (macro_req[MEM_WS0].req),
    .we    (macro_req[MEM_WS0].we),
    .addr  (macro_req[MEM_WS0].addr),
    .wdata (macro_req[MEM_WS0].wdata),
    .mask  (macro_req[MEM_WS0].mask),
    .rdata (macro_dout[MEM_WS0])
  );

  sram_1024x64 u_ws1 (
    .clk   (mem_clk[MEM_WS1]),
    .req   (macro_req[MEM_WS1].req),
    .we    (macro_req[MEM_WS1].we),
    .addr  (macro_req[MEM_WS1].addr),
    .wdata (macro_req[MEM_WS1].wdata),
    .mask  (macro_req[MEM_WS1].mask),
    .rdata (macro_dout[MEM_WS1])
  );

  // channel response and head corrections
  sram_1024x64 u_ch0 (
    .clk   (mem_clk[MEM_CH0]),
    .req   (macro_req[MEM_CH0].req),
    .we    (macro_req[MEM_CH0].we),
    .addr  (macro_req[MEM_CH0].addr),
    .wdata (macro_req[MEM_CH0].wdata),
    .mask  (macro_req[MEM_CH0].mask),
    .rdata (macro_dout[MEM_CH0])
  );

  sram_1024x64 u_ch1 (
    .clk   (mem_clk[MEM_CH1]),
    .req   (macro_req[MEM_CH1].req),
    .we    (macro_req[MEM_CH1].we),
    .addr  (macro_req[MEM_CH1].addr),
    .wdata (macro_req[MEM_CH1].wdata),
    .mask  (macro_req[MEM_CH1].mask),
    .rdata (macro_dout[MEM_CH1])
  );

  // decisions
  sram_512x64 u_dec (
    .clk   (mem_clk[MEM_DEC]),
    .req   (macro_req[MEM_DEC].req),
    .we    (macro_req[MEM_DEC].we),
    .addr  (macro_req[MEM_DEC].addr[8:0]),
    .wdata (macro_req[MEM_DEC].wdata),
    .mask  (macro_req[MEM_DEC].mask),
    .rdata (macro_dout[MEM_DEC])
  );

  // impulse responses
  sram_512x32 u_cir (
    .clk   (mem_clk[MEM_CIR]),
    .req   (macro_req[MEM_CIR].req),
    .we    (macro_req[MEM_CIR].we),
    .addr  (macro_req[MEM_CIR].addr[8:0]),
    .wdata (macro_req[MEM_CIR].wdata[31:0]),
    .mask  (macro_req[MEM_CIR].mask[31:0]),
    .rdata (macro_dout[MEM_CIR][31:0])
  );

  assign macro_dout[MEM_CIR][63:32] = 32'h0;

endmodule
