Release 1.1: wbb_ready is held low while an eviction beat waits in the skid register.
Applied by make to a copy of rtl/ in build/eco/rtl (patch -p1).

diff -ruN a/rtl/otoro_srg.sv b/rtl/otoro_srg.sv
--- a/rtl/otoro_srg.sv
+++ b/rtl/otoro_srg.sv
@@ -177,6 +177,7 @@
   logic        evict_beat_num;
   logic        wbb_rows_read;
   logic [4:0]  wbb_rows_read_index;
+  logic        evict_held;
 
   // CONTROL WIRES
   logic        parity_en;
@@ -316,6 +317,7 @@
     .evict_beat_num      (evict_beat_num),
     .wbb_rows_read       (wbb_rows_read),
     .wbb_rows_read_index (wbb_rows_read_index),
+    .evict_held          (evict_held),
     .issue_addr          (issue_addr),
     .decide_addr         (decide_addr),
     .prb_match           (prb_match),
@@ -440,6 +442,7 @@
     .evict_beat_num      (evict_beat_num),
     .wbb_rows_read       (wbb_rows_read),
     .wbb_rows_read_index (wbb_rows_read_index),
+    .evict_held          (evict_held),
     .cdat_valid          (cdat_valid),
     .cdat_ready          (cdat_ready),
     .cdat_kind           (cdat_kind),
diff -ruN a/rtl/srg_conflict.sv b/rtl/srg_conflict.sv
--- a/rtl/srg_conflict.sv
+++ b/rtl/srg_conflict.sv
@@ -31,6 +31,7 @@
   input  logic        evict_beat_num,
   input  logic        wbb_rows_read,
   input  logic [4:0]  wbb_rows_read_index,
+  input  logic        evict_held,
   // snoop address at issue and at decision
   input  logic [39:0] issue_addr,
   input  logic [39:0] decide_addr,
@@ -447,7 +448,11 @@
   // Ready is a register, so it cannot refuse a request that it has not seen. While
   // any entry is pinned, ready rises only for a request that was waiting in the
   // previous cycle and does not touch a pinned entry. A pull handshake lets the
-  // cache recompute its request, so it needs another look.
+  // cache recompute its request, so it needs another look. Ready stays low while an
+  // eviction beat waits in the skid register, because its report would otherwise set
+  // a beat bit of a later allocation of its entry. The hold starts a cycle after the
+  // beat's handshake. That is safe because a beat goes to the skid register only
+  // during a write-back read, and a row 3 pin already limits ready in that cycle.
   logic wbb_any_pinned_next;
   logic wbb_request_clear;
 
@@ -458,7 +463,7 @@
     if (rst) begin
       wbb_ready_q <= 1'b0;
     end else begin
-      wbb_ready_q <= ports_open && !hold_next && (!wbb_any_pinned_next || wbb_request_clear);
+      wbb_ready_q <= ports_open && !hold_next && !evict_held && (!wbb_any_pinned_next || wbb_request_clear);
     end
   end
 
diff -ruN a/rtl/srg_dirty_data.sv b/rtl/srg_dirty_data.sv
--- a/rtl/srg_dirty_data.sv
+++ b/rtl/srg_dirty_data.sv
@@ -20,6 +20,7 @@
   output logic         evict_beat_num,
   output logic         wbb_rows_read,
   output logic [4:0]   wbb_rows_read_index,
+  output logic         evict_held,
   // data return port
   input  logic         cdat_valid,
   output logic         cdat_ready,
@@ -584,4 +585,8 @@
   assign wbb_rows_read       = rows_read_q;
   assign wbb_rows_read_index = rows_read_index_q;
 
+  // An eviction beat in the skid register reaches the WBB copy only after it is
+  // written, so WBB changes wait for it.
+  assign evict_held = skid_valid && (skid_kind == SOURCE_WRITEBACK);
+
 endmodule
