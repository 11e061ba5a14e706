module register_port (
  input  logic        clk_sys,
  input  logic        sys_gclk,
  input  logic        rst_sys_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        sys_gate_en,
  output logic        ctrl_enable,
  output logic        ctrl_refine,
  output logic [1:0]  ctrl_header,
  output logic        ctrl_variable,
  output logic [1:0]  ctrl_qam,
  input  logic        status_aligned,
  input  logic        status_busy,
  input  logic        status_changes_valid,
  input  logic [11:0] decision_changes,
  input  logic        event_frame_done,
  input  logic        event_frame_dropped,
  input  logic        event_phase_mismatch,
  input  logic        event_realign
);

  localparam logic [15:0] ID_VALUE = 16'h7CE1;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FRAMES_DONE = 8'h03;
  localparam logic [7:0] ADDR_FRAMES_DROPPED = 8'h04;
  localparam logic [7:0] ADDR_PHASE_MISMATCHES = 8'h05;
  localparam logic [7:0] ADDR_REALIGNMENTS = 8'h06;
  localparam logic [7:0] ADDR_DECISION_CHANGES = 8'h07;
  localparam logic [7:0] ADDR_SCRATCH = 8'h08;

  logic        core_ready;
  logic        request;
  logic        sys_req;
  logic        ack_meta;
  logic        ack_sync;
  logic        request_start;
  logic        ack_start;
  logic [7:0]  host_addr;
  logic        host_write;
  logic [15:0] host_wdata;

  logic        sys_ready;
  logic        req_meta;
  logic        req_sync;
  logic        copy;
  logic        pending;
  logic        core_ack;
  logic [7:0]  addr;
  logic        write;
  logic [15:0] wdata;
  logic        write_strobe;
  logic [15:0] read_value;
  logic [15:0] read_data;

  logic [6:0]  control;
  logic [15:0] scratch;
  logic [15:0] frames_done;
  logic [15:0] frames_dropped;
  logic [15:0] phase_mismatches;
  logic [15:0] realignments;
  logic        clear_done;
  logic        clear_dropped;
  logic        clear_mismatches;
  logic        clear_realignments;
  logic        dropped_step;
  logic        mismatch_step;
  logic        realign_step;

  // core reset seen from the host side
  bit_synchronizer u_core_ready (
    .clk   (clk_sys),
    .rst_n (rst_sys_n),
    .d     (rst_core_n),
    .q     (core_ready)
  );

  // host handshake
  // a request starts only with the acknowledge path idle and the core out of reset, which also
  // keeps the port closed for two cycles after a host reset while the acknowledge resynchronizes
  assign request_start = request & ~sys_req & ~reg_ack & ~ack_sync & core_ready;
  assign ack_start = sys_req & ack_sync & core_ready;
  assign sys_gate_en = request | sys_req;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      request <= 1'b0;
      sys_req <= 1'b0;
      reg_ack <= 1'b0;
      ack_meta <= 1'b0;
      ack_sync <= 1'b0;
    end else begin
      request <= reg_req;
      sys_req <= request_start | (sys_req & ~ack_start);
      reg_ack <= ack_start | (reg_ack & request);
      ack_meta <= core_ack & core_ready;
      ack_sync <= ack_meta & core_ready;
    end
  end

  // host-side transfer registers, without reset
  always_ff @(posedge sys_gclk) begin
    if (request_start) begin
      host_addr <= reg_addr;
      host_write <= reg_write;
      host_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge sys_gclk) begin
    if (ack_start) begin
      reg_rdata <= read_data;
    end
  end

  // host reset seen from the core side
  bit_synchronizer u_sys_ready (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_sys_n),
    .q     (sys_ready)
  );

  // core handshake
  // an access that has been copied is always completed, even if a host reset clears the
  // request meanwhile, because the copy holds the whole transfer
  assign copy = req_sync & ~pending & ~core_ack;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      req_meta <= 1'b0;
      req_sync <= 1'b0;
      pending <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      req_meta <= sys_req & sys_ready;
      req_sync <= req_meta & sys_ready;
      pending <= copy;
      core_ack <= pending | (core_ack & req_sync);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      addr <= 8'd0;
      write <= 1'b0;
      wdata <= 16'd0;
    end else if (copy) begin
      addr <= host_addr;
      write <= host_write;
      wdata <= host_wdata;
    end
  end

  assign write_strobe = pending & write;

  // register read
  always_comb begin
    case (addr)
      ADDR_ID:               read_value = ID_VALUE;
      ADDR_CONTROL:          read_value = {9'd0, control};
      ADDR_STATUS:           read_value = {13'd0, status_changes_valid, status_busy, status_aligned};
      ADDR_FRAMES_DONE:      read_value = frames_done;
      ADDR_FRAMES_DROPPED:   read_value = frames_dropped;
      ADDR_PHASE_MISMATCHES: read_value = phase_mismatches;
      ADDR_REALIGNMENTS:     read_value = realignments;
      ADDR_DECISION_CHANGES: read_value = {4'd0, decision_changes};
      ADDR_SCRATCH:          read_value = scratch;
      default:               read_value = 16'd0;
    endcase
  end

  // read data, without reset
  always_ff @(posedge clk_core) begin
    if (pending) begin
      read_data <= read_value;
    end
  end

  // settings
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      control <= 7'd0;
      scratch <= 16'd0;
    end else begin
      if (write_strobe && addr == ADDR_CONTROL) begin
        control <= wdata[6:0];
      end
      if (write_strobe && addr == ADDR_SCRATCH) begin
        scratch <= wdata;
      end
    end
  end

  assign ctrl_enable = control[0];
  assign ctrl_refine = control[1];
  assign ctrl_header = control[3:2];
  assign ctrl_variable = control[4];
  assign ctrl_qam = control[6:5];

  // event counters
  assign clear_done = write_strobe && addr == ADDR_FRAMES_DONE;
  assign clear_dropped = write_strobe && addr == ADDR_FRAMES_DROPPED;
  assign clear_mismatches = write_strobe && addr == ADDR_PHASE_MISMATCHES;
  assign clear_realignments = write_strobe && addr == ADDR_REALIGNMENTS;

  assign dropped_step = event_frame_dropped & ~&frames_dropped;
  assign mismatch_step = event_phase_mismatch & ~&phase_mismatches;
  assign realign_step = event_realign & ~&realignments;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frames_done <= 16'd0;
      frames_dropped <= 16'd0;
      phase_mismatches <= 16'd0;
      realignments <= 16'd0;
    end else begin
      frames_done <= clear_done ? {15'd0, event_frame_done} : frames_done + {15'd0, event_frame_done};
      frames_dropped <= clear_dropped ? {15'd0, event_frame_dropped} : frames_dropped + {15'd0, dropped_step};
      phase_mismatches <= clear_mismatches ? {15'd0, event_phase_mismatch} : phase_mismatches + {15'd0, mismatch_step};
      realignments <= clear_realignments ? {15'd0, event_realign} : realignments + {15'd0, realign_step};
    end
  end

endmodule
