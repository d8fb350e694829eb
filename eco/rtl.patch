diff -ru a/rtl/otoro_srg.sv b/rtl/otoro_srg.sv
--- a/rtl/otoro_srg.sv
+++ b/rtl/otoro_srg.sv
@@ -182,6 +182,7 @@
   // CONTROL WIRES
   logic        parity_en;
   logic        perr_inject;
+  logic        early_read_dis;   // CTRL[31]
   logic        queue_proto_error;
   logic        conflict_proto_error;
   logic        update_proto_error;
@@ -454,7 +455,8 @@
     .d2h_dat_uqid        (d2h_dat_uqid),
     .d2h_dat_chunk       (d2h_dat_chunk),
     .d2h_dat_data        (d2h_dat_data),
-    .ports_open          (ports_open)
+    .ports_open          (ports_open),
+    .early_read_dis      (early_read_dis)
   );
 
   // CONTROL REGISTERS
@@ -475,6 +477,7 @@
     .queue_count  (queue_count),
     .parity_en    (parity_en),
     .perr_inject  (perr_inject),
+    .early_read_dis (early_read_dis),
     .reg_req      (reg_req),
     .reg_addr     (reg_addr),
     .reg_write    (reg_write),
diff -ru a/rtl/srg_dirty_data.sv b/rtl/srg_dirty_data.sv
--- a/rtl/srg_dirty_data.sv
+++ b/rtl/srg_dirty_data.sv
@@ -34,7 +34,9 @@
   output logic [11:0]  d2h_dat_uqid,
   output logic         d2h_dat_chunk,
   output logic [255:0] d2h_dat_data,
-  input  logic         ports_open
+  input  logic         ports_open,
+  // CTRL[31]: while set, the next line is not read early
+  input  logic         early_read_dis
 );
 
   localparam logic SOURCE_STAGING   = 1'b0;  // same code as cdat_kind
@@ -146,7 +148,8 @@
   // EARLY READ OF THE NEXT LINE
   // When the current line's last chunk goes to D2H Data from the skid register or the
   // stage, the memories are free, and the next line in order reads its chunk 0 in the
-  // same cycle. A cycle later, D2H Data would be idle for a cycle.
+  // same cycle. A cycle later, D2H Data would be idle for a cycle. CTRL[31] turns it
+  // off, and that idle cycle is then taken.
   logic        early_read;
   logic [4:0]  head_index;
   logic [11:0] head_uqid;
@@ -155,7 +158,7 @@
   assign head_index    = (order_head == SOURCE_WRITEBACK) ? writeback_head_index : pending_slot_head;
   assign head_uqid     = (order_head == SOURCE_WRITEBACK) ? writeback_head_uqid : slot_uqid[pending_slot_head];
   assign head_readable = (order_head == SOURCE_WRITEBACK) || slot_written[pending_slot_head][0];
-  assign early_read    = line_finish && !fetch_read && line_take && head_readable;
+  assign early_read    = line_finish && !fetch_read && line_take && head_readable && !early_read_dis;
 
   // A pulled beat of the current line, or beat 0 of a line that starts now, that
   // cannot go to D2H Data this cycle stays out of the staging memory while a read
diff -ru a/rtl/srg_regs.sv b/rtl/srg_regs.sv
--- a/rtl/srg_regs.sv
+++ b/rtl/srg_regs.sv
@@ -17,6 +17,7 @@
   input  logic [4:0]  queue_count,
   output logic        parity_en,
   output logic        perr_inject,
+  output logic        early_read_dis,
   // register handshake, fabric side signals arrive unsynchronized
   input  logic        reg_req,
   input  logic [9:0]  reg_addr,
@@ -83,24 +84,30 @@
   assign core_up = core_up_q;
 
   // CONTROL REGISTER
+  // CTRL[31] (EARLY_READ_DIS) takes the form of bits 2 to 0: loaded on a CTRL write
+  // and cleared by the core reset, synchronously.
   logic parity_en_q;
   logic count_en_q;
   logic perr_inject_q;
+  logic early_read_dis_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      parity_en_q   <= 1'b1;
-      count_en_q    <= 1'b1;
-      perr_inject_q <= 1'b0;
+      parity_en_q      <= 1'b1;
+      count_en_q       <= 1'b1;
+      perr_inject_q    <= 1'b0;
+      early_read_dis_q <= 1'b0;
     end else if (write_access && (reg_addr == ADDR_CTRL)) begin
-      parity_en_q   <= reg_wdata[0];
-      count_en_q    <= reg_wdata[1];
-      perr_inject_q <= reg_wdata[2];
+      parity_en_q      <= reg_wdata[0];
+      count_en_q       <= reg_wdata[1];
+      perr_inject_q    <= reg_wdata[2];
+      early_read_dis_q <= reg_wdata[31];
     end
   end
 
-  assign parity_en   = parity_en_q;
-  assign perr_inject = perr_inject_q;
+  assign parity_en      = parity_en_q;
+  assign perr_inject    = perr_inject_q;
+  assign early_read_dis = early_read_dis_q;
 
   // EVENT COUNTERS
   // A write clears a counter. An event in the cycle of the write is counted after
@@ -194,7 +201,7 @@
 
   always_comb begin
     case (reg_addr)
-      ADDR_CTRL:     read_value = {29'd0, perr_inject_q, count_en_q, parity_en_q};
+      ADDR_CTRL:     read_value = {early_read_dis_q, 28'd0, perr_inject_q, count_en_q, parity_en_q};
       ADDR_STATUS:   read_value = {19'd0, queue_count, 6'd0, log_valid, mirror_ready};
       ADDR_SNOOP:    read_value = counter_value[0];
       ADDR_DATA:     read_value = counter_value[1];
