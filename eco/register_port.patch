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
--- a/tb/scan_shift_tb.sv
+++ b/tb/scan_shift_tb.sv
@@ -9,6 +9,7 @@
   localparam real REG_OFFSET = 1.27;
   localparam int EXTRA_CYCLES = 8;
   localparam logic [31:0] SHIFTED_DATA = 32'h2468_ACE1;
+  localparam logic [31:0] STALE_DATA = 32'h5A3C_0F96;
 
   // DUT
   // Ports, the netlist instance, fail(), end_run() and register_access() are shared with the other netlist bench.
@@ -16,18 +17,31 @@
 
   // CHAINS
   // Written for each netlist by the check script from the chain file: CHAINS, CHAIN_LENGTH, the chain, position
-  // and output (flop_state) of every scan flop, the positions of the register port's flops on PORT_CHAIN, and
-  // core_origin.
+  // and output (flop_state) of every scan flop, the positions of the register port's flops on PORT_CHAIN, the
+  // indices among the scan flops of the core's handshake flops and of the cancel synchronizers if the netlist has
+  // them (CANCEL_SYNCHRONIZERS), and core_origin.
   `include "scan_chains.svh"
 
   // SETTINGS
-  // exit=documented releases rst_n at the first clk falling edge after two reg_clk edges have sampled reg_rst_n
-  // low, the documented minimum. exit=together holds each reset for two cycles of its own clock from one moment.
+  // Both resets go low together at the scan exit. exit=documented holds both until four clk edges have sampled
+  // rst_n low and three more reg_clk edges have passed, and then releases each at the next falling edge of its
+  // clock, the documented minimum. exit=two_cycle is the order of release 1.0 at its minimum, reg_rst_n held for
+  // two reg_clk cycles and rst_n until then and for at least two clk cycles. It is not allowed after a shift and
+  // serves to see the check fail. exit=together holds each reset for two cycles of its own clock.
+  // core_period sets the functional clk period in ns.
   string exit_order = "documented";
 
+  function automatic real period_setting();
+    real period = CORE_PERIOD;
+    void'($value$plusargs("core_period=%f", period));
+    return period;
+  endfunction
+
+  real core_period = period_setting();
+
   // CLOCKS
   // Shift mode runs both clocks in phase at 5.0 ns, and functional mode at their own periods. The three edge
-  // grids never meet, so a mode change at a shift edge falls on no functional edge.
+  // grids never meet at 0.888 or 100 ns, so a mode change at a shift edge falls on no functional edge.
   bit functional = 0;
 
   always #(SHIFT_PERIOD / 2) begin
@@ -39,7 +53,7 @@
 
   initial begin
     #(CORE_OFFSET);
-    forever #(CORE_PERIOD / 2) if (functional) clk = ~clk;
+    forever #(core_period / 2) if (functional) clk = ~clk;
   end
 
   initial begin
@@ -51,16 +65,38 @@
   // The last bits shifted into the port's chain leave an ORIGIN write of SHIFTED_DATA waiting for the core: the
   // request to the core set, the operation registers holding the write, no acknowledge in the port's synchronizer,
   // and the pin register of reg_rst_n clear. A set synchronizer would drop the request at the first reg_clk edge.
-  logic preset [int];
+  logic preset [CHAINS][int];
 
   function automatic void plan_pending_write();
-    preset[PORT_REQUEST] = 1'b1;
-    preset[PORT_WRITE] = 1'b1;
-    preset[PORT_ACKNOWLEDGE_META] = 1'b0;
-    preset[PORT_ACKNOWLEDGE_SYNC] = 1'b0;
-    preset[PORT_RESET] = 1'b0;
-    foreach (PORT_ADDRESS[bit_index]) preset[PORT_ADDRESS[bit_index]] = ORIGIN[bit_index];
-    foreach (PORT_DATA[bit_index]) preset[PORT_DATA[bit_index]] = SHIFTED_DATA[bit_index];
+    preset[PORT_CHAIN][PORT_REQUEST] = 1'b1;
+    preset[PORT_CHAIN][PORT_WRITE] = 1'b1;
+    preset[PORT_CHAIN][PORT_ACKNOWLEDGE_META] = 1'b0;
+    preset[PORT_CHAIN][PORT_ACKNOWLEDGE_SYNC] = 1'b0;
+    preset[PORT_CHAIN][PORT_RESET] = 1'b0;
+    foreach (PORT_ADDRESS[bit_index]) preset[PORT_CHAIN][PORT_ADDRESS[bit_index]] = ORIGIN[bit_index];
+    foreach (PORT_DATA[bit_index]) preset[PORT_CHAIN][PORT_DATA[bit_index]] = SHIFTED_DATA[bit_index];
+  endfunction
+
+  // STALE HANDSHAKE
+  // For the documented exit the core also holds a stale handshake: a request that the port has dropped in the
+  // first stage of its request synchronizer, its acknowledge high with STALE_DATA as read data, and a cancel return
+  // in its last cycle. A port that left reset before the core had passed these would take the falling return for
+  // the end of its own cancel and the core's acknowledge of the dropped request for the answer to the first read.
+  function automatic void hold(int flop, logic value);
+    preset[FLOP_CHAIN[flop]][FLOP_POSITION[flop]] = value;
+  endfunction
+
+  function automatic void plan_stale_handshake();
+    hold(CORE_REQUEST_META, 1'b1);
+    hold(CORE_REQUEST_SYNC, 1'b0);
+    hold(CORE_ACKNOWLEDGE, 1'b1);
+    foreach (CORE_READ_DATA[bit_index]) hold(CORE_READ_DATA[bit_index], STALE_DATA[bit_index]);
+    if (CANCEL_SYNCHRONIZERS) begin
+      hold(CORE_CANCEL_META, 1'b0);
+      hold(CORE_CANCEL_SYNC, 1'b1);
+    end else begin
+      $display("note: the netlist has no cancel synchronizer in the core, so no stale cancel return is preset");
+    end
   endfunction
 
   // SHIFT
@@ -110,7 +146,7 @@
     for (int chain = 0; chain < CHAINS; chain++) begin
       int position = cycles - 1 - pattern[chain].size();
       bit value = 1'($urandom);
-      if (chain == PORT_CHAIN && preset.exists(position)) value = preset[position] ^ position[0];
+      if (preset[chain].exists(position)) value = preset[chain][position] ^ position[0];
       pattern[chain].push_back(value);
       scan_in[chain] = value;
     end
@@ -128,22 +164,60 @@
       origin_edge = core_edges;
   end
 
+  // FIRST READ
+  // reg_ack is low from the first reg_clk edge of the reset until the host reads. The read of ORIGIN is raised in
+  // the first reg_clk cycle after the reset ends. A request that reaches the core in reset waits until edge n + 2,
+  // so reg_ack rises only after it.
+  bit ack_watch = 0;
+  bit reading = 0;
+  int answer_edge = -1;                 // clk edges since the scan exit when reg_ack rose for the read
+
+  always @(negedge reg_clk) begin
+    if (ack_watch && reg_ack !== 1'b0) fail($sformatf("reg_ack is %b in the reset after the scan exit", reg_ack));
+    if (reading && $isunknown(reg_ack)) fail("reg_ack is unknown during the first read after the scan exit");
+  end
+
+  always @(posedge reg_ack) if (reading && answer_edge < 0) answer_edge = core_edges;
+
+  task automatic first_read(output logic [31:0] value, output int waited);
+    int limit = 60 + $rtoi($ceil(20 * core_period / REG_PERIOD));
+    @(posedge reg_clk);
+    @(negedge reg_clk);
+    ack_watch = 0;
+    reg_addr = ORIGIN;
+    reg_we = 0;
+    reg_wdata = '0;
+    reg_req = 1;
+    reading = 1;
+    value = 'x;
+    for (waited = 0; waited < limit && reg_ack !== 1'b1; waited++) @(negedge reg_clk);
+    if (reg_ack !== 1'b1) begin
+      fail($sformatf("no reg_ack within %0d reg_clk cycles for the first read after the scan exit", limit));
+      return;
+    end
+    value = reg_rdata;
+    reg_req = 0;
+    for (int cycle = 0; cycle < limit && reg_ack !== 1'b0; cycle++) @(negedge reg_clk);
+    if (reg_ack !== 1'b0) fail("reg_ack stayed high after the first read after the scan exit");
+    reading = 0;
+  endtask
+
+  function automatic string after_release(int edge_index);
+    int offset = edge_index - release_edge;
+    return $sformatf("clk edge n %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
   // Called at the falling edge after the last shift edge, with both clocks low.
   task automatic scan_exit();
     logic [31:0] value;
+    int waited;
     string outcome;
     functional = 1;
     scan_en = 0;
     scan_in = '0;
     rst_n = 0;
     reg_rst_n = 0;
-    if (exit_order == "documented") begin
-      repeat (2) @(posedge reg_clk);
-      @(negedge clk);
-      rst_n = 1;
-      release_edge = core_edges + 1;
-      reg_rst_n = 1;
-    end else if (exit_order == "together") begin
+    if (exit_order == "together") begin
       fork
         begin
           repeat (2) @(negedge clk);
@@ -155,36 +229,81 @@
           reg_rst_n = 1;
         end
       join
-    end else begin
-      fail($sformatf("unknown exit order %s", exit_order));
+      repeat (4) @(negedge reg_clk);
+      register_access(0, ORIGIN, '0, value);
+      repeat (4) @(negedge reg_clk);
+      if (value === 32'h0 && origin_edge < 0) begin
+        outcome = "ORIGIN reads 00000000, its reset value";
+      end else if (value === SHIFTED_DATA && core_origin === SHIFTED_DATA) begin
+        outcome = $sformatf("ORIGIN reads %h, the shifted op_data, written %0d clk edges after %s", value,
+                            origin_edge - release_edge, "the first that samples rst_n high");
+      end else begin
+        outcome = $sformatf("ORIGIN reads %h and the core's origin is %h", value, core_origin);
+        fail(outcome);
+      end
+      $display("scan exit, both resets together for two cycles, an order not allowed after a shift: %s", outcome);
       return;
     end
 
-    repeat (4) @(negedge reg_clk);
-    register_access(0, ORIGIN, '0, value);
-    repeat (4) @(negedge reg_clk);
-    if (value === 32'h0 && origin_edge < 0) begin
-      outcome = "ORIGIN reads 00000000, its reset value";
-    end else if (value === SHIFTED_DATA && core_origin === SHIFTED_DATA) begin
-      outcome = $sformatf("ORIGIN reads %h, the shifted op_data, written %0d clk edges after %s", value,
-                          origin_edge - release_edge, "the first that samples rst_n high");
-    end else begin
-      outcome = $sformatf("ORIGIN reads %h and the core's origin is %h", value, core_origin);
-      fail(outcome);
+    if (exit_order != "documented" && exit_order != "two_cycle") begin
+      fail($sformatf("unknown exit order %s", exit_order));
+      return;
     end
-
+    fork
+      begin
+        @(posedge reg_clk);
+        @(negedge reg_clk);
+        ack_watch = 1;
+      end
+      begin
+        if (exit_order == "documented") begin
+          repeat (4) @(posedge clk);
+          repeat (3) @(posedge reg_clk);
+        end else begin
+          fork
+            repeat (2) @(posedge clk);
+            repeat (2) @(posedge reg_clk);
+          join
+        end
+        @(negedge clk);
+        rst_n = 1;
+        release_edge = core_edges + 1;
+      end
+    join_none
     if (exit_order == "documented") begin
-      $display("scan exit, documented reset order: %s", outcome);
-      if (value !== 32'h0 || origin_edge >= 0) fail("the documented reset order after a shift let ORIGIN be written");
+      repeat (4) @(posedge clk);
+      repeat (3) @(posedge reg_clk);
     end else begin
-      $display("scan exit, both resets together for two cycles, an order not allowed after a shift: %s", outcome);
+      repeat (2) @(posedge reg_clk);
     end
+    @(negedge reg_clk);
+    reg_rst_n = 1;
+
+    first_read(value, waited);
+    wait (rst_n);
+    repeat (4) @(negedge reg_clk);
+    outcome = $sformatf("clk %0.3f ns, %s: first read of ORIGIN %h, answered %0d reg_clk cycles after reg_req, %s",
+                        core_period, CANCEL_SYNCHRONIZERS ? "stale acknowledge and cancel return" :
+                        "stale acknowledge, no cancel synchronizer", value, waited,
+                        answer_edge < 0 ? "never" : {"after ", after_release(answer_edge)});
+    if (value !== 32'h0)
+      fail($sformatf("the first read after the scan exit returned %h%s, not ORIGIN's reset value", value,
+                     value === STALE_DATA ? ", the stale read data" : ""));
+    if (answer_edge >= 0 && answer_edge < release_edge + 2)
+      fail($sformatf("the first read after the scan exit was answered after %s, before the core could %s",
+                     after_release(answer_edge), "carry it out at edge n + 2"));
+    if (origin_edge >= 0)
+      fail($sformatf("the core's origin became %h at %s after the scan exit", core_origin,
+                     after_release(origin_edge)));
+    $display("scan exit, %s reset order, %s", exit_order == "documented" ? "documented" : "release 1.0",
+             outcome);
   endtask
 
   initial begin
     void'($value$plusargs("exit=%s", exit_order));
     cycles = CHAIN_LENGTH.max()[0] + EXTRA_CYCLES;
     plan_pending_write();
+    if (exit_order != "together") plan_stale_handshake();
     rst_n = 1;
     reg_rst_n = 1;
     scan_en = 1;
--- a/tb/netlist_tb.sv
+++ b/tb/netlist_tb.sv
@@ -16,7 +16,9 @@
   `include "netlist_probes.svh"
 
   // SETTINGS
