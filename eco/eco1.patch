ECO 1: a write to FRAMES_DONE, FRAMES_DROPPED, PHASE_MISMATCHES or REALIGNMENTS at the clk_core
edge at which the counter counts clears it and keeps that count, so the counter reads 1.
The bench's realign run meets a clearing write with the last symbol of a frame, an early
syn_sample_first and an out-of-phase div_sync, each at the counter's own edge.

--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -224,10 +224,10 @@
       phase_mismatches <= 16'd0;
       realignments <= 16'd0;
     end else begin
-      frames_done <= clear_done ? 16'd0 : frames_done + {15'd0, event_frame_done};
-      frames_dropped <= clear_dropped ? 16'd0 : frames_dropped + {15'd0, dropped_step};
-      phase_mismatches <= clear_mismatches ? 16'd0 : phase_mismatches + {15'd0, mismatch_step};
-      realignments <= clear_realignments ? 16'd0 : realignments + {15'd0, realign_step};
+      frames_done <= clear_done ? {15'd0, event_frame_done} : frames_done + {15'd0, event_frame_done};
+      frames_dropped <= clear_dropped ? {15'd0, event_frame_dropped} : frames_dropped + {15'd0, dropped_step};
+      phase_mismatches <= clear_mismatches ? {15'd0, event_phase_mismatch} : phase_mismatches + {15'd0, mismatch_step};
+      realignments <= clear_realignments ? {15'd0, event_realign} : realignments + {15'd0, realign_step};
     end
   end
 
--- a/tb/tetbury_ce_tb.sv
+++ b/tb/tetbury_ce_tb.sv
@@ -141,6 +141,7 @@
     int gap;
     bit responses;
     bit decoys;
+    longint first_transfer;
   } segment_t;
 
   segment_t segment_queue [$];
@@ -196,6 +197,13 @@
   int core_reset_edges = 0;
   longint register_accesses = 0;
 
+  // clk_sys and clk_core edges, for a write timed to a clk_core edge
+  longint sys_cycle = 0;
+  real sys_edge_ns = 0.0;
+  real sys_period_ns = 0.0;
+  real core_edge_ns = 0.0;
+  longint last_symbol_cycle = -1;
+
   // clocks
   initial begin
     real period_ns;
@@ -215,6 +223,15 @@
     end
   end
 
+  always @(posedge clk_sys) begin
+    sys_period_ns = $realtime - sys_edge_ns;
+    sys_edge_ns = $realtime;
+    sys_cycle++;
+  end
+
+  always @(posedge clk_core)
+    core_edge_ns = $realtime;
+
   task automatic fail(input string reason);
     if (!failed) begin
       failed = 1'b1;
@@ -392,6 +409,7 @@
   task automatic synchronizer_edge();
     logic [31:0] word;
     bit slot;
+    bit due;
 
     // transfers at this edge
     if (driven_line >= 0) begin
@@ -468,7 +486,15 @@
     if (!segment_active && segment_queue.size() > 0)
       activate_segment();
     driven_line = -1;
-    if (segment_active && slot && gap_left == 0) begin
+    due = slot && gap_left == 0;
+
+    // a segment's first line may be bound to the clk_core edge that transfers it
+    if (segment_active && segment.first_transfer > 0 && stream_line == segment.first_line) begin
+      if (core_cycle + 4 > segment.first_transfer)
+        fail($sformatf("bench: line %0d missed its transfer at cycle %0d", stream_line, segment.first_transfer));
+      due = core_cycle + 4 == segment.first_transfer;
+    end
+    if (segment_active && due) begin
       word = case_samples[stream_line];
       driven_line = stream_line;
       driven_with_response = segment.responses;
@@ -505,9 +531,15 @@
     added.gap = gap;
     added.responses = responses;
     added.decoys = 1'b0;
+    added.first_transfer = 0;
     segment_queue.push_back(added);
   endtask
 
