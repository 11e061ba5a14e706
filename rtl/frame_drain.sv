module frame_drain (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        half_gclk,
  input  logic        rst_half_n,
  input  logic        rst_port_n,
  input  logic        port_clear,
  input  logic        half_window,

  input  logic        start,
  output logic        done,

  output logic [1:0]  read_req,
  output logic [9:0]  read_addr,
  input  logic [1:0]  read_gnt,
  input  logic [63:0] ws0_rdata,
  input  logic [63:0] ws1_rdata,

  output logic        dmp_valid,
  output logic        dmp_first,
  output logic [11:0] dmp_re,
  output logic [11:0] dmp_im,
  output logic [5:0]  dmp_csi,
  input  logic        dmp_ready
);

  localparam logic [11:0] SYMBOLS = 12'd3780;
  localparam logic [2:0] CREDITS = 3'd5;

  // subcarrier order, i1 = k mod 27, i2 = k mod 20, i3 = k mod 7
  logic        active;
  logic [4:0]  index1;
  logic [4:0]  index2;
  logic [2:0]  index3;
  logic [11:0] issued;
  logic [11:0] accepted;
  logic [2:0]  outstanding;
  logic [10:0] word;

  assign word = 11'd270 * index3 + 11'd10 * index1 + {7'd0, index2[4:1]};

  // next read, computed a cycle ahead
  logic        staged;
  logic [9:0]  staged_addr;
  logic        staged_bank;
  logic        staged_lane;
  logic        staged_first;

  // read in flight
  logic        read_lane;
  logic        read_first;
  logic        read_bank;
  logic        granted;
  logic        good_grant;
  logic        issue;

  // tags of the word that reaches mem_rdata two cycles after its grant
  logic        tag1_valid;
  logic        tag1_bank;
  logic        tag1_lane;
  logic        tag1_first;
  logic        tag2_valid;
  logic        tag2_bank;
  logic        tag2_lane;
  logic        tag2_first;

  // transfers counted back from clk_half
  logic        accept_toggle;
  logic        accept_seen;
  logic        accept_last;
  logic        accept_event;

  assign accept_event = accept_seen ^ accept_last;

  // a word granted in a half_window cycle would reach mem_rdata on an edge that is not a
  // clk_half edge, so such a grant is ignored and the request is repeated
  assign granted = |(read_req & read_gnt);
  assign good_grant = granted & ~half_window;
  assign issue = active & half_window & staged & ~(|read_req) & (outstanding < CREDITS);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      index1 <= '0;
      index2 <= '0;
      index3 <= '0;
      issued <= '0;
      accepted <= '0;
      outstanding <= '0;
      staged <= 1'b0;
      staged_addr <= '0;
      staged_bank <= 1'b0;
      staged_lane <= 1'b0;
      staged_first <= 1'b0;
      read_req <= '0;
      read_addr <= '0;
      read_bank <= 1'b0;
      read_lane <= 1'b0;
      read_first <= 1'b0;
      tag1_valid <= 1'b0;
      tag1_bank <= 1'b0;
      tag1_lane <= 1'b0;
      tag1_first <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_bank <= 1'b0;
      tag2_lane <= 1'b0;
      tag2_first <= 1'b0;
      accept_seen <= 1'b0;
      accept_last <= 1'b0;
      done <= 1'b0;
    end else begin
      accept_seen <= accept_toggle;
      accept_last <= accept_seen;
      done <= 1'b0;

      if (start) begin
        active <= 1'b1;
        index1 <= '0;
        index2 <= '0;
        index3 <= '0;
        issued <= '0;
        accepted <= '0;
        outstanding <= '0;
        staged <= 1'b0;
      end else if (active) begin
        outstanding <= outstanding + {2'd0, good_grant} - {2'd0, accept_event};
        if (accept_event) begin
          accepted <= accepted + 12'd1;
          if (accepted == SYMBOLS - 12'd1) begin
            active <= 1'b0;
            done <= 1'b1;
          end
        end

        // address of subcarrier k
        if (issue) begin
          staged <= 1'b0;
          issued <= issued + 12'd1;
          index1 <= (index1 == 5'd26) ? 5'd0 : index1 + 5'd1;
          index2 <= (index2 == 5'd19) ? 5'd0 : index2 + 5'd1;
          index3 <= (index3 == 3'd6) ? 3'd0 : index3 + 3'd1;
        end else if (~staged & (issued != SYMBOLS)) begin
          staged <= 1'b1;
          staged_addr <= word[10:1];
          staged_bank <= index1[0] ^ index3[0] ^ index2[1];
          staged_lane <= index2[0];
          staged_first <= issued == 12'd0;
        end
      end

      // workspace read
      if (issue) begin
        read_req[0] <= ~staged_bank;
        read_req[1] <= staged_bank;
        read_addr <= staged_addr;
        read_bank <= staged_bank;
        read_lane <= staged_lane;
        read_first <= staged_first;
      end else if (good_grant) begin
        read_req <= '0;
      end

      tag1_valid <= good_grant;
      tag1_bank <= read_bank;
      tag1_lane <= read_lane;
      tag1_first <= read_first;

      // clk_half samples the second tag, so it changes only at the edge after a clk_half edge
      if (half_window) begin
        tag2_valid <= tag1_valid;
        tag2_bank <= tag1_bank;
        tag2_lane <= tag1_lane;
        tag2_first <= tag1_first;
      end
    end
  end

  // clk_half side: the capture registers take both workspace words at every edge
  logic [59:0] word0;
  logic [59:0] word1;
  logic        word_valid;
  logic        word_bank;
  logic        word_lane;
  logic        word_first;

  always_ff @(posedge half_gclk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      word0 <= '0;
      word1 <= '0;
      word_valid <= 1'b0;
      word_bank <= 1'b0;
      word_lane <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word0 <= {ws0_rdata[61:32], ws0_rdata[29:0]};
      word1 <= {ws1_rdata[61:32], ws1_rdata[29:0]};
      word_valid <= tag2_valid;
      word_bank <= tag2_bank;
      word_lane <= tag2_lane;
      word_first <= tag2_first;
    end
  end

  // lane select
  logic [59:0] word_selected;
  logic [30:0] incoming;

  assign word_selected = word_bank ? word1 : word0;
  assign incoming = {word_first, word_lane ? word_selected[59:30] : word_selected[29:0]};

  // skid buffer behind the port register, sized for the credit loop
  logic [3:0][30:0] buffer;
  logic [1:0]       buffer_read;
  logic [1:0]       buffer_write;
  logic [2:0]       buffer_count;
  logic             transfer;
  logic             output_free;
  logic             take_buffer;
  logic             push;

  assign transfer = dmp_valid & dmp_ready;
  assign output_free = ~dmp_valid | transfer;
  assign take_buffer = output_free & (buffer_count != 3'd0);
  assign push = word_valid & ~(output_free & (buffer_count == 3'd0));

  always_ff @(posedge half_gclk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      buffer <= '0;
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
      accept_toggle <= 1'b0;
    end else begin
      accept_toggle <= accept_toggle ^ transfer;
      if (push) begin
        buffer[buffer_write] <= incoming;
        buffer_write <= buffer_write + 2'd1;
      end
      if (take_buffer) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, push} - {2'd0, take_buffer};
    end
  end

  // port registers
  always_ff @(posedge half_gclk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      dmp_valid <= 1'b0;
      dmp_first <= 1'b0;
      dmp_re <= '0;
      dmp_im <= '0;
      dmp_csi <= '0;
    end else begin
      if (port_clear) begin
        dmp_valid <= 1'b0;
        dmp_first <= 1'b0;
        dmp_re <= '0;
        dmp_im <= '0;
        dmp_csi <= '0;
      end else if (take_buffer) begin
        dmp_valid <= 1'b1;
        dmp_first <= buffer[buffer_read][30];
        dmp_csi <= buffer[buffer_read][29:24];
        dmp_im <= buffer[buffer_read][23:12];
        dmp_re <= buffer[buffer_read][11:0];
      end else if (output_free & word_valid) begin
        dmp_valid <= 1'b1;
        dmp_first <= incoming[30];
        dmp_csi <= incoming[29:24];
        dmp_im <= incoming[23:12];
        dmp_re <= incoming[11:0];
      end else if (transfer) begin
        dmp_valid <= 1'b0;
      end
    end
  end

endmodule
