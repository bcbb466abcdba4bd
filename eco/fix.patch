Bank reader: a take-back of a bank whose last read was issued counts no overrun

--- a/rtl/bank_reader.sv
+++ b/rtl/bank_reader.sv
@@ -98,6 +98,7 @@
   logic [3:0] late;
   logic [3:0] accepted;
   logic [3:0] member_takeback;
+  logic [3:0] cut_takeback;
   logic [3:0] members_now;
   logic [3:0] lost_now;
   logic       stop_now;
@@ -115,6 +116,11 @@
   assign lost_now        = lost | member_takeback;
   assign stop_now        = stop | (|member_takeback);
 
+  // A bank whose last read has been issued goes back to its chip without a
+  // cut, because the read in flight keeps its data. Such a take-back counts
+  // nothing and leaves stop clear for a later cut of the window.
+  assign cut_takeback    = takeback & ~done;
+
   // ----------------------------------------------------------------
   // Window to collect
   // ----------------------------------------------------------------
@@ -428,7 +434,7 @@
     end else begin
       members       <= members_now;
       lost          <= lost_now;
-      stop          <= stop_now;
+      stop          <= stop | (|(cut_takeback & members));
     end
   end
 
@@ -705,7 +711,7 @@
   logic       late_pulse;
   logic       counter_clk;
 
-  assign overrun_event = (|(takeback & ~members)) | ((|member_takeback) & ~stop);
+  assign overrun_event = (|(cut_takeback & ~members)) | ((|(cut_takeback & members)) & ~stop);
   assign late_total    = late_backlog + 3'(late[0]) + 3'(late[1]) + 3'(late[2]) + 3'(late[3]);
   assign late_event    = (late_total != 3'd0);
 
