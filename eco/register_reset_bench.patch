diff -ruN a/tb/uakari_crw_tb.sv b/tb/uakari_crw_tb.sv
--- a/tb/uakari_crw_tb.sv	2026-12-21 23:49:20.592733979 +0000
+++ b/tb/uakari_crw_tb.sv	2026-12-22 00:06:40.392709280 +0000
@@ -70,8 +70,9 @@
   int    edges = 0;                    // rising clk edges so far
   int    reg_edges = 0;
   bit    finished = 0;
-  bit    startup = 1;                  // first core reset, outputs not yet defined
+  bit    startup = 1;                  // reset at power-up or after a scan shift, outputs not yet defined
   bit    running = 0;                  // both resets done, stimulus may start
+  bit    shifting = 0;                 // scan shift, both clocks driven by the scan phase
   int    quiet_cycles = 0;
   int    held_cycles = 0;                // cycles a triangle has waited for tri_ready
 
@@ -95,14 +96,20 @@
   initial begin : core_clock
     void'($value$plusargs("period_ns=%f", period_ns));
     specified_period_ns = period_ns;
-    forever #(period_ns / 2) clk = ~clk;
+    forever begin
+      #(period_ns / 2);
+      if (!shifting) clk = ~clk;
+    end
   end
 
   initial begin : register_clock
     void'($value$plusargs("seed=%d", seed));
     reg_offset_ns = 0.9 + 0.37 * (seed % 7);
     #(reg_offset_ns);
-    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
+    forever begin
+      #(REG_PERIOD / 2);
+      if (!shifting) reg_clk = ~reg_clk;
+    end
   end
 
   real core_edge_time = 0;             // latest rising clk edge
@@ -221,6 +228,7 @@
     int          action;
     real         not_before;         // earliest time to raise reg_req
     bit          at_once;            // reg_req rises in the cycle that first sees reg_ack low
+    bit          other_traffic;      // a register reset with another access on the pins during it
   } access_t;
 
   access_t     reg_queue [$];
@@ -246,6 +254,7 @@
   bit          after_reset = 0;      // the access is the first after a register reset
   string       scene = "";           // sweep case, named in the register port's mismatches
   string       fired_phase = "";     // phase of the handshake that the last register reset met
+  bit          shared_bus = 0;       // other traffic on the pins whenever reg_req is low
 
   // Edges of each access by tag: the one that sampled reg_req high, with the core edges up to it,
   // and those after which reg_ack was high and low again.
@@ -428,6 +437,7 @@
     access.action = 0;
     access.not_before = 0;
     access.at_once = 0;
+    access.other_traffic = 0;
     return access;
   endfunction
 
@@ -573,6 +583,11 @@
     reg_req = 0;
     reg_state = 3;
     fall_timer = 0;
+    if (shared_bus) begin
+      reg_we = 1'($urandom);
+      reg_addr = 4'($urandom);
+      reg_wdata = $urandom;
+    end
   endfunction
 
   function automatic void take_ack();
@@ -613,6 +628,11 @@
         if (reg_now.reset) begin
           reg_rst_n = 0;
           reg_req = 0;
+          if (reg_now.other_traffic) begin
+            reg_we = reg_now.we;
+            reg_addr = reg_now.addr;
+            reg_wdata = reg_now.wdata;
+          end
           reg_reset_edge = reg_edges + 1;
           reg_state = 4;
         end else begin
@@ -710,7 +730,7 @@
       @(negedge reg_clk);
       host_checks();
       step_again = 0;
-      if (!finished) host_step();
+      if (!finished && !shifting) host_step();
       if (step_again) host_step();
       ack_before = reg_ack;
     end
@@ -940,7 +960,8 @@
   int   sweep_line = -1;              // stimulus line of the sweep that the resets phase runs
   bit   stim_done = 0;
   bit   stim_stop = 0;                // the rest of the stimulus is left out
