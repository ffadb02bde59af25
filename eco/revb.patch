--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -313,13 +313,17 @@
 
   // Arbiter. Its inputs are the request flops themselves, and the grant only
   // selects each stream's prepared next state, so the loop holds one AND-OR
-  // of the requests and a multiplexer.
+  // of the requests and a multiplexer. In Rev B a stream whose head chunk is a
+  // replay goes first: the others ask only while no replay head asks.
   logic [N-1:0] arbiter_grant;
+  logic [N-1:0] arbiter_req;
+
+  assign arbiter_req = req_replay_q | (req_q & {N{replay_none_q}});
 
   rr_arbiter #(.WIDTH(N)) u_arbiter (
     .clk     (clk),
     .reset   (reset),
-    .req     (req_q),
+    .req     (arbiter_req),
     .advance (~hold),
     .grant   (arbiter_grant),
     .any     ()
--- a/rtl/splitter.sv
+++ b/rtl/splitter.sv
@@ -484,8 +484,8 @@
 
   assign stream_at_mmu = at_mmu_q;
 
-  // Rev B holds a stream here while a chunk of it is at the MMU; in Rev A the
-  // synchronized bit is only kept.
+  // Rev B holds a stream here while a chunk of it is at the MMU and
+  // HOLD_ON_MISS is set.
   (* keep *) logic hold_on_miss;
 
   sync_bit #(.RESET_VALUE(1'b0)) u_hold_sync (
@@ -534,10 +534,14 @@
     end
   end
 
+  logic [N-1:0] pick_req;
+
+  assign pick_req = eligible_q & ~({N{hold_on_miss}} & at_mmu_q);
+
   rr_arbiter #(.WIDTH(N)) u_pick_arbiter (
     .clk     (clk),
     .reset   (reset),
-    .req     (eligible_q),
+    .req     (pick_req),
     .advance (1'b1),
     .grant   (pick_grant),
     .any     (pick_any)
