diff --git a/model/ch_model_pkg.sv b/model/ch_model_pkg.sv
--- a/model/ch_model_pkg.sv
+++ b/model/ch_model_pkg.sv
@@ -210,6 +210,17 @@
   endfunction
 
   // =========================================================================
+  // Event counters
+  // =========================================================================
+
+  // CH_MISSED, CH_LOST and CH_ABORTS stop at 0xFFFF
+  function automatic logic [15:0] counter_value(logic [15:0] start, longint events);
+    longint total;
+    total = longint'(start) + events;
+    return (total > 64'hFFFF) ? 16'hFFFF : 16'(total);
+  endfunction
+
+  // =========================================================================
   // Channel model
   // =========================================================================
 