-  // A core reset of 0 cycles ends at the first clk falling edge after two reg_clk edges have sampled reg_rst_n low.
+  // A reset of 0 cycles is the documented minimum at power-up and scan exit. Both resets are held until four clk
+  // edges have sampled rst_n low and three more reg_clk edges have passed, and each is then released at the next
+  // falling edge of its clock. core_period sets the clk period in ns.
   string test_name = "xprop";
   int    shift_cycles = 0;
   int    core_reset_cycles = 4;
@@ -24,8 +26,16 @@
   int    latency_limit = 14;
   bit    origin_check = 1;
 
+  function automatic real period_setting();
+    real period = CORE_PERIOD;
+    void'($value$plusargs("core_period=%f", period));
+    return period;
+  endfunction
+
+  real core_period = period_setting();
+
   // CLOCKS
-  initial forever #(CORE_PERIOD / 2) clk = ~clk;
+  initial forever #(core_period / 2) clk = ~clk;
 
   initial begin
     #(REG_OFFSET);
@@ -95,9 +105,34 @@
     scan_in = '0;
   endtask
 
+  // REGISTER ACCESS
+  // As register_access, with a limit that also covers a slow clk. reg_ack can take ten clk and eleven reg_clk
+  // periods after a reset, where the shared limit of 60 reg_clk cycles holds only near the specified clk.
+  int access_limit = 60;
+
+  task automatic port_access(bit write, logic [3:0] address, logic [31:0] data, output logic [31:0] value);
+    @(negedge reg_clk);
+    reg_addr = address;
+    reg_we = write;
+    reg_wdata = data;
+    reg_req = 1;
+    value = 'x;
+    for (int cycle = 0; cycle < access_limit && reg_ack !== 1'b1; cycle++) @(negedge reg_clk);
+    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for an access to %h", address));
+    value = reg_rdata;
+    reg_req = 0;
+    for (int cycle = 0; cycle < access_limit && reg_ack !== 1'b0; cycle++) @(negedge reg_clk);
+    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stayed high after an access to %h", address));
+  endtask
+
   // RESETS
   int reset_release_edge = -1;          // first edge that samples rst_n high
 
+  task automatic documented_minimum(int core_start);
+    wait (edges == core_start + 4);
+    repeat (3) @(posedge reg_clk);
+  endtask
+
   // Both resets go low together, at time zero or after the shift, and each is held for its own count of cycles.
   // The core outputs are checked from the third clk edge of the reset, two after the first that samples rst_n low,
   // and reg_ack from the first reg_clk edge.
@@ -113,7 +148,12 @@
         register_armed = 1;
       end
       begin
-        repeat (register_reset_cycles) @(negedge reg_clk);
+        if (register_reset_cycles > 0) begin
+          repeat (register_reset_cycles) @(negedge reg_clk);
+        end else begin
+          documented_minimum(core_start);
+          @(negedge reg_clk);
+        end
         reg_rst_n = 1;
       end
       begin
@@ -125,7 +165,7 @@
         if (core_reset_cycles > 0) begin
           repeat (core_reset_cycles) @(negedge clk);
         end else begin
-          wait (reg_edges == register_start + 2);
+          documented_minimum(core_start);
           @(negedge clk);
         end
         rst_n = 1;
@@ -211,15 +251,15 @@
     int accept_edge;
 
     expect_empty(8'h5A, "first name after reset");
-    register_access(0, STATUS, '0, value);
+    port_access(0, STATUS, '0, value);
     $display("STATUS reads %h after reset", value);
     if (value !== 32'h0) fail($sformatf("STATUS reads %h after reset", value));
-    register_access(0, ORIGIN, '0, value);
+    port_access(0, ORIGIN, '0, value);
     $display("ORIGIN reads %h after reset", value);
     if (value !== 32'h0 && origin_check) fail($sformatf("ORIGIN reads %h after reset", value));
 
     // The traffic below needs a known origin, also where the reset order left it unknown.
-    register_access(1, ORIGIN, '0, value);
+    port_access(1, ORIGIN, '0, value);
 
     // a core reset in traffic, with entries in the queues
     @(negedge clk);
@@ -334,8 +374,9 @@
   endtask
 
   // WATCHDOG
+  // The xprop run takes about 200 clk cycles, which at a slow clk is longer than the 20 us that suffice otherwise.
   initial begin
-    #(20_000);
+    #(core_period > CORE_PERIOD ? 400 * core_period : 20_000);
     fail("watchdog");
     end_run();
   end
@@ -348,8 +389,9 @@
     void'($value$plusargs("register_reset=%d", register_reset_cycles));
     void'($value$plusargs("latency_limit=%d", latency_limit));
     void'($value$plusargs("origin_check=%d", origin_check));
-    $display("test %s, shift %0d reg_clk cycles, core reset %0d cycles, register reset %0d cycles", test_name,
-             shift_cycles, core_reset_cycles, register_reset_cycles);
+    if (core_period > CORE_PERIOD) access_limit = 60 + $rtoi($ceil(10 * core_period / REG_PERIOD));
+    $display("test %s, clk %0.3f ns, shift %0d reg_clk cycles, core reset %0d cycles, register reset %0d cycles",
+             test_name, core_period, shift_cycles, core_reset_cycles, register_reset_cycles);
 
     if (shift_cycles > 0) scan_shift();
     reset_both();
