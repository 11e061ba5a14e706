`timescale 1ns/1ps

module tetbury_ce_tb;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FRAMES_DONE = 8'h03;
  localparam logic [7:0] ADDR_FRAMES_DROPPED = 8'h04;
  localparam logic [7:0] ADDR_PHASE_MISMATCHES = 8'h05;
  localparam logic [7:0] ADDR_REALIGNMENTS = 8'h06;
  localparam logic [7:0] ADDR_DECISION_CHANGES = 8'h07;
  localparam logic [7:0] ADDR_SCRATCH = 8'h08;
  localparam logic [15:0] BLOCK_ID = 16'h7CE1;
  localparam logic [15:0] CONTROL_MASK = 16'h007F;
  localparam logic [15:0] STATUS_ALIGNED = 16'h0001;
  localparam logic [15:0] STATUS_BUSY = 16'h0002;
  localparam logic [15:0] STATUS_CHANGES_VALID = 16'h0004;

  // streams and frames
  localparam int SYMBOLS = 3780;
  localparam int TAPS = 256;
  localparam int RESPONSE_LINES = 257;
  localparam int MAX_LINES = 65536;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_BLOCKS = 16;
  localparam int RATE_STEP = 7560;
  localparam int RATE_WRAP = 25000;
  localparam int TAIL_SAMPLES = 300;
  localparam int RESPONSE_OFFSET = 64;
  localparam int FRAME_CYCLE_LIMIT = 52000;
  localparam int STALL_BUDGET = 2900;
  localparam int SYNC_DELAY = 300;
  localparam int ACK_TIMEOUT = 400;
  localparam int OUTPUT_TIMEOUT = 120000;

  // response timing and demapper stalls
  localparam int EARLY_RESPONSE = 10;
  localparam int LATE_RESPONSE = 3000;
  localparam int FLOOD_START = 20;
  localparam int FLOOD_MARGIN = 300;
  localparam int RESPONSE_SAMPLES = 78;
  localparam int PHASE_JUMP = 7;
  localparam int FRAME_STALL = 3000;
  localparam int FLUSH_EDGES = 8;
  localparam real OUTPUT_SKEW_NS = 0.5;

  localparam real DRIVE_NS = 1.0;
  localparam real SYS_HALF_NS = 18.5185;

  // ports
  logic clk_core = 1'b0;
  logic clk_sys = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_sys_n = 1'b1;
  logic div_sync = 1'b0;
  logic syn_sample_valid = 1'b0;
  logic syn_sample_first = 1'b0;
  logic [9:0] syn_sample_re = '0;
  logic [9:0] syn_sample_im = '0;
  logic syn_cir_valid = 1'b0;
  logic syn_cir_first = 1'b0;
  logic [7:0] syn_cir_phase = '0;
  logic [15:0] syn_cir_re = '0;
  logic [15:0] syn_cir_im = '0;
  logic dmp_valid;
  logic dmp_first;
  logic [11:0] dmp_re;
  logic [11:0] dmp_im;
  logic [5:0] dmp_csi;
  logic dmp_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tetbury_ce dut (
    .clk_core(clk_core),
    .clk_sys(clk_sys),
    .rst_core_n(rst_core_n),
    .rst_sys_n(rst_sys_n),
    .div_sync(div_sync),
    .syn_sample_valid(syn_sample_valid),
    .syn_sample_first(syn_sample_first),
    .syn_sample_re(syn_sample_re),
    .syn_sample_im(syn_sample_im),
    .syn_cir_valid(syn_cir_valid),
    .syn_cir_first(syn_cir_first),
    .syn_cir_phase(syn_cir_phase),
    .syn_cir_re(syn_cir_re),
    .syn_cir_im(syn_cir_im),
    .dmp_valid(dmp_valid),
    .dmp_first(dmp_first),
    .dmp_re(dmp_re),
    .dmp_im(dmp_im),
    .dmp_csi(dmp_csi),
    .dmp_ready(dmp_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  bit failed = 1'b0;
  bit monitors_on = 1'b0;
  longint core_cycle = 0;
  longint watchdog_cycles = 100000;
  real core_half_ns = 5.0;

  // case data
  string case_name = "";
  logic [31:0] case_meta [16];
  logic [31:0] case_samples [MAX_LINES];
  logic [31:0] case_responses [MAX_FRAMES * RESPONSE_LINES];
  logic [31:0] case_expected [MAX_BLOCKS * SYMBOLS];
  int line_frame [MAX_LINES];
  int line_index [MAX_LINES];
  int frame_start [MAX_FRAMES + 1];
  int response_of_frame [MAX_FRAMES];
  int case_lines = 0;
  int case_frames = 0;
  int case_response_count = 0;
  int case_blocks = 0;
  int header_length = 420;
  int frame_length = 4200;
  logic [15:0] case_control = '0;

  // neighbour dividers, aligned by div_sync
  logic [1:0] neighbour_phase = 2'd0;
  bit ports_open = 1'b0;
  bit cut_at_sync = 1'b0;

  // synchronizer model
  typedef struct {
    int first_line;
    int last_line;
    int gap;
    bit responses;
    bit decoys;
    longint first_transfer;
  } segment_t;

  segment_t segment_queue [$];
  segment_t segment;
  bit segment_active = 1'b0;
  int stream_line = 0;
  int gap_left = 0;
  int rate_sum = 0;
  int driven_line = -1;
  bit driven_with_response = 1'b0;
  bit driven_with_decoy = 1'b0;
  longint lines_sent = 0;
  int response_queue [$];
  int response_active = -1;
  int response_tap = 0;
  bit decoy_active = 1'b0;
  longint sample254_cycle [MAX_FRAMES];
  real sample254_ns [MAX_FRAMES];
  bit sample254_seen [MAX_FRAMES];
  bit first_seen [MAX_FRAMES];
  int stream_frame = -1;
  int stream_index = 0;

  // planned responses, by frame of the stream
  bit plan_on = 1'b0;
  int plan_start [MAX_FRAMES];
  bit plan_flood [MAX_FRAMES];
  int plan_phase [MAX_FRAMES];
  int plan_response [MAX_FRAMES];
  int plan_frame = -1;
  int plan_tap = 0;
  bit plan_true = 1'b0;

  // demapper model
  int expected_blocks [$];
  int current_block = -1;
  int symbol_index = 0;
  longint symbols_received = 0;
  int frames_received = 0;
  longint frame_end_cycle [MAX_BLOCKS];
  real frame_end_ns [MAX_BLOCKS];
  bit frame_end_seen [MAX_BLOCKS];
  bit seen_valid = 1'b0;
  bit seen_first = 1'b0;
  logic [11:0] seen_re = '0;
  logic [11:0] seen_im = '0;
  logic [5:0] seen_csi = '0;
  bit hold_pending = 1'b0;
  bit hold_exempt = 1'b0;
  logic [30:0] held_symbol = '0;
  bit stall_enable = 1'b0;
  bit ready_hold = 1'b0;
  int stall_left = 0;
  int frame_blocked = 0;
  int most_blocked = 0;
  int frame_stall = 0;
  int stall_hold = 0;
  bit check_values = 1'b1;
  bit flushing = 1'b0;
  int flush_edges = 0;
  bit valid_at_sync = 1'b0;
  longint realign_cycle = -1;
  int lost_symbols = 0;
  int worst_frame_cycles = -1;

  // demapper output changes and the demapper's clk_half edges
  real half_edge_ns = -1.0;
  bit output_changed = 1'b0;
  real change_first_ns = 0.0;
  real change_last_ns = 0.0;
  string changed_ports = "";

  // register host
  bit host_busy = 1'b0;
  bit host_reading = 1'b0;
  bit reset_since_request = 1'b0;
  bit ack_seen = 1'b0;
  logic [15:0] rdata_seen = '0;
  bit ack_previous = 1'b0;
  logic [15:0] rdata_previous = '0;
  int core_reset_edges = 0;
  longint register_accesses = 0;

  // clk_sys and clk_core edges, for a write timed to a clk_core edge
  longint sys_cycle = 0;
  real sys_edge_ns = 0.0;
  real sys_period_ns = 0.0;
  real core_edge_ns = 0.0;
  longint last_symbol_cycle = -1;

  // clocks
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
    forever begin
      #(core_half_ns);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(SYS_HALF_NS);
      clk_sys = ~clk_sys;
    end
  end

  always @(posedge clk_sys) begin
    sys_period_ns = $realtime - sys_edge_ns;
    sys_edge_ns = $realtime;
    sys_cycle++;
  end

  always @(posedge clk_core)
    core_edge_ns = $realtime;

  // worst frame time, for runs other than the workload, which prints its own
  function automatic void show_frame_figure();
    if (worst_frame_cycles >= 0)
      $display("FIGURE frame_cycles %0d", worst_frame_cycles);
    worst_frame_cycles = -1;
  endfunction

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      show_frame_figure();
      $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, reason, core_cycle, $realtime);
      $finish;
    end
  endtask

  task automatic pass();
    if (!failed) begin
      show_frame_figure();
      $display("%s: %0d core cycles, %0d symbols, %0d register accesses", test_name, core_cycle, symbols_received,
               register_accesses);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // neighbour dividers and port models
  always @(posedge clk_core) begin
    bit half_edge;
    core_cycle = core_cycle + 1;
    if (core_cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d core cycles", watchdog_cycles));

    // div_sync loads the count only at the next edge, so the count still steps on at the pulse's own
    // edge, where clk_half rises only if the count was odd
    half_edge = neighbour_phase[0];
    if (div_sync) begin
      neighbour_phase = 2'd0;
      valid_at_sync = seen_valid;
      if (rst_core_n)
        ports_open = 1'b1;
    end else begin
      neighbour_phase = neighbour_phase + 2'd1;
    end
    if (half_edge) begin
      half_edge_ns = $realtime;
      demapper_edge();
    end
    if (div_sync && cut_at_sync) begin
      lost_symbols = symbol_index;
      demapper_cut();
      realign_cycle = core_cycle;
      cut_at_sync = 1'b0;
    end
    if (neighbour_phase == 2'd0)
      synchronizer_edge();
  end

  // every output change must come at a clk_half edge of the demapper, across a realignment too, so
  // that its setup holds. Only the core reset may clear the port between edges.
  always @(dmp_valid, dmp_first, dmp_re, dmp_im, dmp_csi) begin
    if (monitors_on && rst_core_n && !test_mode) begin
      if (!output_changed) begin
        change_first_ns = $realtime;
        changed_ports = "";
      end
      change_last_ns = $realtime;
      output_changed = 1'b1;
      if (dmp_valid !== seen_valid)
        changed_ports = {changed_ports, $sformatf(" dmp_valid=%b", dmp_valid)};
      if (dmp_first !== seen_first || dmp_re !== seen_re || dmp_im !== seen_im || dmp_csi !== seen_csi)
        changed_ports = {changed_ports, " symbol"};
    end
  end

  // outputs are taken half a cycle before the edge that captures them
  always @(negedge clk_core) begin
    if (output_changed) begin
      output_changed = 1'b0;
      if (change_first_ns < half_edge_ns || change_last_ns > half_edge_ns + OUTPUT_SKEW_NS)
        fail($sformatf("demapper outputs changed (%s) at %0.3f ns, %0.3f ns after the demapper's clk_half edge",
                       changed_ports.substr(1, changed_ports.len() - 1), change_first_ns,
                       change_first_ns - half_edge_ns));
    end
    seen_valid = dmp_valid;
    seen_first = dmp_first;
    seen_re = dmp_re;
    seen_im = dmp_im;
    seen_csi = dmp_csi;
    if (monitors_on && !ports_open && dmp_valid)
      fail("dmp_valid high while the core is in reset or before its div_sync");
  end

  // an acknowledge already in the clk_sys synchronizer may still come out while the core reset reaches it
  always @(negedge clk_sys) begin
    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
    if (rst_core_n)
      core_reset_edges = 0;
    else
      core_reset_edges++;
    if (monitors_on) begin
      if (!rst_sys_n && reg_ack)
        fail("reg_ack high during the host reset");
      if (reg_ack && !ack_previous && core_reset_edges > 3)
        fail("reg_ack rose during the core reset");
      if (reg_ack && !ack_previous && !reg_req)
        fail("reg_ack rose with no request");
      if (!reg_ack && ack_previous && reg_req && !reset_since_request)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && ack_previous && host_reading && reg_req && reg_rdata != rdata_previous && !reset_since_request)
        fail($sformatf("reg_rdata changed from 0x%04h to 0x%04h while reg_ack was high", rdata_previous, reg_rdata));
    end
    ack_previous = reg_ack;
    rdata_previous = reg_rdata;
  end

  // case files
  task automatic read_case_file(input string name, input string file, output bit found);
    int descriptor;
    descriptor = $fopen({"tests/cases/", name, "/", file}, "r");
    found = descriptor != 0;
    if (found)
      $fclose(descriptor);
  endtask

  task automatic load_case(input string name);
    bit found;
    int frame;
    string files [4];
    files = '{"meta.hex", "samples.hex", "responses.hex", "expected.hex"};
    foreach (files[i]) begin
      read_case_file(name, files[i], found);
      if (!found)
        fail($sformatf("case file tests/cases/%s/%s is missing", name, files[i]));
    end
    for (int i = 0; i < 16; i++)
      case_meta[i] = '0;
    for (int i = 0; i < MAX_LINES; i++)
      case_samples[i] = '0;
    $readmemh({"tests/cases/", name, "/meta.hex"}, case_meta);
    case_name = name;
    case_control = case_meta[0][15:0];
    case_lines = int'(case_meta[2]);
    case_response_count = int'(case_meta[3]);
    case_blocks = int'(case_meta[4]);
    header_length = int'(case_meta[8]);
    frame_length = header_length + SYMBOLS;
    if (case_lines <= 0 || case_lines > MAX_LINES)
      fail($sformatf("case %s: %0d sample lines, the bench holds %0d", name, case_lines, MAX_LINES));
    if (case_response_count > MAX_FRAMES)
      fail($sformatf("case %s: %0d responses, the bench holds %0d", name, case_response_count, MAX_FRAMES));
    if (case_blocks <= 0 || case_blocks > MAX_BLOCKS)
      fail($sformatf("case %s: %0d expected frames, the bench holds %0d", name, case_blocks, MAX_BLOCKS));
    $readmemh({"tests/cases/", name, "/samples.hex"}, case_samples, 0, case_lines - 1);
    if (case_response_count > 0)
      $readmemh({"tests/cases/", name, "/responses.hex"}, case_responses, 0,
                case_response_count * RESPONSE_LINES - 1);
    $readmemh({"tests/cases/", name, "/expected.hex"}, case_expected, 0, case_blocks * SYMBOLS - 1);

    // frame boundaries
    frame = -1;
    for (int line = 0; line < case_lines; line++) begin
      if (case_samples[line][20]) begin
        frame++;
        if (frame >= MAX_FRAMES)
          fail($sformatf("case %s: more than %0d frames", name, MAX_FRAMES));
        frame_start[frame] = line;
      end
      line_frame[line] = frame;
      line_index[line] = frame < 0 ? -1 : line - frame_start[frame];
    end
    case_frames = frame + 1;
    frame_start[case_frames] = case_lines;
    if (case_frames != int'(case_meta[1]))
      fail($sformatf("case %s: %0d frames in samples.hex, meta says %0d", name, case_frames, case_meta[1]));
    if (frame_start[0] != int'(case_meta[9]))
      fail($sformatf("case %s: first frame at line %0d, meta says %0d", name, frame_start[0], case_meta[9]));
    for (int f = 0; f + 1 < case_frames; f++)
      if (frame_start[f + 1] - frame_start[f] != frame_length)
        fail($sformatf("case %s: frame %0d has %0d samples", name, f, frame_start[f + 1] - frame_start[f]));

    // responses by frame
    for (int f = 0; f < MAX_FRAMES; f++)
      response_of_frame[f] = -1;
    for (int r = 0; r < case_response_count; r++) begin
      frame = int'(case_responses[r * RESPONSE_LINES][31:8]);
      if (frame >= MAX_FRAMES)
        fail($sformatf("case %s: response %0d names frame %0d", name, r, frame));
      response_of_frame[frame] = r;
    end
    $display("case %s: CONTROL 0x%04h, %0d frames, %0d responses, %0d expected frames, header %0d", name,
             case_control, case_frames, case_response_count, case_blocks, header_length);
  endtask

  function automatic int phase_period();
    if (!case_control[4])
      return 0;
    if (case_control[3:2] == 2'd2)
      return 200;
    if (case_control[3:2] == 2'd1)
      return 0;
    return 225;
  endfunction

  function automatic int response_phase(input int frame);
    return int'(case_responses[response_of_frame[frame] * RESPONSE_LINES][7:0]);
  endfunction

  // synchronizer ports
  task automatic activate_segment();
    segment = segment_queue.pop_front();
    segment_active = 1'b1;
    stream_line = segment.first_line;
    gap_left = segment.gap;
  endtask

  task automatic synchronizer_edge();
    logic [31:0] word;
    bit slot;
    bit due;

    // transfers at this edge
    if (driven_line >= 0) begin
      int frame;
      int index;
      frame = line_frame[driven_line];
      index = line_index[driven_line];
      lines_sent++;
      if (frame >= 0 && index == 0) begin
        first_seen[frame] = 1'b1;
        stream_frame++;
      end
      stream_index = index;
      if (plan_on && frame >= 0 && stream_frame >= 0 && stream_frame < MAX_FRAMES &&
          index == plan_start[stream_frame]) begin
        if (plan_frame >= 0)
          fail($sformatf("bench: the response of stream frame %0d overlaps the next", plan_frame));
        plan_frame = stream_frame;
        plan_tap = 0;
      end
      if (frame >= 0 && index == 254) begin
        sample254_cycle[frame] = core_cycle;
        sample254_ns[frame] = $realtime;
        sample254_seen[frame] = 1'b1;
      end
      if (frame >= 0 && index == header_length + RESPONSE_OFFSET && driven_with_response &&
          response_of_frame[frame] >= 0) begin
        response_queue.push_back(response_of_frame[frame]);
        decoy_active = 1'b0;
      end

      // a whole random response early in even frames, a cut one just before the real one in odd frames
      if (frame >= 0 && driven_with_decoy && !decoy_active && response_active < 0 &&
          ((frame % 2 == 0 && index == 100) || (frame % 2 == 1 && index == header_length + RESPONSE_OFFSET - 40))) begin
        decoy_active = 1'b1;
        response_tap = 0;
      end
    end

    // response port
    if (!decoy_active && response_active < 0 && response_queue.size() > 0) begin
      response_active = response_queue.pop_front();
      response_tap = 0;
    end
    if (plan_frame >= 0) begin
      // the true response comes last, ending near the end of the flood
      if (plan_tap == 0) begin
        if (plan_flood[plan_frame] && stream_frame != plan_frame)
          fail($sformatf("bench: responses of stream frame %0d ran into the next frame", plan_frame));
        plan_true = !plan_flood[plan_frame] || stream_index + RESPONSE_SAMPLES >= frame_length - FLOOD_MARGIN;
        if (plan_true && plan_flood[plan_frame])
          $display("stream frame %0d: responses back to back from sample %0d, the true one from sample %0d",
                   plan_frame, plan_start[plan_frame], stream_index);
      end
      word = plan_true ? case_responses[plan_response[plan_frame] * RESPONSE_LINES + 1 + plan_tap] : $urandom;
      syn_cir_valid <= #(DRIVE_NS) 1'b1;
      syn_cir_first <= #(DRIVE_NS) (plan_tap == 0);
      syn_cir_phase <= #(DRIVE_NS) plan_tap == 0 ? 8'(plan_phase[plan_frame]) : 8'($urandom);
      syn_cir_re <= #(DRIVE_NS) word[31:16];
      syn_cir_im <= #(DRIVE_NS) word[15:0];
      plan_tap++;
      if (plan_tap == TAPS) begin
        plan_tap = 0;
        if (plan_true)
          plan_frame = -1;
      end
    end else if (decoy_active) begin
      syn_cir_valid <= #(DRIVE_NS) 1'b1;
      syn_cir_first <= #(DRIVE_NS) (response_tap == 0);
      syn_cir_phase <= #(DRIVE_NS) 8'($urandom);
      syn_cir_re <= #(DRIVE_NS) 16'($urandom);
      syn_cir_im <= #(DRIVE_NS) 16'($urandom);
      response_tap++;
      if (response_tap == TAPS)
        decoy_active = 1'b0;
    end else if (response_active >= 0) begin
      word = case_responses[response_active * RESPONSE_LINES + 1 + response_tap];
      syn_cir_valid <= #(DRIVE_NS) 1'b1;
      syn_cir_first <= #(DRIVE_NS) (response_tap == 0);
      if (response_tap == 0)
        syn_cir_phase <= #(DRIVE_NS) case_responses[response_active * RESPONSE_LINES][7:0];
      else
        syn_cir_phase <= #(DRIVE_NS) 8'($urandom);
      syn_cir_re <= #(DRIVE_NS) word[31:16];
      syn_cir_im <= #(DRIVE_NS) word[15:0];
      response_tap++;
      if (response_tap == TAPS)
        response_active = -1;
    end else begin
      syn_cir_valid <= #(DRIVE_NS) 1'b0;
      syn_cir_first <= #(DRIVE_NS) 1'($urandom);
      syn_cir_phase <= #(DRIVE_NS) 8'($urandom);
      syn_cir_re <= #(DRIVE_NS) 16'($urandom);
      syn_cir_im <= #(DRIVE_NS) 16'($urandom);
    end

    // sample port paced at 7.56 Msample/s
    rate_sum += RATE_STEP;
    slot = 1'b0;
    if (rate_sum >= RATE_WRAP) begin
      rate_sum -= RATE_WRAP;
      slot = 1'b1;
    end
    if (gap_left > 0)
      gap_left--;
    if (!segment_active && segment_queue.size() > 0)
      activate_segment();
    driven_line = -1;
    due = slot && gap_left == 0;

    // a segment's first line may be bound to the clk_core edge that transfers it
    if (segment_active && segment.first_transfer > 0 && stream_line == segment.first_line) begin
      if (core_cycle + 4 > segment.first_transfer)
        fail($sformatf("bench: line %0d missed its transfer at cycle %0d", stream_line, segment.first_transfer));
      due = core_cycle + 4 == segment.first_transfer;
    end
    if (segment_active && due) begin
      word = case_samples[stream_line];
      driven_line = stream_line;
      driven_with_response = segment.responses;
      driven_with_decoy = segment.decoys;
      syn_sample_valid <= #(DRIVE_NS) 1'b1;
      syn_sample_first <= #(DRIVE_NS) word[20];
      syn_sample_re <= #(DRIVE_NS) word[19:10];
      syn_sample_im <= #(DRIVE_NS) word[9:0];
      stream_line++;
      if (stream_line > segment.last_line) begin
        segment_active = 1'b0;
        if (segment_queue.size() > 0)
          activate_segment();
      end
    end else begin
      syn_sample_valid <= #(DRIVE_NS) 1'b0;
      syn_sample_first <= #(DRIVE_NS) 1'($urandom);
      syn_sample_re <= #(DRIVE_NS) 10'($urandom);
      syn_sample_im <= #(DRIVE_NS) 10'($urandom);
    end
  endtask

  function automatic bit stream_busy();
    return segment_active || segment_queue.size() > 0 || driven_line >= 0 || response_active >= 0 ||
           response_queue.size() > 0 || decoy_active || plan_frame >= 0;
  endfunction

  task automatic queue_lines(input int first_line, input int last_line, input int gap, input bit responses);
    segment_t added;
    if (first_line < 0 || last_line >= case_lines || last_line < first_line)
      fail($sformatf("bench: lines %0d to %0d are outside case %s", first_line, last_line, case_name));
    added.first_line = first_line;
    added.last_line = last_line;
    added.gap = gap;
    added.responses = responses;
    added.decoys = 1'b0;
    added.first_transfer = 0;
    segment_queue.push_back(added);
  endtask

  task automatic queue_lines_at(input int first_line, input int last_line, input longint transfer_cycle);
    queue_lines(first_line, last_line, 0, 1'b0);
    segment_queue[segment_queue.size() - 1].first_transfer = transfer_cycle;
  endtask

  // the first full_frames frames and the start of the next, or the whole stream
  task automatic queue_stream(input int full_frames);
    int period;
    if (full_frames + 1 >= case_frames) begin
      queue_lines(0, case_lines - 1, 0, 1'b1);
    end else begin
      // the last frame then predicts its successor's phase, which must equal the delivered one
      period = phase_period();
      if (period > 0 && response_of_frame[full_frames] >= 0 && response_of_frame[full_frames - 1] >= 0 &&
          response_phase(full_frames) != (response_phase(full_frames - 1) + 1) % period)
        queue_lines(0, frame_start[full_frames] + header_length + RESPONSE_OFFSET + TAPS / 2, 0, 1'b1);
      else
        queue_lines(0, frame_start[full_frames] + TAIL_SAMPLES - 1, 0, 1'b1);
    end
  endtask

  // planned responses from here on, where a start of -1 sends none
  task automatic plan_clear();
    for (int f = 0; f < MAX_FRAMES; f++) begin
      plan_start[f] = -1;
      plan_flood[f] = 1'b0;
      plan_phase[f] = 0;
      plan_response[f] = 0;
    end
    plan_on = 1'b1;
  endtask

  task automatic plan_frame_response(input int frame, input int start, input bit flood, input int phase,
                                     input int response);
    plan_start[frame] = start;
    plan_flood[frame] = flood;
    plan_phase[frame] = phase;
    plan_response[frame] = response;
  endtask

  task automatic add_decoys();
    if (segment_queue.size() > 0)
      segment_queue[segment_queue.size() - 1].decoys = 1'b1;
    else
      segment.decoys = 1'b1;
  endtask

  task automatic cut_stream(input int more_lines);
    if (segment_active && segment.last_line > stream_line + more_lines)
      segment.last_line = stream_line + more_lines;
  endtask

  task automatic wait_lines(input longint count);
    while (lines_sent < count) begin
      @(negedge clk_core);
      if (!stream_busy())
        fail($sformatf("bench: stream ended at %0d lines, waiting for %0d", lines_sent, count));
    end
  endtask

  task automatic wait_stream_idle();
    while (stream_busy())
      @(negedge clk_core);
  endtask

  task automatic wait_sample254(input int frame);
    while (!sample254_seen[frame]) begin
      @(negedge clk_core);
      if (!stream_busy())
        fail($sformatf("bench: stream ended before sample 254 of frame %0d", frame));
    end
  endtask

  task automatic clear_stream_marks();
    stream_frame = -1;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      sample254_seen[f] = 1'b0;
      first_seen[f] = 1'b0;
    end
    for (int b = 0; b < MAX_BLOCKS; b++)
      frame_end_seen[b] = 1'b0;
  endtask

  // demapper port
  task automatic demapper_edge();
    logic [30:0] symbol;
    bit next_ready;
    int block;
    symbol = {seen_first, seen_csi, seen_im, seen_re};

    // the port is emptied after a core reset, and nothing on it counts until dmp_valid is low
    if (flushing) begin
      flush_edges++;
      if (!seen_valid)
        flushing = 1'b0;
      else if (flush_edges > FLUSH_EDGES)
        fail($sformatf("dmp_valid still high %0d clk_half cycles after a core reset", flush_edges));
      hold_pending = 1'b0;
      hold_exempt = 1'b0;
    end

    // A realignment at E keeps the port to the clk_half edge E + 2, whose transfer still belongs to the
    // lost frame, and clears it there. E + 2 must still show a symbol held with dmp_ready low, or the
    // next one of a frame in drain with dmp_ready high.
    if (realign_cycle >= 0 && core_cycle == realign_cycle + 2) begin
      if (!seen_valid && (hold_pending || (lost_symbols != 0 && dmp_ready)))
        fail($sformatf("dmp_valid fell before E + 2 with a symbol due (realignment at core cycle E = %0d)",
                       realign_cycle));
      else if (hold_pending && symbol != held_symbol)
        fail($sformatf("held symbol changed before E + 2 (realignment at core cycle E = %0d)", realign_cycle));
      hold_pending = 1'b0;
    end
    if (realign_cycle >= 0 && core_cycle == realign_cycle + 4) begin
      if (seen_valid)
        fail($sformatf("dmp_valid still high at E + 4, not cleared at E + 2 (realignment at core cycle E = %0d)",
                       realign_cycle));
      realign_cycle = -1;
    end
    if (!flushing && realign_cycle < 0 && hold_pending && !hold_exempt) begin
      block = current_block;
      if (symbol_index == 0)
        block = expected_blocks.size() > 0 ? expected_blocks[0] : -1;
      if (!seen_valid)
        fail($sformatf("dmp_valid fell before its transfer (frame %0d, subcarrier %0d)", block, symbol_index));
      if (symbol != held_symbol)
        fail($sformatf("symbol changed while dmp_ready was low (frame %0d, subcarrier %0d)", block, symbol_index));
    end
    hold_exempt = 1'b0;
    if (!flushing && realign_cycle < 0) begin
      if (seen_valid && !dmp_ready)
        frame_blocked++;
      if (seen_valid && dmp_ready) begin
        take_symbol();
        if (symbol_index == 1 && frame_stall > 0)
          stall_hold = frame_stall;
      end
      hold_pending = seen_valid && !dmp_ready;
    end
    held_symbol = symbol;

    next_ready = 1'b1;
    if (stall_enable) begin
      if (stall_left == 0 && $urandom_range(0, 159) == 0)
        stall_left = $urandom_range(1, 400);
      if (stall_left > 0) begin
        stall_left--;
        next_ready = frame_blocked >= STALL_BUDGET;
      end
    end
    if (stall_hold > 0) begin
      stall_hold--;
      next_ready = 1'b0;
    end
    if (ready_hold)
      next_ready = 1'b0;

    // the last symbol of a frame waits for its planned edge
    if (last_symbol_cycle >= 0 && symbol_index == SYMBOLS - 1 && core_cycle + 2 != last_symbol_cycle)
      next_ready = 1'b0;
    dmp_ready <= #(DRIVE_NS) next_ready;
  endtask

  task automatic take_symbol();
    logic [31:0] word;
    if (symbol_index == 0) begin
      if (!seen_first)
        fail($sformatf("symbol without dmp_first where a frame must start (%0d symbols taken since the last one)",
                       symbols_received));
      if (expected_blocks.size() == 0)
        fail("a frame came out that the run does not expect");
      current_block = expected_blocks.pop_front();
    end else if (seen_first) begin
      fail($sformatf("dmp_first at subcarrier %0d of frame %0d", symbol_index, current_block));
    end
    word = case_expected[current_block * SYMBOLS + symbol_index];
    if (check_values && (seen_re != word[11:0] || seen_im != word[23:12] || seen_csi != word[29:24]))
      fail($sformatf("frame %0d subcarrier %0d: expected re %0d im %0d csi %0d, got re %0d im %0d csi %0d",
                     current_block, symbol_index, $signed(word[11:0]), $signed(word[23:12]), word[29:24],
                     $signed(seen_re), $signed(seen_im), seen_csi));
    symbols_received++;
    symbol_index++;
    if (symbol_index == SYMBOLS) begin
      frame_end_cycle[current_block] = core_cycle;
      frame_end_ns[current_block] = $realtime;
      frame_end_seen[current_block] = 1'b1;
      frames_received++;
      if (frame_blocked > most_blocked)
        most_blocked = frame_blocked;
      if (frame_stall > 0 && frame_blocked != frame_stall)
        fail($sformatf("bench: frame %0d was held for %0d clk_half cycles, not %0d", current_block, frame_blocked,
                       frame_stall));
      $display("frame %0d of %s drained at core cycle %0d (%0d blocked clk_half cycles)", current_block, case_name,
               core_cycle, frame_blocked);
      if (sample254_seen[current_block + 1])
        $display("frame %0d: %0d core cycles from sample 254 of the next header to its last symbol", current_block,
                 core_cycle - sample254_cycle[current_block + 1]);
      symbol_index = 0;
      frame_blocked = 0;
    end
  endtask

  // frames in hand are lost on a core reset or a realignment
  task automatic demapper_cut();
    if (symbol_index != 0)
      $display("frame %0d cut after %0d symbols", current_block, symbol_index);
    symbol_index = 0;
    frame_blocked = 0;
    stall_hold = 0;
    expected_blocks.delete();
  endtask

  // the core reset clears the port between edges
  task automatic demapper_reset();
    demapper_cut();
    hold_pending = 1'b0;
    hold_exempt = 1'b1;
    flushing = 1'b1;
    flush_edges = 0;
    realign_cycle = -1;
  endtask

  task automatic expect_frames(input int first_block, input int count);
    for (int b = first_block; b < first_block + count; b++)
      expected_blocks.push_back(b);
  endtask

  task automatic wait_frames(input int count);
    longint last_symbols;
    longint quiet_since;
    last_symbols = symbols_received;
    quiet_since = core_cycle;
    while (frames_received < count) begin
      @(negedge clk_core);
      if (symbols_received != last_symbols || stream_busy()) begin
        last_symbols = symbols_received;
        quiet_since = core_cycle;
      end
      if (core_cycle - quiet_since > OUTPUT_TIMEOUT)
        fail($sformatf("no demapper transfer for %0d core cycles, %0d of %0d frames received", OUTPUT_TIMEOUT,
                       frames_received, count));
    end
  endtask

  task automatic wait_symbols(input longint count);
    longint start;
    start = core_cycle;
    while (symbols_received < count) begin
      @(negedge clk_core);
      if (core_cycle - start > 2 * OUTPUT_TIMEOUT)
        fail($sformatf("bench: waited for symbol %0d, %0d received", count, symbols_received));
    end
  endtask

  // register host
  task automatic host_idle_lines();
    reg_write <= #(DRIVE_NS) 1'($urandom);
    reg_addr <= #(DRIVE_NS) 8'($urandom);
    reg_wdata <= #(DRIVE_NS) 16'($urandom);
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                                 output logic [15:0] read_data);
    int waited;
    while (host_busy)
      @(negedge clk_sys);
    host_busy = 1'b1;
    @(posedge clk_sys);
    host_reading = !write;
    reset_since_request = 1'b0;
    reg_req <= #(DRIVE_NS) 1'b1;
    reg_write <= #(DRIVE_NS) write;
    reg_addr <= #(DRIVE_NS) address;
    reg_wdata <= #(DRIVE_NS) write ? data : 16'($urandom);
    waited = 0;
    do begin
      @(posedge clk_sys);
      waited++;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("no reg_ack within %0d clk_sys cycles (%s of register 0x%02h)", ACK_TIMEOUT,
                       write ? "write" : "read", address));
    end while (!ack_seen);
    read_data = rdata_seen;
    reg_req <= #(DRIVE_NS) 1'b0;
    host_idle_lines();
    waited = 0;
    do begin
      @(posedge clk_sys);
      waited++;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("reg_ack stayed high for %0d clk_sys cycles after reg_req fell", ACK_TIMEOUT));
    end while (ack_seen);
    register_accesses++;
    host_busy = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [15:0] data);
    register_access(1'b0, address, 16'h0000, data);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    register_read(address, data);
    if (data != expected)
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, data, expected));
  endtask

  task automatic expect_status_bits(input logic [15:0] mask, input logic [15:0] expected, input string what);
    logic [15:0] data;
    register_read(ADDR_STATUS, data);
    if ((data & mask) != expected)
      fail($sformatf("%s: STATUS reads 0x%04h, expected 0x%04h under mask 0x%04h", what, data, expected, mask));
  endtask

  task automatic configure(input logic [15:0] control);
    register_write(ADDR_CONTROL, control);
    expect_register(ADDR_CONTROL, control & CONTROL_MASK, "CONTROL after a write");
  endtask

  task automatic check_counters(input int done, input int dropped, input int mismatches, input int realignments,
                                input string when);
    expect_register(ADDR_FRAMES_DONE, 16'(done), {"FRAMES_DONE ", when});
    expect_register(ADDR_FRAMES_DROPPED, 16'(dropped), {"FRAMES_DROPPED ", when});
    expect_register(ADDR_PHASE_MISMATCHES, 16'(mismatches), {"PHASE_MISMATCHES ", when});
    expect_register(ADDR_REALIGNMENTS, 16'(realignments), {"REALIGNMENTS ", when});
  endtask

  // decision changes belong to the case's last expected frame only
  task automatic check_decisions(input string when);
    if (case_meta[5] == 32'hFFFF_FFFF) begin
      expect_status_bits(STATUS_CHANGES_VALID, 16'h0000, {"CHANGES_VALID with refinement off ", when});
    end else begin
      expect_status_bits(STATUS_CHANGES_VALID, STATUS_CHANGES_VALID, {"CHANGES_VALID with refinement on ", when});
      expect_register(ADDR_DECISION_CHANGES, case_meta[5][15:0], {"DECISION_CHANGES ", when});
    end
  endtask

  // divider alignment
  task automatic wait_until_cycle(input longint cycle);
    while (core_cycle < cycle)
      @(negedge clk_core);
  endtask

  // the pulse is sampled at the clk_core edge of the given cycle number
  task automatic pulse_div_sync_at(input longint cycle);
    if (core_cycle > cycle - 2)
      fail($sformatf("bench: div_sync for cycle %0d asked at cycle %0d", cycle, core_cycle));
    wait_until_cycle(cycle - 2);
    @(posedge clk_core);
    div_sync <= #(DRIVE_NS) 1'b1;
    @(posedge clk_core);
    div_sync <= #(DRIVE_NS) 1'b0;
  endtask

  // offset 0 is in phase with the running dividers, 1 to 3 are out of phase
  task automatic pulse_div_sync_offset(input int offset);
    @(negedge clk_core);
    while (neighbour_phase != 2'((offset + 2) % 4))
      @(negedge clk_core);
    pulse_div_sync_at(core_cycle + 2);
  endtask

  // resets are asserted and released between clock edges
  task automatic power_up(input bit send_sync);
    longint release_cycle;
    #1;
    rst_core_n = 1'b0;
    rst_sys_n = 1'b0;
    repeat (8)
      @(posedge clk_core);
    monitors_on = 1'b1;
    #2.3;
    rst_sys_n = 1'b1;
    repeat (5)
      @(posedge clk_core);
    #2.3;
    rst_core_n = 1'b1;
    release_cycle = core_cycle;
    if (send_sync)
      pulse_div_sync_at(release_cycle + 20);
  endtask

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    ports_open = 1'b0;
    reset_since_request = 1'b1;
    demapper_reset();
  endtask

  // core reset held for 12 clk_core edges and released between edges
  task automatic core_reset_pulse(output longint release_cycle);
    @(posedge clk_core);
    #3.7;
    assert_core_reset();
    repeat (12)
      @(posedge clk_core);
    #2.3;
    rst_core_n = 1'b1;
    release_cycle = core_cycle;
  endtask

  // core reset in mid-traffic, with div_sync late by the delay and a phase
  task automatic core_reset_sequence(input int phase, input int flight_offset, input logic [15:0] control);
    longint release_cycle;
    if (flight_offset >= 0) begin
      fork
        expect_register(ADDR_ID, BLOCK_ID, "read held across a core reset");
      join_none
      repeat (flight_offset + 1)
        @(posedge clk_sys);
    end
    core_reset_pulse(release_cycle);
    if (flight_offset >= 0) begin
      while (host_busy)
        @(negedge clk_sys);
    end

    // frames are enabled before div_sync, so only the closed ports keep samples out
    register_write(ADDR_CONTROL, control);
    expect_register(ADDR_CONTROL, control & CONTROL_MASK, "CONTROL after a core reset and a write");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after a core reset, before div_sync");
    pulse_div_sync_at(release_cycle + SYNC_DELAY + phase);
    expect_status_bits(STATUS_ALIGNED | STATUS_BUSY, STATUS_ALIGNED, "STATUS after div_sync");
    check_counters(0, 0, 0, 0, "after a core reset");
  endtask

  // the divider is still in reset at the second clk_core edge after the release, so a div_sync
  // sampled there must be ignored, and only the later one aligns it
  task automatic core_release_latency();
    longint release_cycle;
    core_reset_pulse(release_cycle);
    pulse_div_sync_at(release_cycle + 2);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after div_sync at the second edge after a core reset");
    pulse_div_sync_at(core_cycle + 10);
    expect_status_bits(STATUS_ALIGNED | STATUS_BUSY, STATUS_ALIGNED, "STATUS after the next div_sync");
  endtask

  // host reset at a chosen clk_sys cycle of a register access
  task automatic sys_reset_during_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                                         input int delay, input real offset_ns);
    bit dropped;
    while (host_busy)
      @(negedge clk_sys);
    host_busy = 1'b1;
    @(posedge clk_sys);
    host_reading = !write;
    reset_since_request = 1'b0;
    reg_req <= #(DRIVE_NS) 1'b1;
    reg_write <= #(DRIVE_NS) write;
    reg_addr <= #(DRIVE_NS) address;
    reg_wdata <= #(DRIVE_NS) write ? data : 16'($urandom);
    dropped = 1'b0;
    for (int cycle = 0; cycle < delay; cycle++) begin
      @(posedge clk_sys);
      if (!dropped && ack_seen) begin
        dropped = 1'b1;
        reg_req <= #(DRIVE_NS) 1'b0;
        host_idle_lines();
      end
    end
    #(offset_ns);
    rst_sys_n = 1'b0;
    reset_since_request = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = 16'($urandom);
    repeat (3)
      @(posedge clk_sys);
    #(offset_ns / 2.0);
    rst_sys_n = 1'b1;
    host_busy = 1'b0;
  endtask

  // runs
  task automatic run_workload();
    int worst;
    int cycles;
    load_case("workload");
    watchdog_cycles = 420000;
    power_up(1'b1);
    configure(case_control);
    expect_frames(0, case_blocks);
    queue_stream(case_frames);
    fork
      busy_probes();
    join_none
    wait_frames(case_blocks);
    wait_stream_idle();
    repeat (2000)
      @(posedge clk_core);
    while (host_busy)
      @(negedge clk_sys);
    check_counters(case_blocks, int'(case_meta[6]), int'(case_meta[7]), 0, "at the end of the stream");
    check_decisions("after the last frame");
    expect_status_bits(STATUS_ALIGNED | STATUS_BUSY, STATUS_ALIGNED, "STATUS at the end");

    worst = 0;
    for (int b = 0; b < case_blocks; b++) begin
      cycles = int'(frame_end_cycle[b] - sample254_cycle[b + 1]);
      if (cycles > worst)
        worst = cycles;
    end
    $display("FIGURE frame_cycles %0d", worst);
    $display("FIGURE load_start_ns %0d", longint'(sample254_ns[1]));
    $display("FIGURE load_end_ns %0d", longint'(frame_end_ns[case_blocks - 1]));
    if (worst > FRAME_CYCLE_LIMIT)
      fail($sformatf("frame takes %0d core cycles, the limit is %0d", worst, FRAME_CYCLE_LIMIT));
  endtask

  // BUSY is high in the middle of a frame's processing and low between frames
  task automatic busy_probes();
    longint next_start;
    for (int b = 0; b < case_blocks; b++) begin
      wait_sample254(b + 1);
      wait_until_cycle(sample254_cycle[b + 1] + 20000);
      expect_status_bits(STATUS_ALIGNED | STATUS_BUSY, STATUS_ALIGNED | STATUS_BUSY, "STATUS during processing");
      while (!frame_end_seen[b])
        @(negedge clk_core);
      wait_until_cycle(frame_end_cycle[b] + 300);
      next_start = sample254_cycle[b + 1] + longint'(real'(frame_length) * 4.0 * RATE_WRAP / RATE_STEP);
      if (b + 1 == case_blocks || core_cycle + 1000 < next_start)
        expect_status_bits(STATUS_BUSY, 16'h0000, "STATUS between frames");
    end
  endtask

  task automatic run_idle();
    logic [15:0] data;
    logic [15:0] scratch;
    real idle_start_ns;
    watchdog_cycles = 40000;
    power_up(1'b1);
    configure(16'h0001);
    idle_start_ns = $realtime;
    scratch = 16'h0000;
    for (int round = 0; core_cycle < 20000 + 200; round++) begin
      expect_register(ADDR_ID, BLOCK_ID, "ID");
      expect_status_bits(16'hFFFF, STATUS_ALIGNED, "STATUS while idle");
      expect_register(ADDR_CONTROL, 16'h0001, "CONTROL while idle");
      check_counters(0, 0, 0, 0, "while idle");
      expect_register(ADDR_DECISION_CHANGES, 16'h0000, "DECISION_CHANGES while idle");
      expect_register(ADDR_SCRATCH, scratch, "SCRATCH");
      case (round % 6)
        0: begin
          scratch = 16'($urandom);
          register_write(ADDR_SCRATCH, scratch);
        end
        1: register_write(ADDR_ID, 16'($urandom));
        2: register_write(ADDR_STATUS, 16'($urandom));
        3: register_write(ADDR_DECISION_CHANGES, 16'($urandom));
        4: register_write(8'(9 + $urandom_range(0, 246)), 16'($urandom));
        default: register_write(8'(ADDR_FRAMES_DONE + $urandom_range(0, 3)), 16'($urandom));
      endcase
      register_read(8'(9 + $urandom_range(0, 246)), data);
      if (data != 16'h0000)
        fail($sformatf("an unlisted register reads 0x%04h", data));
      if (round == 20)
        pulse_div_sync_offset(0);
    end
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (symbols_received != 0)
      fail("symbols came out with no frames");
  endtask

  // a case stream from its start, with every expected frame checked and the counters at the end
  task automatic start_case_stream(input string name, input int full_frames, output int blocks, output int target);
    load_case(name);
    configure(case_control);
    clear_stream_marks();
    blocks = full_frames < case_blocks ? full_frames : case_blocks;
    target = frames_received + blocks;
    expect_frames(0, blocks);
    queue_stream(full_frames);
  endtask

  task automatic finish_case_stream(input int blocks, input int target);
    wait_frames(target);
    wait_stream_idle();
    repeat (2000)
      @(posedge clk_core);
    check_counters(blocks, int'(case_meta[6]), int'(case_meta[7]), 0, {"after case ", case_name});
    if (blocks == case_blocks)
      check_decisions({"after case ", case_name});
    expect_status_bits(STATUS_ALIGNED | STATUS_BUSY, STATUS_ALIGNED, {"STATUS after case ", case_name});
  endtask

  task automatic run_case_stream(input string name, input int full_frames);
    int blocks;
    int target;
    start_case_stream(name, full_frames, blocks, target);
    finish_case_stream(blocks, target);
  endtask

  // the clk_core edge at which a write is done when reg_req is first sampled at clk_sys edge number
  // request. A clk_core edge within 1 ns of the next clk_sys edge gives -1, because the interface
  // leaves open on which side of that edge it falls.
  function automatic longint write_cycle_for(input longint request);
    real core_period_ns;
    real offset_ns;
    longint edges;
    core_period_ns = 2.0 * core_half_ns;
    offset_ns = sys_edge_ns + real'(request + 1 - sys_cycle) * sys_period_ns - core_edge_ns;
    edges = longint'($floor(offset_ns / core_period_ns));
    offset_ns = offset_ns - real'(edges) * core_period_ns;
    if (offset_ns < 1.0 || offset_ns > core_period_ns - 1.0)
      return -1;
    return core_cycle + edges + 4;
  endfunction

  // divider count after the clk_core edge of a coming cycle, with no div_sync before it
  function automatic int divider_phase(input longint cycle);
    return int'((longint'(neighbour_phase) + cycle - core_cycle) % 4);
  endfunction

  // the first request edge whose write meets a count caused latency edges earlier, with the cause at
  // least lead cycles ahead and at a divider count in phases
  task automatic plan_write(input int latency, input logic [3:0] phases, input int lead, output longint request,
                            output longint write_cycle);
    longint cause;
    @(negedge clk_core);
    for (request = sys_cycle + 3; request < sys_cycle + 64; request++) begin
      write_cycle = write_cycle_for(request);
      cause = write_cycle - latency;
      if (write_cycle >= 0 && cause >= core_cycle + lead && phases[divider_phase(cause)])
        return;
    end
    fail("bench: no clk_sys edge gives the planned write");
  endtask

  task automatic write_at(input longint request, input logic [7:0] address);
    if (host_busy || sys_cycle > request - 2)
      fail($sformatf("bench: the write planned at clk_sys edge %0d can't start", request));
    while (sys_cycle < request - 2)
      @(negedge clk_sys);
    register_write(address, 16'($urandom));
  endtask

  // a clearing write done at the clk_core edge at which its counter counts, which leaves a count of 1
  task automatic clear_meets_count();
    longint request;
    longint write_cycle;
    int target;
    watchdog_cycles = core_cycle + 150000;

    // the last symbol of a frame
    clear_stream_marks();
    expect_frames(0, 1);
    target = frames_received + 1;
    last_symbol_cycle = 0;
    queue_lines(frame_start[0], frame_start[1] + TAIL_SAMPLES - 1, 0, 1'b1);
    while (symbol_index != SYMBOLS - 1)
      @(negedge clk_core);
    plan_write(4, 4'b0101, 4, request, write_cycle);
    last_symbol_cycle = write_cycle - 4;
    write_at(request, ADDR_FRAMES_DONE);
    if (frames_received != target || frame_end_cycle[0] != write_cycle - 4)
      fail($sformatf("bench: the last symbol was planned for cycle %0d", write_cycle - 4));
    last_symbol_cycle = -1;
    expect_register(ADDR_FRAMES_DONE, 16'd1, "FRAMES_DONE after a write at the count of a frame");
    wait_stream_idle();
    repeat (2000)
      @(posedge clk_core);

    // a new frame start before the frame is complete
    queue_lines(frame_start[0], frame_start[0] + 99, 0, 1'b0);
    wait_stream_idle();
    plan_write(8, 4'b0001, 8, request, write_cycle);
    queue_lines_at(frame_start[0], frame_start[0] + 599, write_cycle - 8);
    write_at(request, ADDR_FRAMES_DROPPED);
    expect_register(ADDR_FRAMES_DROPPED, 16'd1, "FRAMES_DROPPED after a write at the count of a dropped frame");
    wait_stream_idle();
    repeat (1000)
      @(posedge clk_core);

    // a realignment
    plan_write(2, 4'b1110, 4, request, write_cycle);
    cut_at_sync = 1'b1;
    fork
      pulse_div_sync_at(write_cycle - 2);
    join_none
    write_at(request, ADDR_REALIGNMENTS);
    expect_register(ADDR_REALIGNMENTS, 16'd1, "REALIGNMENTS after a write at the count of a realignment");
    expect_status_bits(STATUS_ALIGNED | STATUS_BUSY, STATUS_ALIGNED, "STATUS after the clearing writes");
  endtask

  task automatic clear_counters();
    for (logic [7:0] address = ADDR_FRAMES_DONE; address <= ADDR_REALIGNMENTS; address++)
      register_write(address, 16'($urandom));
    check_counters(0, 0, 0, 0, "after writes to the counters");
  endtask

  task automatic run_modes();
    watchdog_cycles = 570000;
    power_up(1'b1);
    run_case_stream("pn595_16qam", 2);
    clear_counters();

    // no frame starts while ENABLE is 0
    load_case("pn945_32qam");
    configure(case_control & ~16'h0001);
    queue_lines(frame_start[0], frame_start[0] + 599, 0, 1'b0);
    wait_stream_idle();
    repeat (1000)
      @(posedge clk_core);
    run_case_stream("pn945_32qam", 2);
    clear_counters();

    // soft symbols saturate on the nulls of a 0 dB echo
    run_case_stream("deep_notch", 1);
  endtask

  task automatic run_norefine();
    int blocks;
    int target;
    watchdog_cycles = 180000;
    power_up(1'b1);
    start_case_stream("pn420_4qam", 2, blocks, target);
    add_decoys();

    // frames in hand finish after ENABLE is cleared
    while (!first_seen[2])
      @(negedge clk_core);
    configure(case_control & ~16'h0001);
    finish_case_stream(blocks, target);
    if (frames_received < 2)
      fail("fewer than two frames with refinement off");
  endtask

  task automatic run_stall();
    watchdog_cycles = 420000;
    power_up(1'b1);
    stall_enable = 1'b1;
    run_case_stream("workload", 4);
    $display("most clk_half cycles blocked in one frame: %0d", most_blocked);
    if (most_blocked < STALL_BUDGET / 2)
      fail($sformatf("bench: only %0d clk_half cycles of stall in a frame", most_blocked));
  endtask

  task automatic run_phase_jump();
    watchdog_cycles = 300000;
    power_up(1'b1);
    run_case_stream("phase_jump", 3);
  endtask

  // settings written while a frame is in process and restored before the next one starts
  task automatic run_config();
    logic [15:0] altered;
    watchdog_cycles = 220000;
    load_case("pn595_16qam");
    power_up(1'b1);
    configure(case_control);
    clear_stream_marks();
    expect_frames(0, case_blocks);
    queue_stream(case_frames);
    for (int b = 0; b < case_blocks; b++) begin
      wait_sample254(b + 1);
      for (int step = 0; step < 2; step++) begin
        wait_until_cycle(sample254_cycle[b + 1] + 10000 + 5000 * step + $urandom_range(0, 1500));
        altered = 16'($urandom);
        altered[1] = ~case_control[1];
        altered[6:5] = case_control[6:5] + 2'($urandom_range(1, 3));
        register_write(ADDR_CONTROL, altered);
        expect_register(ADDR_CONTROL, altered & CONTROL_MASK, "CONTROL after a write during a frame");
      end
      wait_until_cycle(sample254_cycle[b + 1] + 20000 + $urandom_range(0, 1500));
      configure(case_control);
    end
    wait_frames(case_blocks);
    wait_stream_idle();
    repeat (2000)
      @(posedge clk_core);
    check_counters(case_blocks, int'(case_meta[6]), int'(case_meta[7]), 0, "at the end of the stream");
    check_decisions("after the last frame");
  endtask

  task automatic run_core_reset();
    longint base;
    int resets;
    int target;
    int stops [6];
    watchdog_cycles = 300000;
    load_case("pn420_4qam");
    power_up(1'b1);
    configure(case_control);

    // reset while frame 0 drains and frame 1 is written
    expect_frames(0, 1);
    queue_lines(frame_start[0], frame_start[1] + frame_length - 1, 0, 1'b1);
    wait_symbols(1000);
    core_reset_sequence(0, -1, case_control);
    cut_stream(40);
    wait_stream_idle();

    // resets between a frame's first sample and its response, and after it
    base = lines_sent;
    queue_lines(frame_start[0], frame_start[0] + 1099, 0, 1'b1);
    stops = '{100, 250, 400, 650, 800, 950};
    resets = 1;
    foreach (stops[i]) begin
      wait_lines(base + stops[i]);
      core_reset_sequence(resets % 4, resets % 2 == 1 ? resets - 1 : -1, case_control);
      resets++;
    end

    // a frame start sent after the release and before div_sync is not taken
    queue_lines(frame_start[0], frame_start[0] + 600, 0, 1'b1);
    wait_lines(base + 1090);
    core_reset_sequence(resets % 4, 6, case_control);
    wait_stream_idle();

    // a whole frame without its response, then the stream from its start
    expect_frames(0, 1);
    target = frames_received + 1;
    queue_lines(frame_start[1], frame_start[1] + frame_length - 1, 0, 1'b0);
    queue_lines(frame_start[0], frame_start[1] + TAIL_SAMPLES - 1, 0, 1'b1);
    wait_frames(target);
    wait_stream_idle();
    repeat (2000)
      @(posedge clk_core);
    check_counters(1, 2, 0, 0, "at the end of the stream");

    // reset release latency
    core_release_latency();
  endtask

  task automatic run_sys_reset();
    logic [15:0] scratch;
    logic [15:0] attempted;
    logic [15:0] data;
    logic [7:0] reads [4];
    logic write;
    watchdog_cycles = 130000;
    load_case("pn420_4qam");
    power_up(1'b1);

    // the reserved header mode is taken as PN420
    case_control[3:2] = 2'd3;
    configure(case_control);
    scratch = 16'h5A3C;
    register_write(ADDR_SCRATCH, scratch);
    expect_frames(0, 1);
    queue_lines(frame_start[0], frame_start[1] + TAIL_SAMPLES - 1, 0, 1'b1);
    reads = '{ADDR_CONTROL, ADDR_FRAMES_DONE, ADDR_FRAMES_DROPPED, ADDR_SCRATCH};
    for (int round = 0; frames_received < 1 || round < 48; round++) begin
      write = round % 2 == 1;
      attempted = 16'($urandom);
      sys_reset_during_access(write, write ? ADDR_SCRATCH : reads[(round / 2) % 4], attempted, (round / 2) % 9,
                              1.5 + real'($urandom_range(0, 340)) / 10.0);

      // first clk_sys cycle after the reset
      if (round % 4 < 2) begin
        expect_register(ADDR_CONTROL, case_control & CONTROL_MASK, "CONTROL in the first access after a host reset");
        register_read(ADDR_SCRATCH, data);
        if (data != scratch && !(write && data == attempted))
          fail($sformatf("SCRATCH reads 0x%04h after a host reset; written 0x%04h, interrupted write 0x%04h", data,
                         scratch, attempted));
        scratch = data;
      end else begin
        scratch = 16'($urandom);
        register_write(ADDR_SCRATCH, scratch);
        expect_register(ADDR_CONTROL, case_control & CONTROL_MASK, "CONTROL after a host reset");
      end
      expect_register(ADDR_SCRATCH, scratch, "SCRATCH after a host reset");
      repeat ($urandom_range(200, 2400))
        @(posedge clk_core);
    end
    wait_stream_idle();
    repeat (2000)
      @(posedge clk_core);
    check_counters(1, 1, 0, 0, "at the end of the stream");
  endtask

  // out-of-phase div_sync while frame 0 drains and frame 1 is written, with dmp_ready high or held low
  task automatic realign_in_drain(input bit stalled, input int realignments);
    clear_stream_marks();
    expect_frames(0, 1);
    queue_lines(frame_start[0], frame_start[1] + 2599, 0, 1'b1);
    wait_symbols(symbols_received + 1000);
    if (stalled) begin
      ready_hold = 1'b1;
      repeat (40)
        @(posedge clk_core);
    end
    cut_at_sync = 1'b1;
    pulse_div_sync_offset(1 + $urandom_range(0, 2));
    if (!valid_at_sync)
      fail("bench: dmp_valid was low at the realignment");
    repeat (40)
      @(posedge clk_core);
    ready_hold = 1'b0;
    expect_status_bits(STATUS_ALIGNED | STATUS_BUSY, STATUS_ALIGNED, "STATUS after a realignment");
    check_counters(0, 0, 0, realignments, "after a realignment");
    wait_stream_idle();
  endtask

  task automatic run_realign();
    int target;
    watchdog_cycles = 330000;
    load_case("pn420_4qam");
    power_up(1'b1);
    configure(case_control);
    foreach (realign_stalls[i])
      realign_in_drain(realign_stalls[i], i + 1);

    // the stream again, with in-phase pulses that must change nothing
    clear_stream_marks();
    expect_frames(0, 1);
    target = frames_received + 1;
    queue_lines(frame_start[0], frame_start[1] + TAIL_SAMPLES - 1, 0, 1'b1);
    wait_lines(lines_sent + 2000);
    pulse_div_sync_offset(0);
    wait_sample254(1);
    wait_until_cycle(sample254_cycle[1] + 3000);
    pulse_div_sync_offset(0);
    wait_symbols(symbols_received + 500);
    pulse_div_sync_offset(0);
    wait_frames(target);
    repeat (2000)
      @(posedge clk_core);
    check_counters(1, 1, 0, realign_stalls.size(), "at the end of the stream");
    expect_status_bits(STATUS_ALIGNED | STATUS_BUSY, STATUS_ALIGNED, "STATUS at the end");
    clear_counters();
    clear_meets_count();
  endtask

  task automatic run_no_sync();
    watchdog_cycles = 150000;
    load_case("pn420_4qam");
    power_up(1'b0);
    configure(case_control);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS before div_sync");

    // a short frame and a silent one would both be dropped if any sample were taken
    queue_lines(frame_start[0], frame_start[0] + 999, 0, 1'b1);
    queue_lines(frame_start[0], frame_start[0] + 999, 0, 1'b1);
    wait_stream_idle();
    repeat (1000)
      @(posedge clk_core);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after traffic without div_sync");
    check_counters(0, 0, 0, 0, "after traffic without div_sync");

    pulse_div_sync_at(core_cycle + 10);
    expect_status_bits(16'hFFFF, STATUS_ALIGNED, "STATUS after div_sync");
    expect_frames(0, 1);
    queue_lines(frame_start[0], frame_start[1] + TAIL_SAMPLES - 1, 0, 1'b1);
    wait_frames(1);
    wait_stream_idle();
    repeat (2000)
      @(posedge clk_core);
    check_counters(1, 1, 0, 0, "at the end of the stream");
  endtask

  task automatic run_drops();
    longint base;
    watchdog_cycles = 300000;
    load_case("pn420_4qam");
    power_up(1'b1);
    configure(case_control);
    base = lines_sent;

    // silence after a whole frame, a long stop, a short frame, then frames sent whole
    queue_lines(frame_start[1], frame_start[1] + frame_length - 1, 0, 1'b1);
    queue_lines(frame_start[0], frame_start[0] + frame_length - 1, 100, 1'b1);
    queue_lines(frame_start[0], frame_start[0] + frame_length - 2, 3000, 1'b1);
    queue_lines(frame_start[0], frame_start[0] + frame_length - 1, 0, 1'b1);
    queue_lines(frame_start[1], frame_start[1] + TAIL_SAMPLES - 1, 45, 1'b1);
    expect_frames(0, 1);

    wait_lines(base + frame_length + 100);
    expect_register(ADDR_FRAMES_DROPPED, 16'd1, "FRAMES_DROPPED after 100 silent clk_qtr cycles");
    wait_lines(base + 2 * frame_length + 100);
    expect_register(ADDR_FRAMES_DROPPED, 16'd2, "FRAMES_DROPPED after a stop and a new frame");
    wait_lines(base + 3 * frame_length + 100);
    expect_register(ADDR_FRAMES_DROPPED, 16'd3, "FRAMES_DROPPED after an early syn_sample_first");
    wait_frames(1);
    wait_stream_idle();
    repeat (2000)
      @(posedge clk_core);
    check_counters(1, 4, 0, 0, "at the end of the stream");
  endtask

  // a fresh block for a run's later part: the first power-up, or a core reset and div_sync
  task automatic restart_block(input logic [15:0] control);
    wait_stream_idle();
    if (!monitors_on) begin
      power_up(1'b1);
      configure(control);
    end else begin
      core_reset_sequence(0, -1, control);
    end
    clear_stream_marks();
  endtask

  // resets straight from their ports in test_mode, with the divided clocks bypassed to clk_core
  task automatic run_test_mode();
    logic [15:0] scratch;
    watchdog_cycles = core_cycle + 20000;
    while (host_busy)
      @(negedge clk_sys);

    // test_mode is static, so it changes only while both domains are in reset
    @(posedge clk_core);
    #3.7;
    assert_core_reset();
    rst_sys_n = 1'b0;
    repeat (4)
      @(posedge clk_core);
    test_mode = 1'b1;
    repeat (4)
      @(posedge clk_core);
    #2.3;
    rst_sys_n = 1'b1;
    repeat (3)
      @(posedge clk_core);
    #2.3;
    rst_core_n = 1'b1;

    // registers at their reset values, and no alignment without div_sync
    expect_register(ADDR_ID, BLOCK_ID, "ID in test_mode");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS in test_mode after a core reset");
    expect_register(ADDR_CONTROL, 16'h0000, "CONTROL in test_mode after a core reset");
    expect_register(ADDR_SCRATCH, 16'h0000, "SCRATCH in test_mode after a core reset");
    check_counters(0, 0, 0, 0, "in test_mode after a core reset");
    scratch = 16'hA5C3;
    register_write(ADDR_SCRATCH, scratch);
    configure(16'h007E);
    expect_register(ADDR_SCRATCH, scratch, "SCRATCH in test_mode");

    // a host reset leaves the register file alone
    repeat (2)
      @(posedge clk_sys);
    #5.1;
    rst_sys_n = 1'b0;
    repeat (2)
      @(posedge clk_sys);
    #3.3;
    rst_sys_n = 1'b1;
    expect_register(ADDR_SCRATCH, scratch, "SCRATCH in test_mode after a host reset");
    expect_register(ADDR_CONTROL, 16'h007E, "CONTROL in test_mode after a host reset");

    // a core reset shorter than a clk_core cycle clears the registers
    repeat (20)
      @(posedge clk_core);
    #2.1;
    assert_core_reset();
    #4.0;
    rst_core_n = 1'b1;
    repeat (5)
      @(posedge clk_sys);
    expect_register(ADDR_ID, BLOCK_ID, "ID in test_mode after a short core reset");
    expect_register(ADDR_SCRATCH, 16'h0000, "SCRATCH in test_mode after a short core reset");
    expect_register(ADDR_CONTROL, 16'h0000, "CONTROL in test_mode after a short core reset");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS in test_mode after a short core reset");

    // leaving test_mode takes a reset and div_sync
    @(posedge clk_core);
    #3.7;
    assert_core_reset();
    rst_sys_n = 1'b0;
    repeat (4)
      @(posedge clk_core);
    test_mode = 1'b0;
    power_up(1'b1);
    expect_status_bits(16'hFFFF, STATUS_ALIGNED, "STATUS after leaving test_mode");
    expect_register(ADDR_CONTROL, 16'h0000, "CONTROL after leaving test_mode");
    check_counters(0, 0, 0, 0, "after leaving test_mode");
    register_write(ADDR_SCRATCH, ~scratch);
    expect_register(ADDR_SCRATCH, ~scratch, "SCRATCH after leaving test_mode");
  endtask

  // frames cut short, overlong, or left without their successor's header
  task automatic run_writer_cuts();
    longint base;
    int target;
    watchdog_cycles = core_cycle + 360000;
    load_case("pn420_4qam");
    restart_block(case_control);
    base = lines_sent;

    // one sample past the frame length
    queue_lines(frame_start[0], frame_start[1] - 1, 0, 1'b1);
    queue_lines(frame_start[0] + 1, frame_start[0] + 1, 0, 1'b0);

    // a new start inside the successor's header drops both
    queue_lines(frame_start[0], frame_start[1] - 1, 0, 1'b1);
    queue_lines(frame_start[1], frame_start[1] + 199, 0, 1'b0);

    // with ENABLE cleared, a header that stops before sample 254
    queue_lines(frame_start[0], frame_start[1] - 1, 0, 1'b1);
    queue_lines(frame_start[1], frame_start[1] + 99, 0, 1'b0);

    wait_lines(base + frame_length + 100);
    expect_register(ADDR_FRAMES_DROPPED, 16'd1, "FRAMES_DROPPED after a sample past the frame length");
    wait_lines(base + 2 * frame_length + 400);
    expect_register(ADDR_FRAMES_DROPPED, 16'd3, "FRAMES_DROPPED after a new frame inside the successor's header");
    configure(case_control & ~16'h0001);
    wait_stream_idle();
    repeat (400)
      @(posedge clk_core);
    expect_register(ADDR_FRAMES_DROPPED, 16'd4, "FRAMES_DROPPED after a header that stops with ENABLE cleared");
    expect_status_bits(STATUS_BUSY, 16'h0000, "STATUS after the cut frames");

    // with ENABLE cleared, the successor's header alone lets the frame finish
    configure(case_control);
    base = lines_sent;
    expect_frames(0, 1);
    target = frames_received + 1;
    queue_lines(frame_start[0], frame_start[1] - 1, 0, 1'b1);
    queue_lines(frame_start[1], frame_start[1] + TAIL_SAMPLES - 1, 0, 1'b1);
    wait_lines(base + 1000);
    configure(case_control & ~16'h0001);
    wait_frames(target);
    wait_stream_idle();
    repeat (2000)
      @(posedge clk_core);
    check_counters(1, 4, 0, 0, "after the cut frames");
  endtask

  // a drain held far beyond its budget keeps the next frame's slot, so a later frame finds no free slot
  task automatic run_no_free_slot();
    longint base;
    int target;
    watchdog_cycles = core_cycle + 320000;
    load_case("pn420_4qam");
    restart_block(case_control);
    base = lines_sent;
    ready_hold = 1'b1;
    expect_frames(0, 2);
    target = frames_received + 2;

    // frames 0 and 1, a frame that starts with frame 2's header, and one more start
    queue_lines(frame_start[0], frame_start[2] - 1, 0, 1'b1);
    queue_lines(frame_start[2], case_lines - 1, 0, 1'b0);
    queue_lines(frame_start[0] + TAIL_SAMPLES, frame_start[1] - 1, 0, 1'b0);
    queue_lines(frame_start[0], frame_start[0] + TAIL_SAMPLES - 1, 0, 1'b0);
    wait_lines(base + 3 * frame_length + 100);
    expect_register(ADDR_FRAMES_DROPPED, 16'd2, "FRAMES_DROPPED after a start that finds no free slot");
    expect_status_bits(STATUS_BUSY, STATUS_BUSY, "STATUS while the drain is held");
    ready_hold = 1'b0;
    wait_frames(target);
    wait_stream_idle();
    repeat (2000)
      @(posedge clk_core);
    check_counters(2, 2, 0, 0, "after a start that finds no free slot");
  endtask

  // spectrum and channel of a synthetic case, and the equalizer's arithmetic
  function automatic longint round_shift(input longint value, input int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint limit(input longint value, input longint low, input longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic logic [31:0] soft_symbol(input longint y_re, input longint y_im, input longint h_re, input longint h_im);
    longint power;
    longint reciprocal;
    longint z_re;
    longint z_im;
    int e;
    int i;
    int state;
    power = h_re * h_re + h_im * h_im;
    if (power == 0)
      return 32'h0;
    e = 0;
    while ((power >> (e + 1)) != 0)
      e++;
    i = int'((e >= 8 ? power >> (e - 8) : power << (8 - e)) - 256);
    reciprocal = ((longint'(1) << 26) + 513 + 2 * i) / (2 * (513 + 2 * i));
    z_re = limit(round_shift((y_re * h_re + y_im * h_im) * reciprocal, e + 6), -32768, 32767);
    z_im = limit(round_shift((y_im * h_re - y_re * h_im) * reciprocal, e + 6), -32768, 32767);
    state = int'(limit(4 * e + (i >> 6) - 64, 0, 63));
    return {2'b00, 6'(state), 12'(limit(round_shift(z_im, 2), -2048, 2047)),
            12'(limit(round_shift(z_re, 2), -2048, 2047))};
  endfunction

  // PN420 at phase 0, +1 for a chip bit of 0
  function automatic int chip420(input int j);
    logic [254:0] bits;
    bits = '0;
    bits[0] = 1'b1;
    for (int t = 0; t + 8 < 255; t++)
      bits[t + 8] = bits[t + 6] ^ bits[t + 5] ^ bits[t + 4] ^ bits[t];
    return bits[j % 255] ? -1 : 1;
  endfunction

  // two PN420 frames whose bodies are a constant plus impulses on samples 945 m and whose responses
  // are one tap, then the head of a third frame. Every kernel sees one nonzero point or a constant,
  // so T_Y gives exactly Y[k] = sum of r[945 m] (-j)^(m k), plus 3780 times the constant at k = 0, and
  // T_H a flat H. The next header carries the chips through the same channel, so the head
  // corrections cancel it
  task automatic build_synthetic_case();
    int spikes [2][4][2];
    int offsets [2][2];
    int taps [2][2];
    int line;
    int phase;
    longint y_re;
    longint y_im;
    spikes = '{'{'{0, 0}, '{-50, -20}, '{70, -30}, '{20, -50}},
               '{'{270, 276}, '{-250, 400}, '{120, 80}, '{-50, -333}}};
    offsets = '{'{0, 0}, '{3, 1}};
    taps = '{'{1, 0}, '{320, 192}};
    case_name = "synthetic";
    case_control = 16'h0001;
    header_length = 420;
    frame_length = header_length + SYMBOLS;
    case_frames = 3;
    case_lines = 2 * frame_length + TAIL_SAMPLES;
    case_response_count = 2;
    case_blocks = 2;
    for (int i = 0; i < 16; i++)
      case_meta[i] = '0;
    case_meta[0] = 32'(case_control);
    case_meta[1] = 32'(case_frames);
    case_meta[5] = 32'hFFFF_FFFF;
    case_meta[6] = 32'd1;
    case_meta[8] = 32'(header_length);

    // samples
    for (line = 0; line < case_lines; line++) begin
      int frame;
      int index;
      int value_re;
      int value_im;
      frame = line / frame_length;
      index = line % frame_length;
      value_re = 0;
      value_im = 0;
      if (frame > 0 && index < header_length) begin
        value_re = round_shift(taps[frame - 1][0] * chip420(index), 2) / 16;
        value_im = round_shift(taps[frame - 1][1] * chip420(index), 2) / 16;
      end
      if (frame < 2 && index >= header_length) begin
        value_re = offsets[frame][0];
        value_im = offsets[frame][1];
        if ((index - header_length) % 945 == 0) begin
          value_re += spikes[frame][(index - header_length) / 945][0];
          value_im += spikes[frame][(index - header_length) / 945][1];
        end
      end
      case_samples[line] = {11'd0, index == 0, 10'(value_re), 10'(value_im)};
      line_frame[line] = frame;
      line_index[line] = index;
    end
    for (int f = 0; f <= case_frames; f++)
      frame_start[f] = f < case_frames ? f * frame_length : case_lines;

    // responses and expected symbols
    for (int f = 0; f < MAX_FRAMES; f++)
      response_of_frame[f] = f < case_response_count ? f : -1;
    for (int f = 0; f < 2; f++) begin
      case_responses[f * RESPONSE_LINES] = 32'(f << 8);
      for (int k = 0; k < TAPS; k++)
        case_responses[f * RESPONSE_LINES + 1 + k] = k == 0 ? {16'(taps[f][0]), 16'(taps[f][1])} : 32'h0;
      for (int k = 0; k < SYMBOLS; k++) begin
        y_re = k == 0 ? 3780 * offsets[f][0] : 0;
        y_im = k == 0 ? 3780 * offsets[f][1] : 0;
        for (int m = 0; m < 4; m++) begin
          phase = (m * k) % 4;
          case (phase)
            0: begin
              y_re += spikes[f][m][0];
              y_im += spikes[f][m][1];
            end
            1: begin
              y_re += spikes[f][m][1];
              y_im -= spikes[f][m][0];
            end
            2: begin
              y_re -= spikes[f][m][0];
              y_im -= spikes[f][m][1];
            end
            default: begin
              y_re -= spikes[f][m][1];
              y_im += spikes[f][m][0];
            end
          endcase
        end
        case_expected[f * SYMBOLS + k] = soft_symbol(y_re, y_im, taps[f][0], taps[f][1]);
      end
    end
  endtask

  // Z beyond the 16-bit range in both parts and both signs, and at its last rounding step
  task automatic run_saturation();
    int target;
    watchdog_cycles = core_cycle + 200000;
    build_synthetic_case();
    restart_block(case_control);
    expect_frames(0, case_blocks);
    target = frames_received + case_blocks;
    queue_stream(case_frames);
    finish_case_stream(case_blocks, target);
  endtask

  // frame 0 with one early response, then frame 1 with responses back to back at the full tap rate
  // through frame 0's processing, the last of them its true one
  task automatic traffic_budget(input string name);
    int target;
    load_case(name);
    watchdog_cycles = core_cycle + 200000;
    restart_block(case_control);
    plan_clear();
    plan_frame_response(0, EARLY_RESPONSE, 1'b0, response_phase(0), response_of_frame[0]);
    plan_frame_response(1, FLOOD_START, 1'b1, response_phase(1), response_of_frame[1]);
    target = frames_received + 2;
    expect_frames(0, 2);
    queue_lines(frame_start[0], frame_start[2] + TAIL_SAMPLES - 1, 0, 1'b0);
    finish_case_stream(2, target);
    plan_on = 1'b0;
    note_frame_cycles(0);
  endtask

  task automatic note_frame_cycles(input int block);
    int cycles;
    if (!sample254_seen[block + 1] || !frame_end_seen[block])
      fail($sformatf("bench: frame %0d of %s has no measured time", block, case_name));
    cycles = int'(frame_end_cycle[block] - sample254_cycle[block + 1]);
    if (cycles > worst_frame_cycles)
      worst_frame_cycles = cycles;
    if (cycles > FRAME_CYCLE_LIMIT)
      fail($sformatf("frame %0d of %s takes %0d core cycles with responses back to back, the limit is %0d", block,
                     case_name, cycles, FRAME_CYCLE_LIMIT));
  endtask

  // twelve frames with responses back to back, each drain held for the whole stall allowance
  task automatic stalled_traffic();
    int target;
    load_case("long_stream");
    watchdog_cycles = core_cycle + 800000;
    restart_block(case_control);
    plan_clear();
    for (int f = 0; f < 12; f++)
      plan_frame_response(f, FLOOD_START, 1'b1, response_phase(f), response_of_frame[f]);
    stall_enable = 1'b0;
    frame_stall = FRAME_STALL;
    target = frames_received + 12;
    expect_frames(0, 12);
    queue_lines(frame_start[0], frame_start[12] + TAIL_SAMPLES - 1, 0, 1'b0);

    // only the partial frame at the end may be dropped
    for (int b = 0; b < 12; b++) begin
      wait_frames(target - 12 + b + 1);
      if (!first_seen[12])
        expect_register(ADDR_FRAMES_DROPPED, 16'd0, $sformatf("FRAMES_DROPPED after stalled frame %0d", b));
    end
    finish_case_stream(12, target);
    frame_stall = 0;
    plan_on = 1'b0;
  endtask

  // five frames and the head of a sixth, with every response at one sample of its frame and frame 3's
  // phase away from the prediction. A case with fewer frames repeats them.
  task automatic phase_compare(input string name, input bit refine, input int response_sample);
    int period;
    int full;
    int target;
    load_case(name);
    watchdog_cycles = core_cycle + 450000;
    case_control[1] = refine;
    restart_block(case_control);
    period = phase_period();
    if (period == 0)
      fail($sformatf("bench: case %s has no variable phase", name));
    full = case_frames - 1;
    plan_clear();
    for (int f = 0; f < 5; f++)
      plan_frame_response(f, response_sample, 1'b0, (response_phase(0) + f + (f >= 3 ? PHASE_JUMP : 0)) % period,
                          response_of_frame[f % full]);
    for (int f = 0; f < 5; f++)
      queue_lines(frame_start[f % full], frame_start[f % full + 1] - 1, 0, 1'b0);
    queue_lines(frame_start[5 % full], frame_start[5 % full] + TAIL_SAMPLES - 1, 0, 1'b0);

    // the phases are the bench's own, so the soft symbols are not the case's
    check_values = 1'b0;
    target = frames_received + 5;
    expect_frames(0, 5);
    wait_frames(target);
    wait_stream_idle();
    repeat (2000)
      @(posedge clk_core);
    check_counters(5, 1, 1, 0, $sformatf("after a phase jump, %s, REFINE %0d, responses at sample %0d", name,
                                         refine, response_sample));
    check_values = 1'b1;
    plan_on = 1'b0;
  endtask

  typedef struct {
    string name;
    bit refine;
    int response_sample;
  } phase_case_t;

  string budget_cases [$];
  phase_case_t phase_cases [$];
  bit stalled_frames = 1'b0;
  bit realign_stalls [$] = '{1'b0, 1'b1};

  initial begin
    clear_stream_marks();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s", test_name);
    case (test_name)
      "workload": run_workload();
      "idle": begin
        run_idle();
        run_test_mode();
      end
      "modes": begin
        run_modes();
        budget_cases = '{"pn595_16qam", "pn945_32qam", "workload"};
      end
      "norefine": begin
        run_norefine();
        run_saturation();
        phase_cases = '{'{"long_stream", 1'b0, LATE_RESPONSE}, '{"long_stream", 1'b0, EARLY_RESPONSE}};
      end
      "stall": begin
        run_stall();
        run_no_free_slot();
        stalled_frames = 1'b1;
      end
      "phase_jump": begin
        run_phase_jump();
        phase_cases = '{'{"long_stream", 1'b1, EARLY_RESPONSE}, '{"long_stream", 1'b1, LATE_RESPONSE},
                        '{"pn945_32qam", 1'b1, LATE_RESPONSE}};
      end
      "config": run_config();
      "core_reset": run_core_reset();
      "sys_reset": run_sys_reset();
      "realign", "realign_stall": begin
        if (test_name == "realign_stall")
          realign_stalls = '{1'b1};
        run_realign();
      end
      "no_sync": run_no_sync();
      "drops": begin
        run_drops();
        run_writer_cuts();
      end
      "test_mode": run_test_mode();
      "writer_cuts": run_writer_cuts();
      "no_free_slot": run_no_free_slot();
      "saturation": run_saturation();
      "budget_pn420": budget_cases = '{"workload"};
      "budget_pn595": budget_cases = '{"pn595_16qam"};
      "budget_pn945": budget_cases = '{"pn945_32qam"};
      "stalled_traffic": stalled_frames = 1'b1;
      "phase_early": phase_cases = '{'{"long_stream", 1'b1, EARLY_RESPONSE}};
      "phase_late": phase_cases = '{'{"long_stream", 1'b1, LATE_RESPONSE}};
      "phase_norefine_early": phase_cases = '{'{"long_stream", 1'b0, EARLY_RESPONSE}};
      "phase_norefine_late": phase_cases = '{'{"long_stream", 1'b0, LATE_RESPONSE}};
      "phase_pn945": phase_cases = '{'{"pn945_32qam", 1'b1, LATE_RESPONSE}};
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // these tasks are called from one place only, because every call site is inlined into one long
    // function that takes minutes to compile
    foreach (budget_cases[i])
      traffic_budget(budget_cases[i]);
    if (stalled_frames)
      stalled_traffic();
    foreach (phase_cases[i])
      phase_compare(phase_cases[i].name, phase_cases[i].refine, phase_cases[i].response_sample);
    if (expected_blocks.size() != 0)
      fail($sformatf("%0d expected frames never came out", expected_blocks.size()));
    pass();
  end

endmodule
