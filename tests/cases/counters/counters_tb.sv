// ===========================================================================
// counters_tb.sv : channel event counters near their ceiling
// ===========================================================================

// CH_MISSED is preloaded to 0xFFFE, CH_LOST to 0xFFFD and CH_ABORTS to
// 0xFFFE by counters_preload, which forces the registers across one
// rising edge on the RTL and the D pin of each of their flops on a netlist.
// For a push and a pop of CH_MISSED in one cycle it also preloads the sample
// buffer's write pointer one entry ahead of its read pointer, with the window
// logic idle and the entries as reset left them. All other events come
// through the ports, and each expected count is the model's counter_value of
// the preloaded value and the events seen there.

`timescale 1ns/1ps

module counters_tb;

  import ch_model_pkg::*;

  // =========================================================================
  // Clock, ports and design
  // =========================================================================

  localparam real PERIOD_NS = 7.519;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  logic        smp_valid = 1'b0;
  logic [7:0]  smp_data = '0;
  logic [15:0] smp_index = '0;
  logic        smp_corr = 1'b0;
  logic        smp_blank = 1'b0;
  logic        smp_first = 1'b0;
  logic        smp_last = 1'b0;
  logic [3:0]  win_tx = '0;
  logic [9:0]  win_code = '0;
  logic [3:0]  win_slot = '0;
  logic [1:0]  frame_adj = '0;
  logic [15:0] frame_number = '0;
  logic        frame_valid = 1'b0;
  logic [3:0]  int_period = '0;

  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;

  logic        rec_valid;
  logic        rec_ready = 1'b1;
  logic [31:0] rec_data;
  logic        rec_last;
  logic        rec_drop;

  logic        meas_valid;
  logic [3:0]  meas_tx;
  logic [63:0] meas_phase;
  logic        meas_ok;
  logic        adj_valid;
  logic [1:0]  adj_req;
  logic [3:0]  adj_slot;

  bb_channel dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_index    (smp_index),
    .smp_corr     (smp_corr),
    .smp_blank    (smp_blank),
    .smp_first    (smp_first),
    .smp_last     (smp_last),
    .win_tx       (win_tx),
    .win_code     (win_code),
    .win_slot     (win_slot),
    .frame_adj    (frame_adj),
    .frame_number (frame_number),
    .frame_valid  (frame_valid),
    .int_period   (int_period),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_last     (rec_last),
    .rec_drop     (rec_drop),
    .meas_valid   (meas_valid),
    .meas_tx      (meas_tx),
    .meas_phase   (meas_phase),
    .meas_ok      (meas_ok),
    .adj_valid    (adj_valid),
    .adj_req      (adj_req),
    .adj_slot     (adj_slot)
  );

  counters_preload u_preload ();

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // =========================================================================
  // Verdict
  // =========================================================================

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    $display("counters: FAIL %s", message);
  endfunction

  // =========================================================================
  // Events at the ports
  // =========================================================================

  // Inputs change at falling edges, so one cycle's outputs and inputs are
  // both settled just after one
  int     cycle = 0;
  int     drops = 0;
  int     aborts = 0;
  int     measurements = 0;
  int     quiet_cycles = 0;
  logic   read_seen = 1'b0;
  logic [31:0] read_data;

  always @(negedge clk) begin
    #0.5;
    cycle++;
    if (rst_n) begin
      if (rec_drop === 1'b1)
        drops++;
      if ((rec_valid === 1'b1) && (rec_ready === 1'b1) && (rec_last === 1'b1)
          && (rec_data[31:26] === {TYPE_ABORT, 2'b00}))
        aborts++;
      if (meas_valid === 1'b1)
        measurements++;
      if (cfg_rvalid === 1'b1) begin
        read_seen = 1'b1;
        read_data = cfg_rdata;
      end
      quiet_cycles = (rec_valid === 1'b0) ? quiet_cycles + 1 : 0;
    end
  end

  // =========================================================================
  // Configuration port
  // =========================================================================

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    @(negedge clk);
    read_seen = 1'b0;
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = addr;
    @(negedge clk);
    cfg_valid = 1'b0;
    repeat (5)
      @(negedge clk);
    #1;
    data = read_seen ? read_data : 32'hxxxx_xxxx;
  endtask

  task automatic expect_counter(logic [7:0] addr, logic [15:0] expected, string name);
    logic [31:0] data;
    reg_read(addr, data);
    checks++;
    if (data !== {16'd0, expected})
      fail($sformatf("%s reads %08h, expected %08h", name, data, {16'd0, expected}));
    else
      $display("counters: %s = %04h at cycle %0d", name, expected, cycle);
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  localparam logic [31:0] GAINS = {15'd0, 4'd12, 4'd3, 4'd14, 4'd2, 1'b1};
  localparam int          TX_USED = 4;
  localparam int          WINDOW_LENGTH = 8;

  int frame = 0;

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    smp_valid = 1'b0;
    cfg_valid = 1'b0;
    rec_ready = 1'b1;
    repeat (8)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (2)
      @(negedge clk);
  endtask

  task automatic configure();
    reg_write(A_CTRL, GAINS);
    reg_write(A_LOCKMIN, 32'd2500);
    reg_write(A_TARGET, 32'h0001_8000);
  endtask

  // One sample with EN = 1 and no window open, counted as missed
  task automatic stray_sample();
    @(negedge clk);
    smp_valid = 1'b1;
    smp_corr  = 1'b1;
    smp_first = 1'b0;
    smp_last  = 1'b0;
    smp_data  = 8'h5A;
    @(negedge clk);
    smp_valid = 1'b0;
    smp_corr  = 1'b0;
  endtask

  // The write pointer one ahead of the read pointer makes the idle window
  // logic pop an unused entry in the cycle that counts a stray sample, which
  // the channel registers at its input one edge earlier. The register is read
  // on both sides of that cycle's edge, so that two events counted in two
  // cycles fail.
  task automatic push_and_pop(logic [4:0] pointer, string name);
    logic [15:0] count_before;
    logic [15:0] count_after;

    @(negedge clk);
    smp_valid = 1'b1;
    smp_corr  = 1'b1;
    smp_first = 1'b0;
    smp_last  = 1'b0;
    smp_data  = 8'hA5;
    u_preload.load_write_pointer(pointer);
    smp_valid = 1'b0;
    smp_corr  = 1'b0;
    count_before = u_preload.missed_register();
    @(negedge clk);
    count_after = u_preload.missed_register();
    checks++;
    if (count_after !== counter_value(count_before, 2))
      fail($sformatf("%s: CH_MISSED register went from %04h to %04h in the cycle, expected %04h", name,
                     count_before, count_after, counter_value(count_before, 2)));
    repeat (4)
      @(negedge clk);
  endtask

  task automatic seed(int tx);
    logic [31:0] data;
    reg_write(A_SEED0_LO, 32'd1000 * 32'(tx));
    reg_write(A_SEED0_HI, 32'h1234_5678 * 32'(tx + 1));
    reg_write(A_SEED1_LO, 32'd2000 * 32'(tx));
    reg_write(A_SEED1_HI, 32'h0000_0100 * 32'(tx));
    reg_write(A_SEED2_LO, 32'd0);
    reg_write(A_SEED2_HI, 32'(RATE_NOM));
    reg_write(A_SEED_COMMIT, 32'(tx));
  endtask

  // A short window at the full sample rate, then its loop's measurement
  task automatic window(int tx);
    int seen;
    int waited;

    seen = measurements;
    for (int t = 0; t < WINDOW_LENGTH; t++) begin
      @(negedge clk);
      smp_valid    = 1'b1;
      smp_corr     = 1'b1;
      smp_blank    = 1'b0;
      smp_first    = (t == 0);
      smp_last     = (t == WINDOW_LENGTH - 1);
      smp_data     = 8'(37 * t + 11 * tx);
      smp_index    = 16'(SLOT_LEN * tx + 100 + t);
      win_tx       = 4'(tx);
      win_code     = 10'(101 + 37 * tx);
      win_slot     = 4'(tx);
      frame_adj    = 2'b00;
      frame_number = 16'(frame);
      frame_valid  = 1'b1;
      int_period   = 4'd0;
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_corr  = 1'b0;
    smp_first = 1'b0;
    smp_last  = 1'b0;
    waited = 0;
    while ((measurements == seen) && (waited < 3000)) begin
      @(negedge clk);
      waited++;
    end
    if (measurements == seen)
      fail($sformatf("no measurement for the window of transmitter %0d", tx));
    repeat (20)
      @(negedge clk);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((quiet_cycles < 200) && (waited < 20000)) begin
      @(negedge clk);
      waited++;
    end
    if (quiet_cycles < 200)
      fail("record stream did not drain");
  endtask

  // Two passes with the stream stalled: every window after the first drops
  // its measurement record, and the second pass cuts the first's profiles
  task automatic stalled_round();
    @(negedge clk);
    rec_ready = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int tx = 0; tx < TX_USED; tx++)
        window(tx);
      frame++;
    end
    @(negedge clk);
    rec_ready = 1'b1;
    drain();
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    logic [31:0] data;
    logic [15:0] missed_start;
    logic [15:0] lost_start;
    logic [15:0] aborts_start;

    apply_reset();
    configure();
    expect_counter(A_MISSED, 16'd0, "CH_MISSED after reset");

    // CH_MISSED: a push and a pop in one cycle, then at 0xFFFE and 0xFFFF
    push_and_pop(5'd1, "push and pop at 0000");
    expect_counter(A_MISSED, counter_value(16'd0, 2), "CH_MISSED after a push and a pop at 0000");
    missed_start = 16'hFFFE;
    u_preload.load_missed(missed_start);
    expect_counter(A_MISSED, missed_start, "CH_MISSED preloaded");
    push_and_pop(5'd2, "push and pop at FFFE");
    expect_counter(A_MISSED, counter_value(missed_start, 2), "CH_MISSED after a push and a pop at FFFE");
    push_and_pop(5'd3, "push and pop at FFFF");
    expect_counter(A_MISSED, counter_value(missed_start, 4), "CH_MISSED after a push and a pop at FFFF");
    stray_sample();
    stray_sample();
    expect_counter(A_MISSED, counter_value(missed_start, 6), "CH_MISSED after two samples at FFFF");

    // One window of each transmitter with the stream open, to seed its state
    for (int tx = 0; tx < TX_USED; tx++) begin
      seed(tx);
      window(tx);
      reg_read(A_SEED_COMMIT, data);
      if (data[31] !== 1'b0)
        fail($sformatf("seed of transmitter %0d not taken: SEED_COMMIT %08h", tx, data));
    end
    frame++;
    drain();
    if ((drops != 0) || (aborts != 0))
      fail($sformatf("%0d drops and %0d aborts with the stream open", drops, aborts));

    // CH_LOST and CH_ABORTS just below their ceiling, then past it
    lost_start   = 16'hFFFD;
    aborts_start = 16'hFFFE;
    u_preload.load_lost_aborts(lost_start, aborts_start);
    expect_counter(A_LOST, lost_start, "CH_LOST preloaded");
    expect_counter(A_ABORTS, aborts_start, "CH_ABORTS preloaded");
    stalled_round();
    $display("counters: %0d drops and %0d aborts in the first stalled round", drops, aborts);
    if ((drops < 3) || (aborts < 2))
      fail($sformatf("bench: %0d drops and %0d aborts, at least 3 and 2 needed", drops, aborts));
    expect_counter(A_LOST, counter_value(lost_start, drops), "CH_LOST past its ceiling");
    expect_counter(A_ABORTS, counter_value(aborts_start, aborts), "CH_ABORTS past its ceiling");

    // Held under further events
    stalled_round();
    $display("counters: %0d drops and %0d aborts after the second stalled round", drops, aborts);
    expect_counter(A_LOST, counter_value(lost_start, drops), "CH_LOST held");
    expect_counter(A_ABORTS, counter_value(aborts_start, aborts), "CH_ABORTS held");
    expect_counter(A_MISSED, counter_value(missed_start, 6), "CH_MISSED held");

    // A core reset clears the stopped counters, which then count again
    apply_reset();
    expect_counter(A_MISSED, 16'd0, "CH_MISSED after core reset");
    expect_counter(A_LOST, 16'd0, "CH_LOST after core reset");
    expect_counter(A_ABORTS, 16'd0, "CH_ABORTS after core reset");
    configure();
    stray_sample();
    expect_counter(A_MISSED, 16'd1, "CH_MISSED counting after core reset");

    if ((errors == 0) && (checks > 0))
      $display("counters: PASS %0d checks in %0d cycles", checks, cycle);
    else
      $error("counters: FAIL %0d of %0d checks", errors, checks);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 200000);
    $error("counters: FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
