// ===========================================================================
// bb_channel.sv : one antenna channel of the baseband
// ===========================================================================

module bb_channel #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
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
  output logic        meas_valid,
  output logic [3:0]  meas_tx,
  output logic [63:0] meas_phase,
  output logic        meas_ok,
  output logic        adj_valid,
  output logic [1:0]  adj_req,
  output logic [3:0]  adj_slot
);

  localparam int INDEX_BITS = $clog2(TAPS/2);

  // Scan chains are stitched after placement, so scan_in has no load here
  assign scan_out = 4'd0;

  // Sample path
  logic        sample_valid;
  logic        sample_first;
  logic        sample_blank;
  logic [7:0]  sample_data;
  logic [3:0]  blanked_i;
  logic [3:0]  blanked_q;
  logic [15:0] correlated_count;
  logic [15:0] blanked_count;
  logic        load_carrier;
  logic        load_code_phase;
  logic        load_code_rate;
  logic        load_advance;
  logic [63:0] state_word;
  logic        code_restart;
  logic [9:0]  code_select;
  logic [31:0] carrier_frequency;
  logic [31:0] code_rate;
  logic        code_chip_valid;
  logic        code_step;
  logic        mix_valid;
  logic        mix_first;
  logic [7:0]  mix_i;
  logic [7:0]  mix_q;
  logic        chip_valid;
  logic        chip_value;
  logic        corr_idle;

  // Correlator taps
  logic [INDEX_BITS-1:0] read_tap;
  logic [39:0] read_low;
  logic [39:0] read_high;
  logic [19:0] early_i;
  logic [19:0] early_q;
  logic [19:0] prompt_i;
  logic [19:0] prompt_q;
  logic [19:0] late_i;
  logic [19:0] late_q;

  // Dump
  logic        dump_start;
  logic [3:0]  dump_tx;
  logic [3:0]  dump_count;
  logic [3:0]  dump_int_period;
  logic [3:0]  dump_slot;
  logic [15:0] dump_frame;
  logic        dump_frame_valid;
  logic        dump_lock;
  logic        dump_done;
  logic [3:0]  count_next;
  logic        abort_sent;
  logic        cut_dropped;
  logic [11:0] profile_wait;
  logic        profile_valid;
  logic        profile_last;
  logic [31:0] profile_data;
  logic        profile_take;
  logic        tapsum0_men;
  logic        tapsum0_wen;
  logic        tapsum0_ren;
  logic [7:0]  tapsum0_addr;
  logic [47:0] tapsum0_din;
  logic [47:0] tapsum0_dout;
  logic        tapsum1_men;
  logic        tapsum1_wen;
  logic        tapsum1_ren;
  logic [7:0]  tapsum1_addr;
  logic [47:0] tapsum1_din;
  logic [47:0] tapsum1_dout;

  // Loop
  logic        loop_take;
  logic        loop_full;
  logic [63:0] loop_phase;
  logic [47:0] loop_code_phase;
  logic [15:0] loop_first_index;
  logic [1:0]  loop_frame_adj;
  logic [3:0]  loop_tx;
  logic [3:0]  loop_slot;
  logic [15:0] loop_frame;
  logic        loop_frame_valid;
  logic [3:0]  k1;
  logic [3:0]  k2;
  logic [3:0]  kc;
  logic [3:0]  kr;
  logic [23:0] lock_min;
  logic [31:0] target;
  logic        writeback_valid;
  logic [2:0]  writeback_index;
  logic [63:0] writeback_word;
  logic        writeback_done;
  logic        record_valid;
  logic [3:0]  record_tx;
  logic [3:0]  record_slot;
  logic [15:0] record_frame;
  logic        record_frame_valid;
  logic        record_lock;
  logic [31:0] record_code_phase;
  logic [19:0] record_prompt_i;
  logic [19:0] record_prompt_q;
  logic [15:0] record_correlated;
  logic [15:0] record_blanked;
  logic [31:0] record_frequency;

  // State SRAM
  logic        state_men;
  logic        state_wen;
  logic        state_ren;
  logic [5:0]  state_addr;
  logic [63:0] state_din;
  logic [63:0] state_dout;

  ch_blanker u_blanker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample_blank     (sample_blank),
    .sample_data      (sample_data),
    .blanked_i        (blanked_i),
    .blanked_q        (blanked_q),
    .correlated_count (correlated_count),
    .blanked_count    (blanked_count)
  );

  ch_carrier_nco u_carrier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load_word    (load_carrier),
    .state_word   (state_word),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_i     (blanked_i),
    .sample_q     (blanked_q),
    .frequency    (carrier_frequency),
    .mix_valid    (mix_valid),
    .mix_first    (mix_first),
    .mix_i        (mix_i),
    .mix_q        (mix_q)
  );

  ch_code_nco u_code_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load_phase   (load_code_phase),
    .load_rate    (load_code_rate),
    .load_advance (load_advance),
    .state_word   (state_word),
    .sample_valid (sample_valid),
    .rate         (code_rate),
    .chip_valid   (code_chip_valid),
    .chip_step    (code_step)
  );

  ch_code_gen u_code_gen (
    .clk               (clk),
    .rst_n             (rst_n),
    .restart           (code_restart),
    .code_select       (code_select),
    .sample_valid      (sample_valid),
    .sample_chip_valid (code_chip_valid),
    .chip_step         (code_step),
    .chip_valid        (chip_valid),
    .chip_value        (chip_value)
  );

  ch_correlator #(
    .TAPS (TAPS)
  ) u_corr (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .mix_valid  (mix_valid),
    .mix_first  (mix_first),
    .mix_i      (mix_i),
    .mix_q      (mix_q),
    .chip_valid (chip_valid),
    .chip_value (chip_value),
    .read_tap   (read_tap),
    .read_low   (read_low),
    .read_high  (read_high),
    .early_i    (early_i),
    .early_q    (early_q),
    .prompt_i   (prompt_i),
    .prompt_q   (prompt_q),
    .late_i     (late_i),
    .late_q     (late_q),
    .idle       (corr_idle)
  );

  ch_dump #(
    .TAPS (TAPS)
  ) u_dump (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (dump_start),
    .tx            (dump_tx),
    .count         (dump_count),
    .int_period    (dump_int_period),
    .slot          (dump_slot),
    .frame_number  (dump_frame),
    .frame_valid   (dump_frame_valid),
    .lock          (dump_lock),
    .done          (dump_done),
    .count_next    (count_next),
    .read_tap      (read_tap),
    .read_low      (read_low),
    .read_high     (read_high),
    .sram0_men     (tapsum0_men),
    .sram0_wen     (tapsum0_wen),
    .sram0_ren     (tapsum0_ren),
    .sram0_addr    (tapsum0_addr),
    .sram0_din     (tapsum0_din),
    .sram0_dout    (tapsum0_dout),
    .sram1_men     (tapsum1_men),
    .sram1_wen     (tapsum1_wen),
    .sram1_ren     (tapsum1_ren),
    .sram1_addr    (tapsum1_addr),
    .sram1_din     (tapsum1_din),
    .sram1_dout    (tapsum1_dout),
    .profile_valid (profile_valid),
    .profile_last  (profile_last),
    .profile_data  (profile_data),
    .profile_take  (profile_take),
    .abort_sent    (abort_sent),
    .cut_dropped   (cut_dropped),
    .profile_wait  (profile_wait)
  );

  ch_loop u_loop (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .take_valid         (loop_take),
    .take_full          (loop_full),
    .early_i            (early_i),
    .early_q            (early_q),
    .prompt_i           (prompt_i),
    .prompt_q           (prompt_q),
    .late_i             (late_i),
    .late_q             (late_q),
    .carrier_phase      (loop_phase),
    .carrier_frequency  (carrier_frequency),
    .code_phase         (loop_code_phase),
    .code_rate          (code_rate),
    .first_index        (loop_first_index),
    .frame_adj          (loop_frame_adj),
    .count              (count_next),
    .correlated         (correlated_count),
    .blanked            (blanked_count),
    .tx                 (loop_tx),
    .slot               (loop_slot),
    .frame_number       (loop_frame),
    .frame_valid        (loop_frame_valid),
    .k1                 (k1),
    .k2                 (k2),
    .kc                 (kc),
    .kr                 (kr),
    .lock_min           (lock_min),
    .target             (target),
    .writeback_valid    (writeback_valid),
    .writeback_index    (writeback_index),
    .writeback_word     (writeback_word),
    .writeback_done     (writeback_done),
    .record_valid       (record_valid),
    .record_tx          (record_tx),
    .record_slot        (record_slot),
    .record_frame       (record_frame),
    .record_frame_valid (record_frame_valid),
    .record_lock        (record_lock),
    .record_code_phase  (record_code_phase),
    .record_prompt_i    (record_prompt_i),
    .record_prompt_q    (record_prompt_q),
    .record_correlated  (record_correlated),
    .record_blanked     (record_blanked),
    .record_frequency   (record_frequency),
    .meas_valid         (meas_valid),
    .meas_tx            (meas_tx),
    .meas_phase         (meas_phase),
    .meas_ok            (meas_ok),
    .adj_valid          (adj_valid),
    .adj_req            (adj_req),
    .adj_slot           (adj_slot)
  );

  ch_ctrl #(
    .TAPS (TAPS)
  ) u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .smp_valid          (smp_valid),
    .smp_data           (smp_data),
    .smp_index          (smp_index),
    .smp_corr           (smp_corr),
    .smp_blank          (smp_blank),
    .smp_first          (smp_first),
    .smp_last           (smp_last),
    .win_tx             (win_tx),
    .win_code           (win_code),
    .win_slot           (win_slot),
    .frame_adj          (frame_adj),
    .frame_number       (frame_number),
    .frame_valid        (frame_valid),
    .int_period         (int_period),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .rec_last           (rec_last),
    .rec_drop           (rec_drop),
    .sample_valid       (sample_valid),
    .sample_first       (sample_first),
    .sample_blank       (sample_blank),
    .sample_data        (sample_data),
    .load_carrier       (load_carrier),
    .load_code_phase    (load_code_phase),
    .load_code_rate     (load_code_rate),
    .load_advance       (load_advance),
    .state_word         (state_word),
    .code_restart       (code_restart),
    .code_select        (code_select),
    .corr_idle          (corr_idle),
    .dump_start         (dump_start),
    .dump_tx            (dump_tx),
    .dump_count         (dump_count),
    .dump_int_period    (dump_int_period),
    .dump_slot          (dump_slot),
    .dump_frame         (dump_frame),
    .dump_frame_valid   (dump_frame_valid),
    .dump_lock          (dump_lock),
    .dump_done          (dump_done),
    .abort_sent         (abort_sent),
    .cut_dropped        (cut_dropped),
    .profile_wait       (profile_wait),
    .profile_valid      (profile_valid),
    .profile_last       (profile_last),
    .profile_data       (profile_data),
    .profile_take       (profile_take),
    .loop_take          (loop_take),
    .loop_full          (loop_full),
    .loop_phase         (loop_phase),
    .loop_code_phase    (loop_code_phase),
    .loop_first_index   (loop_first_index),
    .loop_frame_adj     (loop_frame_adj),
    .loop_tx            (loop_tx),
    .loop_slot          (loop_slot),
    .loop_frame         (loop_frame),
    .loop_frame_valid   (loop_frame_valid),
    .k1                 (k1),
    .k2                 (k2),
    .kc                 (kc),
    .kr                 (kr),
    .lock_min           (lock_min),
    .target             (target),
    .writeback_valid    (writeback_valid),
    .writeback_index    (writeback_index),
    .writeback_word     (writeback_word),
    .writeback_done     (writeback_done),
    .writeback_tx       (record_tx),
    .record_valid       (record_valid),
    .record_tx          (record_tx),
    .record_slot        (record_slot),
    .record_frame       (record_frame),
    .record_frame_valid (record_frame_valid),
    .record_lock        (record_lock),
    .record_phase       (meas_phase),
    .record_code_phase  (record_code_phase),
    .record_prompt_i    (record_prompt_i),
    .record_prompt_q    (record_prompt_q),
    .record_correlated  (record_correlated),
    .record_blanked     (record_blanked),
    .record_frequency   (record_frequency),
    .state_men          (state_men),
    .state_wen          (state_wen),
    .state_ren          (state_ren),
    .state_addr         (state_addr),
    .state_din          (state_din),
    .state_dout         (state_dout)
  );

  // Memories
  sram_256x48 u_tapsum0 (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (tapsum0_men),
    .wen   (tapsum0_wen),
    .ren   (tapsum0_ren),
    .addr  (tapsum0_addr),
    .din   (tapsum0_din),
    .bm    ({48{1'b1}}),
    .dout  (tapsum0_dout)
  );

  sram_256x48 u_tapsum1 (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (tapsum1_men),
    .wen   (tapsum1_wen),
    .ren   (tapsum1_ren),
    .addr  (tapsum1_addr),
    .din   (tapsum1_din),
    .bm    ({48{1'b1}}),
    .dout  (tapsum1_dout)
  );

  sram_64x64 u_chstate (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (state_men),
    .wen   (state_wen),
    .ren   (state_ren),
    .addr  (state_addr),
    .din   (state_din),
    .bm    ({64{1'b1}}),
    .dout  (state_dout)
  );

endmodule
