diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index e6edf28..9e6410f 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -362,7 +362,7 @@ module axi_regs #(
 
   always_comb begin
     case (reg_index)
-      6'd0:    global_rdata = {16'hBB01, 8'h00, 8'(TAPS)};
+      6'd0:    global_rdata = {16'hBB01, 8'h01, 8'(TAPS)};
       6'd1:    global_rdata = {16'd0, int_period, adj_slot, 1'b0, adj_host, adj_ch, 2'd0, kf_enable, run};
       6'd2:    global_rdata = {28'd0, kf_clamp_s | kf_clamp_floor, adc_run, kf_busy, aligned};
       6'd5:    global_rdata = {16'd0, frame_count};
diff --git a/rtl/ch_ctrl.sv b/rtl/ch_ctrl.sv
index 50698e9..11b23b1 100644
--- a/rtl/ch_ctrl.sv
+++ b/rtl/ch_ctrl.sv
@@ -872,7 +872,16 @@ module ch_ctrl (
   // Counters
   // ==========================================================================
 
-  logic record_drop;
+  logic        record_drop;
+  logic [16:0] missed_sum;
+  logic [16:0] lost_sum;
+  logic [16:0] abort_sum;
+
+  // The sums carry into bit 16, and a counter that would pass 0xFFFF
+  // stops there, also when two misses arrive at 0xFFFE.
+  assign missed_sum = {1'b0, missed_count} + {16'd0, missed_push} + {16'd0, missed_pop};
+  assign lost_sum   = {1'b0, lost_count} + {16'd0, record_drop};
+  assign abort_sum  = {1'b0, abort_count} + {16'd0, abort_sent};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -881,9 +890,9 @@ module ch_ctrl (
       abort_count  <= '0;
       rec_drop     <= 1'b0;
     end else begin
-      missed_count <= missed_count + {15'd0, missed_push} + {15'd0, missed_pop};
-      lost_count   <= lost_count + {15'd0, record_drop};
-      abort_count  <= abort_count + {15'd0, abort_sent};
+      missed_count <= missed_sum[16] ? 16'hFFFF : missed_sum[15:0];
+      lost_count   <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
+      abort_count  <= abort_sum[16] ? 16'hFFFF : abort_sum[15:0];
       rec_drop     <= record_drop;
     end
   end
