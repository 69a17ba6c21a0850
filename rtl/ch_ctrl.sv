// ===========================================================================
// ch_ctrl.sv : window sequencing, state port, registers, record stream
// ===========================================================================

module ch_ctrl #(
  parameter int TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [7:0]  smp_data,
  input  logic [15:0] smp_index,
  input  logic        smp_corr,
  input  logic        smp_blank,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [3:0]  win_tx,
  input  logic [9:0]  win_code,
  input  logic [3:0]  win_slot,
  input  logic [1:0]  frame_adj,
  input  logic [15:0] frame_number,
  input  logic        frame_valid,
  input  logic [3:0]  int_period,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic        rec_last,
  output logic        rec_drop,

  // Sample path
  output logic        sample_valid,
  output logic        sample_first,
  output logic        sample_blank,
  output logic [7:0]  sample_data,
  output logic        load_carrier,
  output logic        load_code_phase,
  output logic        load_code_rate,
  output logic        load_advance,
  output logic [63:0] state_word,
  output logic        code_restart,
  output logic [9:0]  code_select,
  input  logic        corr_idle,

  // Dump
  output logic        dump_start,
  output logic [3:0]  dump_tx,
  output logic [3:0]  dump_count,
  output logic [3:0]  dump_int_period,
  output logic [3:0]  dump_slot,
  output logic [15:0] dump_frame,
  output logic        dump_frame_valid,
  output logic        dump_lock,
  input  logic        dump_done,
  input  logic        abort_sent,
  input  logic        cut_dropped,
  input  logic [11:0] profile_wait,
  input  logic        profile_valid,
  input  logic        profile_last,
  input  logic [31:0] profile_data,
  output logic        profile_take,

  // Loop hand-over
  output logic        loop_take,
  input  logic        loop_full,
  output logic [63:0] loop_phase,
  output logic [47:0] loop_code_phase,
  output logic [15:0] loop_first_index,
  output logic [1:0]  loop_frame_adj,
  output logic [3:0]  loop_tx,
  output logic [3:0]  loop_slot,
  output logic [15:0] loop_frame,
  output logic        loop_frame_valid,
  output logic [3:0]  k1,
  output logic [3:0]  k2,
  output logic [3:0]  kc,
  output logic [3:0]  kr,
  output logic [23:0] lock_min,
  output logic [31:0] target,
  input  logic        writeback_valid,
  output logic [2:0]  writeback_index,
  input  logic [63:0] writeback_word,
  output logic        writeback_done,
  input  logic [3:0]  writeback_tx,

  // Measurement record from the loop
  input  logic        record_valid,
  input  logic [3:0]  record_tx,
  input  logic [3:0]  record_slot,
  input  logic [15:0] record_frame,
  input  logic        record_frame_valid,
  input  logic        record_lock,
  input  logic [63:0] record_phase,
  input  logic [31:0] record_code_phase,
  input  logic [19:0] record_prompt_i,
  input  logic [19:0] record_prompt_q,
  input  logic [15:0] record_correlated,
  input  logic [15:0] record_blanked,
  input  logic [31:0] record_frequency,

  // State SRAM
  output logic        state_men,
  output logic        state_wen,
  output logic        state_ren,
  output logic [5:0]  state_addr,
  output logic [63:0] state_din,
  input  logic [63:0] state_dout
);

  // A window ended by the next window's first sample holds that sample at the
  // buffer head for TAPS + 19 cycles (drain, dump, hand-over, load). Samples
  // arrive every 3.25 cycles with one cycle of jitter, so at most
  // ceil((TAPS + 21) / 3.25) arrive by its pop, and two entries are spare.
  localparam int HOLD_CYCLES = TAPS + 19;
  localparam int DEPTH       = (4 * (HOLD_CYCLES + 2) + 12) / 13 + 2;
  localparam int ADDR_BITS   = $clog2(DEPTH);

  // ==========================================================================
  // Port capture
  // ==========================================================================

  logic        in_valid;
  logic [7:0]  in_data;
  logic [15:0] in_index;
  logic        in_corr;
  logic        in_blank;
  logic        in_first;
  logic        in_last;
  logic [3:0]  in_tx;
  logic [9:0]  in_code;
  logic [3:0]  in_slot;
  logic [1:0]  in_adj;
  logic [15:0] in_frame;
  logic        in_frame_valid;
  logic [3:0]  in_int_period;
  logic        in_cfg_valid;
  logic        in_cfg_write;
  logic [7:0]  in_cfg_addr;
  logic [31:0] in_cfg_wdata;
  logic        in_rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      in_data        <= '0;
      in_index       <= '0;
      in_corr        <= 1'b0;
      in_blank       <= 1'b0;
      in_first       <= 1'b0;
      in_last        <= 1'b0;
      in_tx          <= '0;
      in_code        <= '0;
      in_slot        <= '0;
      in_adj         <= '0;
      in_frame       <= '0;
      in_frame_valid <= 1'b0;
      in_int_period  <= '0;
      in_cfg_valid   <= 1'b0;
      in_cfg_write   <= 1'b0;
      in_cfg_addr    <= '0;
      in_cfg_wdata   <= '0;
      in_rec_ready   <= 1'b0;
    end else begin
      in_valid       <= smp_valid;
      in_data        <= smp_data;
      in_index       <= smp_index;
      in_corr        <= smp_corr;
      in_blank       <= smp_blank;
      in_first       <= smp_first;
      in_last        <= smp_last;
      in_tx          <= win_tx;
      in_code        <= win_code;
      in_slot        <= win_slot;
      in_adj         <= frame_adj;
      in_frame       <= frame_number;
      in_frame_valid <= frame_valid;
      in_int_period  <= int_period;
      in_cfg_valid   <= cfg_valid;
      in_cfg_write   <= cfg_write;
      in_cfg_addr    <= cfg_addr;
      in_cfg_wdata   <= cfg_wdata;
      in_rec_ready   <= rec_ready;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        enable;
  logic [23:0] lock_min_q;
  logic [31:0] target_q;
  logic [15:0] missed_count;
  logic [15:0] lost_count;
  logic [15:0] abort_count;
  logic [31:0] seed_lo [3];
  logic [31:0] seed_hi [3];
  logic [3:0]  seed_tx;
  logic        seed_pending;
  logic [3:0]  read_tx;
  logic [2:0]  read_word;
  logic        read_pending;
  logic [63:0] read_data;
  logic        cfg_write_now;
  logic        seed_commit;
  logic        seed_taken;
  logic        host_read_issue;
  logic        host_read_done;

  assign cfg_write_now = in_cfg_valid & in_cfg_write;
  assign seed_commit   = cfg_write_now && in_cfg_addr == 8'h38;

  // Register banks, each behind its own clock gate
  logic [8:0] bank_write;
  logic [8:0] bank_clk;

  always_comb begin
    bank_write = '0;
    if (cfg_write_now) begin
      case (in_cfg_addr)
        8'h00:   bank_write[0] = 1'b1;
        8'h04:   bank_write[1] = 1'b1;
        8'h08:   bank_write[2] = 1'b1;
        8'h20:   bank_write[3] = 1'b1;
        8'h24:   bank_write[4] = 1'b1;
        8'h28:   bank_write[5] = 1'b1;
        8'h2C:   bank_write[6] = 1'b1;
        8'h30:   bank_write[7] = 1'b1;
        8'h34:   bank_write[8] = 1'b1;
        default: begin
        end
      endcase
    end
  end

  for (genvar b = 0; b < 9; b++) begin : g_bank_gate
    lib_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write[b]),
      .test_enable (scan_en),
      .gclk        (bank_clk[b])
    );
  end

  always_ff @(posedge bank_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      k1     <= '0;
      k2     <= '0;
      kc     <= '0;
      kr     <= '0;
    end else begin
      enable <= in_cfg_wdata[0];
      k1     <= in_cfg_wdata[4:1];
      k2     <= in_cfg_wdata[8:5];
      kc     <= in_cfg_wdata[12:9];
      kr     <= in_cfg_wdata[16:13];
    end
  end

  always_ff @(posedge bank_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      lock_min_q <= '0;
    end else begin
      lock_min_q <= in_cfg_wdata[23:0];
    end
  end

  always_ff @(posedge bank_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      target_q <= '0;
    end else begin
      target_q <= in_cfg_wdata;
    end
  end

  for (genvar w = 0; w < 3; w++) begin : g_seed
    logic [31:0] low_word;
    logic [31:0] high_word;

    always_ff @(posedge bank_clk[3 + 2 * w] or negedge rst_n) begin
      if (!rst_n) begin
        low_word <= '0;
      end else begin
        low_word <= in_cfg_wdata;
      end
    end

    always_ff @(posedge bank_clk[4 + 2 * w] or negedge rst_n) begin
      if (!rst_n) begin
        high_word <= '0;
      end else begin
        high_word <= in_cfg_wdata;
      end
    end

    assign seed_lo[w] = low_word;
    assign seed_hi[w] = high_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_tx      <= '0;
      seed_pending <= 1'b0;
      read_tx      <= '0;
      read_word    <= '0;
      read_pending <= 1'b0;
    end else begin
      if (seed_commit) begin
        seed_tx <= in_cfg_wdata[3:0];
      end
      if (cfg_write_now && in_cfg_addr == 8'h40) begin
        read_tx   <= in_cfg_wdata[3:0];
        read_word <= in_cfg_wdata[6:4];
      end

      // A commit in the cycle of a state load keeps the new seed pending
      if (seed_commit) begin
        seed_pending <= 1'b1;
      end else if (seed_taken) begin
        seed_pending <= 1'b0;
      end

      if (cfg_write_now && in_cfg_addr == 8'h40) begin
        read_pending <= 1'b1;
      end else if (host_read_done) begin
        read_pending <= 1'b0;
      end
    end
  end

  assign lock_min = lock_min_q;
  assign target   = target_q;

  // Read pipeline, answering three cycles after the request
  logic        read_valid_q;
  logic [7:0]  read_addr_q;
  logic [31:0] read_mux;

  always_comb begin
    case (read_addr_q)
      8'h00:   read_mux = {15'd0, kr, kc, k2, k1, enable};
      8'h04:   read_mux = {8'd0, lock_min_q};
      8'h08:   read_mux = target_q;
      8'h0C:   read_mux = {16'd0, missed_count};
      8'h10:   read_mux = {16'd0, lost_count};
      8'h14:   read_mux = {16'd0, abort_count};
      8'h20:   read_mux = seed_lo[0];
      8'h24:   read_mux = seed_hi[0];
      8'h28:   read_mux = seed_lo[1];
      8'h2C:   read_mux = seed_hi[1];
      8'h30:   read_mux = seed_lo[2];
      8'h34:   read_mux = seed_hi[2];
      8'h38:   read_mux = {seed_pending, 27'd0, seed_tx};
      8'h40:   read_mux = {read_pending, 24'd0, read_word, read_tx};
      8'h44:   read_mux = read_data[31:0];
      8'h48:   read_mux = read_data[63:32];
      default: read_mux = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_addr_q  <= '0;
      cfg_rvalid   <= 1'b0;
      cfg_rdata    <= '0;
    end else begin
      read_valid_q <= in_cfg_valid & ~in_cfg_write;
      read_addr_q  <= in_cfg_addr;
      cfg_rvalid   <= read_valid_q;
      cfg_rdata    <= read_valid_q ? read_mux : 32'd0;
    end
  end

  // ==========================================================================
  // Sample FIFO
  // ==========================================================================

  // Entry: close marker, first, last, blank, I and Q
  logic [11:0]        fifo_entry [2**ADDR_BITS];
  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] read_pointer;
  logic [ADDR_BITS:0] write_next;
  logic [ADDR_BITS:0] read_next;
  logic               fifo_full;
  logic               fifo_empty;
  logic               push;
  logic [11:0]        push_entry;
  logic               pop;
  logic [11:0]        head;
  logic               head_marker;
  logic               head_first;
  logic               head_last;

  logic               in_window;
  logic               close_pending;
  logic               next_valid;
  logic [3:0]         next_tx;
  logic [9:0]         next_code;
  logic [3:0]         next_slot;
  logic [1:0]         next_adj;
  logic [15:0]        next_frame;
  logic               next_frame_valid;
  logic [3:0]         next_int_period;
  logic [15:0]        next_index;
  logic               next_take;
  logic               accept_first;
  logic               accept_sample;
  logic               push_marker;
  logic               missed_push;
  logic               missed_pop;
  logic               corr_sample;

  assign fifo_full  = (write_pointer[ADDR_BITS-1:0] == read_pointer[ADDR_BITS-1:0]) &&
                      (write_pointer[ADDR_BITS] != read_pointer[ADDR_BITS]);
  assign fifo_empty = write_pointer == read_pointer;

  // Pointers wrap at DEPTH and flip their lap bit
  assign write_next = (write_pointer[ADDR_BITS-1:0] == ADDR_BITS'(DEPTH - 1)) ?
                      {~write_pointer[ADDR_BITS], ADDR_BITS'(0)} : write_pointer + 1'b1;
  assign read_next  = (read_pointer[ADDR_BITS-1:0] == ADDR_BITS'(DEPTH - 1)) ?
                      {~read_pointer[ADDR_BITS], ADDR_BITS'(0)} : read_pointer + 1'b1;
  assign head       = fifo_entry[read_pointer[ADDR_BITS-1:0]];
  assign head_marker = head[11];
  assign head_first  = head[10];
  assign head_last   = head[9];

  // Window admission
  assign corr_sample   = in_valid & in_corr;
  assign accept_first  = corr_sample && in_first && enable && !next_valid && !fifo_full &&
                         !close_pending && in_tx < 4'd12;
  assign accept_sample = corr_sample && !in_first && in_window && !fifo_full && !close_pending;
  assign push_marker   = close_pending && !fifo_full && !corr_sample;
  assign missed_push   = corr_sample && !accept_first && !accept_sample && (enable || in_window);
  assign push          = accept_first | accept_sample | push_marker;
  assign push_entry    = push_marker ? 12'h800 : {1'b0, in_first, in_last, in_blank, in_data};

  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic             next_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_write[e] = push && write_pointer[ADDR_BITS-1:0] == ADDR_BITS'(e);

    lib_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    logic [11:0] entry;

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= push_entry;
      end
    end

    assign fifo_entry[e] = entry;
  end

  // Indexes past the last entry are never reached and read 0
  for (genvar e = DEPTH; e < 2**ADDR_BITS; e++) begin : g_unused
    assign fifo_entry[e] = '0;
  end

  lib_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (accept_first),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tx          <= '0;
      next_code        <= '0;
      next_slot        <= '0;
      next_adj         <= '0;
      next_frame       <= '0;
      next_frame_valid <= 1'b0;
      next_int_period  <= '0;
      next_index       <= '0;
    end else begin
      next_tx          <= in_tx;
      next_code        <= in_code;
      next_slot        <= in_slot;
      next_adj         <= in_adj;
      next_frame       <= in_frame;
      next_frame_valid <= in_frame_valid;
      next_int_period  <= in_int_period;
      next_index       <= in_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      in_window     <= 1'b0;
      close_pending <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_next;
      end
      if (pop) begin
        read_pointer <= read_next;
      end

      // A window whose end cannot be queued is closed by a marker
      if (corr_sample && in_first) begin
        in_window <= accept_first && !in_last;
        if (!accept_first && in_window) begin
          close_pending <= 1'b1;
        end
      end else if (corr_sample && in_window && in_last) begin
        in_window <= 1'b0;
        if (!accept_sample) begin
          close_pending <= 1'b1;
        end
      end
      if (push_marker) begin
        close_pending <= 1'b0;
      end

      if (accept_first) begin
        next_valid <= 1'b1;
      end else if (next_take) begin
        next_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Window sequencing
  // ==========================================================================

  typedef enum logic [2:0] {
    WINDOW_IDLE,
    WINDOW_LOAD,
    WINDOW_RUN,
    WINDOW_DRAIN,
    WINDOW_DUMP,
    WINDOW_HANDOVER
  } window_state_t;

  window_state_t window_state;
  logic          opened;
  logic          use_seed;
  logic [1:0]    load_step;
  logic [3:0]    active_tx;
  logic [3:0]    active_slot;
  logic [1:0]    active_adj;
  logic [15:0]   active_frame;
  logic          active_frame_valid;
  logic [3:0]    active_int_period;
  logic [15:0]   active_index;
  logic [31:0]   active_phase_fraction;
  logic [31:0]   active_phase_integer;
  logic [31:0]   active_code_high;
  logic [15:0]   active_code_low;
  logic [3:0]    active_count;
  logic          active_lock;
  logic          load_issue;
  logic          head_sample;
  logic          window_end;
  logic          dispatch_valid;
  logic          dispatch_host;
  logic [1:0]    dispatch_word;
  logic          dispatch_seed;

  assign head_sample = !fifo_empty && !head_marker;
  assign window_end  = !fifo_empty && (head_marker || (head_first && opened));
  assign next_take   = window_state == WINDOW_IDLE && head_sample && head_first && next_valid;
  assign seed_taken  = next_take && seed_pending && seed_tx == next_tx;
  assign load_issue  = window_state == WINDOW_LOAD && load_step != 2'd3;

  always_comb begin
    pop          = 1'b0;
    sample_valid = 1'b0;
    missed_pop   = 1'b0;
    case (window_state)
      WINDOW_IDLE: begin
        if (!fifo_empty && !next_take) begin
          pop        = 1'b1;
          missed_pop = !head_marker;
        end
      end
      WINDOW_RUN: begin
        if (head_sample && !window_end) begin
          pop          = 1'b1;
          sample_valid = 1'b1;
        end else if (!fifo_empty && head_marker) begin
          pop = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  assign sample_first = head_first;
  assign sample_blank = head[8];
  assign sample_data  = head[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= WINDOW_IDLE;
      opened       <= 1'b0;
      use_seed     <= 1'b0;
      load_step    <= '0;
      dump_start   <= 1'b0;
      loop_take    <= 1'b0;
      load_advance <= 1'b0;
    end else begin
      dump_start   <= 1'b0;
      loop_take    <= 1'b0;
      load_advance <= load_code_rate;
      case (window_state)
        WINDOW_IDLE: begin
          if (next_take) begin
            window_state <= WINDOW_LOAD;
            load_step    <= 2'd0;
            use_seed     <= seed_pending && seed_tx == next_tx;
          end
        end
        WINDOW_LOAD: begin
          if (load_step != 2'd3) begin
            load_step <= load_step + 2'd1;
          end
          if (load_advance) begin
            window_state <= WINDOW_RUN;
            opened       <= 1'b0;
          end
        end
        WINDOW_RUN: begin
          if (sample_valid) begin
            opened <= 1'b1;
          end
          if ((sample_valid && head_last) || window_end) begin
            window_state <= WINDOW_DRAIN;
          end
        end
        WINDOW_DRAIN: begin
          if (corr_idle) begin
            window_state <= WINDOW_DUMP;
            dump_start   <= 1'b1;
          end
        end
        WINDOW_DUMP: begin
          if (dump_done) begin
            window_state <= WINDOW_HANDOVER;
          end
        end
        WINDOW_HANDOVER: begin
          if (!loop_full && !loop_take) begin
            window_state <= WINDOW_IDLE;
            loop_take    <= 1'b1;
          end
        end
        default: begin
          window_state <= WINDOW_IDLE;
        end
      endcase
    end
  end

  // Window parameters and loaded state words
  logic [3:0] active_write;
  logic [3:0] active_clk;

  assign active_write[0] = next_take;
  assign active_write[1] = load_carrier;
  assign active_write[2] = load_code_phase;
  assign active_write[3] = load_code_rate;

  for (genvar b = 0; b < 4; b++) begin : g_active_gate
    lib_clock_gate u_gate (
      .clk         (clk),
      .enable      (active_write[b]),
      .test_enable (scan_en),
      .gclk        (active_clk[b])
    );
  end

  always_ff @(posedge active_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      active_tx          <= '0;
      active_slot        <= '0;
      active_adj         <= '0;
      active_frame       <= '0;
      active_frame_valid <= 1'b0;
      active_int_period  <= '0;
      active_index       <= '0;
    end else begin
      active_tx          <= next_tx;
      active_slot        <= next_slot;
      active_adj         <= next_adj;
      active_frame       <= next_frame;
      active_frame_valid <= next_frame_valid;
      active_int_period  <= next_int_period;
      active_index       <= next_index;
    end
  end

  always_ff @(posedge active_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      active_phase_fraction <= '0;
    end else begin
      active_phase_fraction <= state_word[63:32];
    end
  end

  always_ff @(posedge active_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      active_phase_integer <= '0;
      active_code_high     <= '0;
    end else begin
      active_phase_integer <= state_word[63:32];
      active_code_high     <= state_word[31:0];
    end
  end

  always_ff @(posedge active_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      active_code_low <= '0;
      active_count    <= '0;
      active_lock     <= 1'b0;
    end else begin
      active_code_low <= state_word[31:16];
      active_count    <= state_word[3:0];
      active_lock     <= state_word[8];
    end
  end

  assign code_restart = next_take;
  assign code_select  = next_code;

  assign load_carrier    = dispatch_valid && !dispatch_host && dispatch_word == 2'd0;
  assign load_code_phase = dispatch_valid && !dispatch_host && dispatch_word == 2'd1;
  assign load_code_rate  = dispatch_valid && !dispatch_host && dispatch_word == 2'd2;

  assign dump_tx          = active_tx;
  assign dump_count       = active_count;
  assign dump_int_period  = active_int_period;
  assign dump_slot        = active_slot;
  assign dump_frame       = active_frame;
  assign dump_frame_valid = active_frame_valid;
  assign dump_lock        = active_lock;

  assign loop_phase       = {active_phase_integer, active_phase_fraction};
  assign loop_code_phase  = {active_code_high, active_code_low};
  assign loop_first_index = active_index;
  assign loop_frame_adj   = active_adj;
  assign loop_tx          = active_tx;
  assign loop_slot        = active_slot;
  assign loop_frame       = active_frame;
  assign loop_frame_valid = active_frame_valid;

  // ==========================================================================
  // State SRAM port: load, then write-back, then host read
  // ==========================================================================

  logic [2:0] tag_valid;
  logic [2:0] tag_host;
  logic [2:0] tag_seed;
  logic [1:0] tag_word [3];
  logic       write_issue;
  logic [5:0] load_address;
  logic [5:0] write_address;
  logic [5:0] read_address;

  assign load_address  = 6'(5 * active_tx) + 6'(load_step);
  assign write_address = 6'(5 * writeback_tx) + 6'(writeback_index);
  assign read_address  = 6'(5 * read_tx) + 6'(read_word);

  assign write_issue     = !load_issue && writeback_valid && !writeback_done && writeback_index != 3'd5;
  assign host_read_issue = !load_issue && !write_issue && read_pending && !host_read_done &&
                           !(tag_valid != 3'd0 && tag_host != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_men       <= 1'b0;
      state_wen       <= 1'b0;
      state_ren       <= 1'b0;
      state_addr      <= '0;
      writeback_index <= '0;
      writeback_done  <= 1'b0;
      tag_valid       <= '0;
      tag_host        <= '0;
      tag_seed        <= '0;
      tag_word[0]     <= '0;
      tag_word[1]     <= '0;
      tag_word[2]     <= '0;
    end else begin
      state_men      <= 1'b0;
      state_wen      <= 1'b0;
      state_ren      <= 1'b0;
      writeback_done <= 1'b0;
      if (load_issue) begin
        state_men  <= !use_seed;
        state_ren  <= !use_seed;
        state_addr <= load_address;
      end else if (write_issue) begin
        state_men       <= 1'b1;
        state_wen       <= 1'b1;
        state_addr      <= write_address;
        writeback_index <= writeback_index + 3'd1;
        writeback_done  <= writeback_index == 3'd4;
      end else if (host_read_issue) begin
        state_men  <= 1'b1;
        state_ren  <= 1'b1;
        state_addr <= read_address;
      end
      if (writeback_done) begin
        writeback_index <= '0;
      end

      tag_valid   <= {tag_valid[1:0], load_issue | host_read_issue};
      tag_host    <= {tag_host[1:0], !load_issue & host_read_issue};
      tag_seed    <= {tag_seed[1:0], load_issue & use_seed};
      tag_word[0] <= load_step;
      tag_word[1] <= tag_word[0];
      tag_word[2] <= tag_word[1];
    end
  end

  assign dispatch_valid = tag_valid[2];
  assign dispatch_host  = tag_host[2];
  assign dispatch_word  = tag_word[2];
  assign dispatch_seed  = tag_seed[2];
  assign host_read_done = dispatch_valid && dispatch_host;

  always_comb begin
    case (dispatch_word)
      2'd0:    state_word = {seed_hi[0], seed_lo[0]};
      2'd1:    state_word = {seed_hi[1], seed_lo[1]};
      default: state_word = {seed_hi[2], seed_lo[2]};
    endcase
    if (!dispatch_seed) begin
      state_word = state_dout;
    end
  end

  logic din_clk;
  logic read_data_clk;

  lib_clock_gate u_din_gate (
    .clk         (clk),
    .enable      (write_issue),
    .test_enable (scan_en),
    .gclk        (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_din <= '0;
    end else begin
      state_din <= writeback_word;
    end
  end

  lib_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (host_read_done),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= state_dout;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic        record_drop;
  logic [16:0] missed_sum;
  logic [16:0] lost_sum;
  logic [16:0] abort_sum;

  // The sums carry into bit 16, and a counter that would pass 0xFFFF
  // stops there, also when two misses arrive at 0xFFFE.
  assign missed_sum = {1'b0, missed_count} + {16'd0, missed_push} + {16'd0, missed_pop};
  assign lost_sum   = {1'b0, lost_count} + {16'd0, record_drop};
  assign abort_sum  = {1'b0, abort_count} + {16'd0, abort_sent} + {16'd0, cut_dropped};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_count <= '0;
      lost_count   <= '0;
      abort_count  <= '0;
      rec_drop     <= 1'b0;
    end else begin
      missed_count <= missed_sum[16] ? 16'hFFFF : missed_sum[15:0];
      lost_count   <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
      abort_count  <= abort_sum[16] ? 16'hFFFF : abort_sum[15:0];
      rec_drop     <= record_drop;
    end
  end

  // ==========================================================================
  // Record stream
  // ==========================================================================

  logic        buffer_full;
  logic [3:0]  buffer_tx;
  logic [3:0]  buffer_slot;
  logic [15:0] buffer_frame;
  logic        buffer_frame_valid;
  logic        buffer_lock;
  logic [63:0] buffer_phase;
  logic [31:0] buffer_code_phase;
  logic [19:0] buffer_prompt_i;
  logic [19:0] buffer_prompt_q;
  logic [15:0] buffer_correlated;
  logic [15:0] buffer_blanked;
  logic [31:0] buffer_frequency;
  logic [2:0]  buffer_word;
  logic [31:0] buffer_data;
  logic        buffer_take;
  logic        buffer_profile;
  logic [15:0] profile_wait_read;
  logic        measurement_due;

  assign record_drop = record_valid && buffer_full;

  // Hold a record that arrives while a profile of its transmitter waits, since
  // its own window's profile may be among them. The hold ends the first time
  // no profile of that transmitter waits.
  assign profile_wait_read = {4'd0, profile_wait};
  assign measurement_due   = buffer_full && !(buffer_profile && profile_wait_read[buffer_tx]);

  always_comb begin
    case (buffer_word)
      3'd0:    buffer_data = {4'd1, 2'd0, buffer_tx, buffer_slot, buffer_frame_valid, buffer_lock, buffer_frame};
      3'd1:    buffer_data = buffer_phase[63:32];
      3'd2:    buffer_data = buffer_phase[31:0];
      3'd3:    buffer_data = buffer_code_phase;
      3'd4:    buffer_data = {{12{buffer_prompt_i[19]}}, buffer_prompt_i};
      3'd5:    buffer_data = {{12{buffer_prompt_q[19]}}, buffer_prompt_q};
      3'd6:    buffer_data = {buffer_correlated, buffer_blanked};
      default: buffer_data = buffer_frequency;
    endcase
  end

  logic buffer_clk;

  lib_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (record_valid & ~buffer_full),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_tx          <= '0;
      buffer_slot        <= '0;
      buffer_frame       <= '0;
      buffer_frame_valid <= 1'b0;
      buffer_lock        <= 1'b0;
      buffer_phase       <= '0;
      buffer_code_phase  <= '0;
      buffer_prompt_i    <= '0;
      buffer_prompt_q    <= '0;
      buffer_correlated  <= '0;
      buffer_blanked     <= '0;
      buffer_frequency   <= '0;
    end else begin
      buffer_tx          <= record_tx;
      buffer_slot        <= record_slot;
      buffer_frame       <= record_frame;
      buffer_frame_valid <= record_frame_valid;
      buffer_lock        <= record_lock;
      buffer_phase       <= record_phase;
      buffer_code_phase  <= record_code_phase;
      buffer_prompt_i    <= record_prompt_i;
      buffer_prompt_q    <= record_prompt_q;
      buffer_correlated  <= record_correlated;
      buffer_blanked     <= record_blanked;
      buffer_frequency   <= record_frequency;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full    <= 1'b0;
      buffer_word    <= '0;
      buffer_profile <= 1'b0;
    end else begin
      if (!profile_wait_read[buffer_tx]) begin
        buffer_profile <= 1'b0;
      end
      if (record_valid && !buffer_full) begin
        buffer_full    <= 1'b1;
        buffer_word    <= '0;
        buffer_profile <= profile_wait_read[record_tx];
      end else if (buffer_take) begin
        buffer_word <= buffer_word + 3'd1;
        if (buffer_word == 3'd7) begin
          buffer_full <= 1'b0;
        end
      end
    end
  end

  // The ready input is registered, so a transfer is seen one cycle after it
  // happens. A word stays valid until then, and the cycle that sees the
  // transfer drops valid and loads the next word.
  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_MEASUREMENT,
    SOURCE_PROFILE
  } source_t;

  source_t     source;
  logic        pending;
  logic        shown;
  logic        taken;
  logic        word_ready;
  logic        load_word;

  assign taken        = shown && in_rec_ready;
  assign rec_valid    = pending && !taken;
  assign word_ready   = (source == SOURCE_MEASUREMENT) || (source == SOURCE_PROFILE && profile_valid);
  assign load_word    = word_ready && (!pending || taken);
  assign buffer_take  = load_word && source == SOURCE_MEASUREMENT;
  assign profile_take = load_word && source == SOURCE_PROFILE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source  <= SOURCE_NONE;
      pending <= 1'b0;
      shown   <= 1'b0;
    end else begin
      case (source)
        SOURCE_NONE: begin
          if (measurement_due) begin
            source <= SOURCE_MEASUREMENT;
          end else if (profile_valid) begin
            source <= SOURCE_PROFILE;
          end
        end
        SOURCE_MEASUREMENT: begin
          if (buffer_take && buffer_word == 3'd7) begin
            source <= SOURCE_NONE;
          end
        end
        default: begin
          if (profile_take && profile_last) begin
            source <= SOURCE_NONE;
          end
        end
      endcase

      shown <= rec_valid;
      if (load_word) begin
        pending <= 1'b1;
      end else if (taken) begin
        pending <= 1'b0;
      end
    end
  end

  logic word_clk;

  lib_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load_word),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
      rec_last <= 1'b0;
    end else begin
      rec_data <= (source == SOURCE_MEASUREMENT) ? buffer_data : profile_data;
      rec_last <= (source == SOURCE_MEASUREMENT) ? buffer_word == 3'd7 : profile_last;
    end
  end

endmodule
