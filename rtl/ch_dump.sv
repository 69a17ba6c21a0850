// ===========================================================================
// ch_dump.sv : tap-sum dump and profile readout
// ===========================================================================

module ch_dump #(
  parameter int TAPS = 24
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic [3:0]                  tx,
  input  logic [3:0]                  count,
  input  logic [3:0]                  int_period,
  input  logic [3:0]                  slot,
  input  logic [15:0]                 frame_number,
  input  logic                        frame_valid,
  input  logic                        lock,
  output logic                        done,
  output logic [3:0]                  count_next,
  output logic [$clog2(TAPS/2)-1:0]   read_tap,
  input  logic [39:0]                 read_low,
  input  logic [39:0]                 read_high,
  output logic                        sram0_men,
  output logic                        sram0_wen,
  output logic                        sram0_ren,
  output logic [7:0]                  sram0_addr,
  output logic [47:0]                 sram0_din,
  input  logic [47:0]                 sram0_dout,
  output logic                        sram1_men,
  output logic                        sram1_wen,
  output logic                        sram1_ren,
  output logic [7:0]                  sram1_addr,
  output logic [47:0]                 sram1_din,
  input  logic [47:0]                 sram1_dout,
  output logic                        profile_valid,
  output logic                        profile_last,
  output logic [31:0]                 profile_data,
  input  logic                        profile_take,
  output logic                        abort_sent,
  output logic                        cut_dropped,
  output logic [11:0]                 profile_wait
);

  localparam int HALF       = TAPS / 2;
  localparam int INDEX_BITS = $clog2(TAPS/2);
  localparam int TAP_BITS   = $clog2(TAPS);
  localparam int LAST_STEP   = 2 * HALF + 5;

  // Header words of pending and cut profiles sit above the tap sums, one per
  // transmitter. Each transmitter holds two cut headers in u_tapsum1, at
  // HEADER_TOP - tx and CUT_TOP - tx, which stay clear of the tap sums up to
  // TAPS = 32.
  localparam logic [7:0] HEADER_TOP = 8'd255;
  localparam logic [7:0] CUT_TOP    = 8'd243;

  // ==========================================================================
  // Dump sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_HEADER_READ,
    ENGINE_HEADER_WAIT,
    ENGINE_HEADER_SEND,
    ENGINE_TAP_READ,
    ENGINE_TAP_WAIT,
    ENGINE_TAP_SEND,
    ENGINE_ABORT_SEND
  } engine_state_t;

  engine_state_t         engine_state;
  logic [3:0]            engine_tx;
  logic                  engine_cut;
  logic [TAP_BITS-1:0]   engine_tap;
  logic                  engine_half;
  logic [21:0]           engine_header;
  logic [1:0]            engine_wait;
  logic                  engine_abort;
  logic                  engine_data_ok;
  logic                  engine_started;
  logic                  engine_issue;
  logic                  engine_high;
  logic [7:0]            engine_base;
  logic [INDEX_BITS-1:0] engine_index;
  logic [11:0]           candidates;
  logic [3:0]            candidate;
  logic                  candidate_found;
  logic [47:0]           engine_word;
  logic [23:0]           engine_sum;
  logic                  header_taken;
  logic                  started_now;
  logic                  engine_done;
  logic                  lower_waiting;
  logic [7:0]            engine_cut_address;

  logic        busy;
  logic [5:0]  dump_step;
  logic [3:0]  dump_tx;
  logic [7:0]  dump_base;
  logic        replace;
  logic        trigger;
  logic        cut;
  logic [21:0] new_header;
  logic [21:0] old_header;
  logic [3:0]  select_index;
  logic        step_read;
  logic        step_write;
  logic        step_final;
  logic [23:0] sum0_i;
  logic [23:0] sum0_q;
  logic [23:0] sum1_i;
  logic [23:0] sum1_q;

  logic [11:0] pending;
  logic [11:0] cut_pending;
  logic [11:0] cut_write;
  logic [11:0] cut_read;
  logic [15:0] pending_read;
  logic [15:0] cut_pending_read;
  logic [15:0] cut_write_read;
  logic [15:0] cut_read_read;
  logic [15:0] cut_full_read;
  logic        cut_pop;
  logic        cut_room;
  logic        cut_push;
  logic [7:0]  dump_cut_address;
  logic [11:0] dump_cut_wait;

  // Reads by a 4-bit transmitter number see 0 above transmitter 11
  assign pending_read     = {4'd0, pending};
  assign cut_pending_read = {4'd0, cut_pending};
  assign cut_write_read   = {4'd0, cut_write};
  assign cut_read_read    = {4'd0, cut_read};
  assign cut_full_read    = {4'd0, cut_pending & ~(cut_write ^ cut_read)};

  // A cut profile waits from the start of the dump that cuts it, since its
  // header slot is written only at the dump's last step.
  assign dump_cut_wait = (busy && cut) ? 12'(1) << dump_tx : '0;
  assign profile_wait  = pending | cut_pending | dump_cut_wait;
  logic        done_next;

  assign dump_base = 8'(HALF) * {4'd0, dump_tx};
  assign done_next = busy && dump_step == 6'(LAST_STEP);
  assign read_tap  = INDEX_BITS'((dump_step >> 1) - 6'd2);

  // Next command slot: reads on odd steps, writes two steps after the data returns
  assign select_index = 4'((dump_step >> 1) - 6'd1);
  assign step_read  = busy && !dump_step[0] && dump_step >= 6'd2 && dump_step <= 6'(2 * HALF);
  assign step_write = busy && dump_step[0] && dump_step >= 6'd5 && dump_step <= 6'(2 * HALF + 3);
  assign step_final = busy && dump_step == 6'(2 * HALF + 4);

  assign sum0_i = (replace ? 24'd0 : sram0_dout[47:24]) + {{4{read_low[39]}}, read_low[39:20]};
  assign sum0_q = (replace ? 24'd0 : sram0_dout[23:0]) + {{4{read_low[19]}}, read_low[19:0]};
  assign sum1_i = (replace ? 24'd0 : sram1_dout[47:24]) + {{4{read_high[39]}}, read_high[39:20]};
  assign sum1_q = (replace ? 24'd0 : sram1_dout[23:0]) + {{4{read_high[19]}}, read_high[19:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      dump_step <= '0;
    end else begin
      done <= done_next;
      if (start) begin
        busy      <= 1'b1;
        dump_step <= 6'd1;
      end else if (busy) begin
        dump_step <= dump_step + 6'd1;
        if (dump_step == 6'(LAST_STEP)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Dump parameters, old header and write data banks
  logic start_clk;
  logic header_clk;
  logic din_clk;

  lib_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  lib_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (busy && dump_step == 6'd3),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  lib_clock_gate u_din_gate (
    .clk         (clk),
    .enable      (step_write | step_final),
    .test_enable (scan_en),
    .gclk        (din_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_tx    <= '0;
      replace    <= 1'b0;
      trigger    <= 1'b0;
      cut        <= 1'b0;
      count_next <= '0;
      new_header <= '0;
    end else begin
      dump_tx    <= tx;
      replace    <= count == 4'd0;
      trigger    <= count == int_period;
      count_next <= (count == int_period) ? 4'd0 : count + 4'd1;
      cut        <= pending_read[tx] && !(header_taken && engine_tx == tx);
      new_header <= {slot, frame_valid, lock, frame_number};
    end
  end

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_header <= '0;
    end else begin
      old_header <= sram0_dout[21:0];
    end
  end

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram0_din <= '0;
      sram1_din <= '0;
    end else if (step_final) begin
      sram0_din <= {26'd0, new_header};
      sram1_din <= {26'd0, old_header};
    end else begin
      sram0_din <= {sum0_i, sum0_q};
      sram1_din <= {sum1_i, sum1_q};
    end
  end

  // ==========================================================================
  // Profile engine
  // ==========================================================================

  assign candidates   = pending | cut_pending;
  assign header_taken = engine_state == ENGINE_HEADER_SEND && profile_take;
  assign started_now  = engine_started || header_taken;
  assign engine_done  = profile_take && profile_last;
  assign engine_high  = engine_tap >= TAP_BITS'(HALF);
  assign engine_base  = 8'(HALF) * {4'd0, engine_tx};
  assign engine_index = engine_high ? INDEX_BITS'(engine_tap - TAP_BITS'(HALF)) : INDEX_BITS'(engine_tap);
  assign engine_word  = engine_high ? sram1_dout : sram0_dout;
  assign engine_sum   = engine_half ? engine_word[23:0] : engine_word[47:24];

  // Lowest waiting transmitter
  always_comb begin
    candidate       = '0;
    candidate_found = 1'b0;
    for (int j = 11; j >= 0; j--) begin
      if (candidates[j]) begin
        candidate       = 4'(j);
        candidate_found = 1'b1;
      end
    end
  end

  // A profile whose header has not been taken gives way to a lower transmitter
  assign lower_waiting = candidate_found && candidate < engine_tx;

  // Cut header slots: the oldest for the engine, the free one for the dump
  assign engine_cut_address = (cut_read_read[engine_tx] ? CUT_TOP : HEADER_TOP) - {4'd0, engine_tx};
  assign dump_cut_address   = (cut_write_read[dump_tx] ? CUT_TOP : HEADER_TOP) - {4'd0, dump_tx};

  // A cut that finds both slots of its transmitter held is dropped and counted
  assign cut_pop  = engine_state == ENGINE_ABORT_SEND && profile_take && engine_cut;
  assign cut_room = !cut_full_read[dump_tx] || (cut_pop && engine_tx == dump_tx);
  assign cut_push = step_final && cut && cut_room;

  // The command slot belongs to the dump from its start pulse on
  assign engine_issue = !busy && !start &&
                        (engine_state == ENGINE_HEADER_READ || engine_state == ENGINE_TAP_READ);

  always_comb begin
    profile_valid = 1'b0;
    profile_last  = 1'b0;
    profile_data  = '0;
    case (engine_state)
      ENGINE_HEADER_SEND: begin
        profile_valid = 1'b1;
        profile_data  = {4'd2, 2'd0, engine_tx, engine_header};
      end
      ENGINE_TAP_SEND: begin
        profile_valid = engine_data_ok && !engine_abort;
        profile_last  = engine_half && engine_tap == TAP_BITS'(TAPS - 1);
        profile_data  = {{8{engine_sum[23]}}, engine_sum};
      end
      ENGINE_ABORT_SEND: begin
        profile_valid = 1'b1;
        profile_last  = 1'b1;
        profile_data  = {4'd15, 2'd0, engine_tx, engine_header};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state   <= ENGINE_IDLE;
      engine_tx      <= '0;
      engine_cut     <= 1'b0;
      engine_tap     <= '0;
      engine_half    <= 1'b0;
      engine_header  <= '0;
      engine_wait    <= '0;
      engine_abort   <= 1'b0;
      engine_data_ok <= 1'b0;
      engine_started <= 1'b0;
      pending        <= '0;
      cut_pending    <= '0;
      cut_write      <= '0;
      cut_read       <= '0;
      abort_sent     <= 1'b0;
      cut_dropped    <= 1'b0;
    end else begin
      abort_sent  <= 1'b0;
      cut_dropped <= step_final && cut && !cut_room;

      case (engine_state)
        ENGINE_IDLE: begin
          if (candidate_found && !busy && !start) begin
            engine_state <= ENGINE_HEADER_READ;
            engine_tx    <= candidate;
            engine_cut   <= cut_pending_read[candidate];
          end
        end
        ENGINE_HEADER_READ: begin
          if (lower_waiting) begin
            engine_state <= ENGINE_IDLE;
          end else if (engine_issue) begin
            engine_state <= ENGINE_HEADER_WAIT;
            engine_wait  <= 2'd2;
          end
        end
        ENGINE_HEADER_WAIT: begin
          engine_wait <= engine_wait - 2'd1;
          if (lower_waiting) begin
            engine_state <= ENGINE_IDLE;
          end else if (engine_wait == 2'd0) begin
            engine_header <= engine_cut ? sram1_dout[21:0] : sram0_dout[21:0];
            engine_state  <= ENGINE_HEADER_SEND;
          end
        end
        ENGINE_HEADER_SEND: begin
          if (!profile_take && lower_waiting) begin
            engine_state <= ENGINE_IDLE;
          end else if (profile_take) begin
            engine_started <= 1'b1;
            engine_tap     <= '0;
            engine_half    <= 1'b0;
            engine_state   <= engine_cut ? ENGINE_ABORT_SEND : ENGINE_TAP_READ;
            if (!engine_cut) begin
              pending[engine_tx] <= 1'b0;
            end
          end
        end
        ENGINE_TAP_READ: begin
          if (engine_abort) begin
            engine_state <= ENGINE_ABORT_SEND;
          end else if (engine_issue) begin
            engine_state <= ENGINE_TAP_WAIT;
            engine_wait  <= 2'd2;
          end
        end
        ENGINE_TAP_WAIT: begin
          engine_wait <= engine_wait - 2'd1;
          if (engine_wait == 2'd0) begin
            engine_data_ok <= 1'b1;
            engine_state   <= ENGINE_TAP_SEND;
          end
        end
        ENGINE_TAP_SEND: begin
          if (engine_abort) begin
            engine_state <= ENGINE_ABORT_SEND;
          end else if (!engine_data_ok) begin
            engine_state <= ENGINE_TAP_READ;
          end else if (profile_take) begin
            engine_half <= ~engine_half;
            if (engine_half) begin
              engine_tap     <= engine_tap + TAP_BITS'(1);
              engine_data_ok <= 1'b0;
              if (engine_tap == TAP_BITS'(TAPS - 1)) begin
                engine_state   <= ENGINE_IDLE;
                engine_started <= 1'b0;
              end else begin
                engine_state <= ENGINE_TAP_READ;
              end
            end
          end
        end
        ENGINE_ABORT_SEND: begin
          if (profile_take) begin
            engine_state   <= ENGINE_IDLE;
            engine_started <= 1'b0;
            engine_abort   <= 1'b0;
            abort_sent     <= 1'b1;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase

      // Tap data held in the SRAM capture register is lost at the next dump
      if (busy) begin
        engine_data_ok <= 1'b0;
      end

      // A dump of the engine's own transmitter cuts the profile short or cancels
      // its start. A profile whose last word is taken in the start cycle has
      // left, and the abort would otherwise stay set into the next profile.
      if (start && engine_tx == tx && engine_state != ENGINE_IDLE) begin
        if (started_now && !engine_cut && !engine_done) begin
          engine_abort <= 1'b1;
        end else if (!started_now) begin
          engine_state <= ENGINE_IDLE;
        end
      end

      // Pending set, updated at the end of each dump
      if (start && !(header_taken && engine_tx == tx)) begin
        pending[tx] <= 1'b0;
      end
      if (done_next && trigger) begin
        pending[dump_tx] <= 1'b1;
      end

      // Cut header queue, two slots a transmitter
      if (cut_pop) begin
        cut_read[engine_tx]    <= ~cut_read_read[engine_tx];
        cut_pending[engine_tx] <= cut_write_read[engine_tx] == cut_read_read[engine_tx];
      end
      if (cut_push) begin
        cut_write[dump_tx]   <= ~cut_write_read[dump_tx];
        cut_pending[dump_tx] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // SRAM commands
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram0_men  <= 1'b0;
      sram0_wen  <= 1'b0;
      sram0_ren  <= 1'b0;
      sram0_addr <= '0;
      sram1_men  <= 1'b0;
      sram1_wen  <= 1'b0;
      sram1_ren  <= 1'b0;
      sram1_addr <= '0;
    end else begin
      sram0_men <= 1'b0;
      sram0_wen <= 1'b0;
      sram0_ren <= 1'b0;
      sram1_men <= 1'b0;
      sram1_wen <= 1'b0;
      sram1_ren <= 1'b0;
      if (start) begin
        sram0_men  <= 1'b1;
        sram0_ren  <= 1'b1;
        sram0_addr <= HEADER_TOP - {4'd0, tx};
      end else if (step_read) begin
        sram0_men  <= 1'b1;
        sram0_ren  <= 1'b1;
        sram0_addr <= dump_base + {4'd0, select_index};
        sram1_men  <= 1'b1;
        sram1_ren  <= 1'b1;
        sram1_addr <= dump_base + {4'd0, select_index};
      end else if (step_write) begin
        sram0_men  <= 1'b1;
        sram0_wen  <= 1'b1;
        sram0_addr <= dump_base + 8'(read_tap);
        sram1_men  <= 1'b1;
        sram1_wen  <= 1'b1;
        sram1_addr <= dump_base + 8'(read_tap);
      end else if (step_final) begin
        sram0_men  <= trigger;
        sram0_wen  <= trigger;
        sram0_addr <= HEADER_TOP - {4'd0, dump_tx};
        sram1_men  <= cut_push;
        sram1_wen  <= cut_push;
        sram1_addr <= dump_cut_address;
      end else if (engine_issue) begin
        if (engine_state == ENGINE_HEADER_READ) begin
          sram0_men  <= !engine_cut;
          sram0_ren  <= !engine_cut;
          sram0_addr <= HEADER_TOP - {4'd0, engine_tx};
          sram1_men  <= engine_cut;
          sram1_ren  <= engine_cut;
          sram1_addr <= engine_cut_address;
        end else begin
          sram0_men  <= !engine_high;
          sram0_ren  <= !engine_high;
          sram0_addr <= engine_base + 8'(engine_index);
          sram1_men  <= engine_high;
          sram1_ren  <= engine_high;
          sram1_addr <= engine_base + 8'(engine_index);
        end
      end
    end
  end

endmodule
