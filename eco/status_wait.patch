diff -ruN a/rtl/crw_core_regs.sv b/rtl/crw_core_regs.sv
--- a/rtl/crw_core_regs.sv
+++ b/rtl/crw_core_regs.sv
@@ -18,7 +18,8 @@
   output logic [31:0]   origin,                // {oy, ox}
   input  logic [3:0]    stall_cause,
   input  logic          front_busy,
-  input  logic          back_busy
+  input  logic          back_busy,
+  input  logic          setup_wait             // tri_valid high and tri_ready low
 );
 
   localparam logic [3:0] ORIGIN = 4'h0;
@@ -132,6 +133,24 @@
     end
   end
 
+  // INPUT WAIT
+  // A STATUS read clears the flag at the edge that takes its value. A wait seen at that same edge is kept
+  // for the next read, so that every wait is reported by exactly one read.
+  logic  status_read;
+  logic  input_wait;
+
+  assign status_read = finish & ~op_write & (op_address == STATUS);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      input_wait <= 1'b0;
+    end else if (status_read) begin
+      input_wait <= setup_wait;
+    end else begin
+      input_wait <= input_wait | setup_wait;
+    end
+  end
+
   // READ SNAPSHOT
   // The snapshot has no reset because the register side reads it only after an acknowledge.
   logic  read_clk;
@@ -146,7 +165,7 @@
   always_ff @(posedge read_clk) begin
     case (op_address)
       ORIGIN:            core_read_data <= origin;
