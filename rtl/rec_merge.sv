// ===========================================================================
// rec_merge.sv : record stream merge and measurement queue
// ===========================================================================

module rec_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Channel records and measurements
  input  logic [3:0]   ch_rec_valid,
  output logic [3:0]   ch_rec_ready,
  input  logic [127:0] ch_rec_data,
  input  logic [3:0]   ch_rec_last,
  input  logic [3:0]   ch_rec_drop,
  input  logic [3:0]   ch_meas_valid,
  input  logic [15:0]  ch_meas_tx,
  input  logic [255:0] ch_meas_phase,
  input  logic [3:0]   ch_meas_ok,

  // Filter state records
  input  logic         kf_rec_valid,
  output logic         kf_rec_ready,
  input  logic [31:0]  kf_rec_data,
  input  logic         kf_rec_last,

  // Measurement queue to the filter
  output logic         mq_valid,
  output logic [1:0]   mq_ch,
  output logic [3:0]   mq_tx,
  output logic [63:0]  mq_phase,
  output logic         mq_ok,
  input  logic         mq_take,

  // Stream output
  output logic         m_axis_tvalid,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // Counters
  input  logic         lost_write,
  input  logic [15:0]  lost_wdata,
  output logic [15:0]  lost_records,
  output logic [15:0]  lost_meas
);

  localparam int SOURCES = 5;

  // ===========================================================================
  // Record arbitration
  // ===========================================================================

  logic [SOURCES-1:0]       source_valid;
  logic [SOURCES-1:0]       source_last;
  logic [SOURCES-1:0][31:0] source_data;
  logic                     busy;
  logic [2:0]               grant;
  logic [2:0]               next_source;
  logic [2:0]               pick;
  logic                     pick_found;
  logic                     up_valid;
  logic [31:0]              up_data;
  logic                     up_last;
  logic                     up_ready;
  logic                     accept;

  assign source_valid = {kf_rec_valid, ch_rec_valid};
  assign source_last  = {kf_rec_last, ch_rec_last};

  for (genvar source = 0; source < 4; source++) begin : g_source
    assign source_data[source] = ch_rec_data[32*source +: 32];
  end
  assign source_data[4] = kf_rec_data;

  function automatic logic [2:0] wrap_source(input logic [3:0] position);
    if (position >= 4'(SOURCES)) begin
      return 3'(position - 4'(SOURCES));
    end
    return 3'(position);
  endfunction

  // Round-robin choice from next_source
  always_comb begin
    pick       = next_source;
    pick_found = 1'b0;
    for (int step = SOURCES - 1; step >= 0; step--) begin
      if (source_valid[wrap_source(4'(next_source) + 4'(step))]) begin
        pick       = wrap_source(4'(next_source) + 4'(step));
        pick_found = 1'b1;
      end
    end
  end

  // Channel number into the header of each channel record, and into the
  // abort word that ends a cut profile. Profile data words are sign-extended
  // 24-bit sums, so any of them with 0xF in bits [31:28] already holds 11 in
  // bits [27:26], and the OR leaves it unchanged.
  logic first_word;
  logic profile_record;
  logic channel_word;
  logic abort_word;

  assign channel_word = (grant != 3'd4);
  assign abort_word   = channel_word && !first_word && profile_record &&
                        (source_data[grant][31:28] == 4'hF);
  assign up_valid = busy & source_valid[grant];
  assign up_data  = (first_word && channel_word) ?
                    {source_data[grant][31:28], grant[1:0], source_data[grant][25:0]} :
                    abort_word ?
                    {source_data[grant][31:28], source_data[grant][27:26] | grant[1:0], source_data[grant][25:0]} :
                    source_data[grant];
  assign up_last  = source_last[grant];
  assign accept   = up_valid & up_ready;

  for (genvar source = 0; source < 4; source++) begin : g_ready
    assign ch_rec_ready[source] = busy & up_ready & (grant == 3'(source));
  end
  assign kf_rec_ready = busy & up_ready & (grant == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      grant       <= 3'd0;
      next_source <= 3'd0;
      first_word  <= 1'b1;
      profile_record <= 1'b0;
    end else begin
      if (!busy) begin
        first_word <= 1'b1;
      end else if (accept) begin
        first_word <= 1'b0;
      end

      if (busy && accept && first_word) begin
        profile_record <= (up_data[31:28] == 4'd2);
      end

      if (!busy) begin
        busy  <= pick_found;
        grant <= pick;
      end else if (accept && up_last) begin
        busy        <= 1'b0;
        next_source <= (grant == 3'd4) ? 3'd0 : grant + 3'd1;
      end
    end
  end

  // ===========================================================================
  // Output register with skid buffer
  // ===========================================================================

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        out_free;

  assign up_ready = ~skid_valid;
  assign out_free = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 32'd0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
      skid_data     <= 32'd0;
      skid_last     <= 1'b0;
    end else begin
      if (out_free) begin
        if (skid_valid) begin
          m_axis_tdata <= skid_data;
          m_axis_tlast <= skid_last;
          skid_valid   <= 1'b0;
        end else if (accept) begin
          m_axis_tdata <= up_data;
          m_axis_tlast <= up_last;
        end
        m_axis_tvalid <= skid_valid | accept;
      end else if (accept) begin
        skid_data  <= up_data;
        skid_last  <= up_last;
        skid_valid <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Measurement queue
  // ===========================================================================

  logic [3:0]       pending_valid;
  logic [3:0][68:0] pending_entry;
  logic [68:0]      present_entry;
  logic             present;
  logic [1:0]       present_ch;
  logic [1:0]       next_ch;
  logic             take;
  logic [3:0]       taken;
  logic [3:0]       overwritten;

  assign take = mq_take & present;

  // Round-robin choice from next_ch
  always_comb begin
    present_ch = next_ch;
    for (int step = 3; step >= 0; step--) begin
      if (pending_valid[next_ch + 2'(step)]) begin
        present_ch = next_ch + 2'(step);
      end
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_taken
    assign taken[channel]       = take & (present_ch == 2'(channel));
    assign overwritten[channel] = ch_meas_valid[channel] & pending_valid[channel] & ~taken[channel];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 4'd0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        if (ch_meas_valid[channel]) begin
          pending_valid[channel] <= 1'b1;
        end else if (taken[channel]) begin
          pending_valid[channel] <= 1'b0;
        end
      end
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_pending
    logic        pending_clk;
    logic [68:0] entry;

    lib_clock_gate u_gate (
      .clk         (clk),
      .enable      (ch_meas_valid[channel]),
      .test_enable (scan_en),
      .gclk        (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 69'd0;
      end else begin
        entry <= {ch_meas_ok[channel], ch_meas_tx[4*channel +: 4], ch_meas_phase[64*channel +: 64]};
      end
    end

    assign pending_entry[channel] = entry;
  end

  // Round-robin pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_ch <= 2'd0;
    end else if (take) begin
      next_ch <= present_ch + 2'd1;
    end
  end

  assign present       = (pending_valid != 4'd0);
  assign present_entry = pending_entry[present_ch];
  assign mq_valid      = present;
  assign mq_ch         = present_ch;
  assign mq_ok         = present_entry[68];
  assign mq_tx         = present_entry[67:64];
  assign mq_phase      = present_entry[63:0];

  // ===========================================================================
  // Loss counters
  // ===========================================================================

  logic [3:0]  drop_seen;
  logic [3:0]  loss_seen;
  logic [2:0]  drop_count;
  logic [2:0]  loss_count;
  logic [16:0] lost_records_sum;
  logic [16:0] lost_meas_sum;

  assign drop_count       = 3'(drop_seen[0]) + 3'(drop_seen[1]) + 3'(drop_seen[2]) + 3'(drop_seen[3]);
  assign loss_count       = 3'(loss_seen[0]) + 3'(loss_seen[1]) + 3'(loss_seen[2]) + 3'(loss_seen[3]);
  assign lost_records_sum = {1'b0, lost_records} + 17'(drop_count);
  assign lost_meas_sum    = {1'b0, lost_meas} + 17'(loss_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen    <= 4'd0;
      loss_seen    <= 4'd0;
      lost_records <= 16'd0;
      lost_meas    <= 16'd0;
    end else begin
      drop_seen <= ch_rec_drop;
      loss_seen <= overwritten;
      if (lost_write) begin
        lost_records <= lost_wdata;
      end else if (lost_records_sum[16]) begin
        lost_records <= 16'hFFFF;
      end else begin
        lost_records <= lost_records_sum[15:0];
      end
      if (lost_meas_sum[16]) begin
        lost_meas <= 16'hFFFF;
      end else begin
        lost_meas <= lost_meas_sum[15:0];
      end
    end
  end

endmodule
