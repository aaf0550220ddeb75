diff -ruN a/rtl/crw_drain.sv b/rtl/crw_drain.sv
--- a/rtl/crw_drain.sv
+++ b/rtl/crw_drain.sv
@@ -362,9 +362,21 @@
     drn_req_ready <= ready_next;
   end
 
+  // CHECKS
+  // A scan shift leaves arbitrary state, so the checks wait for the unit's reset after one.
+  logic  checking;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checking <= 1'b0;
+    end else if (reset) begin
+      checking <= 1'b1;
+    end
+  end
+
   // Claims never exceed the tile's entries, reads stay in the lane's banks, and the buffer never overflows.
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && checking && !scan_en) begin
       assert (!accepted || ahead <= claim_count);
       assert (!(|read_valid) || (cursor_tile[4] ^ cursor_tile[1]) == 1'(LANE));
       assert (!(queue_push && !queue_pop && queue_valid[1]));
diff -ruN a/rtl/crw_intake.sv b/rtl/crw_intake.sv
--- a/rtl/crw_intake.sv
+++ b/rtl/crw_intake.sv
@@ -211,9 +211,21 @@
 
   assign intake_busy = head_valid | rebase_valid | triangle_valid;
 
+  // CHECKS
+  // A scan shift leaves arbitrary state, so the checks wait for the unit's reset after one.
+  logic  checking;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checking <= 1'b0;
+    end else if (reset) begin
+      checking <= 1'b1;
+    end
+  end
+
   // INVARIANTS
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && checking && !scan_en) begin
       assert (!(accept && skid_valid));
       assert (!(skid_valid && !head_valid));
       assert (!$past(hold) || $past(reset) || bypass_valid);
diff -ruN a/rtl/crw_merge.sv b/rtl/crw_merge.sv
--- a/rtl/crw_merge.sv
+++ b/rtl/crw_merge.sv
@@ -112,12 +112,24 @@
     end
   end
 
+  // CHECKS
+  // A scan shift leaves arbitrary state, so the checks wait for the unit's reset after one.
+  logic  checking;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checking <= 1'b0;
+    end else if (reset) begin
+      checking <= 1'b1;
+    end
+  end
+
   // Blocks are aligned to their size, and a stall holds a valid push.
   always_ff @(posedge clk) begin
-    if (!reset && eval_valid) begin
+    if (!reset && checking && !scan_en && eval_valid) begin
       assert (eval_tile_x0 % 4'(BLOCK_W) == 4'd0 && eval_tile_y0 % 4'(BLOCK_H) == 4'd0);
     end
-    if (!reset && stall_merge) begin
+    if (!reset && checking && !scan_en && stall_merge) begin
       assert (merge_valid);
     end
   end
diff -ruN a/rtl/crw_queue_bank.sv b/rtl/crw_queue_bank.sv
--- a/rtl/crw_queue_bank.sv
+++ b/rtl/crw_queue_bank.sv
@@ -60,9 +60,21 @@
     read_data <= sram_data;
   end
 
+  // CHECKS
+  // A scan shift leaves arbitrary state, so the checks wait for the unit's reset after one.
+  logic  checking;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checking <= 1'b0;
+    end else if (reset) begin
+      checking <= 1'b1;
+    end
+  end
+
   // One access a cycle
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && checking && !scan_en) begin
       assert (!(read_valid && write_valid));
     end
   end
diff -ruN a/rtl/crw_queue_writer.sv b/rtl/crw_queue_writer.sv
--- a/rtl/crw_queue_writer.sv
+++ b/rtl/crw_queue_writer.sv
@@ -60,6 +60,18 @@
     .gated_clk   (control_clk)
   );
 
+  // CHECKS
+  // A scan shift leaves arbitrary state, so the checks wait for the unit's reset after one.
+  logic  checking;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checking <= 1'b0;
+    end else if (reset) begin
+      checking <= 1'b1;
+    end
+  end
+
   // BANKS
   for (genvar b = 0; b < 4; b++) begin : g_bank
     logic [LANES-1:0]      lanes;
@@ -200,7 +212,7 @@
 
     // A read only takes an occupied slot, and a count never passes four.
     always_ff @(posedge clk) begin
-      if (!reset) begin
+      if (!reset && checking && !scan_en) begin
         assert (occupancy <= 5'(DEPTH));
         assert (!read_valid[b] || bank_count[b][3*bank_read_tile +: 3] != 3'd0);
       end
diff -ruN a/rtl/crw_regs.sv b/rtl/crw_regs.sv
--- a/rtl/crw_regs.sv
+++ b/rtl/crw_regs.sv
@@ -48,8 +48,10 @@
     .sync_out (cancelled)
   );
 
+  // No access starts at an edge that samples a register reset. The host has dropped reg_req by then, and
+  // the reset would only reach the control flops one edge later.
   assign idle = ~core_request & ~reg_ack & ~core_cancel & ~cancelled & ~acknowledge;
-  assign start = idle & request;
+  assign start = idle & request & reg_rst_n;
   assign done = core_request & acknowledge;
   assign release_ack = reg_ack & ~request;
 
@@ -84,12 +86,13 @@
   end
 
   // OPERATION
-  // The operation registers follow the pins while the port is idle and hold from the start of an access.
+  // The operation registers follow the pins while the port is idle and reg_req is high, and hold from the
+  // start of an access.
   logic  operation_clk;
 
   crw_clock_gate u_gate_operation (
     .clk         (reg_clk),
-    .enable      (idle),
+    .enable      (idle & reg_req),
     .test_enable (scan_en),
     .gated_clk   (operation_clk)
   );
diff -ruN a/rtl/crw_stepper.sv b/rtl/crw_stepper.sv
--- a/rtl/crw_stepper.sv
+++ b/rtl/crw_stepper.sv
@@ -306,9 +306,21 @@
 
   assign stepper_busy = (|context_valid) | broadcast_valid | window_valid;
 
+  // CHECKS
+  // A scan shift leaves arbitrary state, so the checks wait for the unit's reset after one.
+  logic  checking;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checking <= 1'b0;
+    end else if (reset) begin
+      checking <= 1'b1;
+    end
+  end
+
   // INVARIANTS
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && checking && !scan_en) begin
       assert (!(bypass_valid && store_read_valid));
       assert (!(load && context_valid[load_pointer]));
     end
diff -ruN a/rtl/crw_store.sv b/rtl/crw_store.sv
--- a/rtl/crw_store.sv
+++ b/rtl/crw_store.sv
@@ -92,9 +92,21 @@
   assign store_triangle = {zmax_word[23:0], zmin_word[23:0], edge_word[251:0]};
   assign store_busy = ~store_empty | store_read_valid;
 
+  // CHECKS
+  // A scan shift leaves arbitrary state, so the checks wait for the unit's reset after one.
+  logic  checking;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checking <= 1'b0;
+    end else if (reset) begin
+      checking <= 1'b1;
+    end
+  end
+
   // INVARIANTS
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && checking && !scan_en) begin
       assert (!(store_write && read));
       assert (!(store_write && count == 7'd64));
     end
