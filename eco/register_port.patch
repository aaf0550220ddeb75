--- a/rtl/crw_regs.sv
+++ b/rtl/crw_regs.sv
@@ -15,19 +15,21 @@
 
   // HANDSHAKE TO THE CORE
   output logic          core_request,
+  output logic          core_cancel,
   output logic          op_write,
   output logic [3:0]    op_address,
   output logic [31:0]   op_data,
   input  logic          core_acknowledge,      // asynchronous
+  input  logic          cancel_acknowledge,    // asynchronous
   input  logic [31:0]   core_read_data         // stable while core_acknowledge is high
 );
 
   // HANDSHAKE
   // The core request drops as soon as the acknowledge arrives, while reg_ack waits for reg_req to fall.
-  // A new request starts only once the core acknowledge is low again.
+  // The operation is held, and no new request starts, until the core acknowledge is low again.
   logic        acknowledge;
+  logic        cancelled;                      // cancel_acknowledge at this clock
   logic        request;                        // reg_req at the last edge
-  logic [1:0]  recover;
   logic        idle;
   logic        start;
   logic        done;
@@ -40,29 +42,36 @@
     .sync_out (acknowledge)
   );
 
-  assign idle = ~core_request & ~reg_ack & (recover == 2'd0);
-  assign start = idle & request & ~acknowledge;
+  crw_sync u_cancel_sync (
+    .clk      (reg_clk),
+    .async_in (cancel_acknowledge),
+    .sync_out (cancelled)
+  );
+
+  assign idle = ~core_request & ~reg_ack & ~core_cancel & ~cancelled & ~acknowledge;
+  assign start = idle & request;
   assign done = core_request & acknowledge;
   assign release_ack = reg_ack & ~request;
 
   crw_clock_gate u_gate_control (
     .clk         (reg_clk),
-    .enable      (reg_reset | ~reg_rst_n | reg_req | request | core_request | reg_ack | (recover != 2'd0)),
+    .enable      (reg_reset | ~reg_rst_n | reg_req | request | core_request | reg_ack | core_cancel),
     .test_enable (scan_en),
     .gated_clk   (control_clk)
   );
 
-  // After a register reset, an access abandoned by it can still raise and drop the core acknowledge for a few
-  // cycles. The port waits three cycles and then for a low acknowledge, so that no stale one completes a new access.
+  // A register reset drops the request and sends a cancel through the core clock and back. The core
+  // synchronizes the cancel beside the request, so the cancel returns only after the core has seen the
+  // request low, and an abandoned access can no longer be taken for the next one.
   always_ff @(posedge control_clk) begin
     if (reg_reset) begin
       request <= 1'b0;
       core_request <= 1'b0;
-      recover <= 2'd3;
+      core_cancel <= 1'b1;
     end else begin
       request <= reg_req;
       core_request <= start | (core_request & ~acknowledge);
-      recover <= recover - 2'(recover != 2'd0);
+      core_cancel <= core_cancel & ~cancelled;
     end
   end
 
--- a/rtl/crw_core_regs.sv
+++ b/rtl/crw_core_regs.sv
@@ -6,10 +6,12 @@
 
   // HANDSHAKE FROM THE REGISTER DOMAIN
   input  logic          core_request,          // asynchronous
+  input  logic          core_cancel,           // asynchronous
   input  logic          op_write,              // stable while core_request is high
   input  logic [3:0]    op_address,
   input  logic [31:0]   op_data,
   output logic          core_acknowledge,
+  output logic          cancel_acknowledge,
   output logic [31:0]   core_read_data,        // stable while core_acknowledge is high
 
   // CORE
@@ -24,15 +26,15 @@
   localparam logic [3:0] STALL0 = 4'h4;
 
   // HANDSHAKE
-  // A write takes effect once per request, also when a core reset has cleared it while the register side still
-  // waits. The acknowledge and the read snapshot are held for fifteen cycles after a core reset, because the
-  // register side may still take a stale acknowledge from before the reset and read the snapshot.
+  // A write takes effect once per request, and again after a core reset if the request is still seen then.
+  // The acknowledge falls only once the request is seen low, also during a core reset, so its fall tells the
+  // register side that the request has ended here. Both flops run on the free clock, as the synchronizers
+  // do, so that they settle from any start state once the request is seen low. The cancel of a register
+  // reset is synchronized beside the request and returned.
   logic        request;
   logic        performed;                      // the write of this request has been applied
-  logic [3:0]  holdoff;
   logic        apply;
   logic        finish;
-  logic        handshake_clk;
 
   crw_sync u_request_sync (
     .clk      (clk),
@@ -40,28 +42,27 @@
     .sync_out (request)
   );
 
-  assign apply = request & ~performed & ~reset;
-  assign finish = request & ~core_acknowledge & (holdoff == 4'd0) & ~reset;
-
-  crw_clock_gate u_gate_handshake (
-    .clk         (clk),
-    .enable      (reset | request | performed | core_acknowledge | (holdoff != 4'd0)),
-    .test_enable (scan_en),
-    .gated_clk   (handshake_clk)
+  crw_sync u_cancel_sync (
+    .clk      (clk),
+    .async_in (core_cancel),
+    .sync_out (cancel_acknowledge)
   );
 
-  always_ff @(posedge handshake_clk) begin
+  assign apply = request & ~performed & ~reset;
+  assign finish = request & ~core_acknowledge & ~reset;
+
+  always_ff @(posedge clk) begin
     if (reset) begin
-      holdoff <= 4'd15;
       performed <= 1'b0;
-      core_acknowledge <= 1'b0;
     end else begin
-      holdoff <= holdoff - 4'(holdoff != 4'd0);
       performed <= request;
-      core_acknowledge <= request & (core_acknowledge | finish);
     end
   end
 
+  always_ff @(posedge clk) begin
+    core_acknowledge <= request & (core_acknowledge | finish);
+  end
+
   // ORIGIN
   logic  origin_write;
   logic  origin_clk;
--- a/rtl/uakari_crw.sv
+++ b/rtl/uakari_crw.sv
@@ -382,45 +382,51 @@
 
   // REGISTERS
   logic          core_request;
+  logic          core_cancel;
   logic          op_write;
   logic [3:0]    op_address;
   logic [31:0]   op_data;
   logic          core_acknowledge;
+  logic          cancel_acknowledge;
   logic [31:0]   core_read_data;
 
   crw_regs u_regs (
-    .reg_clk          (reg_clk),
-    .scan_en          (scan_en),
-    .reg_reset        (reg_reset),
-    .reg_rst_n        (reg_rst_n),
-    .reg_req          (reg_req),
-    .reg_we           (reg_we),
-    .reg_addr         (reg_addr),
-    .reg_wdata        (reg_wdata),
-    .reg_ack          (reg_ack),
-    .reg_rdata        (reg_rdata),
-    .core_request     (core_request),
-    .op_write         (op_write),
-    .op_address       (op_address),
-    .op_data          (op_data),
-    .core_acknowledge (core_acknowledge),
-    .core_read_data   (core_read_data)
+    .reg_clk            (reg_clk),
+    .scan_en            (scan_en),
+    .reg_reset          (reg_reset),
+    .reg_rst_n          (reg_rst_n),
+    .reg_req            (reg_req),
+    .reg_we             (reg_we),
+    .reg_addr           (reg_addr),
+    .reg_wdata          (reg_wdata),
+    .reg_ack            (reg_ack),
+    .reg_rdata          (reg_rdata),
+    .core_request       (core_request),
+    .core_cancel        (core_cancel),
+    .op_write           (op_write),
+    .op_address         (op_address),
+    .op_data            (op_data),
+    .core_acknowledge   (core_acknowledge),
+    .cancel_acknowledge (cancel_acknowledge),
+    .core_read_data     (core_read_data)
   );
 
   crw_core_regs u_core_regs (
-    .clk              (clk),
-    .scan_en          (scan_en),
-    .reset            (reset_core_regs),
-    .core_request     (core_request),
-    .op_write         (op_write),
-    .op_address       (op_address),
-    .op_data          (op_data),
-    .core_acknowledge (core_acknowledge),
-    .core_read_data   (core_read_data),
-    .origin           (origin),
-    .stall_cause      (stall_cause),
-    .front_busy       (front_busy),
-    .back_busy        (back_busy)
+    .clk                (clk),
+    .scan_en            (scan_en),
+    .reset              (reset_core_regs),
+    .core_request       (core_request),
+    .core_cancel        (core_cancel),
+    .op_write           (op_write),
+    .op_address         (op_address),
+    .op_data            (op_data),
+    .core_acknowledge   (core_acknowledge),
+    .cancel_acknowledge (cancel_acknowledge),
+    .core_read_data     (core_read_data),
+    .origin             (origin),
+    .stall_cause        (stall_cause),
+    .front_busy         (front_busy),
+    .back_busy          (back_busy)
   );
 
   // SCAN