-  int   offer_line = -1;               // line held on tri_data, -2 for a made-up discard
+  int   offer_line = -1;               // line held on tri_data, -2 for a made-up discard, -3 for a spare null
+  int   spare_nulls = 0;               // null triangles that a phase offers while the stimulus waits
   int   idle_left = 0;
   int   discards_left = 0;
   int   origin_group = 0;
@@ -1417,6 +1438,8 @@
     if (offer_line == -2) begin
       discards_left--;
       if (discards_left == 0) line++;
+    end else if (offer_line == -3) begin
+      if (spare_nulls > 0) spare_nulls--;
     end else begin
       line++;
     end
@@ -1543,8 +1566,9 @@
     else ready = manual ? manual_ready : ($urandom_range(99) < drain_ready);
     drn_rsp_ready[lane] = ready;
     if (drn_rsp_valid[lane] === 1'b1 && !ready) held_offers++;
-    // The outputs start from any value, and the power-up reset clears them only after its third edge.
-    beat = drn_rsp_valid[lane] === 1'b1 && ready && edges >= 3;
+    // The outputs start from any value, at power-up and after a scan shift, and the reset clears them
+    // only after its edge m + 2.
+    beat = drn_rsp_valid[lane] === 1'b1 && ready && !(startup && edges < reset_m + 2);
     if (beat) take_beat(lane);
     rsp_valid_before[lane] = drn_rsp_valid[lane] === 1'b1;
     rsp_taken_before[lane] = beat;
@@ -1572,6 +1596,10 @@
     if (!reset_settled && edges >= reset_m + 1) settle_reset();
 
     step_reset();
+    if (offer_line == -1 && spare_nulls > 0) begin
+      offer_line = -3;
+      tri_data = made_up(1, 1);
+    end
     if (offer_line == -1 && running) run_stimulus();
     tri_valid = offer_line != -1;
     note_wait(tri_valid && tri_ready !== 1'b1);
@@ -1595,11 +1623,11 @@
     forever begin
       @(negedge clk);
       quiet_cycles++;
-      if (!finished) core_cycle();
+      if (!finished && !shifting) core_cycle();
       if (startup && edges >= 6 && register_port_reset) begin
         rst_n = 1;
         reset_n = edges + 1;
-        reset_last[0] = reset_n;
+        reset_last[reset_last.size() - 1] = reset_n;
         core_in_reset = 0;
         startup = 0;
       end
@@ -2736,6 +2764,7 @@
 
   // The input_wait scenes follow the sweeps at mark 0. The block is drained and checked there as at
   // the end of a run, because the quiet core reset that comes next discards what it still holds.
+  // The register resets with other traffic on the pins come last.
   task automatic resets_phase();
     reset_sweeps();
     if (mark_reached != 0) begin
@@ -2745,6 +2774,267 @@
     drain_all();
     mark_released = 0;
     input_wait_phase();
+    reset_abandon_phase();
+  endtask
+
+  // REGISTER RESET WITH OTHER TRAFFIC
+  // Each case raises an access and resets the port 0 to 5 reg_clk cycles after the edge that samples
+  // reg_req high. With the reset the host drops reg_req and puts another access on the pins, as on a
+  // shared bus, and that access must never be carried out. Only the abandoned access itself may have
+  // changed a register when they are read back after the reset.
+  localparam int ABANDON_OFFSETS = 6;
+  localparam int ABANDON_PERIODS = 6;          // shared with tests/gen_cases.py, one mark each
+  localparam int ABANDON_MARK = 11 + ABANDONED_READS;  // shared too, the first mark after the input_wait scenes
+  localparam logic [3:0] STALL1 = 4'h5, UNUSED = 4'h2;
+  localparam logic [31:0] GOOD_ORIGIN = 32'h0000_0200, BAD_ORIGIN = 32'h0BAD_0000;
+
+  logic [31:0] known_origin = '0;
+  logic [31:0] known_stall [2] = '{'0, '0};
+  bit          wait_unread = 0;              // input_wait set by spare nulls and not read since
+
+  function automatic string access_text(bit we, logic [3:0] addr, logic [31:0] wdata);
+    return we ? $sformatf("write of %h to %h", wdata, addr) : $sformatf("read of %h", addr);
+  endfunction
+
+  function automatic int post_same(logic [3:0] addr, int tag);
+    access_t access = blank_access();
+    access.addr = addr;
+    access.same_as = tag;
+    return post(access);
+  endfunction
+
+  function automatic void judge_read_back(int tag, string name, logic [31:0] value, bit either,
+                                          logic [31:0] other);
+    logic [31:0] got;
+    if (!reg_value.exists(tag)) return;
+    got = reg_value[tag];
+    if (got === value || (either && got === other)) return;
+    mismatch($sformatf("%s reads %h after the register reset, expected %h%s%s", name, got, value,
+                       either ? $sformatf(" or %h", other) : "", in_scene()));
+  endfunction
+
+  // Null triangles fill the store until tri_valid waits, which sets input_wait. The walk goes on
+  // afterwards, but no triangle is offered again, so the flag stays set until a STATUS read.
+  task automatic raise_wait();
+    spare_nulls = 2 * TRIANGLE_CAPACITY;
+    while (held_cycles == 0 && spare_nulls > 0) @(posedge clk);
+    if (held_cycles == 0) mismatch("bench: the spare nulls never made tri_valid wait");
+    spare_nulls = 0;
+    while (offer_line != -1) @(posedge clk);
+    wait_unread = 1;
+  endtask
+
+  task automatic abandon_case(int offset, int kind, int other, int cycles, real fraction);
+    access_t access = blank_access();
+    access_t traffic = blank_access();
+    bit      status_read;
+    bit      origin_write;
+    bit      stall_write;
+    int      origin_tag;
+    int      stall_tags [2];
+    int      status_tag = 0;
+    int      last_tag;
+
+    // access abandoned
+    access.trigger = offset + 1;
+    case (kind)
+      0: access.addr = STATUS;
+      1: access.addr = ORIGIN;
+      2: access.addr = STALL1;
+      3: access.addr = UNUSED;
+      4: begin
+        access.we = 1;
+        access.addr = ORIGIN;
+        access.wdata = GOOD_ORIGIN;
+      end
+      default: begin
+        access.we = 1;
+        access.addr = STALL0;
+        access.wdata = '1;
+      end
+    endcase
+    access.check = !access.we && access.addr != STATUS;
+    access.value = access.addr == ORIGIN ? known_origin : access.addr == STALL1 ? known_stall[1] : '0;
+    status_read = !access.we && access.addr == STATUS;
+    origin_write = access.we && access.addr == ORIGIN;
+    stall_write = access.we && access.addr == STALL0;
+
+    // register reset, with the other access on the pins
+    traffic.reset = 1;
+    traffic.cycles = cycles;
+    traffic.other_traffic = 1;
+    traffic.we = other != 2;
+    traffic.addr = other == 0 ? ORIGIN : other == 1 ? STALL1 : STATUS;
+    traffic.wdata = other == 0 ? BAD_ORIGIN : other == 1 ? '1 : $urandom;
+
+    if (other == 2 && !wait_unread) raise_wait();
+
+    // The port must be idle at the edge that samples reg_req. It waits for the core's acknowledge of
+    // the previous access to fall, which takes up to four clk and four reg_clk periods after reg_ack.
+    wait_quiet();
+    wait_edges(4);
+    repeat (4) @(posedge reg_clk);
+    align_start(fraction);
+    scene = $sformatf("period %.3f ns, %s, register reset of %0d cycles %0d after reg_req rose, %s on the pins",
+                      period_ns, access_text(access.we, access.addr, access.wdata), cycles, offset,
+                      access_text(traffic.we, traffic.addr, traffic.wdata));
+    void'(post(access));
+    void'(post(traffic));
+
+    // read back from the first cycle after the reset
+    origin_tag = post_read(ORIGIN);
+    stall_tags[1] = post_read(STALL1);
+    stall_tags[0] = post_read(STALL0);
+    last_tag = stall_tags[0];
+    if (other == 2) begin
+      status_tag = post_read(STATUS);
+      last_tag = status_tag;
+    end
+    // An abandoned write takes effect before the next access or not at all.
+    if (origin_write) last_tag = post_same(ORIGIN, origin_tag);
+    if (stall_write) last_tag = post_same(STALL0, stall_tags[0]);
+    wait_done(last_tag);
+
+    judge_read_back(origin_tag, "ORIGIN", known_origin, origin_write, GOOD_ORIGIN);
+    judge_read_back(stall_tags[1], "STALL1", known_stall[1], 0, '0);
+    judge_read_back(stall_tags[0], "STALL0", known_stall[0], stall_write, '0);
+    if (status_tag > 0 && reg_value.exists(status_tag) && reg_value[status_tag][1] !== 1'b1)
+      mismatch($sformatf("STATUS reads %h after the register reset, input_wait 1 expected%s", reg_value[status_tag],
+                         in_scene()));
+    if (status_read || status_tag > 0) wait_unread = 0;
+
+    // The next case starts from the values read, so that a mismatch is reported once.
+    foreach (stall_tags[bank])
+      if (reg_value.exists(stall_tags[bank])) known_stall[bank] = reg_value[stall_tags[bank]];
+    restore_origin(0, origin_tag);
+  endtask
+
+  // One mark for each core clock of the stimulus. Every offset meets every kind of other traffic,
+  // and the abandoned access rotates over reads and writes from one clock to the next. Above the
+  // reg_clk period a core edge is placed in a chosen cycle of the access, the first cycle of the
+  // reset for offset 0, since only there can the core see a request that lasts one reg_clk cycle.
+  task automatic reset_abandon_phase();
+    int  count;
+    int  errors_then;
+    int  kind;
+    int  cycle;
+    real golden;
+    real fraction;
+    wait_mark(ABANDON_MARK);
+    read_now(ORIGIN, known_origin);
+    read_now(STALL0, known_stall[0]);
+    read_now(STALL1, known_stall[1]);
+    $display("register reset with other traffic: ORIGIN %h, STALL0 %0d, STALL1 %0d", known_origin, known_stall[0],
+             known_stall[1]);
+    if (known_stall[1] == 0 || known_origin == 0)
+      mismatch("bench: ORIGIN or STALL1 reads 0, so a write to it on the pins cannot be seen");
+    before_value = known_origin;
+    first_write = 0;
+    shared_bus = 1;
+
+    for (int clock = 0; clock < ABANDON_PERIODS; clock++) begin
+      wait_mark(ABANDON_MARK + clock);
+      measure_reference();
+      errors_then = errors;
+      count = 0;
+      for (int offset = 0; offset < ABANDON_OFFSETS; offset++) begin
+        for (int other = 0; other < 3; other++) begin
+          kind = (offset + 2 * other + clock) % 6;
+          if (other == 2 && kind == 0) kind = 3;
+          if (period_ns <= REG_PERIOD) begin
+            golden = 0.618034 * count;
+            fraction = golden - $floor(golden);
+          end else begin
+            cycle = offset == 0 || other == 0 ? offset + 1 : other == 1 ? offset + 2 : offset;
+            fraction = -1.0 - cycle;
+          end
+          abandon_case(offset, kind, other, 2 + (offset + other + clock) % 3, fraction);
+          count++;
+        end
+      end
+      wait_quiet();
+      scene = "";
+      $display("%0t register reset with other traffic at period %.3f ns: %0d cases, %0d mismatches", $time,
+               period_ns, count, errors - errors_then);
+      mark_released = ABANDON_MARK + clock;
+    end
+    shared_bus = 0;
+  endtask
+
+  // SCAN SHIFT
+  // The shift stops both functional clocks low and runs them in phase at the shift period, with the
+  // bench's own core and register processes paused. Both resets go low with scan_en, and the exit then
+  // follows the power-up sequence: reg_rst_n is released once four clk edges and three more reg_clk
+  // edges have sampled the resets low, and rst_n at the next clk falling edge. The order run ends with
+  // this scene, after its own traffic has been drained and checked.
+  localparam real SHIFT_PERIOD = 5.0;
+  localparam int SHIFT_CYCLES = 2500;
+  localparam int SHIFT_DELAY = 100;          // core cycles from the last triangle to scan_en
+
+  task automatic scan_exit_phase();
+    logic [31:0] value;
+    int          held_tiles = 0;
+
+    // earlier traffic drained and checked
+    wait_mark(1);
+    drain_all();
+    mark_released = 1;
+
+    // busy block
+    wait_mark(2);
+    wait_edges(SHIFT_DELAY);
+    wait_quiet();
+    for (int tile = 0; tile < 256; tile++) held_tiles += pending[tile].size() > 0;
+    $display("%0t scan shift: %0d triangles accepted, %0d entries outstanding in %0d tiles", $time, accepted,
+             outstanding, held_tiles);
+    if (outstanding == 0) mismatch("bench: the block was idle when the scan shift began");
+
+    // shift, from a falling clk edge with reg_clk low
+    do @(negedge clk); while (reg_clk !== 1'b0);
+    reg_checks = 0;
+    shifting = 1;
+    scan_en = 1;
+    repeat (SHIFT_CYCLES) begin
+      scan_in = 17'($urandom);
+      #(SHIFT_PERIOD / 2);
+      clk = 1;
+      reg_clk = 1;
+      #(SHIFT_PERIOD / 2);
+      clk = 0;
+      reg_clk = 0;
+    end
+
+    // exit
+    #(SHIFT_PERIOD / 2);
+    scan_en = 0;
+    scan_in = '0;
+    rst_n = 0;
+    reg_rst_n = 0;
+    startup = 1;
+    register_port_reset = 0;
+    reset_m = edges + 1;
+    reset_n = -1;
+    reset_first.push_back(reset_m);
+    reset_last.push_back(-1);
+    reset_settled = 0;
+    core_in_reset++;
+    shifting = 0;
+    while (edges < reset_m + 3) @(posedge clk);
+    repeat (3) @(posedge reg_clk);
+    @(negedge reg_clk);
+    reg_rst_n = 1;
+    register_port_reset = 1;
+    @(negedge reg_clk);
+    reg_checks = 1;
+    wait (!startup && edges > reset_n + 3);
+    $display("%0t scan exit: clk edge m %0d, n %0d", $time, reset_m, reset_n);
+
+    // reset values
+    for (int address = 0; address < 8; address++) begin
+      read_now(4'(address), value);
+      if (value !== '0) mismatch($sformatf("register %h reads %h after the scan exit, 0 expected", address, value));
+    end
+    mark_released = 2;
   endtask
 
   // WATCHDOG
@@ -2785,11 +3075,14 @@
       "workload": workload_phase();
       "idle": idle_phase();
       "stall": stall_phase();
+      "order": scan_exit_phase();
       "drain": drain_phase();
       "origin_blocked": origin_blocked_phase();
       "backlog": backlog_phase();
       "ready_toggle": ready_toggle_phase();
       "resets": resets_phase();
+      "reset_abandon": reset_abandon_phase();
+      "scan_exit": scan_exit_phase();
       default: ;
     endcase
     drain_out();
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-21 23:49:20.593222423 +0000
+++ b/tests/gen_cases.py	2026-12-22 00:04:05.798161958 +0000
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 
 import argparse
+import dataclasses
 import random
 import sys
 from pathlib import Path
@@ -38,6 +39,8 @@
 SUBPIXELS = 16
 CORE_PERIOD_PS = 888
 ABANDONED_READS = 8
+ABANDON_PERIODS_PS = (0, 1900, 3300, 7100, 23000, 100000)
+ABANDON_MARK = 11 + ABANDONED_READS       # first mark after the input_wait scenes
 WORKLOAD_WINDOW = 4096
 BACKLOG_TILE = 0x95
 REGION = 256 * SUBPIXELS
@@ -386,6 +389,7 @@
         if rng.random() < 0.6:
             case.idle(rng.randrange(1, 7))
     case.drain(ROTATE)
+    scan_shift(case, random.Random(31))
     return case
 
 
@@ -722,7 +726,8 @@
 def resets(rng):
     """Each reset alone in traffic: the core resets, then the register resets, then resets at every
     offset of an access at core clocks from the specified one to 100 ns. The bench drains the block
-    at mark 0, and the input_wait scenes follow a quiet core reset, which clears STATUS[1]."""
+    at mark 0, and the input_wait scenes follow a quiet core reset, which clears STATUS[1]. Register
+    resets with other traffic on the pins close the case."""
     case = Case("resets")
     core_reset(case, rng)
     reg_reset(case, rng)
@@ -730,6 +735,7 @@
     case.mark(0)
     case.core_reset()
     input_wait(case)
+    register_abandon(case)
     return case
 
 
@@ -782,6 +788,67 @@
     traffic(case, rng, 20, (0, 0))
 
 
+# REGISTER RESET WITH OTHER TRAFFIC
+
+def register_abandon(case):
+    """Stalls of banks 0 and 1 give STALL0 and STALL1 known values, and ORIGIN holds 0x100. The bench
+    then resets the register port during accesses with other traffic on the pins, at the core clock
+    that it was given and at five slower ones up to 100 ns, one mark each from ABANDON_MARK. A plain
+    write and read of ORIGIN close the scenes."""
+    case.origin(256, 0)
+    for hot, cycles in ((0x00, 300), (0x01, 700)):
+        case.drain(OFF)
+        for count in range(24):
+            case.tri(full_box(hot & 15, hot & 15, hot >> 4, hot >> 4, count, hot))
+        case.idle(cycles)
+        case.drain(ROTATE | PENDING_ONLY)
+        case.wait_idle()
+    case.read(ORIGIN_REG, origin_word(256, 0))
+    for number, period in enumerate(ABANDON_PERIODS_PS):
+        case.core_clock(period)
+        case.mark(ABANDON_MARK + number)
+    case.core_clock()
+    case.origin(320, 64)
+    case.read(ORIGIN_REG, origin_word(320, 64))
+
+
+def reset_abandon():
+    case = Case("reset_abandon")
+    register_abandon(case)
+    return case
+
+
+# SCAN SHIFT
+
+def scan_shift(case, rng):
+    """The bench drains and checks the block at mark 1, since the shift discards what it holds. Single
+    tiles and whole-region walks then keep the block busy when the bench starts its scan shift at
+    mark 2. The shift and both resets clear the block, and a short stimulus follows."""
+    case.mark(1)
+    case.origin(256, 0)
+    case.drain(ROTATE | PENDING_ONLY)
+    for number in range(200):
+        if number % 2:
+            tile = (number * 37 + 11) & 255
+            case.tri(full_box(tile & 15, tile & 15, tile >> 4, tile >> 4, number, number + 1))
+        else:
+            tri = random_geometric(rng, rng.choice((150, 400)), origin=(256, 0))
+            case.tri(dataclasses.replace(tri, xmin=0, xmax=15, ymin=0, ymax=15))
+    case.mark(2)
+
+    case.walker.reset()
+    case.previous_origin = case.walker.origin
+    traffic(case, rng, 30, (0, 0))
+    case.origin(640, 48)
+    traffic(case, rng, 20, (640, 48))
+
+
+def scan_exit():
+    case = Case("scan_exit")
+    scan_shift(case, random.Random(31))
+    return case
+
+
 # RANDOM
 
 def random_case(seed):
@@ -824,7 +891,7 @@
 def build(folder):
     rng = random.Random(7)
     cases = [workload(rng), idle(), stall(rng), order(rng), drain(rng), arith(rng), origin(rng), resets(rng),
-             origin_blocked(), backlog(), ready_toggle(rng), random_case(1)]
+             origin_blocked(), backlog(), ready_toggle(rng), random_case(1), reset_abandon(), scan_exit()]
     folder.mkdir(parents=True, exist_ok=True)
     for case in cases:
         lines, rows = case.save(folder)
