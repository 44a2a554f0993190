Late change to the egress arbiter: a ready RwD that Req has passed over in 15 flits takes the next header position.

--- a/rtl/egress_arbiter.sv
+++ b/rtl/egress_arbiter.sv
@@ -2,7 +2,8 @@
 // slots, the Req head or the RwD head, debits the class credit and loads the output register, all from registered
 // readiness flags, so the grant reaches the slot mux after a few gates. An RwD is ready once its four data slots are in
 // the data buffer, at least four slots stand in the data window or on their way into it, and at most eight are still
-// owed to earlier RwDs. Its data then take the next four generic positions, across flits if needed.
+// owed to earlier RwDs. Its data then take the next four generic positions, across flits if needed. Req wins a position
+// that both classes can take, unless a ready RwD has been passed over in 15 flits since an RwD was last granted.
 module egress_arbiter
   import m2s_pkg::*;
 (
@@ -39,6 +40,9 @@
   // next RwD go while the two before it are still sending.
   localparam logic [4:0] OWED_LIMIT = 5'd8;
 
+  // Flits in which a ready RwD may be passed over before it goes ahead of Req
+  localparam logic [3:0] WAIT_LIMIT = 4'd15;
+
   logic [2:0] beat;
   logic [4:0] pending_data;
   logic [7:0] unclaimed_data;
@@ -75,6 +79,13 @@
   logic ready_if_granted;
   logic ready_if_idle;
   logic output_clock;
+  logic [3:0] wait_flits;
+  logic rwd_at_limit;
+  logic passed_over;
+  logic rwd_granted;
+  logic rwd_missed;
+  logic flit_end;
+  logic rwd_first;
 
   // Readiness
   assign req_ready = req_occupied && req_credit_ok;
@@ -90,10 +101,11 @@
   assign data_left = header_slot ? pending_data != 5'd0 : pending_data > 5'd1;
   assign late_open = !last_empty && !data_left;
 
-  // Class priority: Req wins every position that both classes can take
-  assign early_req = early_open && req_ready;
-  assign early_rwd = early_open && rwd_ready && !req_ready;
-  assign late_req = late_open && req_ready && !early_req;
+  // Class priority: Req wins every position that both classes can take, until the RwD has waited its limit
+  assign rwd_first = rwd_ready && rwd_at_limit;
+  assign early_req = early_open && req_ready && !rwd_first;
+  assign early_rwd = early_open && rwd_ready && (!req_ready || rwd_first);
+  assign late_req = late_open && req_ready && !early_req && !rwd_first;
   assign late_rwd = late_open && rwd_ready && !early_rwd && !late_req;
 
   // Owed data after the first position
@@ -153,6 +165,36 @@
     end
   end
 
+  // RwD wait
+  // A flit counts when an RwD was ready in one of its beats and none was granted in it. Only a ready RwD is counted, so
+  // the forced grant never takes a credit or data that are not there. The limit is kept in its own flop so that the
+  // class priority above waits on no compare.
+  assign rwd_missed = rwd_ready && !grant_rwd;
+  assign flit_end = beat_valid && beat == last_beat;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      wait_flits <= '0;
+      rwd_at_limit <= 1'b0;
+      passed_over <= 1'b0;
+      rwd_granted <= 1'b0;
+    end else if (grant_rwd) begin
+      wait_flits <= '0;
+      rwd_at_limit <= 1'b0;
+      passed_over <= 1'b0;
+      rwd_granted <= !flit_end;
+    end else if (flit_end) begin
+      if ((passed_over || rwd_missed) && !rwd_granted && !rwd_at_limit) begin
+        wait_flits <= wait_flits + 4'd1;
+        rwd_at_limit <= wait_flits == WAIT_LIMIT - 4'd1;
+      end
+      passed_over <= 1'b0;
+      rwd_granted <= 1'b0;
+    end else if (rwd_missed) begin
+      passed_over <= 1'b1;
+    end
+  end
+
   // RwD readiness for the next cycle, for each outcome of this cycle's grant
   // An RwD may be granted while some of its data slots are still in the SRAM, as long as four slots stand in the window
   // or in flight. We take at most two slots a cycle and a read lands two cycles after it is issued, so the later slots
