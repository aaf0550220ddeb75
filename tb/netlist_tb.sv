`timescale 1ns/1ps

module netlist_tb;

  localparam real CORE_PERIOD = 0.888;
  localparam real REG_PERIOD = 4.0;
  localparam real REG_OFFSET = 1.27;

  // DUT
  // Ports, the netlist instance, fail(), end_run() and register_access() are shared with the other netlist bench.
  `include "netlist_bench.svh"

  // NETLIST PROBES
  // Written for each netlist by the check script: bank_write, the stall gates with their stall copies, and
  // core_origin.
  `include "netlist_probes.svh"

  // SETTINGS
  // A core reset of 0 cycles ends at the first clk falling edge after two reg_clk edges have sampled reg_rst_n low.
  string test_name = "xprop";
  int    shift_cycles = 0;
  int    core_reset_cycles = 4;
  int    register_reset_cycles = 3;
  int    latency_limit = 14;
  bit    origin_check = 1;

  // CLOCKS
  initial forever #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  int edges = 0;
  int reg_edges = 0;

  always @(posedge clk) edges++;
  always @(posedge reg_clk) reg_edges++;

  // CONTROL OUTPUTS
  bit core_armed = 0;
  bit register_armed = 0;

  always @(negedge clk) begin
    if (core_armed && $isunknown({tri_ready, drn_req_ready, drn_rsp_valid, drn_rsp_last, drn_rsp_empty}))
      fail($sformatf("unknown control output: tri_ready %b drn_req_ready %b drn_rsp_valid %b last %b empty %b",
                     tri_ready, drn_req_ready, drn_rsp_valid, drn_rsp_last, drn_rsp_empty));
  end

  always @(negedge reg_clk) begin
    if (register_armed && $isunknown(reg_ack)) fail($sformatf("unknown reg_ack: %b", reg_ack));
  end

  // BANK WRITES
  // Sampled at the falling edge, a write strobe belongs to the next rising edge.
  int writes = 0;
  int last_write_edge = -1;

  always @(negedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_write[bank] === 1'b1) begin
        writes++;
        last_write_edge = edges + 1;
      end
    end
  end

  // ORIGIN
  // The core's origin register is cleared at the third clk edge of the core reset and is zero from then on,
  // unless the reset order lets it be written.
  bit origin_armed = 0;
  bit origin_failed = 0;
  int origin_edges = 0;

  always @(negedge clk) begin
    if (origin_armed && !origin_failed) begin
      if (core_origin !== 32'h0) begin
        fail($sformatf("the core's origin is %h after clk edge %0d", core_origin, edges));
        origin_failed = 1;
      end
      origin_edges++;
    end
  end

  // SHIFT
  // Unknown data on every chain at the functional clocks, left at a falling edge of reg_clk.
  task automatic scan_shift();
    rst_n = 1;
    reg_rst_n = 1;
    scan_en = 1;
    scan_in = 'x;
    repeat (shift_cycles) @(negedge reg_clk);
    scan_en = 0;
    scan_in = '0;
  endtask

  // RESETS
  int reset_release_edge = -1;          // first edge that samples rst_n high

  // Both resets go low together, at time zero or after the shift, and each is held for its own count of cycles.
  // The core outputs are checked from the third clk edge of the reset, two after the first that samples rst_n low,
  // and reg_ack from the first reg_clk edge.
  task automatic reset_both();
    int core_start = edges;
    int register_start = reg_edges;
    rst_n = 0;
    reg_rst_n = 0;
    fork
      begin
        wait (reg_edges == register_start + 1);
        @(negedge reg_clk);
        register_armed = 1;
      end
      begin
        repeat (register_reset_cycles) @(negedge reg_clk);
        reg_rst_n = 1;
      end
      begin
        wait (edges == core_start + 3);
        core_armed = 1;
        origin_armed = origin_check && test_name == "xprop";
      end
      begin
        if (core_reset_cycles > 0) begin
          repeat (core_reset_cycles) @(negedge clk);
        end else begin
          wait (reg_edges == register_start + 2);
          @(negedge clk);
        end
        rst_n = 1;
        reset_release_edge = edges + 1;
      end
    join
    wait (reg_rst_n && edges >= reset_release_edge + 2);
    @(negedge clk);
  endtask

  // A core reset of two cycles, returning at the falling edge before the first edge that may transfer.
  task automatic core_reset();
    @(negedge clk);
    rst_n = 0;
    repeat (2) @(negedge clk);
    rst_n = 1;
    reset_release_edge = edges + 1;
    wait (edges >= reset_release_edge + 2);
    @(negedge clk);
  endtask

  // STIMULUS
  // With A = B = 0 and C = 1 every pixel is inside every edge, so each tile of the box is full.
  function automatic logic [295:0] box_triangle(int xmin, int xmax, int ymin, int ymax);
    logic [295:0] word = '0;
    for (int k = 0; k < 3; k++) word[76*k+36 +: 40] = 40'd1;
    word[231:228] = 4'(xmin);
    word[235:232] = 4'(xmax);
    word[239:236] = 4'(ymin);
    word[243:240] = 4'(ymax);
    word[267:244] = 24'h12_3456;
    word[291:268] = 24'hAB_CDEF;
    return word;
  endfunction

  // Offers a triangle from the current falling edge and returns the edge that takes it.
  task automatic offer(logic [295:0] word, output int accept_edge);
    tri_valid = 1;
    tri_data = word;
    while (tri_ready !== 1'b1) @(negedge clk);
    accept_edge = edges + 1;
    @(negedge clk);
    tri_valid = 0;
  endtask

  // Names a tile on each lane from the current falling edge, the tile of lane l with ty[0] ^ tx[1] = l, and checks
  // that one empty beat answers each.
  task automatic expect_empty(logic [7:0] tile, string what);
    logic [7:0] named [2];
    int beats [2] = '{0, 0};
    named[0] = tile[4] ^ tile[1] ? tile ^ 8'h02 : tile;
    named[1] = named[0] ^ 8'h02;
    drn_rsp_ready = 2'b11;
    drn_req_valid = 2'b11;
    drn_req_tile = {named[1], named[0]};
    if (drn_req_ready !== 2'b11) fail($sformatf("%s: drn_req_ready is %b", what, drn_req_ready));
    while (drn_req_ready !== 2'b11) @(negedge clk);
    @(negedge clk);
    drn_req_valid = 2'b00;
    repeat (24) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (drn_rsp_valid[lane] === 1'b1) begin
          beats[lane]++;
          if (drn_rsp_tile[8*lane +: 8] !== named[lane] || drn_rsp_entry[64*lane +: 64] !== '0 ||
              drn_rsp_last[lane] !== 1'b1 || drn_rsp_empty[lane] !== 1'b1)
            fail($sformatf("%s: lane %0d beat tile %h entry %h last %b empty %b, expected an empty beat for tile %h",
                           what, lane, drn_rsp_tile[8*lane +: 8], drn_rsp_entry[64*lane +: 64], drn_rsp_last[lane],
                           drn_rsp_empty[lane], named[lane]));
        end
      end
      @(negedge clk);
    end
    for (int lane = 0; lane < 2; lane++)
      if (beats[lane] != 1) fail($sformatf("%s: %0d beats for tile %h on lane %0d, expected one", what, beats[lane],
                                           named[lane], lane));
    $display("%s: tiles %h and %h answered by %0d and %0d beats on lanes 0 and 1", what, named[0], named[1],
             beats[0], beats[1]);
  endtask

  // XPROP
  task automatic xprop_test();
    logic [31:0] value;
    int accept_edge;

    expect_empty(8'h5A, "first name after reset");
    register_access(0, STATUS, '0, value);
    $display("STATUS reads %h after reset", value);
    if (value !== 32'h0) fail($sformatf("STATUS reads %h after reset", value));
    register_access(0, ORIGIN, '0, value);
    $display("ORIGIN reads %h after reset", value);
    if (value !== 32'h0 && origin_check) fail($sformatf("ORIGIN reads %h after reset", value));

    // The traffic below needs a known origin, also where the reset order left it unknown.
    register_access(1, ORIGIN, '0, value);

    // a core reset in traffic, with entries in the queues
    @(negedge clk);
    writes = 0;
    offer(box_triangle(0, 3, 0, 3), accept_edge);
    repeat (40) @(negedge clk);
    if (writes != 16) fail($sformatf("a window triangle wrote %0d entries, expected 16", writes));
    core_reset();
    expect_empty(8'h00, "first name after a core reset with entries queued");
    repeat (50) @(negedge clk);
    if (origin_armed && !origin_failed)
      $display("core origin: 00000000 at every clk edge from the third of the reset on, %0d edges", origin_edges);
  endtask

  // LATENCY
  task automatic latency_test();
    int accept_edge;
    writes = 0;
    offer(box_triangle(0, 3, 0, 3), accept_edge);
    repeat (40) @(negedge clk);
    $display("latency: accepted at edge %0d, %0d bank writes, the last at edge %0d, %0d edges after acceptance",
             accept_edge, writes, last_write_edge, last_write_edge - accept_edge);
    if (writes != 16) fail($sformatf("a window triangle wrote %0d entries, expected 16", writes));
    if (last_write_edge - accept_edge > latency_limit)
      fail($sformatf("last queue write %0d edges after acceptance, limit %0d", last_write_edge - accept_edge,
                     latency_limit));
  endtask

  // STALL HOLD
  // The stall copy of each gate is sampled at the falling edge. A gate that pulses at the next rising edge while
  // its copy is high has let its stage move in a stalled cycle.
  bit                     watching = 0;
  logic [STALL_GATES-1:0] stalled_next = '0;
  int                     stalled_edges [STALL_GATES];
  int                     open_edges [STALL_GATES];
  int                     rises [STALL_GATES];

  always @(negedge clk) begin
    for (int gate = 0; gate < STALL_GATES; gate++)
      if (watching && stalled_next[gate] === 1'b0 && stall_gate_copy[gate] === 1'b1) rises[gate]++;
    stalled_next = stall_gate_copy;
  end

  for (genvar gate = 0; gate < STALL_GATES; gate++) begin : g_watch
    always @(posedge stall_gate_clock[gate]) begin
      if (watching && stalled_next[gate] !== 1'b0)
        fail($sformatf("%s pulsed while its stall copy was %b", STALL_GATE_NAME[gate], stalled_next[gate]));
      else if (watching)
        open_edges[gate]++;
    end

    always @(posedge clk) if (watching && stalled_next[gate] === 1'b1) stalled_edges[gate]++;
  end

  // Tile number index of a lane's 128 in raster order.
  function automatic logic [7:0] lane_tile(int lane, int index);
    int ty = index >> 3;
    int tx = (index & 6) << 1 | ((ty ^ lane) & 1) << 1 | (index & 1);
    return 8'(ty << 4 | tx);
  endfunction

  bit       draining = 0;
  bit [1:0] name_taken = '0;
  int       name_pointer [2] = '{0, 0};
  int       accepted = 0;

  always @(negedge clk) begin
    if (tri_valid && tri_ready === 1'b1) accepted++;
    if (draining) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (name_taken[lane]) name_pointer[lane] = (name_pointer[lane] + 1) % 128;
        drn_req_tile[8*lane +: 8] = lane_tile(lane, name_pointer[lane]);
        name_taken[lane] = drn_req_ready[lane] === 1'b1;
      end
      drn_req_valid = 2'b11;
    end
  end

  task automatic stall_test();
    int fewest_stalled;
    int fewest_open;
    int fewest_rises;
    foreach (stalled_edges[gate]) begin
      stalled_edges[gate] = 0;
      open_edges[gate] = 0;
      rises[gate] = 0;
    end
    writes = 0;
    watching = 1;
    drn_rsp_ready = 2'b11;
    tri_data = box_triangle(0, 15, 0, 15);
    tri_valid = 1;
    repeat (400) @(negedge clk);
    draining = 1;
    repeat (1600) @(negedge clk);
    tri_valid = 0;
    repeat (400) @(negedge clk);
    draining = 0;
    drn_req_valid = 2'b00;
    watching = 0;

    fewest_stalled = stalled_edges.min()[0];
    fewest_open = open_edges.min()[0];
    fewest_rises = rises.min()[0];
    foreach (stalled_edges[gate]) begin
      if (rises[gate] == 0) fail($sformatf("%s never saw its stall copy rise", STALL_GATE_NAME[gate]));
      if (open_edges[gate] == 0) fail($sformatf("%s never pulsed", STALL_GATE_NAME[gate]));
    end
    $display("stall: %0d gates watched, %0d triangles accepted, %0d writes; per gate at least %0d stalls raised, %0d %s",
             STALL_GATES, accepted, writes, fewest_rises, fewest_stalled,
             $sformatf("stalled edges and %0d pulses", fewest_open));
  endtask

  // WATCHDOG
  initial begin
    #(20_000);
    fail("watchdog");
    end_run();
  end

  // DIRECTOR
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("shift=%d", shift_cycles));
    void'($value$plusargs("core_reset=%d", core_reset_cycles));
    void'($value$plusargs("register_reset=%d", register_reset_cycles));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("origin_check=%d", origin_check));
    $display("test %s, shift %0d reg_clk cycles, core reset %0d cycles, register reset %0d cycles", test_name,
             shift_cycles, core_reset_cycles, register_reset_cycles);

    if (shift_cycles > 0) scan_shift();
    reset_both();
    if (tri_ready !== 1'b1 || drn_req_ready !== 2'b11)
      fail($sformatf("ready not high two edges after the core reset: tri_ready %b drn_req_ready %b", tri_ready,
                     drn_req_ready));
    case (test_name)
      "xprop": xprop_test();
      "bounds": begin
        latency_test();
        stall_test();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    end_run();
  end

endmodule
