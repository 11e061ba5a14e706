module frame_writer
  import tetbury_pkg::*;
(
  input  logic                    clk_qtr,
  input  logic                    qtr_gclk,
  input  logic                    rst_qtr_n,
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    qtr_window,

  input  logic                    syn_sample_valid,
  input  logic                    syn_sample_first,
  input  logic [9:0]              syn_sample_re,
  input  logic [9:0]              syn_sample_im,
  input  logic                    syn_cir_valid,
  input  logic                    syn_cir_first,
  input  logic [7:0]              syn_cir_phase,
  input  logic [15:0]             syn_cir_re,
  input  logic [15:0]             syn_cir_im,

  input  logic                    ctrl_enable,
  input  logic [1:0]              ctrl_header,
  input  logic                    ctrl_variable,

  output mem_req_t [NUM_MEMS-1:0] writer_req,
  output logic                    qtr_gate_en,

  output logic [1:0]              frame_ready,
  output logic [1:0]              response_complete,
  output logic [1:0][1:0]         frame_header,
  output logic [1:0]              frame_variable,
  output logic [1:0][7:0]         response_phase,
  output logic [1:0]              frame_generation,
  output logic                    writer_dropped,
  input  logic [1:0]              slot_release
);

  localparam logic [12:0] LENGTH_PN420 = 13'd4200;
  localparam logic [12:0] LENGTH_PN595 = 13'd4375;
  localparam logic [12:0] LENGTH_PN945 = 13'd4725;
  localparam logic [12:0] HEAD_LAST = 13'd254;
  localparam logic [6:0] SILENCE_LIMIT = 7'd64;
  localparam logic [5:0] OFFSET_LAST = 6'd62;

  // port capture, ungated so that the first sample after idle is taken with its valid
  logic        sample_valid;
  logic        sample_first;
  logic [9:0]  sample_re;
  logic [9:0]  sample_im;
  logic        cir_valid;
  logic        cir_first;
  logic [7:0]  cir_phase;
  logic [15:0] cir_re;
  logic [15:0] cir_im;
  logic        enable_qtr;
  logic        enable_core;
  logic [1:0]  header_core;
  logic        variable_core;

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_re <= '0;
      sample_im <= '0;
      cir_valid <= 1'b0;
      cir_first <= 1'b0;
      cir_phase <= '0;
      cir_re <= '0;
      cir_im <= '0;
      enable_qtr <= 1'b0;
    end else begin
      sample_valid <= syn_sample_valid;
      sample_first <= syn_sample_first;
      sample_re <= syn_sample_re;
      sample_im <= syn_sample_im;
      cir_valid <= syn_cir_valid;
      cir_first <= syn_cir_first;
      cir_phase <= syn_cir_phase;
      cir_re <= syn_cir_re;
      cir_im <= syn_cir_im;
      enable_qtr <= enable_core;
    end
  end

  // frame being written
  logic        writing;
  logic        head_only;
  logic        cur;
  logic [12:0] count;
  logic [1:0]  lane;
  logic [5:0]  word_offset;
  logic        word_half;
  logic [9:0]  word_addr;
  logic [6:0]  silence;

  // slot state
  logic [1:0]      live;
  logic [1:0]      head_ready;
  logic [1:0]      cir_complete;
  logic [1:0][1:0] slot_header;
  logic [1:0]      slot_variable;
  logic [1:0][7:0] slot_phase;
  logic [1:0]      slot_generation;

  // response being written
  logic        cir_active;
  logic [7:0]  tap;

  // write requests
  logic [3:0]  fb_req;
  logic [9:0]  fb_addr;
  logic [59:0] fb_data;
  logic [2:0]  fb_lanes;
  logic        cir_req;
  logic [8:0]  cir_addr;
  logic [31:0] cir_data;

  // crossings from clk_core
  logic [1:0]  release_toggle;
  logic [1:0]  release_seen;
  logic [1:0]  release_last;
  logic [2:0]  drop_count;

  logic [1:0]  release_event;
  logic [12:0] frame_length;

  assign release_event = release_seen ^ release_last;

  always_comb begin
    case (slot_header[cur])
      HEADER_PN595: frame_length = LENGTH_PN595;
      HEADER_PN945: frame_length = LENGTH_PN945;
      default: frame_length = LENGTH_PN420;
    endcase
  end

  // next state
  logic            writing_next;
  logic            head_only_next;
  logic            cur_next;
  logic [12:0]     count_next;
  logic [1:0]      lane_next;
  logic [5:0]      word_offset_next;
  logic            word_half_next;
  logic [9:0]      word_addr_next;
  logic [6:0]      silence_next;
  logic [1:0]      live_next;
  logic [1:0]      head_ready_next;
  logic [1:0]      cir_complete_next;
  logic [1:0][1:0] slot_header_next;
  logic [1:0]      slot_variable_next;
  logic [1:0][7:0] slot_phase_next;
  logic [1:0]      slot_generation_next;
  logic            cir_active_next;
  logic [7:0]      tap_next;
  logic [3:0]      fb_req_next;
  logic [9:0]      fb_addr_next;
  logic [59:0]     fb_data_next;
  logic [2:0]      fb_lanes_next;
  logic            cir_req_next;
  logic [8:0]      cir_addr_next;
  logic [31:0]     cir_data_next;
  logic [1:0]      drops;

  logic            frame_open;
  logic            at_length;
  logic            predecessor_waiting;
  logic            complete;
  logic            target;
  logic            target_free;
  logic            store;
  logic            restart;
  logic            slot;
  logic [12:0]     position;
  logic [1:0]      position_lane;
  logic [5:0]      position_offset;
  logic            position_half;
  logic [9:0]      position_addr;
  logic            word_end;
  logic            tap_open;

  always_comb begin
    writing_next = writing;
    head_only_next = head_only;
    cur_next = cur;
    count_next = count;
    lane_next = lane;
    word_offset_next = word_offset;
    word_half_next = word_half;
    word_addr_next = word_addr;
    silence_next = silence;
    live_next = live & ~release_event;
    head_ready_next = head_ready & ~release_event;
    cir_complete_next = cir_complete;
    slot_header_next = slot_header;
    slot_variable_next = slot_variable;
    slot_phase_next = slot_phase;
    slot_generation_next = slot_generation;
    cir_active_next = cir_active;
    tap_next = tap;
    fb_req_next = '0;
    fb_addr_next = fb_addr;
    fb_data_next = fb_data;
    fb_lanes_next = fb_lanes;
    cir_req_next = 1'b0;
    cir_addr_next = cir_addr;
    cir_data_next = cir_data;
    drops = '0;

    frame_open = writing & ~head_only;
    at_length = count == frame_length;
    predecessor_waiting = writing & live[~cur] & ~head_ready[~cur];
    complete = 1'b0;
    target = 1'b0;
    target_free = 1'b0;
    store = 1'b0;
    restart = 1'b0;
    slot = cur;

    // frame boundaries and drop rules
    if (sample_valid & sample_first) begin
      complete = frame_open & at_length;
      target = writing ? ~cur : 1'b0;
      if (frame_open & ~at_length) begin
        drops = drops + 2'd1;
      end
      if (predecessor_waiting) begin
        drops = drops + 2'd1;
        live_next[~cur] = 1'b0;
      end
      if (writing) begin
        target_free = ~live_next[~cur];
      end else begin
        target_free = ~live_next[0] & ~live_next[1];
      end
      cir_active_next = 1'b0;
      if (target_free & (enable_qtr | complete)) begin
        restart = 1'b1;
        store = 1'b1;
        slot = target;
        writing_next = 1'b1;
        head_only_next = ~enable_qtr;
        cur_next = target;
        if (complete) begin
          live_next[cur] = 1'b1;
        end
        head_ready_next[target] = 1'b0;
        cir_complete_next[target] = 1'b0;
        slot_header_next[target] = header_core;
        slot_variable_next[target] = variable_core;
        slot_generation_next[target] = ~slot_generation[target];
      end else begin
        writing_next = 1'b0;
        if (enable_qtr) begin
          drops = drops + 2'd1;
        end
        if (complete) begin
          drops = drops + 2'd1;
        end
      end
    end else if (sample_valid & writing) begin
      if (frame_open & at_length) begin
        drops = drops + 2'd1;
        writing_next = 1'b0;
        cir_active_next = 1'b0;
      end else begin
        store = 1'b1;
      end
    end else if (writing) begin
      if (silence == SILENCE_LIMIT) begin
        writing_next = 1'b0;
        cir_active_next = 1'b0;
        if (frame_open) begin
          drops = drops + 2'd1;
        end
        if (predecessor_waiting) begin
          drops = drops + 2'd1;
          live_next[~cur] = 1'b0;
        end
      end else begin
        silence_next = silence + 7'd1;
      end
    end

    // sample packing
    position = restart ? '0 : count;
    position_lane = restart ? '0 : lane;
    position_offset = restart ? '0 : word_offset;
    position_half = restart ? 1'b0 : word_half;
    position_addr = restart ? '0 : word_addr;
    word_end = (position_lane == 2'd2) | (~head_only_next & (position == frame_length - 13'd1));
    if (store) begin
      silence_next = '0;
      count_next = position + 13'd1;
      fb_addr_next = position_addr;
      case (position_lane)
        2'd0: begin
          fb_data_next[19:0] = {sample_im, sample_re};
          fb_lanes_next = 3'b001;
        end
        2'd1: begin
          fb_data_next[39:20] = {sample_im, sample_re};
          fb_lanes_next = 3'b011;
        end
        default: begin
          fb_data_next[59:40] = {sample_im, sample_re};
          fb_lanes_next = 3'b111;
        end
      endcase
      if (word_end) begin
        fb_req_next[{position_half, slot}] = 1'b1;
      end

      // next word: 63 words in each macro of the slot in turn
      if (position_lane == 2'd2) begin
        lane_next = 2'd0;
        if (position_offset == OFFSET_LAST) begin
          word_offset_next = '0;
          word_half_next = ~position_half;
          if (position_half) begin
            word_addr_next = position_addr + 10'd1;
          end else begin
            word_addr_next = position_addr - 10'd62;
          end
        end else begin
          word_offset_next = position_offset + 6'd1;
          word_half_next = position_half;
          word_addr_next = position_addr + 10'd1;
        end
      end else begin
        lane_next = position_lane + 2'd1;
        word_offset_next = position_offset;
        word_half_next = position_half;
        word_addr_next = position_addr;
      end

      // sample 254 of a header completes the frame before it
      if (position == HEAD_LAST) begin
        if (live_next[~slot]) begin
          head_ready_next[~slot] = 1'b1;
        end
        if (head_only_next) begin
          writing_next = 1'b0;
        end
      end
    end

    // response taps
    tap_open = writing_next & ~head_only_next;
    if (cir_valid & cir_first) begin
      if (tap_open) begin
        cir_active_next = 1'b1;
        tap_next = 8'd1;
        slot_phase_next[cur_next] = cir_phase;
        cir_complete_next[cur_next] = 1'b0;
        cir_req_next = 1'b1;
        cir_addr_next = {cur_next, 8'd0};
        cir_data_next = {cir_im, cir_re};
      end else begin
        cir_active_next = 1'b0;
      end
    end else if (cir_valid & cir_active_next) begin
      cir_req_next = 1'b1;
      cir_addr_next = {cur_next, tap};
      cir_data_next = {cir_im, cir_re};
      tap_next = tap + 8'd1;
      if (tap == 8'hff) begin
        cir_complete_next[cur_next] = 1'b1;
        cir_active_next = 1'b0;
      end
    end
  end

  always_ff @(posedge qtr_gclk or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      writing <= 1'b0;
      head_only <= 1'b0;
      cur <= 1'b0;
      count <= '0;
      lane <= '0;
      word_offset <= '0;
      word_half <= 1'b0;
      word_addr <= '0;
      silence <= '0;
      live <= '0;
      head_ready <= '0;
      cir_complete <= '0;
      slot_header <= '0;
      slot_variable <= '0;
      slot_phase <= '0;
      slot_generation <= '0;
      cir_active <= 1'b0;
      tap <= '0;
      fb_req <= '0;
      fb_addr <= '0;
      fb_data <= '0;
      fb_lanes <= '0;
      cir_req <= 1'b0;
      cir_addr <= '0;
      cir_data <= '0;
      drop_count <= '0;
    end else begin
      writing <= writing_next;
      head_only <= head_only_next;
      cur <= cur_next;
      count <= count_next;
      lane <= lane_next;
      word_offset <= word_offset_next;
      word_half <= word_half_next;
      word_addr <= word_addr_next;
      silence <= silence_next;
      live <= live_next;
      head_ready <= head_ready_next;
      cir_complete <= cir_complete_next;
      slot_header <= slot_header_next;
      slot_variable <= slot_variable_next;
      slot_phase <= slot_phase_next;
      slot_generation <= slot_generation_next;
      cir_active <= cir_active_next;
      tap <= tap_next;
      fb_req <= fb_req_next;
      fb_addr <= fb_addr_next;
      fb_data <= fb_data_next;
      fb_lanes <= fb_lanes_next;
      cir_req <= cir_req_next;
      cir_addr <= cir_addr_next;
      cir_data <= cir_data_next;
      drop_count <= drop_count + {1'b0, drops};
    end
  end

  // slot release toggles from clk_core, edge-detected here
  always_ff @(posedge qtr_gclk or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      release_seen <= '0;
      release_last <= '0;
    end else begin
      release_seen <= release_toggle;
      release_last <= release_seen;
    end
  end

  // the gate stays open for one edge after a write so that every request lasts one cycle
  assign qtr_gate_en = enable_qtr | writing | (|live) | (|fb_req) | cir_req;

  // write requests
  always_comb begin
    for (int m = 0; m < NUM_MEMS; m++) begin
      writer_req[m] = MEM_IDLE;
    end
    for (int m = 0; m < 4; m++) begin
      writer_req[MEM_FB0 + m].req = fb_req[m];
      writer_req[MEM_FB0 + m].we = 1'b1;
      writer_req[MEM_FB0 + m].addr = fb_addr;
      writer_req[MEM_FB0 + m].wdata = {4'b0, fb_data};
      writer_req[MEM_FB0 + m].mask = {4'b0, {20{fb_lanes[2]}}, {20{fb_lanes[1]}}, {20{fb_lanes[0]}}};
    end
    writer_req[MEM_CIR].req = cir_req;
    writer_req[MEM_CIR].we = 1'b1;
    writer_req[MEM_CIR].addr = {1'b0, cir_addr};
    writer_req[MEM_CIR].wdata = {32'b0, cir_data};
    writer_req[MEM_CIR].mask = {32'b0, 32'hffff_ffff};
  end

  // clk_core side: level copies of the slot state
  logic [1:0]      live_core;
  logic [1:0]      head_ready_core;
  logic [2:0]      drop_count_core;
  logic [2:0]      drops_seen;
  logic [1:0]      release_pending;
  logic [1:0]      release_pending_next;
  logic [1:0]      release_waiting;
  logic [1:0]      release_request;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      live_core <= '0;
      head_ready_core <= '0;
      response_complete <= '0;
      frame_header <= '0;
      frame_variable <= '0;
      response_phase <= '0;
      frame_generation <= '0;
      drop_count_core <= '0;
    end else begin
      live_core <= live;
      head_ready_core <= head_ready;
      response_complete <= cir_complete;
      frame_header <= slot_header;
      frame_variable <= slot_variable;
      response_phase <= slot_phase;
      frame_generation <= slot_generation;
      drop_count_core <= drop_count;
    end
  end

  // a released slot reads as not ready until the clk_qtr side has cleared it
  assign release_pending_next = slot_release | (release_pending & live_core);

  // clk_qtr samples the settings and the toggles, so they change only at the edge after a
  // clk_qtr edge and a release waits for it
  assign release_request = slot_release | release_waiting;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable_core <= 1'b0;
      header_core <= '0;
      variable_core <= 1'b0;
      release_toggle <= '0;
      release_waiting <= '0;
      release_pending <= '0;
      frame_ready <= '0;
      drops_seen <= '0;
      writer_dropped <= 1'b0;
    end else begin
      if (qtr_window) begin
        enable_core <= ctrl_enable;
        header_core <= ctrl_header;
        variable_core <= ctrl_variable;
        release_toggle <= release_toggle ^ release_request;
        release_waiting <= '0;
      end else begin
        release_waiting <= release_request;
      end
      release_pending <= release_pending_next;
      frame_ready <= live_core & head_ready_core & ~release_pending_next;
      if (drop_count_core != drops_seen) begin
        drops_seen <= drops_seen + 3'd1;
      end
      writer_dropped <= drop_count_core != drops_seen;
    end
  end

endmodule
