module frame_sequencer
  import tetbury_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          half_gclk,
  input  logic                          rst_half_n,
  input  logic                          rst_port_n,
  input  logic                          port_clear,
  input  logic                          half_window,

  input  logic [1:0]                    frame_ready,
  input  logic [1:0]                    response_complete,
  input  logic [1:0][1:0]               frame_header,
  input  logic [1:0]                    frame_variable,
  input  logic [1:0][7:0]               response_phase,
  input  logic [1:0]                    frame_generation,
  input  logic                          writer_dropped,
  output logic [1:0]                    slot_release,

  output logic                          transform_start,
  output logic [1:0]                    transform_op,
  output logic                          transform_cir_slot,
  input  logic                          transform_done,
  output logic                          equalizer_start,
  output logic                          equalizer_second_pass,
  output logic [1:0]                    equalizer_qam,
  output logic                          equalizer_compare,
  input  logic                          equalizer_done,
  input  logic [11:0]                   equalizer_change_count,
  output logic                          conv_start,
  input  logic                          conv_done,
  output logic                          copy_start,
  input  logic                          copy_done,
  output logic                          conv_cir_slot,
  output logic                          conv_frame_slot,
  output logic [1:0]                    conv_header_tail,
  output logic [1:0]                    conv_header_head,
  output logic [7:0]                    conv_phase_tail,
  output logic [7:0]                    conv_phase_head,

  output mem_req_t [NUM_MEMS-1:0]       sequencer_req,
  input  logic [NUM_MEMS-1:0]           sequencer_gnt,
  input  logic [NUM_MEMS-1:0][63:0]     mem_rdata,

  output logic                          dmp_valid,
  output logic                          dmp_first,
  output logic [11:0]                   dmp_re,
  output logic [11:0]                   dmp_im,
  output logic [5:0]                    dmp_csi,
  input  logic                          dmp_ready,

  input  logic                          ctrl_refine,
  input  logic [1:0]                    ctrl_qam,
  output logic                          status_busy,
  output logic                          status_changes_valid,
  output logic [11:0]                   decision_changes,
  output logic                          event_frame_done,
  output logic                          event_frame_dropped,
  output logic                          event_phase_mismatch,
  output logic [2:0]                    unit_gate_en,
  output logic                          half_gate_en
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    LAUNCH,
    START,
    WAIT,
    DRAIN
  } state_t;

  localparam logic [7:0] PHASES_PN420 = 8'd225;
  localparam logic [7:0] PHASES_PN945 = 8'd200;

  state_t      state;
  logic [3:0]  step;
  logic        slot;
  logic        refine;
  logic        variable_head;
  logic [7:0]  phase_predicted;
  logic        prediction_open;
  logic        prediction_slot;
  logic        prediction_generation;
  logic [11:0] change_count;

  // units of each step
  logic        uses_transform;
  logic        uses_equalizer;
  logic        uses_conv;
  logic        uses_copy;
  logic        last_copy;
  logic [3:0]  step_next;

  always_comb begin
    uses_transform = 1'b0;
    uses_equalizer = 1'b0;
    uses_conv = 1'b0;
    uses_copy = 1'b0;
    case (step)
      4'd1,
      4'd6: begin
        uses_transform = 1'b1;
        uses_conv = 1'b1;
      end
      4'd2,
      4'd7: uses_copy = 1'b1;
      4'd4,
      4'd9: uses_equalizer = 1'b1;
      default: uses_transform = 1'b1;
    endcase
    last_copy = refine ? (step == 4'd7) : (step == 4'd2);
    step_next = (~refine & (step == 4'd3)) ? 4'd9 : step + 4'd1;
  end

  // header modes, reserved code taken as PN420
  logic [1:0]  header_tail;
  logic [1:0]  header_head;
  logic        ready_slot;
  logic        phased_tail;
  logic        phased_head;
  logic [7:0]  phase_count;
  logic [8:0]  phase_increment;
  logic [7:0]  phase_wrapped;

  assign ready_slot = ~frame_ready[0];
  assign header_tail = (frame_header[ready_slot] == 2'd3) ? HEADER_PN420 : frame_header[ready_slot];
  assign header_head = (frame_header[~ready_slot] == 2'd3) ? HEADER_PN420 : frame_header[~ready_slot];
  assign phased_tail = frame_variable[ready_slot] & (header_tail != HEADER_PN595);
  assign phased_head = frame_variable[~ready_slot] & (header_head != HEADER_PN595);

  // predicted phase of header n+1
  assign phase_count = (conv_header_head == HEADER_PN945) ? PHASES_PN945 : PHASES_PN420;
  assign phase_increment = {1'b0, conv_phase_tail} + 9'd1;
  assign phase_wrapped = (phase_increment >= {1'b0, phase_count}) ? phase_increment[7:0] - phase_count : phase_increment[7:0];

  // delivered phase of header n+1
  logic        delivered;
  assign delivered = variable_head & response_complete[~slot];

  // A prediction that step 6 did not compare is compared when header n+1's frame starts. It is
  // lost when that frame is dropped, or when a new frame is written into its slot.
  logic        successor_kept;
  logic        successor_delivered;
  assign successor_kept = prediction_open & (frame_generation[prediction_slot] == prediction_generation);
  assign successor_delivered = successor_kept & (ready_slot == prediction_slot) & response_complete[ready_slot];

  // pending dones
  logic        pending_transform;
  logic        pending_equalizer;
  logic        pending_conv;
  logic        pending_copy;
  logic        remaining_transform;
  logic        remaining_equalizer;
  logic        remaining_conv;
  logic        remaining_copy;
  logic        step_finished;

  assign remaining_transform = pending_transform & ~transform_done;
  assign remaining_equalizer = pending_equalizer & ~equalizer_done;
  assign remaining_conv = pending_conv & ~conv_done;
  assign remaining_copy = pending_copy & ~copy_done;
  assign step_finished = ~(remaining_transform | remaining_equalizer | remaining_conv | remaining_copy);

  // drain
  logic        drain_start;
  logic        drain_done;
  logic [1:0]  drain_req;
  logic [9:0]  drain_addr;

  frame_drain drain (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .half_gclk  (half_gclk),
    .rst_half_n (rst_half_n),
    .rst_port_n (rst_port_n),
    .port_clear (port_clear),
    .half_window(half_window),
    .start      (drain_start),
    .done       (drain_done),
    .read_req   (drain_req),
    .read_addr  (drain_addr),
    .read_gnt   ({sequencer_gnt[MEM_WS1], sequencer_gnt[MEM_WS0]}),
    .ws0_rdata  (mem_rdata[MEM_WS0]),
    .ws1_rdata  (mem_rdata[MEM_WS1]),
    .dmp_valid  (dmp_valid),
    .dmp_first  (dmp_first),
    .dmp_re     (dmp_re),
    .dmp_im     (dmp_im),
    .dmp_csi    (dmp_csi),
    .dmp_ready  (dmp_ready)
  );

  always_comb begin
    for (int m = 0; m < NUM_MEMS; m++) begin
      sequencer_req[m] = MEM_IDLE;
    end
    sequencer_req[MEM_WS0].req = drain_req[0];
    sequencer_req[MEM_WS0].addr = drain_addr;
    sequencer_req[MEM_WS1].req = drain_req[1];
    sequencer_req[MEM_WS1].addr = drain_addr;
  end

  // step control
  logic        own_drop;
  logic        drop_waiting;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      slot <= 1'b0;
      refine <= 1'b0;
      variable_head <= 1'b0;
      phase_predicted <= '0;
      prediction_open <= 1'b0;
      prediction_slot <= 1'b0;
      prediction_generation <= 1'b0;
      change_count <= '0;
      slot_release <= '0;
      transform_start <= 1'b0;
      transform_op <= OP_T_H;
      transform_cir_slot <= 1'b0;
      equalizer_start <= 1'b0;
      equalizer_second_pass <= 1'b0;
      equalizer_qam <= QAM_4;
      equalizer_compare <= 1'b0;
      conv_start <= 1'b0;
      copy_start <= 1'b0;
      conv_cir_slot <= 1'b0;
      conv_frame_slot <= 1'b0;
      conv_header_tail <= HEADER_PN420;
      conv_header_head <= HEADER_PN420;
      conv_phase_tail <= '0;
      conv_phase_head <= '0;
      pending_transform <= 1'b0;
      pending_equalizer <= 1'b0;
      pending_conv <= 1'b0;
      pending_copy <= 1'b0;
      drain_start <= 1'b0;
      own_drop <= 1'b0;
      status_busy <= 1'b0;
      status_changes_valid <= 1'b0;
      decision_changes <= '0;
      event_frame_done <= 1'b0;
      event_phase_mismatch <= 1'b0;
    end else begin
      slot_release <= '0;
      transform_start <= 1'b0;
      equalizer_start <= 1'b0;
      conv_start <= 1'b0;
      copy_start <= 1'b0;
      drain_start <= 1'b0;
      own_drop <= 1'b0;
      event_frame_done <= 1'b0;
      event_phase_mismatch <= 1'b0;
      prediction_open <= successor_kept;

      case (state)
        // a frame without a complete response is dropped when it could start; the
        // release pulse masks frame_ready for the cycle it takes the writer to see it
        IDLE: begin
          if ((|frame_ready) & ~(|slot_release)) begin
            prediction_open <= 1'b0;
            event_phase_mismatch <= successor_delivered & (response_phase[ready_slot] != phase_predicted);
            if (response_complete[ready_slot]) begin
              state <= SETUP;
              status_busy <= 1'b1;
              slot <= ready_slot;
              refine <= ctrl_refine;
              equalizer_qam <= ctrl_qam;
              transform_cir_slot <= ready_slot;
              conv_cir_slot <= ready_slot;
              conv_frame_slot <= ready_slot;
              conv_header_tail <= header_tail;
              conv_header_head <= header_head;
              variable_head <= phased_head;
              conv_phase_tail <= phased_tail ? response_phase[ready_slot] : 8'd0;
              prediction_slot <= ~ready_slot;
              prediction_generation <= frame_generation[~ready_slot];
            end else begin
              slot_release[ready_slot] <= 1'b1;
              own_drop <= 1'b1;
            end
          end
        end

        SETUP: begin
          phase_predicted <= variable_head ? phase_wrapped : 8'd0;
          prediction_open <= variable_head;
          conv_phase_head <= variable_head ? phase_wrapped : 8'd0;
          step <= 4'd1;
          state <= LAUNCH;
        end

        LAUNCH: begin
          if (step == 4'd6) begin
            if (delivered) begin
              conv_phase_head <= response_phase[~slot];
              event_phase_mismatch <= response_phase[~slot] != phase_predicted;
              prediction_open <= 1'b0;
            end
          end
          state <= START;
        end

        START: begin
          transform_start <= uses_transform;
          conv_start <= uses_conv;
          copy_start <= uses_copy;
          equalizer_start <= uses_equalizer;
          pending_transform <= uses_transform;
          pending_conv <= uses_conv;
          pending_copy <= uses_copy;
          pending_equalizer <= uses_equalizer;
          case (step)
            4'd3,
            4'd8: transform_op <= OP_T_Y;
            4'd5: transform_op <= OP_T_INV;
            default: transform_op <= OP_T_H;
          endcase
          equalizer_second_pass <= step == 4'd9;
          equalizer_compare <= (step == 4'd9) & refine;
          state <= WAIT;
        end

        WAIT: begin
          pending_transform <= remaining_transform;
          pending_equalizer <= remaining_equalizer;
          pending_conv <= remaining_conv;
          pending_copy <= remaining_copy;
          if (equalizer_done) begin
            change_count <= equalizer_change_count;
          end
          if (step_finished) begin
            if (last_copy) begin
              slot_release[slot] <= 1'b1;
            end
            if (step == 4'd9) begin
              drain_start <= 1'b1;
              state <= DRAIN;
            end else begin
              step <= step_next;
              state <= LAUNCH;
            end
          end
        end

        DRAIN: begin
          if (drain_done) begin
            event_frame_done <= 1'b1;
            status_busy <= 1'b0;
            status_changes_valid <= refine;
            decision_changes <= refine ? change_count : 12'd0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // dropped frames from both sides, one pulse each
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      drop_waiting <= 1'b0;
      event_frame_dropped <= 1'b0;
    end else begin
      event_frame_dropped <= writer_dropped | own_drop | drop_waiting;
      drop_waiting <= (own_drop | drop_waiting) & writer_dropped;
    end
  end

  // clock gate enables, raised a cycle before each start and lowered a cycle after each done
  logic        transform_done_last;
  logic        equalizer_done_last;
  logic        convolver_done_last;
  logic        launch;

  assign launch = state == LAUNCH;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      transform_done_last <= 1'b0;
      equalizer_done_last <= 1'b0;
      convolver_done_last <= 1'b0;
      unit_gate_en <= '0;
      half_gate_en <= 1'b0;
    end else begin
      transform_done_last <= transform_done;
      equalizer_done_last <= equalizer_done;
      convolver_done_last <= conv_done | copy_done;
      if (launch & uses_transform) begin
        unit_gate_en[GATE_TRANSFORM] <= 1'b1;
      end else if (transform_done_last) begin
        unit_gate_en[GATE_TRANSFORM] <= 1'b0;
      end
      if (launch & uses_equalizer) begin
        unit_gate_en[GATE_EQUALIZER] <= 1'b1;
      end else if (equalizer_done_last) begin
        unit_gate_en[GATE_EQUALIZER] <= 1'b0;
      end
      if (launch & (uses_conv | uses_copy)) begin
        unit_gate_en[GATE_CONVOLVER] <= 1'b1;
      end else if (convolver_done_last) begin
        unit_gate_en[GATE_CONVOLVER] <= 1'b0;
      end
      // taken by the clk_half gate's latch, so it changes only at the edge after a clk_half edge
      if (half_window) begin
        half_gate_en <= (state == DRAIN) | drain_start;
      end
    end
  end

endmodule
