diff --git a/tb/bb_channel_tb.sv b/tb/bb_channel_tb.sv
--- a/tb/bb_channel_tb.sv
+++ b/tb/bb_channel_tb.sv
@@ -491,9 +491,9 @@
   endtask
 
   task automatic check_counters();
-    reg_check(A_MISSED, 32'(missed_counted), "CH_MISSED");
-    reg_check(A_LOST, 32'(lost_expected), "CH_LOST");
-    reg_check(A_ABORTS, 32'(aborts_expected), "CH_ABORTS");
+    reg_check(A_MISSED, {16'd0, counter_value(16'd0, missed_counted)}, "CH_MISSED");
+    reg_check(A_LOST, {16'd0, counter_value(16'd0, lost_expected)}, "CH_LOST");
+    reg_check(A_ABORTS, {16'd0, counter_value(16'd0, aborts_expected)}, "CH_ABORTS");
   endtask
 
   // Read-only and unused addresses
@@ -1521,6 +1521,86 @@
   endtask
 
   // =========================================================================
+  // Counter ceiling
+  // =========================================================================
+
+  // Samples with EN = 1 and no window open, one a cycle, each counted as missed
+  task automatic stray_samples(int count);
+    window_spec_t ws;
+
+    ws = spec(0, 0, 0, 0, 0, 0, 0);
+    burst = 1;
+    for (int n = 0; n < count; n++)
+      emit(8'(rng.next()), 16'(rng.next()), 1'b1, 1'b0, 1'b0, 1'b0, window_of(ws));
+    missed_counted += count;
+    end_burst();
+    repeat (4)
+      @(negedge clk);
+  endtask
+
+  // Two passes over every transmitter with the stream stalled: each window
+  // after the first drops its measurement record, and the second pass cuts
+  // the profiles of the first before their first word. Each window waits for
+  // its loop, so a round takes about 13,000 cycles, and the front door cannot
+  // bring CH_LOST or CH_ABORTS to their ceiling within a run.
+  task automatic stalled_round();
+    window_spec_t plan [$];
+    window_spec_t ws;
+
+    for (int j = 0; j < TX_COUNT; j++) begin
+      ws = spec(j, j, 100, 8, 0, 0, 4);
+      ws.burst = 1;
+      plan.push_back(ws);
+    end
+    stall         = 1;
+    cut_unstarted = 1;
+    for (int pass = 0; pass < 2; pass++) begin
+      run_frame(plan);
+      next_frame(2'b00, 1'b1, 4'd0);
+    end
+    wait (meas_seen >= windows_done);
+    repeat (40)
+      @(negedge clk);
+    stall         = 0;
+    cut_unstarted = 0;
+    wait_profiles_sent();
+  endtask
+
+  task automatic test_counters();
+    ready_percent = 100;
+    configure(GAINS, 24'd2500, 32'h0001_8000);
+    cur_period = 4'd0;
+
+    // CH_MISSED through the front door, read on the way to its ceiling
+    stray_samples(16'hFFF0);
+    check_counters();
+    stray_samples(14);
+    check_counters();
+    stray_samples(1);
+    reg_check(A_MISSED, 32'h0000_FFFF, "CH_MISSED at its ceiling");
+    stray_samples(40);
+    check_counters();
+    if (missed_counted <= 65536)
+      fail($sformatf("bench: only %0d missed samples", missed_counted));
+
+    // CH_LOST and CH_ABORTS from their reset value, CH_MISSED held
+    stalled_round();
+    stream_stop = 1;
+    finish_test();
+    if ((lost_expected < 2 * TX_COUNT - 1) || (aborts_expected < TX_COUNT))
+      fail($sformatf("bench: %0d drops and %0d aborts in a stalled round", lost_expected, aborts_expected));
+    reg_check(A_MISSED, 32'h0000_FFFF, "CH_MISSED held at its ceiling");
+
+    // A core reset clears the stopped counter
+    apply_reset(6);
+    check_counters();
+    check_config();
+    configure(GAINS, 24'd2500, 32'h0001_8000);
+    stray_samples(5);
+    check_counters();
+  endtask
+
+  // =========================================================================
   // Main
   // =========================================================================
 
@@ -1547,7 +1627,7 @@
     setup_done = 1'b1;
 
     case (test_name)
-      "workload", "reset", "seeds", "stall", "adjust", "edges", "track": ;
+      "workload", "reset", "seeds", "stall", "adjust", "edges", "track", "counters": ;
       default: begin
         fail({"unknown test ", test_name});
         test_done = 1'b1;
@@ -1623,6 +1703,14 @@
       test_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (setup_done);
+    if (test_name == "counters") begin
+      test_counters();
+      test_done = 1'b1;
+    end
+  end
 
   // Watchdog
   initial begin
diff --git a/tb/bb_top_tb.sv b/tb/bb_top_tb.sv
--- a/tb/bb_top_tb.sv
+++ b/tb/bb_top_tb.sv
@@ -45,6 +45,9 @@
   localparam logic [7:0] STATE_LO    = 8'h44;
   localparam logic [7:0] STATE_HI    = 8'h48;
 
+  // ID[15:8], the register map's revision
+  localparam logic [7:0] ID_REVISION = 8'h01;
+
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -1779,7 +1782,7 @@
     reset_done = 1;
 
     read_reg(REG_ID, id);
-    if (id[31:16] !== 16'hBB01 || id[15:8] !== 8'h00)
+    if (id[31:16] !== 16'hBB01 || id[15:8] !== ID_REVISION)
       fail($sformatf("ID = %h", id));
     taps = int'(id[7:0]);
     if (taps < 16 || taps > 32 || taps % 2 != 0) begin
@@ -2870,6 +2873,104 @@
   endtask
 
   // =========================================================================
+  // Run: channel counters
+  // =========================================================================
+
+  // CH_MISSED, CH_LOST and CH_ABORTS stop at 0xFFFF
+  function automatic logic [15:0] counter_value(logic [15:0] start, int events);
+    longint total;
+    total = longint'(start) + longint'(events);
+    return (total > 64'hFFFF) ? 16'hFFFF : 16'(total);
+  endfunction
+
+  // Counters from their reset value through a stall, and cleared again by a
+  // core reset. Their ceiling is reached in the channel's bench.
+  task automatic run_counters();
+    int          slots [$];
+    logic [31:0] ctrl;
+    logic [31:0] data;
+    int          lost [4];
+    int          most_lost;
+    int          most_aborts;
+
+    start_up();
+    expect_reg(REG_ID, {16'hBB01, ID_REVISION, 8'(taps)}, '1, "ID");
+    allow_gaps          = 1;
+    check_frame_numbers = 0;
+    for (int ch = 0; ch < 4; ch++) begin
+      expect_reg(ch_addr(ch, CH_MISSED), 32'd0, '1, $sformatf("ch%0d CH_MISSED after reset", ch));
+      expect_reg(ch_addr(ch, CH_LOST), 32'd0, '1, $sformatf("ch%0d CH_LOST after reset", ch));
+      expect_reg(ch_addr(ch, CH_ABORTS), 32'd0, '1, $sformatf("ch%0d CH_ABORTS after reset", ch));
+    end
+
+    // Channel 3 stays off for the run's windows
+    slots = '{0, 1};
+    ctrl  = ctrl_word(6, 12, 4, 12);
+    for (int ch = 0; ch < 4; ch++) configure_channel(ch, (ch == 3) ? (ctrl & ~32'd1) : ctrl, 24'd0, 32'd0);
+    write_table(slots, 300, 1200, 1100, 200);
+    table_old = table_new;
+    seed_range(slots, 0, 0);
+    start_frames(1'b1, 0, 1'b0, 11, 0);
+    fork
+      seed_range(slots, 1, 1);
+    join_none
+
+    // EN of channel 3 set within slot 0's window: its later samples are missed
+    wait_frame_sample(0, table_new[0].corr_start + 400);
+    write_reg(ch_addr(3, CH_CTRL), ctrl);
+
+    // Stall as in the stall run, so that records are dropped and profiles cut
+    wait_frame_sample(0, table_new[0].corr_start + table_new[0].corr_length - 20);
+    stall_channel = 1;
+    wait (tready_mode == 2);
+    wait_frame_sample(0, table_new[0].corr_start + table_new[0].corr_length + 100);
+    write_reg(ch_addr(3, CH_CTRL), ctrl & ~32'd1);
+    read_reg(ch_addr(3, CH_MISSED), data);
+    if (data[31:16] !== 16'd0 || data[15:0] < 16'd200 || data[15:0] > 16'd800)
+      fail($sformatf("ch3: CH_MISSED = %h after a window that opened with EN = 0", data));
+    for (int ch = 0; ch < 3; ch++)
+      expect_reg(ch_addr(ch, CH_MISSED), 32'd0, '1, $sformatf("ch%0d CH_MISSED", ch));
+    wait_frame_sample(0, 2 * SLOT_SAMPLES + 1500);
+    jump_to_frame_end(0);
+    wait_frame_sample(1, SLOT_SAMPLES + table_new[1].corr_start + table_new[1].corr_length + 2500);
+    tready_mode = 0;
+    wait_frame_sample(1, 2 * SLOT_SAMPLES + 1500);
+    wait_kf_idle();
+
+    // Counters after the stall, against the records and abort words seen
+    most_lost   = 0;
+    most_aborts = 0;
+    for (int ch = 0; ch < 3; ch++) begin
+      lost[ch] = 4 - meas_records[ch];
+      if (lost[ch] < 0) fail($sformatf("ch%0d: %0d measurement records for 4 windows", ch, meas_records[ch]));
+      expect_reg(ch_addr(ch, CH_LOST), {16'd0, counter_value(16'd0, lost[ch])}, '1,
+                 $sformatf("ch%0d CH_LOST after %0d drops", ch, lost[ch]));
+      expect_reg(ch_addr(ch, CH_ABORTS), {16'd0, counter_value(16'd0, abort_count[ch])}, '1,
+                 $sformatf("ch%0d CH_ABORTS after %0d aborts", ch, abort_count[ch]));
+      if (lost[ch] > most_lost) most_lost = lost[ch];
+      if (abort_count[ch] > most_aborts) most_aborts = abort_count[ch];
+    end
+    if (most_lost < 2 || most_aborts < 2)
+      fail($sformatf("bench: at most %0d drops and %0d aborts in a channel, 2 of each needed", most_lost,
+                     most_aborts));
+    expect_reg(ch_addr(3, CH_LOST), 32'd0, '1, "ch3 CH_LOST");
+    expect_reg(ch_addr(3, CH_ABORTS), 32'd0, '1, "ch3 CH_ABORTS");
+
+    // A core reset clears the counters
+    core_reset_pulse(20);
+    wait (rst_n == 1'b1);
+    forget_core_state();
+    wait_clk(4);
+    for (int ch = 0; ch < 4; ch++) begin
+      expect_reg(ch_addr(ch, CH_MISSED), 32'd0, '1, $sformatf("ch%0d CH_MISSED after core reset", ch));
+      expect_reg(ch_addr(ch, CH_LOST), 32'd0, '1, $sformatf("ch%0d CH_LOST after core reset", ch));
+      expect_reg(ch_addr(ch, CH_ABORTS), 32'd0, '1, $sformatf("ch%0d CH_ABORTS after core reset", ch));
+    end
+    expect_reg(REG_ID, {16'hBB01, ID_REVISION, 8'(taps)}, '1, "ID after core reset");
+    finish_run();
+  endtask
+
+  // =========================================================================
   // Run selection
   // =========================================================================
 
@@ -2886,6 +2987,7 @@
       "stall":       run_stall();
       "status_race": run_status_race();
       "lostmeas":    run_lostmeas();
+      "counters":    run_counters();
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run();
