`timescale 1ns/1ps

module response_stall_tb;

  localparam int LANES = 2;
  localparam int TILES = 256;
  localparam int TRIANGLES = 4;
  localparam int STALL_CYCLES = 400;
  localparam int SETTLE_CYCLES = 100;       // a stalled lane takes no name in this many last cycles
  localparam int DRAIN_LIMIT = 4000;
  localparam int ACCESS_LIMIT = 40;         // reg_clk cycles, about ten expected
  localparam int POLL_LIMIT = 200;
  localparam int RUN_LIMIT = 40000;
  localparam real REG_PERIOD = 4.0;
  localparam real REG_OFFSET = 1.3;
  localparam logic [3:0] STATUS = 4'h1;
  localparam int LOW = 0, HIGH = 1, TOGGLE = 2;
  localparam int NEVER = 32'h7FFF_FFFF;

  // DUT PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         tri_valid = 0;
  logic         tri_ready;
  logic [295:0] tri_data = '0;
  logic [1:0]   drn_req_valid = '0;
  logic [1:0]   drn_req_ready;
  logic [15:0]  drn_req_tile = '0;
  logic [1:0]   drn_rsp_valid;
  logic [1:0]   drn_rsp_ready = '0;
  logic [15:0]  drn_rsp_tile;
  logic [127:0] drn_rsp_entry;
  logic [1:0]   drn_rsp_last;
  logic [1:0]   drn_rsp_empty;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [3:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  uakari_crw dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .tri_valid     (tri_valid),
    .tri_ready     (tri_ready),
    .tri_data      (tri_data),
    .drn_req_valid (drn_req_valid),
    .drn_req_ready (drn_req_ready),
    .drn_req_tile  (drn_req_tile),
    .drn_rsp_valid (drn_rsp_valid),
    .drn_rsp_ready (drn_rsp_ready),
    .drn_rsp_tile  (drn_rsp_tile),
    .drn_rsp_entry (drn_rsp_entry),
    .drn_rsp_last  (drn_rsp_last),
    .drn_rsp_empty (drn_rsp_empty),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  real period_ns = 0.888;
  int  errors = 0;
  int  edges = 0;                           // rising clk edges so far
  bit  checking = 0;                        // set once the core reset has acted
  bit  finished = 0;

  // Under Verilator a $error ends the run before its verdict line, so mismatches are printed.
  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR at %.3f ns, edge %0d: %s", $realtime, edges, text);
  endfunction

  // CLOCKS
  initial begin : core_clock
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps / 1000.0) clk = 1;
      #(high_ps / 1000.0) clk = 0;
    end
  end

  initial begin : register_clock
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  always @(posedge clk) edges++;

  // TILES AND TRIANGLES
  function automatic int lane_of(int tile);
    return ((tile >> 4) & 1) ^ ((tile >> 1) & 1);
  endfunction

  function automatic logic [295:0] make_triangle(int number);
    logic [295:0] word = '0;
    logic signed [17:0] a [3];
    logic signed [17:0] b [3];
    logic signed [39:0] c [3];
    logic [23:0] zmin;
    logic [23:0] zmax;
    // Three half-planes that hold the whole 256x256 pixel region, so every tile is full.
    a = '{18'sd1, 18'sd0, -18'sd1};
    b = '{18'sd0, 18'sd1, -18'sd1};
    c = '{40'sd1 + 40'(number), 40'sd1, 40'sd600 - 40'(number)};
    for (int k = 0; k < 3; k++) word[76 * k +: 76] = {c[k], b[k], a[k]};
    zmin = 24'h010203 * 24'(number + 1);
    zmax = 24'hF0E0D0 - 24'h111111 * 24'(number);
    word[243:228] = {4'd15, 4'd0, 4'd15, 4'd0};
    word[291:244] = {zmax, zmin};
    return word;
  endfunction

  // Class of a tile at origin (0, 0), 0 outside, 1 partial, 2 full.
  function automatic int classify(logic [295:0] word, int tx, int ty);
    bit full = 1;
    if (word[295]) return 0;
    if (tx < int'(word[231:228]) || tx > int'(word[235:232]) ||
        ty < int'(word[239:236]) || ty > int'(word[243:240])) return 0;
    for (int k = 0; k < 3; k++) begin
      longint a = longint'($signed(word[76 * k +: 18]));
      longint b = longint'($signed(word[76 * k + 18 +: 18]));
      longint c = longint'($signed(word[76 * k + 36 +: 40]));
      bit ties = word[294] || a > 0 || (a == 0 && b > 0);
      longint far_x = 16 * tx + (a > 0 ? 15 : 0);
      longint far_y = 16 * ty + (b > 0 ? 15 : 0);
      longint near_x = 16 * tx + (a > 0 ? 0 : 15);
      longint near_y = 16 * ty + (b > 0 ? 0 : 15);
      longint far_e = a * far_x + b * far_y + c;
      longint near_e = a * near_x + b * near_y + c;
      if (!(far_e > 0 || (far_e == 0 && ties))) return 0;
      if (!(near_e > 0 || (near_e == 0 && ties))) full = 0;
    end
    if (full && !word[292]) return 2;
    return word[293] ? 0 : 1;
  endfunction

  // SCOREBOARD
  typedef struct packed {
    logic [7:0]  tile;
    logic [63:0] entry;
    logic        last;
    logic        empty;
  } beat_t;

  typedef struct {
    beat_t beat;
    bit    first;
    int    accepted_at;                     // edge that took the name
    int    number;                          // beat of its response, from 0
  } expect_t;

  logic [63:0]  queue_model [TILES][$];     // entries each tile still holds
  logic [295:0] triangle_list [$];
  int           triangles_taken = 0;
  expect_t      expected [LANES][$];

  int    name_list [LANES][$];              // front is on drn_req_tile
  int    ready_mode [LANES] = '{HIGH, HIGH};
  int    toggle_count [LANES] = '{0, 0};
  int    names_taken [LANES] = '{0, 0};
  int    last_name_edge [LANES] = '{-1, -1};
  int    steady_from [LANES] = '{NEVER, NEVER};  // first edge of the present run of ready high
  int    last_beat_edge [LANES] = '{-1, -1};     // edge that took the previous response's last beat
  int    late_reported [LANES] = '{-1, -1};
  bit    held [LANES] = '{0, 0};
  beat_t held_beat [LANES];
  int    beats_taken [LANES] = '{0, 0};
  int    empty_taken [LANES] = '{0, 0};
  int    stall_counts [$];

  function automatic string show(beat_t beat);
    return $sformatf("tile %02h entry %016h last %b empty %b", beat.tile, beat.entry, beat.last, beat.empty);
  endfunction

  function automatic void take_triangle();
    logic [63:0] entry;
    int kind;
    for (int tile = 0; tile < TILES; tile++) begin
      kind = classify(tri_data, tile & 15, tile >> 4);
      if (kind != 0) begin
        entry = {tri_data[291:268], tri_data[267:244], 2'(kind), 14'(triangles_taken)};
        queue_model[tile].push_back(entry);
      end
    end
    triangles_taken++;
    void'(triangle_list.pop_front());
  endfunction

  function automatic void take_name(int lane, int tile, int edge_number);
    expect_t item;
    int count;
    item.first = 1;
    item.accepted_at = edge_number;
    item.number = 0;
    count = lane_of(tile) == lane ? queue_model[tile].size() : 0;
    if (count == 0) begin
      item.beat = {8'(tile), 64'h0, 1'b1, 1'b1};
      expected[lane].push_back(item);
    end else begin
      for (int k = 0; k < count; k++) begin
        item.beat = {8'(tile), queue_model[tile][k], k == count - 1, 1'b0};
        item.number = k;
        expected[lane].push_back(item);
        item.first = 0;
      end
      queue_model[tile].delete();
    end
    names_taken[lane]++;
    last_name_edge[lane] = edge_number;
  endfunction

  // RESPONSE CHECKS
  // Called after a falling edge, with the values that the next rising edge samples.
  function automatic void watch_lane(int lane);
    beat_t beat;
    logic  valid;
    int    deadline;
    valid = drn_rsp_valid[lane];
    beat = {drn_rsp_tile[8 * lane +: 8], drn_rsp_entry[64 * lane +: 64], drn_rsp_last[lane], drn_rsp_empty[lane]};

    if ($isunknown(valid)) begin
      fail($sformatf("lane %0d drn_rsp_valid is unknown", lane));
      return;
    end

    // first beat due
    if (expected[lane].size() > 0 && expected[lane][0].first && valid !== 1'b1) begin
      deadline = expected[lane][0].accepted_at + 4;
      if (last_beat_edge[lane] > deadline) deadline = last_beat_edge[lane];
      if (steady_from[lane] <= expected[lane][0].accepted_at && edges >= deadline &&
          late_reported[lane] != expected[lane][0].accepted_at) begin
        late_reported[lane] = expected[lane][0].accepted_at;
        fail($sformatf("lane %0d has no beat for tile %02h after edge %0d, name taken at edge %0d, ready high",
                       lane, expected[lane][0].beat.tile, edges, expected[lane][0].accepted_at));
      end
    end

    if (valid !== 1'b1) begin
      if (held[lane]) fail($sformatf("lane %0d dropped drn_rsp_valid before its beat was taken, %s",
                                     lane, show(held_beat[lane])));
      held[lane] = 0;
      if (beat !== '0) fail($sformatf("lane %0d outputs not zero while drn_rsp_valid is low, %s", lane, show(beat)));
      return;
    end

    // offered beat
    if (held[lane]) begin
      if (beat !== held_beat[lane])
        fail($sformatf("lane %0d changed a stalled beat from %s to %s", lane, show(held_beat[lane]), show(beat)));
    end else if (expected[lane].size() == 0) begin
      fail($sformatf("lane %0d offers a beat without an accepted name, %s", lane, show(beat)));
    end else if (beat !== expected[lane][0].beat) begin
      fail($sformatf("lane %0d beat %0d of the name taken at edge %0d is %s, expected %s", lane,
                     expected[lane][0].number, expected[lane][0].accepted_at, show(beat),
                     show(expected[lane][0].beat)));
    end

    // transfer
    if (drn_rsp_ready[lane]) begin
      held[lane] = 0;
      beats_taken[lane]++;
      if (beat.empty === 1'b1) empty_taken[lane]++;
      if (expected[lane].size() > 0) begin
        if (expected[lane][0].beat.last) last_beat_edge[lane] = edges + 1;
        void'(expected[lane].pop_front());
      end
    end else begin
      held[lane] = 1;
      held_beat[lane] = beat;
    end
  endfunction

  // PORT DRIVERS
  // Inputs for the coming rising edge are driven first, and the transfers at that edge are then
  // judged from the values it will sample, since no output changes before it.
  always @(negedge clk) begin
    if (checking && !finished) begin
      tri_valid = triangle_list.size() > 0;
      tri_data = tri_valid ? triangle_list[0] : '0;

      for (int lane = 0; lane < LANES; lane++) begin
        drn_req_valid[lane] = name_list[lane].size() > 0;
        drn_req_tile[8 * lane +: 8] = drn_req_valid[lane] ? 8'(name_list[lane][0]) : 8'h00;
        case (ready_mode[lane])
          LOW:    drn_rsp_ready[lane] = 0;
          HIGH:   drn_rsp_ready[lane] = 1;
          default: begin
            drn_rsp_ready[lane] = toggle_count[lane] % 3 == 0;
            toggle_count[lane]++;
          end
        endcase
        if (!drn_rsp_ready[lane]) steady_from[lane] = NEVER;
        else if (steady_from[lane] == NEVER) steady_from[lane] = edges + 1;
      end

      // transfers at the coming edge
      if ($isunknown(tri_ready)) fail("tri_ready is unknown");
      if (tri_valid && tri_ready === 1'b1) take_triangle();
      for (int lane = 0; lane < LANES; lane++) begin
        watch_lane(lane);
        if ($isunknown(drn_req_ready[lane])) fail($sformatf("lane %0d drn_req_ready is unknown", lane));
        if (drn_req_valid[lane] && drn_req_ready[lane] === 1'b1)
          take_name(lane, name_list[lane].pop_front(), edges + 1);
      end
    end
  end

  // REGISTER HOST
  task automatic read_register(input logic [3:0] address, output logic [31:0] value);
    int waited = 0;
    @(negedge reg_clk);
    reg_we = 0;
    reg_addr = address;
    reg_wdata = '0;
    reg_req = 1;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for the read of address %0h", address));
    value = reg_rdata;
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b0) fail("reg_ack stays high after reg_req fell");
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    for (int poll = 1; poll <= POLL_LIMIT; poll++) begin
      read_register(STATUS, value);
      if (value[31:2] !== '0) fail($sformatf("STATUS reads %h, bits 31:2 must be zero", value));
      if (value[0] === 1'b0) begin
        $display("STATUS idle after %0d reads, edge %0d", poll, edges);
        @(posedge clk);
        return;
      end
    end
    fail($sformatf("STATUS still busy after %0d reads", POLL_LIMIT));
    @(posedge clk);
  endtask

  // SCENES
  int own_tiles [LANES][$];
  int next_full [LANES] = '{0, 0};

  function automatic void offer_full(int lane, int count);
    for (int k = 0; k < count; k++) name_list[lane].push_back(own_tiles[lane][next_full[lane] + k]);
    next_full[lane] += count;
  endfunction

  // Full tiles of the lane, with drained tiles of its own and tiles of the other lane in between.
  function automatic void offer_mix(int lane, int count);
    int other = 1 - lane;
    for (int k = 0; k < count; k++) begin
      name_list[lane].push_back(own_tiles[lane][next_full[lane] + k]);
      if (k % 2 == 0) name_list[lane].push_back(own_tiles[lane][k / 2]);
      if (k % 3 == 0) name_list[lane].push_back(own_tiles[other][k % 2 == 0 ? TILES / 2 - count + k : k]);
    end
    next_full[lane] += count;
  endfunction

  function automatic bit lane_done(int lane);
    return name_list[lane].size() == 0 && expected[lane].size() == 0;
  endfunction

  task automatic run_stall(string title, bit [1:0] stalled, int release0, int release1);
    int offered [LANES];
    int taken_before [LANES];
    int start;
    int release_mode [LANES];
    release_mode = '{release0, release1};
    for (int lane = 0; lane < LANES; lane++) begin
      offered[lane] = name_list[lane].size();
      taken_before[lane] = names_taken[lane];
      if (stalled[lane]) ready_mode[lane] = LOW;
    end
    repeat (STALL_CYCLES) @(posedge clk);

    // stalled state
    for (int lane = 0; lane < LANES; lane++) begin
      if (!stalled[lane]) continue;
      $display("%s: lane %0d took %0d of %0d names in %0d stalled cycles", title, lane,
               names_taken[lane] - taken_before[lane], offered[lane], STALL_CYCLES);
      stall_counts.push_back(names_taken[lane] - taken_before[lane]);
      if (names_taken[lane] == taken_before[lane]) fail($sformatf("%s: lane %0d took no name while stalled", title, lane));
      if (name_list[lane].size() == 0)
        fail($sformatf("%s: lane %0d took every name offered while stalled", title, lane));
      else if (edges - last_name_edge[lane] < SETTLE_CYCLES)
        fail($sformatf("%s: lane %0d still takes names after %0d stalled cycles", title, lane, STALL_CYCLES));
      if (drn_rsp_valid[lane] !== 1'b1)
        fail($sformatf("%s: lane %0d offers no beat after %0d stalled cycles", title, lane, STALL_CYCLES));
    end

    // release
    for (int lane = 0; lane < LANES; lane++) begin
      if (stalled[lane]) begin
        ready_mode[lane] = release_mode[lane];
        toggle_count[lane] = 0;
      end
    end
    start = edges;
    while (!(lane_done(0) && lane_done(1)) && edges - start < DRAIN_LIMIT) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_done(lane))
        fail($sformatf("%s: lane %0d left %0d names untaken and %0d beats missing after %0d cycles", title,
                       lane, name_list[lane].size(), expected[lane].size(), DRAIN_LIMIT));
      ready_mode[lane] = HIGH;
    end
    $display("%s: drained in %0d cycles, beats taken so far %0d and %0d", title, edges - start,
             beats_taken[0], beats_taken[1]);
    repeat (10) @(posedge clk);
  endtask

  task automatic finish_run();
    int left = 0;
    finished = 1;
    for (int tile = 0; tile < TILES; tile++) left += queue_model[tile].size();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: names %0d, beats %0d, empty beats %0d", lane, names_taken[lane], beats_taken[lane],
               empty_taken[lane]);
      if (expected[lane].size() > 0) fail($sformatf("lane %0d ends with %0d beats missing", lane, expected[lane].size()));
    end
    if (left > 0) fail($sformatf("%0d entries were never claimed", left));
    $display("edges %0d, clk %.3f ns", edges, period_ns);
    if (errors > 0) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin : watchdog
    repeat (RUN_LIMIT) @(posedge clk);
    fail($sformatf("watchdog after %0d core cycles", RUN_LIMIT));
    finish_run();
  end

  // DIRECTOR
  initial begin : director
    int start;
    for (int tile = 0; tile < TILES; tile++) own_tiles[lane_of(tile)].push_back(tile);

    // resets
    repeat (12) @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (4) @(negedge clk);
    rst_n = 1;
    @(posedge clk);
    checking = 1;
    repeat (4) @(posedge clk);
    $display("resets released, clk %.3f ns, edge %0d", period_ns, edges);

    // fill
    for (int number = 0; number < TRIANGLES; number++) triangle_list.push_back(make_triangle(number));
    start = edges;
    while (triangle_list.size() > 0 && edges - start < DRAIN_LIMIT) @(posedge clk);
    if (triangle_list.size() > 0) fail($sformatf("%0d triangles not taken", triangle_list.size()));
    wait_idle();
    for (int tile = 0; tile < TILES; tile++)
      if (queue_model[tile].size() != TRIANGLES)
        fail($sformatf("tile %02h has %0d entries in the model, the scenes need %0d", tile,
                       queue_model[tile].size(), TRIANGLES));

    // one lane stalled
    offer_full(0, 36);
    run_stall("lane 0, ready held high", 2'b01, HIGH, HIGH);
    offer_full(0, 36);
    run_stall("lane 0, ready one in three", 2'b01, TOGGLE, HIGH);
    offer_full(1, 36);
    run_stall("lane 1, ready held high", 2'b10, HIGH, HIGH);
    offer_full(1, 36);
    run_stall("lane 1, ready one in three", 2'b10, HIGH, TOGGLE);

    // both lanes stalled
    offer_full(0, 28);
    offer_full(1, 28);
    run_stall("both lanes", 2'b11, HIGH, TOGGLE);

    // mixed names, the last full tiles
    offer_mix(0, 28);
    offer_mix(1, 28);
    run_stall("mixed names", 2'b11, TOGGLE, HIGH);

    // final sweep
    for (int tile = 0; tile < TILES; tile++) begin
      name_list[0].push_back(tile);
      name_list[1].push_back(TILES - 1 - tile);
    end
    start = edges;
    while (!(lane_done(0) && lane_done(1)) && edges - start < DRAIN_LIMIT) @(posedge clk);
    $display("final sweep: %0d names a lane in %0d cycles", TILES, edges - start);
    repeat (10) @(posedge clk);
    finish_run();
  end

endmodule
