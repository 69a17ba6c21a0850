diff --git a/tb/bb_channel_tb.sv b/tb/bb_channel_tb.sv
--- a/tb/bb_channel_tb.sv
+++ b/tb/bb_channel_tb.sv
@@ -164,10 +164,12 @@
   int          cuts_unstarted = 0;
   bit          stall_done = 0;
 
-  // Expected counters
+  // Expected counters, as events since the last reset or preload
   int          lost_expected = 0;
   int          aborts_expected = 0;
   int          missed_counted = 0;
+  logic [15:0] lost_start = '0;
+  logic [15:0] aborts_start = '0;
 
   // Configuration port
   longint      cfg_due [$];
@@ -491,9 +493,9 @@
   endtask
 
   task automatic check_counters();
-    reg_check(A_MISSED, 32'(missed_counted), "CH_MISSED");
-    reg_check(A_LOST, 32'(lost_expected), "CH_LOST");
-    reg_check(A_ABORTS, 32'(aborts_expected), "CH_ABORTS");
+    reg_check(A_MISSED, {16'd0, counter_value(16'd0, missed_counted)}, "CH_MISSED");
+    reg_check(A_LOST, {16'd0, counter_value(lost_start, lost_expected)}, "CH_LOST");
+    reg_check(A_ABORTS, {16'd0, counter_value(aborts_start, aborts_expected)}, "CH_ABORTS");
   endtask
 
   // Read-only and unused addresses
@@ -987,6 +989,8 @@
     lost_expected = 0;
     aborts_expected = 0;
     missed_counted = 0;
+    lost_start = '0;
+    aborts_start = '0;
     state_addr_shadow = '0;
     cfg_busy = 0;
     foreach (tx_loops[j]) begin
@@ -1521,6 +1525,128 @@
   endtask
 
   // =========================================================================
+  // Counter ceiling
+  // =========================================================================
+
+  // Set by ch_counter_preload, which is bound into the RTL's control unit
+  // and so is absent from a netlist
+  bit          preload_ready = 0;
+  bit          pop_checked = 0;
+  bit          pop_with_push = 0;
+  event        preload_start;
+  event        preload_done;
+  event        extra_pop;
+
+  // Samples with EN = 1 and no window open, one a cycle, each counted as
+  // missed. A pop is added in the cycle that counts sample pop_at.
+  task automatic stray_samples(int count, int pop_at = -1);
+    window_spec_t ws;
+
+    ws = spec(0, 0, 0, 0, 0, 0, 0);
+    burst = 1;
+    for (int n = 0; n < count; n++) begin
+      emit(8'(rng.next()), 16'(rng.next()), 1'b1, 1'b0, 1'b0, 1'b0, window_of(ws));
+      if (n == pop_at) begin
+        pop_checked = 0;
+        -> extra_pop;
+        missed_counted++;
+      end
+    end
+    missed_counted += count;
+    end_burst();
+    repeat (4)
+      @(negedge clk);
+    if ((pop_at >= 0) && !(pop_checked && pop_with_push))
+      fail("bench: added pop not in the cycle of a counted sample");
+  endtask
+
+  task automatic test_counters();
+    window_spec_t plan [$];
+    int           ended;
+    bit           traffic_done;
+
+    ready_percent = 100;
+    configure(GAINS, 24'd2500, 32'h0001_8000);
+    cur_period = 4'd0;
+    if (!preload_ready)
+      $display("counters: no ch_ctrl to preload (netlist or flattened design), CH_LOST and CH_ABORTS counted from 0");
+
+    // CH_MISSED through the front door, read on the way to its ceiling
+    stray_samples(16'hFFF0);
+    check_counters();
+    if (preload_ready) begin
+      stray_samples(3, 1);
+      check_counters();
+      stray_samples(10);
+      check_counters();
+      stray_samples(1, 0);
+    end else begin
+      stray_samples(14);
+      check_counters();
+      stray_samples(1);
+    end
+    reg_check(A_MISSED, 32'h0000_FFFF, "CH_MISSED at its ceiling");
+    if (preload_ready)
+      stray_samples(2, 0);
+    stray_samples(40);
+    check_counters();
+    if (missed_counted <= 65536)
+      fail($sformatf("bench: only %0d missed samples", missed_counted));
+
+    // CH_LOST and CH_ABORTS one below their ceiling, then drops and aborts
+    if (preload_ready) begin
+      lost_start   = 16'hFFFE;
+      aborts_start = 16'hFFFE;
+      -> preload_start;
+      @(preload_done);
+      check_counters();
+    end
+    plan.push_back(spec(2, 1, 300, 300, 0, 0, 80));
+    plan.push_back(spec(5, 2, 200, 320, 250, 30, 80));
+    plan.push_back(spec(9, 6, 100, 300, 0, 0, 80));
+    traffic_done = 0;
+    fork
+      begin
+        for (int k = 0; k < 3; k++) begin
+          run_frame(plan);
+          next_frame(2'b00, 1'b1, 4'd0);
+        end
+        traffic_done = 1;
+      end
+    join_none
+
+    // Stall through two frames: the profile in transfer and those not
+    // started are cut, and every measurement record after the first is dropped
+    stall_after_tx    = 2;
+    stall_after_words = 3;
+    stall_armed       = 1;
+    wait (stall);
+    cut_unstarted = 1;
+    ended = windows_done;
+    wait (windows_done >= ended + 6);
+    wait (meas_seen >= windows_done);
+    repeat (150)
+      @(negedge clk);
+    stall         = 0;
+    cut_unstarted = 0;
+    wait_profiles_sent();
+    wait (traffic_done);
+    stream_stop = 1;
+    finish_test();
+    if ((lost_expected < 2) || (aborts_expected < 2))
+      fail($sformatf("bench: %0d drops and %0d aborts, at least 2 of each needed", lost_expected,
+                     aborts_expected));
+
+    // A core reset clears the stopped counters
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
 
@@ -1547,7 +1673,7 @@
     setup_done = 1'b1;
 
     case (test_name)
-      "workload", "reset", "seeds", "stall", "adjust", "edges", "track": ;
+      "workload", "reset", "seeds", "stall", "adjust", "edges", "track", "counters": ;
       default: begin
         fail({"unknown test ", test_name});
         test_done = 1'b1;
@@ -1624,6 +1750,14 @@
     end
   end
 
+  initial begin
+    wait (setup_done);
+    if (test_name == "counters") begin
+      test_counters();
+      test_done = 1'b1;
+    end
+  end
+
   // Watchdog
   initial begin
     void'($value$plusargs("timeout=%d", timeout_cycles));
@@ -1633,3 +1767,40 @@
   end
 
 endmodule
+
+// ===========================================================================
+// Counter preload, bound into the channel's control unit
+// ===========================================================================
+
+// Forces act on the RTL's registers for one clock edge. A netlist or a
+// flattened design has no module ch_ctrl, so the bind finds nothing there
+// and preload_ready stays 0.
+module ch_counter_preload;
+
+  initial
+    bb_channel_tb.preload_ready = 1'b1;
+
+  always @(bb_channel_tb.preload_start) begin
+    @(negedge bb_channel_tb.clk);
+    force ch_ctrl.lost_count  = bb_channel_tb.lost_start;
+    force ch_ctrl.abort_count = bb_channel_tb.aborts_start;
+    @(negedge bb_channel_tb.clk);
+    release ch_ctrl.lost_count;
+    release ch_ctrl.abort_count;
+    -> bb_channel_tb.preload_done;
+  end
+
+  // A pop of an unused sample in the cycle that counts a missed sample
+  always @(bb_channel_tb.extra_pop) begin
+    @(negedge bb_channel_tb.clk);
+    force ch_ctrl.missed_pop = 1'b1;
+    @(posedge bb_channel_tb.clk);
+    bb_channel_tb.pop_with_push = ch_ctrl.missed_push;
+    @(negedge bb_channel_tb.clk);
+    release ch_ctrl.missed_pop;
+    bb_channel_tb.pop_checked = 1'b1;
+  end
+
+endmodule
+
+bind ch_ctrl ch_counter_preload u_counter_preload ();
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
@@ -2870,6 +2873,126 @@
   endtask
 
   // =========================================================================
+  // Run: channel counters at their ceiling
+  // =========================================================================
+
+  // Set by top_counter_preload, which is bound into each channel's control
+  // unit in the RTL and is absent from a netlist
+  bit          preload_ready [4] = '{0, 0, 0, 0};
+  int          preload_served = 0;
+  event        preload_start;
+  logic [15:0] missed_start [4];
+  logic [15:0] lost_start [4];
+  logic [15:0] aborts_start [4];
+
+  // CH_MISSED, CH_LOST and CH_ABORTS stop at 0xFFFF
+  function automatic logic [15:0] counter_value(logic [15:0] start, int events);
+    longint total;
+    total = longint'(start) + longint'(events);
+    return (total > 64'hFFFF) ? 16'hFFFF : 16'(total);
+  endfunction
+
+  task automatic run_counters();
+    int          slots [$];
+    logic [31:0] ctrl;
+    logic [31:0] data;
+    bit          preloaded;
+    int          lost [4];
+    int          most_lost;
+    int          most_aborts;
+
+    start_up();
+    expect_reg(REG_ID, {16'hBB01, ID_REVISION, 8'(taps)}, '1, "ID");
+    allow_gaps          = 1;
+    check_frame_numbers = 0;
+
+    // Starting values: some channels one below the ceiling, some at it
+    preloaded = preload_ready[0] && preload_ready[1] && preload_ready[2] && preload_ready[3];
+    for (int ch = 0; ch < 4; ch++) begin
+      missed_start[ch] = preloaded ? 16'hFFFE : 16'd0;
+      lost_start[ch]   = preloaded ? 16'hFFFF - 16'(ch % 2) : 16'd0;
+      aborts_start[ch] = preloaded ? 16'hFFFE + 16'(ch % 2) : 16'd0;
+    end
+    if (preloaded) begin
+      -> preload_start;
+      wait (preload_served == 4);
+    end else begin
+      $display("counters: no ch_ctrl to preload (netlist or flattened design), counters checked from 0");
+    end
+    for (int ch = 0; ch < 4; ch++) begin
+      expect_reg(ch_addr(ch, CH_MISSED), {16'd0, missed_start[ch]}, '1, $sformatf("ch%0d CH_MISSED", ch));
+      expect_reg(ch_addr(ch, CH_LOST), {16'd0, lost_start[ch]}, '1, $sformatf("ch%0d CH_LOST", ch));
+      expect_reg(ch_addr(ch, CH_ABORTS), {16'd0, aborts_start[ch]}, '1, $sformatf("ch%0d CH_ABORTS", ch));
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
+    if (preloaded ? (data !== 32'h0000_FFFF) : (data[15:0] < 16'd200 || data[15:0] > 16'd800))
+      fail($sformatf("ch3: CH_MISSED = %h after a window that opened with EN = 0", data));
+    for (int ch = 0; ch < 3; ch++)
+      expect_reg(ch_addr(ch, CH_MISSED), {16'd0, missed_start[ch]}, '1, $sformatf("ch%0d CH_MISSED", ch));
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
+      expect_reg(ch_addr(ch, CH_LOST), {16'd0, counter_value(lost_start[ch], lost[ch])}, '1,
+                 $sformatf("ch%0d CH_LOST after %0d drops", ch, lost[ch]));
+      expect_reg(ch_addr(ch, CH_ABORTS), {16'd0, counter_value(aborts_start[ch], abort_count[ch])}, '1,
+                 $sformatf("ch%0d CH_ABORTS after %0d aborts", ch, abort_count[ch]));
+      if (lost[ch] > most_lost) most_lost = lost[ch];
+      if (abort_count[ch] > most_aborts) most_aborts = abort_count[ch];
+    end
+    if (most_lost < 2 || most_aborts < 2)
+      fail($sformatf("bench: at most %0d drops and %0d aborts in a channel, 2 of each needed", most_lost,
+                     most_aborts));
+    expect_reg(ch_addr(3, CH_LOST), {16'd0, lost_start[3]}, '1, "ch3 CH_LOST");
+    expect_reg(ch_addr(3, CH_ABORTS), {16'd0, aborts_start[3]}, '1, "ch3 CH_ABORTS");
+
+    // A core reset clears the stopped counters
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
 
@@ -2886,6 +3009,7 @@
       "stall":       run_stall();
       "status_race": run_status_race();
       "lostmeas":    run_lostmeas();
+      "counters":    run_counters();
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run();
@@ -2894,3 +3018,40 @@
   end
 
 endmodule
+
+// ===========================================================================
+// Counter preload, bound into each channel's control unit
+// ===========================================================================
+
+// Forces act on the RTL's registers for one clock edge. A netlist or a
+// flattened design has no module ch_ctrl, so the bind finds nothing there
+// and preload_ready stays 0.
+module top_counter_preload;
+
+  int channel = -1;
+
+  initial begin
+    string path;
+    path = $sformatf("%m");
+    for (int i = 0; i + 4 < path.len(); i++)
+      if (path.substr(i, i + 3) == "u_ch")
+        channel = int'(path.getc(i + 4)) - int'("0");
+    if (channel >= 0 && channel < 4)
+      bb_top_tb.preload_ready[channel] = 1'b1;
+  end
+
+  always @(bb_top_tb.preload_start) begin
+    @(negedge ch_ctrl.clk);
+    force ch_ctrl.missed_count = bb_top_tb.missed_start[channel];
+    force ch_ctrl.lost_count   = bb_top_tb.lost_start[channel];
+    force ch_ctrl.abort_count  = bb_top_tb.aborts_start[channel];
+    @(negedge ch_ctrl.clk);
+    release ch_ctrl.missed_count;
+    release ch_ctrl.lost_count;
+    release ch_ctrl.abort_count;
+    bb_top_tb.preload_served++;
+  end
+
+endmodule
+
+bind ch_ctrl top_counter_preload u_counter_preload ();