-      STATUS:            core_read_data <= {31'd0, busy};
+      STATUS:            core_read_data <= {30'd0, input_wait, busy};
       STALL0:            core_read_data <= counter[0];
       STALL0 + 4'd1:     core_read_data <= counter[1];
       STALL0 + 4'd2:     core_read_data <= counter[2];
diff -ruN a/rtl/uakari_crw.sv b/rtl/uakari_crw.sv
--- a/rtl/uakari_crw.sv
+++ b/rtl/uakari_crw.sv
@@ -411,6 +411,11 @@
     .core_read_data     (core_read_data)
   );
 
+  // SETUP STREAM WAIT
+  logic  setup_wait;
+
+  assign setup_wait = tri_valid & ~tri_ready;
+
   crw_core_regs u_core_regs (
     .clk                (clk),
     .scan_en            (scan_en),
@@ -426,7 +431,8 @@
     .origin             (origin),
     .stall_cause        (stall_cause),
     .front_busy         (front_busy),
-    .back_busy          (back_busy)
+    .back_busy          (back_busy),
+    .setup_wait         (setup_wait)
   );
 
   // SCAN
diff -ruN a/tb/uakari_crw_tb.sv b/tb/uakari_crw_tb.sv
--- a/tb/uakari_crw_tb.sv
+++ b/tb/uakari_crw_tb.sv
@@ -279,6 +279,133 @@
   real         reset_n_time = -1;
   real         reset_settle_time = -1;   // edge n + 2, after which the core is out of reset
 
+  // INPUT WAIT PREDICTOR
+  // STATUS[1] is judged from the ports alone. A STATUS read takes its value at one clk edge after the
+  // reg_clk edge that sampled reg_req high and before the one at which reg_ack rose, and reports the
+  // waits from the previous read's edge up to its own. Since that edge is not seen, read_edges keeps
+  // every edge at which the latest read can have taken its value, given all values returned so far.
+  int  wait_prefix [$] = '{0};          // clk edges before edge k with tri_valid high and tri_ready low
+  int  reset_first [$] = '{1};          // edge m of each core reset, the power-up one first
+  int  reset_last [$] = '{-1};          // its edge n, -1 while rst_n is low
+  int  read_edges [$] = '{0};           // ascending
+  int  read_first [int];                // first edge that a read can take its value at, by tag
+  int  loose_reads [$];                 // first edges of abandoned STATUS reads, bounded by the next ack
+  int  status_reads = 0;
+  int  status_waits = 0;                // of them with input_wait set
+  int  status_abandoned = 0;
+  real recent_edge_time [16];           // time of clk edge k at k % 16
+
+  // Called at each falling edge of clk with the wait at the next rising edge.
+  function automatic void note_wait(bit waiting);
+    while (wait_prefix.size() < edges + 2) wait_prefix.push_back(wait_prefix[$]);
+    wait_prefix.push_back(wait_prefix[$] + int'(waiting));
+  endfunction
+
+  function automatic int waits_in(int first, int stop);
+    return stop > first ? wait_prefix[stop] - wait_prefix[first] : 0;
+  endfunction
+
+  // Edges up to a recent time, with an edge at that very time counted or not.
+  function automatic int edges_through(real when, bit inclusive);
+    int count = edges;
+    while (count > 0 && edges - count < 15 &&
+           (recent_edge_time[count % 16] > when || (!inclusive && recent_edge_time[count % 16] == when)))
+      count--;
+    return count;
+  endfunction
+
+  // First edge whose wait a read at edge e can report, or -1 where no read edge can fall. A core reset
+  // clears the flag up to edge n + 1 and takes no read from m + 2 to n + 1.
+  function automatic int wait_floor(int e);
+    for (int k = reset_first.size() - 1; k >= 0; k--) begin
+      if (reset_last[k] >= 0 && reset_last[k] + 2 <= e) return reset_last[k] + 2;
+      if (e >= reset_first[k] + 2) return -1;
+    end
+    return 0;
+  endfunction
+
+  function automatic int later_of(int a, int b);
+    return a > b ? a : b;
+  endfunction
+
+  // An abandoned read may have taken its value at any edge of its window, or at none.
+  function automatic void take_or_skip(int first, int last);
+    int merged [$];
+    foreach (read_edges[k]) if (read_edges[k] < first) merged.push_back(read_edges[k]);
+    for (int e = first; e <= last; e++)
+      if (e == read_edges[0] || (e > read_edges[0] && wait_floor(e) >= 0)) merged.push_back(e);
+    foreach (read_edges[k]) if (read_edges[k] > last) merged.push_back(read_edges[k]);
+    read_edges = merged;
+  endfunction
+
+  // A completed read keeps the edges of its window that give the value returned after some edge of
+  // the previous read. More waits lie behind an earlier previous edge, so input_wait set needs the
+  // earliest and clear the latest.
+  function automatic void judge_status_read(int tag, int first, int last, logic [31:0] value);
+    int    kept [$];
+    int    allowed [$];
+    int    floor;
+    int    previous = 0;
+    int    from;
+    int    wait_at = -1;
+    string where = $sformatf("reg_req from %0t, reg_ack at %0t, read edge %0d to %0d", rise_time[tag],
+                             ack_time[tag], first, last);
+    status_reads++;
+    status_waits += int'(value[1] === 1'b1);
+    for (int e = first; e <= last; e++) begin
+      floor = wait_floor(e);
+      if (floor < 0) continue;
+      allowed.push_back(e);
+      if (read_edges[0] >= e) continue;
+      while (previous + 1 < read_edges.size() && read_edges[previous + 1] < e) previous++;
+      if (value[1] === 1'b1 ? waits_in(later_of(read_edges[0], floor), e) > 0
+                            : value[1] === 1'b0 && waits_in(later_of(read_edges[previous], floor), e) == 0)
+        kept.push_back(e);
+    end
+    if (allowed.size() == 0) begin
+      mismatch($sformatf("bench: STATUS read with no clk edge to take its value at (%s)", where));
+      read_edges = '{last};
+      return;
+    end
+    if (kept.size() > 0) begin
+      read_edges = kept;
+      return;
+    end
+
+    from = later_of(read_edges[0], wait_floor(allowed[$]));
+    if (value[1] === 1'b1) begin
+      mismatch($sformatf("STATUS reads %h with input_wait set, but %s from clk edge %0d to %0d (%s)", value,
+                         "tri_valid was never high with tri_ready low", from, allowed[$] - 1, where));
+    end else begin
+      while (previous + 1 < read_edges.size() && read_edges[previous + 1] < allowed[$]) previous++;
+      from = later_of(read_edges[previous], wait_floor(allowed[$]));
+      for (int e = from; e < allowed[$] && wait_at < 0; e++) if (waits_in(e, e + 1) > 0) wait_at = e;
+      if (value[1] === 1'b0 && wait_at >= 0)
+        mismatch($sformatf("STATUS reads %h with input_wait clear, but %s at clk edge %0d, %s (%s)", value,
+                           "tri_valid was high and tri_ready low", wait_at,
+                           "which no earlier STATUS read can have reported", where));
+      else
+        mismatch($sformatf("STATUS reads %h, and no read edge fits its input_wait with the reads before it (%s)",
+                           value, where));
+    end
+    read_edges = allowed;
+  endfunction
+
+  // Called at the acknowledge of every access, which bounds the abandoned reads before it.
+  function automatic void status_ack();
+    int last = edges_through(reg_edge_time, 0);
+    foreach (loose_reads[k]) take_or_skip(loose_reads[k], last);
+    loose_reads.delete();
+    if (!reg_now.we && reg_now.addr == STATUS)
+      judge_status_read(reg_now.tag, read_first[reg_now.tag], last, reg_rdata);
+  endfunction
+
+  function automatic void status_abandon();
+    if (reg_now.we || reg_now.addr != STATUS || ack_time.exists(reg_now.tag)) return;
+    loose_reads.push_back(read_first[reg_now.tag]);
+    status_abandoned++;
+  endfunction
+
   function automatic access_t blank_access();
     access_t access;
     access.tag = 0;
@@ -408,6 +535,7 @@
 
   // An abandoned access ends in a register reset, which starts in the same cycle.
   function automatic void abandon_access();
+    status_abandon();
     fired = 1;
     reg_completed = reg_now.tag;
     reg_state = 0;
@@ -450,17 +578,19 @@
   function automatic void take_ack();
     bit good;
     string others = "";
+    logic [31:0] mask = reg_now.mask;
     ack_time[reg_now.tag] = reg_edge_time;
     if (!reg_now.we) reg_value[reg_now.tag] = reg_rdata;
+    if (!reg_now.we && reg_now.addr == STATUS) mask[1] = 1'b0;    // input_wait, judged by the predictor
     if (reg_now.check) begin
-      good = ((reg_rdata ^ reg_now.value) & reg_now.mask) == 0;
+      good = ((reg_rdata ^ reg_now.value) & mask) == 0;
       for (int k = 0; k < reg_now.other_count; k++) begin
         if (reg_rdata === reg_now.others[k]) good = 1;
         others = {others, $sformatf(" or %h", reg_now.others[k])};
       end
       if (!good)
         mismatch($sformatf("register %h read %h, expected %h%s under mask %h%s", reg_now.addr, reg_rdata,
-                           reg_now.value, others, reg_now.mask, in_scene()));
+                           reg_now.value, others, mask, in_scene()));
     end
     if (reg_now.same_as > 0 && reg_value.exists(reg_now.same_as) && reg_rdata !== reg_value[reg_now.same_as])
       mismatch($sformatf("register %h read %h after %h, with no write between%s", reg_now.addr, reg_rdata,
@@ -470,6 +600,7 @@
     ack_edges[reg_now.tag] = edges - rise_edges[reg_now.tag];
     if (after_reset && measure_after_reset && core_in_reset == 0 && reg_timer > after_reset_cycles)
       after_reset_cycles = reg_timer;
+    status_ack();
   endfunction
 
   function automatic void host_step();
@@ -503,6 +634,7 @@
         if (reg_timer == 1) begin
           rise_time[reg_now.tag] = request_rise_time;
           rise_edges[reg_now.tag] = request_rise_edges;
+          read_first[reg_now.tag] = edges_through(request_rise_time, 1) + 1;
         end
         if (reg_ack === 1'b1) begin
           take_ack();
@@ -519,6 +651,7 @@
         end else if (reg_timer > access_limit() + (core_in_reset > 0 ? 200 : 0)) begin
           mismatch($sformatf("register access to %h not acknowledged in %0d reg_clk cycles%s",
                              reg_now.addr, reg_timer, in_scene()));
+          status_abandon();
           drop_request();
         end
         if (reg_state != 0) reset_due();
@@ -821,6 +954,8 @@
 
   int   reset_stage = 0;              // 0 none, 1 wait host, 2 wait access, 3 phase, 4 low, 5 rising
   int   reset_mode = 0;               // see run_stimulus
+  bit   reset_status = 0;             // a STATUS read follows the reset at once
+  int   reset_read_tag = 0;
   int   reset_cycles = 0;
   int   reset_phase = 0;
   logic [31:0] reset_value = '0;
@@ -838,6 +973,7 @@
   always @(posedge clk) begin
     edges++;
     core_edge_time = $realtime;
+    recent_edge_time[edges % 16] = $realtime;
     if (edges == reset_m) begin
       reset_m_time = $realtime;
       if (core_reset_begun) core_reset_passed = 1;
@@ -950,6 +1086,8 @@
           rst_n = 0;
           reset_m = edges + 1;
           reset_n = -1;
+          reset_first.push_back(reset_m);
+          reset_last.push_back(-1);
           reset_settled = 0;
           reset_count = reset_cycles;
           core_in_reset++;
@@ -978,8 +1116,10 @@
         if (reset_count == 0) begin
           rst_n = 1;
           reset_n = edges + 1;
+          reset_last[reset_last.size() - 1] = reset_n;
           resets_done++;
           if (reset_mode == 2) hold_release = 1;
+          if (reset_status) reset_read_tag = post_read(STATUS, 0, '0, '1, $realtime + period_ns / 2);
           if (reset_mode == 1) void'(post_read(ORIGIN, 1, reset_value));
           else if (reset_mode != 3 && reset_mode != 4)
             void'(post_read(ORIGIN, 1, 32'h0, '1, $realtime + period_ns / 2));
@@ -1065,12 +1205,14 @@
           line++;
         end
         // Core reset modes: 0 quiet, 1 an ORIGIN write meets the reset, 2 one acknowledged before
-        // it, 3 one abandoned by a register reset during it and another written after that.
+        // it, 3 one abandoned by a register reset during it and another written after that. With bit
+        // 16 set, a STATUS read is raised in the first reg_clk cycle after rst_n rises.
         OP_RESET: begin
           if (origin_pending()) return;
           reset_cycles = int'(payload[7:0]);
           reset_phase = int'(payload[11:8]);
           reset_mode = int'(payload[15:12]);
+          reset_status = payload[16];
           reset_value = payload[63:32];
           reset_other = payload[95:64];
           reset_stage = 1;
@@ -1432,6 +1574,7 @@
     step_reset();
     if (offer_line == -1 && running) run_stimulus();
     tri_valid = offer_line != -1;
+    note_wait(tri_valid && tri_ready !== 1'b1);
     held_cycles = offer_line != -1 && tri_ready !== 1'b1 ? held_cycles + 1 : 0;
     if (window_open && edges + 1 >= window_first && offer_line != -1 && tri_ready !== 1'b1) window_held++;
     if (offer_line != -1 && tri_ready === 1'b1) accept_triangle();
@@ -1456,6 +1599,7 @@
       if (startup && edges >= 6 && register_port_reset) begin
         rst_n = 1;
         reset_n = edges + 1;
+        reset_last[0] = reset_n;
         core_in_reset = 0;
         startup = 0;
       end
@@ -1536,12 +1680,12 @@
 
   // Drains until every expected entry has arrived and STATUS reads idle, then names every
   // tile once more, which must return only empty beats.
-  task automatic drain_out();
+  task automatic drain_all();
     logic [31:0] status = '1;
     int tiles [$];
     int counts [$];
     int start;
-    while (!stim_done || offer_line != -1 || flip_line >= 0 || reset_stage != 0) @(posedge clk);
+    while (offer_line != -1 || flip_line >= 0 || reset_stage != 0) @(posedge clk);
     for (int attempt = 0; attempt < 10 && status[0] !== 1'b0; attempt++) begin
       drain_order = ROTATE;
       drain_pending_only = 1;
@@ -1563,7 +1707,7 @@
         wait_responses();
       end
     end
-    if (status !== 32'h0) mismatch($sformatf("STATUS reads %h at the end", status));
+    if ((status & ~32'h2) !== 32'h0) mismatch($sformatf("STATUS reads %h at the end", status));
 
     for (int tile = 0; tile < 256; tile++) if (pending[tile].size() > 0) begin
       tiles.push_back(tile);
@@ -1583,6 +1727,11 @@
     if (count_pending() != 0) mismatch($sformatf("%0d expected entries never arrived", count_pending()));
   endtask
 
+  task automatic drain_out();
+    while (!stim_done) @(posedge clk);
+    drain_all();
+  endtask
+
   task automatic end_run();
     finished = 1;
     $display("stimulus lines %0d, entries %0d, beats %0d, register accesses %0d", line, entries_total,
@@ -1593,6 +1742,9 @@
     if (flips[OLD] + flips[NEW] + flips[EITHER] > 0)
       $display("flippers accepted before reg_req %0d, after reg_ack %0d, in between %0d", flips[OLD],
                flips[NEW], flips[EITHER]);
+    $display("STATUS reads %0d, %0d of them with input_wait set, and %0d abandoned", status_reads, status_waits,
+             status_abandoned);
+    $display("clk edges with tri_valid high and tri_ready low %0d", wait_prefix[$]);
     $display("FIGURE cycles %0d", edges);
     if (errors > 0) begin
       $display("%0d mismatches", errors);
@@ -1670,7 +1822,7 @@
     read_stalls(first);
     read_now(STATUS, status);
     $display("stall counters with one tile full: %0d %0d %0d %0d", first[0], first[1], first[2], first[3]);
-    if (status !== 32'h1) mismatch($sformatf("STATUS reads %h while the walk is stalled", status));
+    if ((status & ~32'h2) !== 32'h1) mismatch($sformatf("STATUS reads %h while the walk is stalled", status));
     for (int bank = 0; bank < 4; bank++) if (first[bank] != 0) begin
       counting++;
       hot = bank;
@@ -1924,6 +2076,175 @@
     mark_released = 1;
   endtask
 
+  // INPUT WAIT
+  // Besides the predictor, which judges every STATUS read, each scene fixes some values itself.
+  localparam int ABANDONED_READS = 8;     // shared with tests/gen_cases.py
+
+  task automatic expect_wait(bit want, string what);
+    logic [31:0] status;
+    read_now(STATUS, status);
+    if (status[1] !== want) mismatch($sformatf("STATUS reads %h, input_wait %b %s", status, want, what));
+  endtask
+
+  task automatic back_to_back(int count, bit want, string what);
+    int tags [$];
+    for (int k = 0; k < count; k++) tags.push_back(post_read(STATUS));
+    wait_tag_done(tags[count - 1]);
+    foreach (tags[k])
+      if (reg_value[tags[k]][1] !== want)
+        mismatch($sformatf("STATUS read %0d of %0d back to back reads %h, input_wait %b %s", k + 1, count,
+                           reg_value[tags[k]], want, what));
+  endtask
+
+  // The drain empties the hot tile once tri_valid has waited a while, and the stream stops at the mark.
+  task automatic relieve(int mark);
+    wait_backpressure(40);
+    drain_order = ROTATE;
+    drain_pending_only = 1;
+    wait_mark(mark);
+  endtask
+
+  function automatic void check_reset_wait();
+    if (waits_in(reset_n + 2, reset_n + 3) != 1)
+      mismatch("bench: tri_valid was not high with tri_ready low at edge n + 2 of the core reset");
+  endfunction
+
+  task automatic input_wait_phase();
+    logic [31:0] value;
+    int tag;
+    int first_tag;
+    int second_tag;
+    int held_from;
+    int resets_then;
+    int accepted_then;
+    int answered = 0;
+    int kept = 0;
+    int waits_then;
+
+    // no triangle since the core reset, which mark 1 meets while rst_n is still low
+    wait_mark(1);
+    wait (reset_stage == 0);
+    waits_then = wait_prefix[$];
+    back_to_back(3, 0, "expected with no triangle offered since the core reset");
+    mark_released = 1;
+
+    // transfers alone
+    wait_mark(2);
+    if (wait_prefix[$] != waits_then) mismatch("bench: tri_ready was low for a triangle offered to the empty block");
+    expect_wait(0, "expected after transfers alone");
+    mark_released = 2;
+
+    // tri_valid waits through back to back reads and after them
+    wait_backpressure(40);
+    held_from = edges - held_cycles;
+    back_to_back(3, 1, "expected with tri_valid high and tri_ready low throughout");
+    expect_wait(1, "expected with tri_valid high and tri_ready low throughout");
+    wait_edges(20);
+    if (edges - held_cycles > held_from + 1) mismatch("bench: tri_ready rose during the backpressure");
+    drain_order = ROTATE;
+    drain_pending_only = 1;
+    wait_mark(3);
+    expect_wait(1, "expected for the waits from the previous read's edge to the end of the backpressure");
+    expect_wait(0, "expected with the stream idle since the previous read");
+    mark_released = 3;
+
+    // writes keep the flag
+    relieve(4);
+    wait_tag_done(post_access(1, STATUS, '1));
+    wait_tag_done(post_access(1, 4'h2, '1));
+    expect_wait(1, "expected after writes to STATUS and to an unused address");
+    mark_released = 4;
+
+    // reads of other registers keep the flag
+    relieve(5);
+    read_now(ORIGIN, value);
+    for (int bank = 0; bank < 4; bank++) read_now(STALL0 + 4'(bank), value);
+    read_now(4'h2, value);
+    read_now(4'hF, value);
+    expect_wait(1, "expected after reads of ORIGIN, the stall counters and unused addresses");
+    expect_wait(0, "expected with the stream idle since the previous read");
+    mark_released = 5;
+
+    // waits before a core reset are lost
+    relieve(6);
+    mark_released = 6;
+    wait_mark(7);
+    wait (reset_stage == 0);
+    expect_wait(0, "expected after a core reset with waits before it and tri_valid low through it");
+    mark_released = 7;
+
+    // A core reset in traffic with tri_valid high through it. The wait at edge n + 2 belongs to the
+    // STATUS read raised in the first cycle after the reset, or to the next one.
+    wait_mark(8);
+    wait_tag_done(reset_read_tag);
+    check_reset_wait();
+    read_now(STATUS, value);
+    if (reg_value[reset_read_tag][1] !== 1'b1 && value[1] !== 1'b1)
+      mismatch($sformatf("STATUS reads %h and then %h after a core reset with tri_valid high through it, %s",
+                         reg_value[reset_read_tag], value, "but one must report the wait at edge n + 2"));
+    mark_released = 8;
+
+    // A read that reaches the core during a long core reset takes its value at edge n + 2, the edge of
+    // the only wait that the reset leaves. It is raised late enough in the reset to stay within the
+    // access limit at a slow core clock, and early enough to reach the core before edge n.
+    wait (rst_n === 1'b0);
+    while (reset_count * period_ns > 4 * (REG_PERIOD + period_ns)) @(negedge clk);
+    tag = post_read(STATUS);
+    wait_mark(9);
+    wait_tag_done(tag);
+    wait (reset_stage == 0);
+    check_reset_wait();
+    if (rise_time[tag] <= reset_m_time || ack_time[tag] <= reset_settle_time)
+      mismatch("bench: the STATUS read was not held by the core reset");
+    if (reg_value[tag][1] !== 1'b0)
+      mismatch($sformatf("STATUS reads %h, input_wait 0 expected for a read held by a core reset until edge n + 2",
+                         reg_value[tag]));
+    expect_wait(1, "expected for the wait at edge n + 2, the read edge of the read before");
+    resets_then = resets_done;
+    mark_released = 9;
+
+    // register reset alone in traffic, with the wait at edge n + 2 of a core reset not yet reported
+    wait (resets_done > resets_then && reset_stage == 0);
+    check_reset_wait();
+    accepted_then = accepted;
+    void'(post_reg_reset(2));
+    tag = post_read(STATUS);
+    wait_tag_done(tag);
+    if (reg_value[tag][1] !== 1'b1)
+      mismatch($sformatf("STATUS reads %h after a register reset alone, input_wait 1 expected", reg_value[tag]));
+    $display("input_wait: %0d triangles accepted from the core reset to the read after the register reset",
+             accepted - accepted_then);
+    wait_mark(10);
+    read_now(STATUS, value);
+    mark_released = 10;
+
+    // STATUS reads abandoned by a register reset, each after a core reset with a wait at edge n + 2, in
+    // the first reg_clk cycles of the access at the specified core clock and then at a slow one
+    for (int number = 0; number < ABANDONED_READS; number++) begin
+      wait_mark(11 + number);
+      wait (reset_stage == 0);
+      check_reset_wait();
+      tag = post_access(0, STATUS, '0, 0, 0, 1 + number % (ABANDONED_READS / 2));
+      void'(post_reg_reset(2));
+      first_tag = post_read(STATUS);
+      second_tag = post_read(STATUS);
+      wait_tag_done(second_tag);
+      if (ack_time.exists(tag)) answered++;
+      else kept += int'(reg_value[first_tag][1] === 1'b1);
+      if (reg_value[second_tag][1] !== 1'b0)
+        mismatch($sformatf("STATUS reads %h, input_wait 0 expected in the second read after an abandoned one",
+                           reg_value[second_tag]));
+      mark_released = 11 + number;
+    end
+    $display("input_wait: of %0d STATUS reads that met a register reset, %0d were answered before it, %s",
+             ABANDONED_READS, answered,
+             $sformatf("%0d left the flag set and %0d cleared it", kept, ABANDONED_READS - answered - kept));
+    // A request that the port sends for one reg_clk cycle always reaches the core when that cycle spans
+    // two core clock periods, so only then must some abandoned read have cleared the flag.
+    if (kept == 0 || (specified_period_ns <= REG_PERIOD / 2 && kept + answered == ABANDONED_READS))
+      mismatch("bench: the abandoned STATUS reads did not fall on both sides of their read edge");
+  endtask
+
   // REGISTER PORT SWEEPS
   // Each sweep resets the register port, the core or both at every offset of a schedule that spans
   // one access, at the core clock in force. The values come from the stimulus line, and ORIGIN holds
@@ -2401,9 +2722,9 @@
         mismatch($sformatf("bench: no reset met phase '%s' in the sweep %s", needed[k], sweep_name));
   endtask
 
-  // Sweeps that the stimulus hands over, until it ends
+  // Sweeps that the stimulus hands over, until it ends or stops at a mark
   task automatic reset_sweeps();
-    while (!stim_done) begin
+    while (!stim_done && mark_reached < 0) begin
       @(posedge reg_clk);
       if (sweep_line >= 0) begin
         run_sweep(payload_of(sweep_line));
@@ -2413,6 +2734,19 @@
     $display("register port sweeps %0d", sweeps_done);
   endtask
 
+  // The input_wait scenes follow the sweeps at mark 0. The block is drained and checked there as at
+  // the end of a run, because the quiet core reset that comes next discards what it still holds.
+  task automatic resets_phase();
+    reset_sweeps();
+    if (mark_reached != 0) begin
+      mismatch("bench: the resets case has no input_wait scenes after its sweeps");
+      return;
+    end
+    drain_all();
+    mark_released = 0;
+    input_wait_phase();
+  endtask
+
   // WATCHDOG
   initial begin : watchdog
     wait (running);
@@ -2455,7 +2789,7 @@
       "origin_blocked": origin_blocked_phase();
       "backlog": backlog_phase();
       "ready_toggle": ready_toggle_phase();
-      "resets": reset_sweeps();
+      "resets": resets_phase();
       default: ;
     endcase
     drain_out();
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -37,6 +37,7 @@
 
 SUBPIXELS = 16
 CORE_PERIOD_PS = 888
+ABANDONED_READS = 8
 WORKLOAD_WINDOW = 4096
 BACKLOG_TILE = 0x95
 REGION = 256 * SUBPIXELS
@@ -162,8 +163,10 @@
     def mark(self, number):
         self.add(MARK, number)
 
-    def core_reset(self, cycles=2, phase=0, mode=QUIET, value=0, other=0):
-        self.add(RESET, other << 64 | value << 32 | mode << 12 | phase << 8 | cycles)
+    def core_reset(self, cycles=2, phase=0, mode=QUIET, value=0, other=0, status=False):
+        """A core reset, after which the stream goes on at once, so that the next triangle is offered
+        while rst_n is low. With status, a STATUS read follows the reset in the first reg_clk cycle."""
+        self.add(RESET, other << 64 | value << 32 | status << 16 | mode << 12 | phase << 8 | cycles)
         self.walker.reset()
         self.previous_origin = self.walker.origin
         if mode == WRITE_MEETS_RESET:
@@ -718,14 +721,67 @@
 
 def resets(rng):
     """Each reset alone in traffic: the core resets, then the register resets, then resets at every
-    offset of an access at core clocks from the specified one to 100 ns."""
+    offset of an access at core clocks from the specified one to 100 ns. The bench drains the block
+    at mark 0, and the input_wait scenes follow a quiet core reset, which clears STATUS[1]."""
     case = Case("resets")
     core_reset(case, rng)
     reg_reset(case, rng)
     handshake(case)
+    case.mark(0)
+    case.core_reset()
+    input_wait(case)
     return case
 
 
+# INPUT WAIT
+
+def input_wait(case):
+    """STATUS[1] around reads, other accesses and both resets, in scenes that the bench opens and
+    closes with marks. In each backpressure scene a tile fills with the drain paused, so that
+    tri_valid waits with tri_ready low until the bench lets the drain go. The triangle after a core
+    reset is offered while rst_n is still low, which leaves one wait at edge n + 2."""
+    rng = random.Random(21)
+    case.drain(ROTATE | PENDING_ONLY)
+    case.mark(1)
+
+    # transfers alone
+    for number in range(8):
+        case.tri(full_box(2 * number, 2 * number + 1, 5, 5, number, number))
+    case.mark(2)
+
+    # backpressure scenes, the last one before a core reset
+    for number, hot in enumerate((0x95, 0x24, 0x37, 0x6A)):
+        case.drain(OFF)
+        for count in range(110):
+            case.tri(full_box(hot & 15, hot & 15, hot >> 4, hot >> 4, count, hot))
+        case.mark(3 + number)
+    case.core_reset(cycles=3)
+    case.mark(7)
+
+    # core resets with tri_valid high through them
+    case.drain(ROTATE | PENDING_ONLY)
+    traffic(case, rng, 10, (0, 0))
+    case.core_reset(cycles=4, phase=2, status=True)
+    traffic(case, rng, 10, (0, 0))
+    case.mark(8)
+    case.core_reset(cycles=24)
+    case.tri(full_box(3, 4, 3, 3, 0x3A, 0x3B))
+    case.mark(9)
+    case.core_reset()
+    traffic(case, rng, 60, (0, 0))
+    case.mark(10)
+
+    # abandoned reads, the second half at a core clock so slow that an early abandon rarely reaches the core
+    for number in range(ABANDONED_READS):
+        if number == ABANDONED_READS // 2:
+            case.core_clock(20000)
+        case.core_reset(phase=number % 8)
+        case.tri(full_box(number, number, 7, 7, number, number))
+        case.mark(11 + number)
+    case.core_clock()
+    traffic(case, rng, 20, (0, 0))
+
+
 # RANDOM
 
 def random_case(seed):