+  task automatic queue_lines_at(input int first_line, input int last_line, input longint transfer_cycle);
+    queue_lines(first_line, last_line, 0, 1'b0);
+    segment_queue[segment_queue.size() - 1].first_transfer = transfer_cycle;
+  endtask
+
   // the first full_frames frames and the start of the next, or the whole stream
   task automatic queue_stream(input int full_frames);
     int period;
@@ -600,6 +632,10 @@
     end
     if (ready_hold)
       next_ready = 1'b0;
+
+    // the last symbol of a frame waits for its planned edge
+    if (last_symbol_cycle >= 0 && symbol_index == SYMBOLS - 1 && core_cycle + 2 != last_symbol_cycle)
+      next_ready = 1'b0;
     dmp_ready <= #(DRIVE_NS) next_ready;
   endtask
 
@@ -1027,6 +1063,98 @@
     finish_case_stream(blocks, target);
   endtask
 
+  // the clk_core edge at which a write is done when reg_req is first sampled at clk_sys edge number
+  // request. A clk_core edge within 1 ns of the next clk_sys edge gives -1, because the interface
+  // leaves open on which side of that edge it falls.
+  function automatic longint write_cycle_for(input longint request);
+    real core_period_ns;
+    real offset_ns;
+    longint edges;
+    core_period_ns = 2.0 * core_half_ns;
+    offset_ns = sys_edge_ns + real'(request + 1 - sys_cycle) * sys_period_ns - core_edge_ns;
+    edges = longint'($floor(offset_ns / core_period_ns));
+    offset_ns = offset_ns - real'(edges) * core_period_ns;
+    if (offset_ns < 1.0 || offset_ns > core_period_ns - 1.0)
+      return -1;
+    return core_cycle + edges + 4;
+  endfunction
+
+  // divider count after the clk_core edge of a coming cycle, with no div_sync before it
+  function automatic int divider_phase(input longint cycle);
+    return int'((longint'(neighbour_phase) + cycle - core_cycle) % 4);
+  endfunction
+
+  // the first request edge whose write meets a count caused latency edges earlier, with the cause at
+  // least lead cycles ahead and at a divider count in phases
+  task automatic plan_write(input int latency, input logic [3:0] phases, input int lead, output longint request,
+                            output longint write_cycle);
+    longint cause;
+    @(negedge clk_core);
+    for (request = sys_cycle + 3; request < sys_cycle + 64; request++) begin
+      write_cycle = write_cycle_for(request);
+      cause = write_cycle - latency;
+      if (write_cycle >= 0 && cause >= core_cycle + lead && phases[divider_phase(cause)])
+        return;
+    end
+    fail("bench: no clk_sys edge gives the planned write");
+  endtask
+
+  task automatic write_at(input longint request, input logic [7:0] address);
+    if (host_busy || sys_cycle > request - 2)
+      fail($sformatf("bench: the write planned at clk_sys edge %0d can't start", request));
+    while (sys_cycle < request - 2)
+      @(negedge clk_sys);
+    register_write(address, 16'($urandom));
+  endtask
+
+  // a clearing write done at the clk_core edge at which its counter counts, which leaves a count of 1
+  task automatic clear_meets_count();
+    longint request;
+    longint write_cycle;
+    int target;
+    watchdog_cycles = core_cycle + 150000;
+
+    // the last symbol of a frame
+    clear_stream_marks();
+    expect_frames(0, 1);
+    target = frames_received + 1;
+    last_symbol_cycle = 0;
+    queue_lines(frame_start[0], frame_start[1] + TAIL_SAMPLES - 1, 0, 1'b1);
+    while (symbol_index != SYMBOLS - 1)
+      @(negedge clk_core);
+    plan_write(4, 4'b0101, 4, request, write_cycle);
+    last_symbol_cycle = write_cycle - 4;
+    write_at(request, ADDR_FRAMES_DONE);
+    if (frames_received != target || frame_end_cycle[0] != write_cycle - 4)
+      fail($sformatf("bench: the last symbol was planned for cycle %0d", write_cycle - 4));
+    last_symbol_cycle = -1;
+    expect_register(ADDR_FRAMES_DONE, 16'd1, "FRAMES_DONE after a write at the count of a frame");
+    wait_stream_idle();
+    repeat (2000)
+      @(posedge clk_core);
+
+    // a new frame start before the frame is complete
+    queue_lines(frame_start[0], frame_start[0] + 99, 0, 1'b0);
+    wait_stream_idle();
+    plan_write(8, 4'b0001, 8, request, write_cycle);
+    queue_lines_at(frame_start[0], frame_start[0] + 599, write_cycle - 8);
+    write_at(request, ADDR_FRAMES_DROPPED);
+    expect_register(ADDR_FRAMES_DROPPED, 16'd1, "FRAMES_DROPPED after a write at the count of a dropped frame");
+    wait_stream_idle();
+    repeat (1000)
+      @(posedge clk_core);
+
+    // a realignment
+    plan_write(2, 4'b1110, 4, request, write_cycle);
+    cut_at_sync = 1'b1;
+    fork
+      pulse_div_sync_at(write_cycle - 2);
+    join_none
+    write_at(request, ADDR_REALIGNMENTS);
+    expect_register(ADDR_REALIGNMENTS, 16'd1, "REALIGNMENTS after a write at the count of a realignment");
+    expect_status_bits(STATUS_ALIGNED | STATUS_BUSY, STATUS_ALIGNED, "STATUS after the clearing writes");
+  endtask
+
   task automatic clear_counters();
     for (logic [7:0] address = ADDR_FRAMES_DONE; address <= ADDR_REALIGNMENTS; address++)
       register_write(address, 16'($urandom));
@@ -1249,6 +1377,7 @@
     check_counters(1, 1, 0, 1, "at the end of the stream");
     expect_status_bits(STATUS_ALIGNED | STATUS_BUSY, STATUS_ALIGNED, "STATUS at the end");
     clear_counters();
+    clear_meets_count();
   endtask
 
   task automatic run_no_sync();
