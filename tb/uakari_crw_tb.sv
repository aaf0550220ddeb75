`timescale 1ns/1ps

module uakari_crw_tb;

  // STIMULUS FORMAT, SHARED WITH tests/gen_cases.py
  localparam int STIM_LINES = 4096;
  localparam int EXP_ROWS = 32768;
  localparam logic [7:0] OP_TRI = 8'h01, OP_FLIP = 8'h02, OP_ORIGIN = 8'h03, OP_IDLE = 8'h04,
                         OP_DISCARDS = 8'h05, OP_MARK = 8'h06, OP_RESET = 8'h07, OP_REG_RESET = 8'h08,
                         OP_WRITE = 8'h09, OP_READ = 8'h0A, OP_DRAIN = 8'h0B, OP_WAIT_IDLE = 8'h0C,
                         OP_WINDOW = 8'h0D, OP_CLOCK = 8'h0E, OP_END = 8'hFF;
  localparam int OFF = 0, RASTER = 1, COLUMN = 2, MORTON = 3, ROTATE = 4, RANDOM = 5, OLDEST = 6;
  localparam int OLD = 0, NEW = 1, EITHER = 2;
  localparam logic [3:0] ORIGIN = 4'h0, STATUS = 4'h1, STALL0 = 4'h4;
  localparam real REG_PERIOD = 4.0;
  localparam int ACCESS_LIMIT = 30;          // reg_clk cycles, about ten expected
  localparam int QUIET_LIMIT = 20000;        // core cycles without a transfer
  localparam int RUN_LIMIT = 400000;
  localparam int LANES = 2;
  localparam int BACKLOG_SETTLE = 100;       // cycles for the store backlog, at most 72 triangles
  localparam int BACKLOG_WINDOW = 256;
  // The block holds at most 72 triangles short of the end of their walk: two in the input buffer,
  // two in the rebase stages, 64 in the store and four in the contexts. The hand-off is the second
  // rebase stage holding, since the latency table gives it no edge of its own. Once 72 later
  // triangles have been accepted, a triangle's last block has therefore left its context. Its
  // entries then need 8 edges from the issue register to the last bank write, and 32 cycles for
  // 16 entries ahead in a full write buffer, because the lanes' reads take half of a bank's cycles.
  localparam int TRIANGLE_CAPACITY = 72;
  localparam int WRITE_ALLOWANCE = 8 + 2 * 16;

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

  uakari_crw dut (.*);

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "workload";
  int    seed = 1;
  real   period_ns = 0.888;            // core clock period now
  real   specified_period_ns = 0.888;
  real   reg_offset_ns = 0.9;
  int    errors = 0;
  int    edges = 0;                    // rising clk edges so far
  int    reg_edges = 0;
  bit    finished = 0;
  bit    startup = 1;                  // first core reset, outputs not yet defined
  bit    running = 0;                  // both resets done, stimulus may start
  int    quiet_cycles = 0;
  int    held_cycles = 0;                // cycles a triangle has waited for tri_ready

  logic [327:0] stim [STIM_LINES];       // {new rows, old rows, operation, payload}
  logic [75:0]  expected [EXP_ROWS];     // {kind, tile, entry}, in stimulus order

  // A Verilator run stops at the first $error, which would cut a failing run short before its
  // BENCH FAIL line, so there each mismatch is printed and counted instead.
  function automatic void mismatch(string text);
    errors++;
    if (errors <= 40) begin
`ifdef VERILATOR
      $display("%0t ERROR %s", $time, text);
`else
      $error("%s", text);
`endif
    end
  endfunction

  // CLOCKS
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    specified_period_ns = period_ns;
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin : register_clock
    void'($value$plusargs("seed=%d", seed));
    reg_offset_ns = 0.9 + 0.37 * (seed % 7);
    #(reg_offset_ns);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  always @(posedge clk) edges++;
  always @(posedge reg_clk) reg_edges++;

  // SCOREBOARD
  typedef struct packed {
    logic [63:0] value;              // entry at the old origin, or the only one
    logic [63:0] other;              // entry at the new origin when either may come
    logic        either;
    logic [7:0]  group;
    logic [31:0] number;             // acceptance number since the core reset
  } expect_t;

  expect_t pending [256][$];
  bit      new_seen [256];           // flipper group already seen at its new origin
  int      exp_row = 0;
  int      accepted = 0;             // triangles accepted since the core reset
  int      accepted_edge [$];        // edge that accepted each of them
  int      entries_total = 0;
  int      outstanding = 0;          // entries accepted and not yet returned
  int      beats_total = 0;
  int      last_tile [LANES] = '{0, 0};  // newest tile with an expected entry of each lane

  function automatic void push(int tile, logic [63:0] value, logic [63:0] other, int group, int number);
    expect_t item;
    if (int'(value[13:0]) != number % 16384)
      mismatch($sformatf("bench: expected file has seq %0d for acceptance %0d", value[13:0], number));
    item.value = value;
    item.other = other;
    item.either = value != other;
    item.group = 8'(group);
    item.number = 32'(number);
    pending[tile].push_back(item);
    last_tile[lane_of(tile)] = tile;
    entries_total++;
    outstanding++;
  endfunction

  // Pushes the entries of one accepted line at the old origin, the new one, or either.
  function automatic void push_line(int line_index, int resolution, int group, int number);
    logic [71:0] old_rows [$];
    logic [71:0] new_rows [$];
    bit          same;
    for (int k = 0; k < int'(stim[line_index][315:304]); k++) old_rows.push_back(expected[exp_row + k][71:0]);
    exp_row += old_rows.size();
    for (int k = 0; k < int'(stim[line_index][327:316]); k++) new_rows.push_back(expected[exp_row + k][71:0]);
    exp_row += new_rows.size();
    same = old_rows.size() == new_rows.size();
    foreach (old_rows[k]) if (same && old_rows[k] != new_rows[k]) same = 0;
    if (new_rows.size() == 0 || same || resolution == OLD) begin
      foreach (old_rows[k]) push(int'(old_rows[k][71:64]), old_rows[k][63:0], old_rows[k][63:0], group, number);
    end else if (resolution == NEW) begin
      foreach (new_rows[k]) push(int'(new_rows[k][71:64]), new_rows[k][63:0], new_rows[k][63:0], group, number);
    end else if (old_rows.size() == 1 && new_rows.size() == 1 && old_rows[0][71:64] == new_rows[0][71:64]) begin
      push(int'(old_rows[0][71:64]), old_rows[0][63:0], new_rows[0][63:0], group, number);
    end else begin
      mismatch($sformatf("bench: line %0d cannot take either origin", line_index));
    end
  endfunction

  function automatic int count_pending();
    int total = 0;
    for (int tile = 0; tile < 256; tile++) total += pending[tile].size();
    return total;
  endfunction

  // REGISTER HOST
  typedef struct {
    int          tag;
    bit          reset;              // a register reset of 'cycles' reg_clk cycles
    int          cycles;
    bit          we;
    logic [3:0]  addr;
    logic [31:0] wdata;
    bit          check;
    logic [31:0] value;
    logic [31:0] mask;
    bit          hold;               // keep reg_req high after the ack until released
    bit          origin;             // an ORIGIN write that flippers are timed against
    int          abandon;            // give up after this many cycles, a register reset follows
    real         not_before;         // earliest time to raise reg_req
  } access_t;

  access_t     reg_queue [$];
  access_t     reg_now;
  int          reg_state = 0;        // 0 idle, 1 wait ack, 2 hold, 3 wait ack low, 4 reset
  int          reg_timer = 0;
  int          reg_issued = 0;
  int          reg_completed = 0;
  logic [31:0] reg_value [int];
  logic        ack_before = 0;
  bit          reg_checks = 0;
  int          reg_reset_edge = -1;  // reg_clk edge that first samples reg_rst_n low
  bit          hold_release = 0;
  bit          hold_acked = 0;
  int          origin_tag = 0;
  real         origin_req_time = -1;
  real         origin_ack_time = -1;
  int          core_in_reset = 1;
  bit          step_again = 0;

  function automatic access_t blank_access();
    access_t access;
    access.tag = 0;
    access.reset = 0;
    access.cycles = 0;
    access.we = 0;
    access.addr = '0;
    access.wdata = '0;
    access.check = 0;
    access.value = '0;
    access.mask = '1;
    access.hold = 0;
    access.origin = 0;
    access.abandon = 0;
    access.not_before = 0;
    return access;
  endfunction

  function automatic int post(access_t access);
    reg_issued++;
    access.tag = reg_issued;
    reg_queue.push_back(access);
    if (access.origin) begin
      origin_tag = reg_issued;
      origin_req_time = -1;
      origin_ack_time = -1;
    end
    return reg_issued;
  endfunction

  function automatic int post_read(logic [3:0] addr, bit check = 0, logic [31:0] value = '0,
                                   logic [31:0] mask = '1, real not_before = 0);
    access_t access = blank_access();
    access.addr = addr;
    access.check = check;
    access.value = value;
    access.mask = mask;
    access.not_before = not_before;
    return post(access);
  endfunction

  function automatic int post_access(bit we, logic [3:0] addr, logic [31:0] data, bit origin = 0,
                                     bit hold = 0, int abandon = 0);
    access_t access = blank_access();
    access.we = we;
    access.addr = addr;
    access.wdata = data;
    access.origin = origin;
    access.hold = hold;
    access.abandon = abandon;
    return post(access);
  endfunction

  function automatic int post_reg_reset(int cycles);
    access_t access = blank_access();
    access.reset = 1;
    access.cycles = cycles;
    return post(access);
  endfunction

  function automatic bit origin_pending();
    return reg_completed < origin_tag;
  endfunction

  function automatic void host_checks();
    if (!reg_checks) return;
    if ($isunknown(reg_ack)) mismatch("reg_ack unknown");
    if (!reg_ack && reg_rdata !== '0) mismatch($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    if (reg_ack && reg_now.we && reg_rdata !== '0) mismatch($sformatf("reg_rdata %h after a write", reg_rdata));
    if (reg_ack && !ack_before && !reg_req) mismatch("reg_ack rose without reg_req");
    if (!reg_ack && ack_before && reg_req && reg_rst_n && reg_reset_edge < 0)
      mismatch("reg_ack fell while reg_req was high");
    if (reg_reset_edge >= 0 && reg_edges >= reg_reset_edge && reg_ack !== 1'b0)
      mismatch("reg_ack high after an edge that sampled reg_rst_n low");
  endfunction

  // An abandoned access ends in a register reset, which starts in the same cycle.
  function automatic void abandon_access();
    reg_completed = reg_now.tag;
    reg_state = 0;
    if (reg_queue.size() == 0 || !reg_queue[0].reset) mismatch("bench: an abandoned access needs a register reset");
    else step_again = 1;
  endfunction

  function automatic void host_step();
    case (reg_state)
      0: if (reg_queue.size() > 0 && $realtime > reg_queue[0].not_before) begin
        reg_now = reg_queue.pop_front();
        reg_timer = 0;
        if (reg_now.reset) begin
          reg_rst_n = 0;
          reg_req = 0;
          reg_reset_edge = reg_edges + 1;
          reg_state = 4;
        end else begin
          reg_req = 1;
          reg_we = reg_now.we;
          reg_addr = reg_now.addr;
          reg_wdata = reg_now.wdata;
          if (reg_now.origin) begin
            origin_req_time = $realtime;
            origin_ack_time = -1;
          end
          reg_state = 1;
        end
      end
      1: begin
        reg_timer++;
        if (reg_ack === 1'b1) begin
          if (!reg_now.we) reg_value[reg_now.tag] = reg_rdata;
          if (reg_now.check && ((reg_rdata ^ reg_now.value) & reg_now.mask) != 0)
            mismatch($sformatf("register %h read %h, expected %h under mask %h",
                               reg_now.addr, reg_rdata, reg_now.value, reg_now.mask));
          if (reg_now.origin) origin_ack_time = $realtime;
          if (reg_now.hold) begin
            hold_acked = 1;
            reg_state = 2;
          end else begin
            reg_req = 0;
            reg_state = 3;
          end
        end else if (reg_now.abandon > 0 && reg_timer >= reg_now.abandon) begin
          abandon_access();
        end else if (reg_timer > ACCESS_LIMIT + (core_in_reset > 0 ? 200 : 0)) begin
          mismatch($sformatf("register access to %h not acknowledged in %0d reg_clk cycles",
                             reg_now.addr, reg_timer));
          reg_req = 0;
          reg_state = 3;
        end
      end
      2: if (hold_release) begin
        hold_release = 0;
        hold_acked = 0;
        reg_req = 0;
        reg_state = 3;
      end
      3: begin
        reg_timer++;
        if (reg_now.abandon > 0 && reg_timer >= reg_now.abandon && reg_ack === 1'b1) begin
          abandon_access();
        end else if (reg_ack === 1'b0 || reg_timer > 2 * ACCESS_LIMIT) begin
          if (reg_ack !== 1'b0) mismatch("reg_ack did not fall after reg_req fell");
          reg_completed = reg_now.tag;
          reg_state = 0;
        end
      end
      4: begin
        reg_timer++;
        if (reg_timer >= reg_now.cycles) begin
          reg_rst_n = 1;
          reg_reset_edge = -1;
          reg_completed = reg_now.tag;
          reg_state = 0;
        end
      end
      default: reg_state = 0;
    endcase
  endfunction

  // Sample at the falling edge of reg_clk, check, then drive for the next rising edge.
  initial begin : register_domain
    reg_now = blank_access();
    forever begin
      @(negedge reg_clk);
      host_checks();
      step_again = 0;
      if (!finished) host_step();
      if (step_again) host_step();
      ack_before = reg_ack;
    end
  end

  // DRAIN
  typedef struct {
    int tile;
    int beats;
    bit empty;
    int accept_edge;
  } response_t;

  int        drain_order = OFF;
  bit        drain_pending_only = 0;
  bit        drain_twice = 0;
  bit        drain_fullest = 0;
  bit        drain_wrong = 0;           // now and then a tile of the other lane
  int        drain_ready = 100;
  int        drain_on = 0;
  int        drain_off = 0;
  int        drain_pointer [LANES] = '{0, 0};
  int        drain_rotation [LANES] = '{0, 0};
  int        duty_count = 0;
  bit        manual = 0;              // names from manual_names, ready from manual_ready
  int        manual_names [LANES][$];
  bit        manual_ready = 1;
  bit        toggle_ready = 0;        // drn_rsp_ready inverted every cycle, the lanes in opposite phase
  int        held_offers = 0;
  int        forced_name [LANES] = '{-1, -1};
  int        walked = -1;              // newest triangle with an entry returned since the reset
  int        both_beats = 0;           // cycles in which both lanes' beats were taken
  int        last_side [LANES] = '{0, 0};  // bank of the lane named last, 0 for bank 2l
  int        held_name_edges [$];      // pending-only names given to any tile while the intake was held

  int        names [LANES][$];        // accepted names not yet answered, in order
  int        name_edges [LANES][$];
  int        named [256];             // own-lane names offered or accepted and not yet answered
  int        name_offer [LANES] = '{-1, -1};  // tile held on the lane's drn_req_tile
  int        repeat_name [LANES] = '{-1, -1};
  int        response_beats [LANES] = '{0, 0};
  response_t responses [LANES][$];
  int        wrong_names = 0;          // other-lane names answered
  int        first_beat_edge [LANES] = '{-1, -1};
  int        last_beat_edge [LANES] = '{-1, -1};
  bit        rsp_valid_before [LANES] = '{0, 0};
  bit        rsp_taken_before [LANES] = '{0, 0};
  logic [73:0] rsp_before [LANES];

  // Lane l serves the tiles with ty[0] ^ tx[1] = l.
  function automatic int lane_of(int tile);
    return ((tile >> 4) ^ (tile >> 1)) & 1;
  endfunction

  function automatic logic [73:0] rsp_fields(int lane);
    return {drn_rsp_tile[8 * lane +: 8], drn_rsp_entry[64 * lane +: 64], drn_rsp_last[lane], drn_rsp_empty[lane]};
  endfunction

  function automatic int order_tile(int order, int index);
    int x = 0;
    int y = 0;
    case (order)
      COLUMN: return ((index & 15) << 4) | (index >> 4);
      MORTON: begin
        for (int b = 0; b < 4; b++) begin
          x |= ((index >> (2 * b)) & 1) << b;
          y |= ((index >> (2 * b + 1)) & 1) << b;
        end
        return (y << 4) | x;
      end
      default: return index;
    endcase
  endfunction

  function automatic int current_order(int lane);
    return drain_order == ROTATE ? RASTER + drain_rotation[lane] % 3 : drain_order;
  endfunction

  // Entries of a tile that are likely in its queue. The walk takes triangles in order, so every
  // triangle up to the newest one with a returned entry has been classified, and so most
  // likely has one accepted a full store ago.
  function automatic int likely_queued(int tile);
    int horizon = walked + 4 > accepted - 80 ? walked + 4 : accepted - 80;
    int count = 0;
    foreach (pending[tile][k]) if (int'(pending[tile][k].number) <= horizon) count++;
    return count;
  endfunction

  function automatic bit may_name(int tile, bit likely);
    return named[tile] == 0 && (likely ? likely_queued(tile) > 0 : pending[tile].size() > 0);
  endfunction

  // Next tile of the lane in the current order.
  function automatic int next_in_order(int lane);
    int tile;
    do begin
      tile = order_tile(current_order(lane), drain_pointer[lane]);
      drain_pointer[lane]++;
      if (drain_pointer[lane] == 256) begin
        drain_pointer[lane] = 0;
        drain_rotation[lane]++;
      end
    end while (lane_of(tile) != lane);
    return tile;
  endfunction

  // Inverting tx[1] moves a tile to the other lane.
  function automatic int random_tile(int lane);
    int tile = $urandom_range(255);
    return lane_of(tile) == lane ? tile : tile ^ 2;
  endfunction

  // A tile of the other lane, one with expected entries where there is one.
  function automatic int wrong_tile(int lane);
    int start = $urandom_range(255);
    int tile;
    for (int step = 0; step < 256; step++) begin
      tile = (start + step) & 255;
      if (lane_of(tile) != lane && pending[tile].size() > 0) return tile;
    end
    return random_tile(1 - lane);
  endfunction

  // Tile of the lane with the most entries likely in its queue, the first found in the current
  // order. Naming it keeps its queue short and still claims entries, which suits the sustained run.
  function automatic int fullest_tile(int lane);
    int best = -1;
    int best_index = 0;
    int best_count = 0;
    int count;
    int index;
    int tile;
    for (int step = 0; step < 256; step++) begin
      index = (drain_pointer[lane] + step) & 255;
      tile = order_tile(current_order(lane), index);
      count = named[tile] == 0 && lane_of(tile) == lane ? likely_queued(tile) : 0;
      if (count > best_count) begin
        best = tile;
        best_count = count;
        best_index = index;
      end
    end
    if (best >= 0) begin
      if (best_index < drain_pointer[lane]) drain_rotation[lane]++;
      drain_pointer[lane] = (best_index + 1) & 255;
    end
    return best;
  endfunction

  // Tile (tx, ty) is in bank {ty[0] ^ tx[1], tx[0] ^ ty[1]}.
  function automatic int bank_of(int tile);
    return lane_of(tile) << 1 | ((tile ^ (tile >> 5)) & 1);
  endfunction

  // Tile of the lane whose oldest unclaimed entry is the oldest, among those whose oldest
  // unclaimed entry is in its queue, because TRIANGLE_CAPACITY later triangles have been accepted,
  // the last of them at least WRITE_ALLOWANCE cycles ago. When both of the lane's banks have such
  // a tile, the bank not named last goes first, because a run of reads on one bank holds its
  // writes and stalls the walk. A tile with a name unanswered is left out, since the entries that
  // name claims are only known when its response ends.
  function automatic int oldest_tile(int lane);
    int best [2] = '{-1, -1};
    int oldest [2];
    int number;
    int accept;
    int side;
    for (int tile = 0; tile < 256; tile++) begin
      if (lane_of(tile) != lane || named[tile] != 0 || pending[tile].size() == 0) continue;
      number = int'(pending[tile][0].number);
      if (number + TRIANGLE_CAPACITY >= accepted) continue;
      if (accepted_edge[number + TRIANGLE_CAPACITY] > edges + 1 - WRITE_ALLOWANCE) continue;
      accept = accepted_edge[number];
      side = bank_of(tile) & 1;
      if (best[side] < 0 || accept < oldest[side]) begin
        best[side] = tile;
        oldest[side] = accept;
      end
    end
    side = best[1 - last_side[lane]] >= 0 ? 1 - last_side[lane] : last_side[lane];
    if (best[side] >= 0) last_side[lane] = side;
    return best[side];
  endfunction

  // Next tile for the lane to name, or -1. Pending-only names go to tiles that likely hold an
  // entry, else to any tile with an expected entry.
  function automatic int choose_name(int lane);
    int tile;
    int start;
    if (drain_order == OFF) return -1;
    if (drain_wrong && $urandom_range(15) == 0) return wrong_tile(lane);
    // An entry that no triangle should have written is only found by naming its tile, so a
    // stream held this long also names tiles without expected entries.
    if (held_cycles > 64 || !drain_pending_only) begin
      if (drain_pending_only) held_name_edges.push_back(edges + 1);
      return drain_order == RANDOM ? random_tile(lane) : next_in_order(lane);
    end
    if (drain_order == OLDEST) return oldest_tile(lane);
    if (drain_fullest) begin
      tile = fullest_tile(lane);
      if (tile >= 0) return tile;
    end
    for (int likely = 1; likely >= 0; likely--) begin
      start = $urandom_range(255);
      for (int step = 0; step < 256; step++) begin
        tile = drain_order == RANDOM ? (start + step) & 255 : next_in_order(lane);
        if (lane_of(tile) == lane && may_name(tile, likely[0])) return tile;
      end
    end
    return -1;
  endfunction

  function automatic void set_drain(logic [295:0] payload);
    drain_order = int'(payload[3:0]);
    drain_pending_only = payload[4];
    drain_twice = payload[5];
    drain_fullest = payload[6];
    drain_wrong = payload[7];
    drain_ready = int'(payload[15:8]);
    drain_on = int'(payload[47:32]);
    drain_off = int'(payload[63:48]);
    duty_count = 0;
  endfunction

  // STIMULUS AND RESET STATE
  int   line = 0;
  int   stim_wait = 0;                // 0 none, 1 register access, 2 STATUS idle, 3 core reset
  bit   stim_done = 0;
  bit   stim_stop = 0;                // the rest of the stimulus is left out
  int   offer_line = -1;               // line held on tri_data, -2 for a made-up discard
  int   idle_left = 0;
  int   discards_left = 0;
  int   origin_group = 0;
  int   wait_tag = 0;
  int   mark_reached = -1;
  int   mark_released = -1;
  int   flip_line = -1;               // flipper accepted at the last edge, resolved now
  real  flip_time = 0;
  int   flip_number = 0;
  int   flips [3] = '{0, 0, 0};           // flippers taken at the old origin, the new one, either

  int   reset_stage = 0;              // 0 none, 1 wait host, 2 wait access, 3 phase, 4 low, 5 rising
  int   reset_mode = 0;               // see run_stimulus
  int   reset_cycles = 0;
  int   reset_phase = 0;
  logic [31:0] reset_value = '0;
  logic [31:0] reset_other = '0;
  int   reset_count = 0;
  bit   register_port_reset = 0;      // power-up order: the register port is reset before rst_n rises
  int   reset_m = 1;                  // first edge that samples rst_n low
  int   reset_n = -1;                 // first edge that samples rst_n high again
  bit   reset_settled = 0;
  bit   name_since_reset [LANES] = '{1, 1};
  bit   post_reset_name [LANES] = '{0, 0};  // the first name after a core reset returns an empty beat
  int   resets_done = 0;
  int   discarded = 0;                // transfers at edges m and m + 1 of a core reset

  bit   window_open = 0;
  bit   window_done = 0;
  int   window_first = 0;
  int   window_last = 0;
  int   window_least = 0;               // cycles
  int   window_level = 0;               // entries outstanding before the first edge
  int   window_entries = 0;
  int   window_held = 0;
  int   window_beats [LANES] = '{0, 0};
  int   window_empty [LANES] = '{0, 0};
  int   window_gaps [LANES] = '{0, 0};  // cycles in which the lane had no beat taken
  real  window_start_ns = 0;
  real  window_end_ns = 0;

  // Level and counters after each edge from the one before the window's earliest start.
  typedef struct {
    int  level;
    int  entries;
    int  held;
    int  beats [LANES];
    int  empty [LANES];
    int  gaps [LANES];
    real time_ns;
  } window_point_t;

  window_point_t window_trace [$];
  int            level_edge [int];       // first traced edge after which each level held

  bit          held_origin_armed = 0;   // ORIGIN write posted once the intake is held
  int          held_origin_after = 0;
  logic [31:0] held_origin = '0;
  int          watched_first = -1;      // first of the two triangles that waited at the intake
  int          watched_returned = 0;

  function automatic bit in_reset_window(int edge_number);
    return reset_m >= 0 && edge_number >= reset_m && (reset_n < 0 || edge_number <= reset_n + 2);
  endfunction

  function automatic logic [7:0] op_of(int index);
    return stim[index][303:296];
  endfunction

  function automatic logic [295:0] payload_of(int index);
    return stim[index][295:0];
  endfunction

  // Random triangles that write nothing: DISCARD over a single tile, or edge 0 at E = -1 over
  // a box of two or more windows, or the whole region.
  function automatic logic [295:0] made_up(bit null_edge, bit whole);
    logic [295:0] word;
    int x;
    int y;
    for (int part = 0; part < 9; part++) word[part * 32 +: 32] = $urandom;
    word[295:288] = 8'($urandom);
    if (null_edge) begin
      word[75:0] = {40'hFF_FFFF_FFFF, 18'h0, 18'h0};
      x = $urandom_range(7);
      y = $urandom_range(12);
      word[243:228] = whole ? 16'hF0F0 : {4'(y + $urandom_range(3)), 4'(y), 4'(x + 4 + $urandom_range(4)), 4'(x)};
    end else begin
      word[235:232] = word[231:228];
      word[243:240] = word[239:236];
      word[295] = 1'b1;
    end
    return word;
  endfunction

  // Core reset sequence, stepped once a cycle.
  function automatic void step_reset();
    real phase;
    case (reset_stage)
      1: if (reg_queue.size() == 0 && reg_state == 0) begin
        if (reset_mode == 1) void'(post_access(1, ORIGIN, reset_value, 1));
        if (reset_mode == 2) void'(post_access(1, ORIGIN, reset_value, 0, 1));
        reset_stage = 2;
      end
      2: if ((reset_mode != 1 || (reg_state == 1 && reg_now.origin)) && (reset_mode != 2 || hold_acked)) begin
        reset_stage = 3;
        reset_count = 0;
      end
      3: begin
        phase = $realtime + period_ns / 2 - reg_offset_ns;
        phase = phase - REG_PERIOD * $floor(phase / REG_PERIOD);
        reset_count++;
        // A write that meets the reset must not reach the core first, so it takes no phase.
        if (reset_mode == 1 || (phase >= 0.5 * reset_phase && phase < 0.5 * reset_phase + 0.5) ||
            reset_count > 100) begin
          $display("%0t core reset %0d: %.3f ns after a reg_clk edge, mode %0d, %0d cycles",
                   $time, resets_done + 1, phase, reset_mode, reset_cycles);
          rst_n = 0;
          reset_m = edges + 1;
          reset_n = -1;
          reset_settled = 0;
          reset_count = reset_cycles;
          core_in_reset++;
          for (int lane = 0; lane < LANES; lane++)
            if (name_offer[lane] < 0 && forced_name[lane] < 0) forced_name[lane] = last_tile[lane];
          if (reset_mode == 3) begin
            void'(post_access(1, ORIGIN, reset_value, 0, 0, 2));
            void'(post_reg_reset(2));
            void'(post_access(1, ORIGIN, reset_other, 1));
            void'(post_read(ORIGIN, 1, reset_other));
          end
          reset_stage = 4;
          stim_wait = 0;
          line++;
        end
      end
      4: begin
        reset_count--;
        if (reset_count == 0) begin
          rst_n = 1;
          reset_n = edges + 1;
          resets_done++;
          if (reset_mode == 2) hold_release = 1;
          if (reset_mode == 1) void'(post_read(ORIGIN, 1, reset_value));
          else if (reset_mode != 3) void'(post_read(ORIGIN, 1, 32'h0, '1, $realtime + period_ns / 2));
          reset_stage = 5;
        end
      end
      5: if (edges >= reset_n + 2) begin
        core_in_reset--;
        reset_stage = 0;
      end
      default: ;
    endcase
  endfunction

  // Advances the stimulus until a triangle is offered or the stream has to wait.
  function automatic void run_stimulus();
    logic [295:0] payload;
    if (stim_stop) stim_done = 1;
    for (int guard = 0; guard < 8 && offer_line == -1 && !stim_done; guard++) begin
      case (stim_wait)
        1: begin
          if (reg_completed < wait_tag) return;
          stim_wait = 0;
          line++;
        end
        2: begin
          if (reg_completed < wait_tag) return;
          if (reg_value[wait_tag][0] !== 1'b0) begin
            wait_tag = post_read(STATUS, 1, 32'h0, 32'hFFFF_FFFE);
            return;
          end
          stim_wait = 0;
          line++;
        end
        3: return;
        default: ;
      endcase

      payload = payload_of(line);
      case (op_of(line))
        OP_TRI: begin
          if (origin_pending()) return;
          offer_line = line;
          tri_data = payload;
        end
        OP_FLIP: begin
          offer_line = line;
          tri_data = payload;
        end
        OP_ORIGIN: begin
          if (payload[48]) begin
            held_origin = payload[31:0];
            held_origin_after = int'(payload[47:32]);
            held_origin_armed = 1;
            line++;
            continue;
          end
          if (origin_pending() || reg_queue.size() > 0) return;
          void'(post_access(1, ORIGIN, payload[31:0], 1));
          origin_group++;
          line++;
        end
        OP_IDLE: begin
          if (idle_left == 0) idle_left = int'(payload[15:0]);
          idle_left--;
          if (idle_left == 0) line++;
          return;
        end
        OP_DISCARDS: begin
          if (discards_left == 0) discards_left = int'(payload[15:0]);
          offer_line = -2;
          tri_data = made_up(payload[16], payload[17]);
        end
        OP_MARK: begin
          mark_reached = int'(payload[7:0]);
          if (mark_released != mark_reached) return;
          line++;
        end
        // Core reset modes: 0 quiet, 1 an ORIGIN write meets the reset, 2 one acknowledged before
        // it, 3 one abandoned by a register reset during it and another written after that.
        OP_RESET: begin
          if (origin_pending()) return;
          reset_cycles = int'(payload[7:0]);
          reset_phase = int'(payload[11:8]);
          reset_mode = int'(payload[15:12]);
          reset_value = payload[63:32];
          reset_other = payload[95:64];
          reset_stage = 1;
          stim_wait = 3;
          return;
        end
        OP_REG_RESET: begin
          if (origin_pending() || reg_queue.size() > 0 || reg_state != 0) return;
          if (payload[15:12] != 0)
            void'(post_access(payload[24], payload[31:28], payload[63:32], 0, 0, int'(payload[23:16])));
          void'(post_reg_reset(int'(payload[7:0])));
          wait_tag = post_read(ORIGIN, payload[96], payload[95:64]);
          if (payload[160]) begin
            void'(post_access(1, ORIGIN, payload[159:128]));
            wait_tag = post_read(ORIGIN, 1, payload[159:128]);
          end
          if (payload[15:12] == 0) begin
            line++;
          end else begin
            stim_wait = 1;
            return;
          end
        end
        OP_WRITE: begin
          wait_tag = post_access(1, payload[3:0], payload[63:32]);
          stim_wait = 1;
          return;
        end
        OP_READ: begin
          wait_tag = post_read(payload[3:0], 1, payload[63:32], payload[95:64]);
          stim_wait = 1;
          return;
        end
        OP_DRAIN: begin
          set_drain(payload);
          line++;
        end
        OP_WAIT_IDLE: begin
          if (origin_pending()) return;
          wait_tag = post_read(STATUS, 1, 32'h0, 32'hFFFF_FFFE);
          stim_wait = 2;
          return;
        end
        // A core clock slower than specified, in ps, or 0 to return to the specified one. It changes
        // only between register accesses, and the half period in progress keeps its length.
        OP_CLOCK: begin
          if (reg_queue.size() > 0 || reg_state != 0) return;
          period_ns = payload[15:0] == 0 ? specified_period_ns : real'(int'(payload[15:0])) / 1000.0;
          $display("%0t core clock period %.3f ns", $time, period_ns);
          line++;
        end
        OP_WINDOW: begin
          window_open = 1;
          window_first = edges + 2;
          window_least = int'(payload[15:0]);
          line++;
        end
        OP_END: begin
          stim_done = 1;
          if (exp_row != int'(payload[31:0]))
            mismatch($sformatf("bench: %0d of %0d expected rows used", exp_row, payload[31:0]));
        end
        default: begin
          mismatch($sformatf("bench: unknown operation %h on stimulus line %0d", op_of(line), line));
          stim_done = 1;
        end
      endcase
    end
  endfunction

  // CORE DOMAIN CHECKS
  function automatic void core_checks();
    bit ready_low = reset_m >= 0 && edges >= reset_m + 1 && (reset_n < 0 || edges <= reset_n + 1);
    bit ready_high = reset_n >= 0 && edges == reset_n + 2;
    if (ready_low && (tri_ready !== 1'b0 || drn_req_ready !== 2'b00))
      mismatch($sformatf("ready high %0d edges into a core reset (tri_ready %b, drn_req_ready %b)",
                         edges - reset_m, tri_ready, drn_req_ready));
    if (ready_high && (tri_ready !== 1'b1 || drn_req_ready !== 2'b11))
      mismatch($sformatf("ready not high two edges after a core reset (tri_ready %b, drn_req_ready %b)",
                         tri_ready, drn_req_ready));
    if (startup && edges < reset_m + 2) return;
    if ($isunknown({tri_ready, drn_req_ready, drn_rsp_valid})) mismatch("unknown ready or valid");
    for (int lane = 0; lane < LANES; lane++) lane_checks(lane);
  endfunction

  function automatic void lane_checks(int lane);
    logic [73:0] beat = rsp_fields(lane);
    if (edges >= reset_m + 2 && !name_since_reset[lane] && drn_rsp_valid[lane] !== 1'b0)
      mismatch($sformatf("lane %0d: drn_rsp_valid high after a core reset", lane));
    if (drn_rsp_valid[lane] !== 1'b1 && beat !== '0)
      mismatch($sformatf("lane %0d: response outputs not zero while drn_rsp_valid is low: %s", lane,
                         $sformatf("tile %h entry %h last %b empty %b", beat[73:66], beat[65:2], beat[1], beat[0])));
    if (drn_rsp_valid[lane] === 1'b1 && beat[0] && (!beat[1] || beat[65:2] !== '0))
      mismatch($sformatf("lane %0d: empty beat without drn_rsp_last or with a nonzero entry", lane));
    if (rsp_valid_before[lane] && !rsp_taken_before[lane] && !(reset_m >= 0 && edges <= reset_m + 2) &&
        (drn_rsp_valid[lane] !== 1'b1 || beat !== rsp_before[lane]))
      mismatch($sformatf("lane %0d: response beat changed before it was taken", lane));
  endfunction

  function automatic void check_entry(int tile, logic [63:0] value);
    expect_t want;
    if (pending[tile].size() == 0) begin
      mismatch($sformatf("tile %h returned entry %h that no triangle wrote", tile, value));
      return;
    end
    want = pending[tile].pop_front();
    outstanding--;
    if (int'(want.number) > walked) walked = int'(want.number);
    if (watched_first >= 0 && int'(want.number) - watched_first inside {0, 1} && value === want.value)
      watched_returned++;
    if (value === want.value && !(want.either && new_seen[want.group])) return;
    if (want.either && value === want.other) begin
      new_seen[want.group] = 1;
      return;
    end
    if (want.either && value === want.value)
      mismatch($sformatf("tile %h: entry %h took the old origin after an earlier triangle took the new one",
                         tile, value));
    else
      mismatch($sformatf("tile %h returned %h, expected %h%s", tile, value, want.value,
                         want.either ? $sformatf(" or %h", want.other) : ""));
  endfunction

  function automatic void take_beat(int lane);
    logic [73:0] beat = rsp_fields(lane);
    int tile = int'(beat[73:66]);
    response_t done;
    beats_total++;
    quiet_cycles = 0;
    last_beat_edge[lane] = edges + 1;
    if (first_beat_edge[lane] < 0) first_beat_edge[lane] = edges + 1;
    if (names[lane].size() == 0) begin
      mismatch($sformatf("lane %0d: beat for tile %h without an accepted name", lane, tile));
      return;
    end
    if (tile != names[lane][0])
      mismatch($sformatf("lane %0d: beat for tile %h while tile %h was named first", lane, tile, names[lane][0]));
    if (post_reset_name[lane]) begin
      post_reset_name[lane] = 0;
      if (!beat[0])
        mismatch($sformatf("lane %0d: tile %h named right after a core reset returned entry %h", lane, tile,
                           beat[65:2]));
    end
    if (lane_of(names[lane][0]) != lane) begin
      if (!beat[0] || !beat[1])
        mismatch($sformatf("lane %0d: tile %h of the other lane answered with entry %h, last %b, empty %b", lane,
                           tile, beat[65:2], beat[1], beat[0]));
    end else if (!beat[0]) begin
      response_beats[lane]++;
      check_entry(tile, beat[65:2]);
    end
    if (!beat[1]) return;
    done.tile = tile;
    done.beats = response_beats[lane];
    done.empty = beat[0];
    done.accept_edge = name_edges[lane][0];
    responses[lane].push_back(done);
    response_beats[lane] = 0;
    if (lane_of(names[lane][0]) != lane) wrong_names++;
    else if (named[names[lane][0]] > 0) named[names[lane][0]]--;
    void'(names[lane].pop_front());
    void'(name_edges[lane].pop_front());
  endfunction

  function automatic void resolve_flip();
    int resolution = EITHER;
    if (flip_line < 0) return;
    if (origin_req_time < 0 || flip_time < origin_req_time) resolution = OLD;
    else if (origin_ack_time >= 0 && flip_time > origin_ack_time) resolution = NEW;
    push_line(flip_line, resolution, origin_group, flip_number);
    flips[resolution]++;
    flip_line = -1;
  endfunction

  function automatic void accept_triangle();
    int entries_before = entries_total;
    quiet_cycles = 0;
    if (in_reset_window(edges + 1)) begin
      if (edges + 1 > reset_m + 1) mismatch("triangle accepted while tri_ready should be low in a core reset");
      discarded++;
      return;                           // discarded with the work in flight, offered again
    end
    if (offer_line >= 0 && op_of(offer_line) == OP_FLIP) begin
      flip_line = offer_line;
      flip_time = $realtime + period_ns / 2;
      flip_number = accepted;
    end else if (offer_line >= 0) begin
      push_line(offer_line, OLD, origin_group, accepted);
    end
    if (window_open && edges + 1 >= window_first)
      window_entries += entries_total - entries_before;
    accepted_edge.push_back(edges + 1);
    accepted++;
    if (offer_line == -2) begin
      discards_left--;
      if (discards_left == 0) line++;
    end else begin
      line++;
    end
    offer_line = -1;
  endfunction

  function automatic void accept_name(int lane);
    int tile = name_offer[lane];
    quiet_cycles = 0;
    if (in_reset_window(edges + 1)) begin
      if (edges + 1 > reset_m + 1)
        mismatch($sformatf("lane %0d: tile name accepted while drn_req_ready should be low in a core reset", lane));
      if (lane_of(tile) == lane) named[tile]--;
      forced_name[lane] = tile;
      discarded++;
    end else begin
      names[lane].push_back(tile);
      name_edges[lane].push_back(edges + 1);
      if (!name_since_reset[lane]) begin
        name_since_reset[lane] = 1;
        post_reset_name[lane] = edges + 1 <= reset_n + 4;
      end
    end
    name_offer[lane] = -1;
  endfunction

  function automatic void drive_names(int lane, bit duty_on);
    int tile = -1;
    if (name_offer[lane] < 0) begin
      if (forced_name[lane] >= 0) begin
        tile = forced_name[lane];
        forced_name[lane] = -1;
      end else if (manual) begin
        if (manual_names[lane].size() > 0) tile = manual_names[lane].pop_front();
      end else if (repeat_name[lane] >= 0) begin
        tile = repeat_name[lane];
        repeat_name[lane] = -1;
      end else if (duty_on) begin
        tile = choose_name(lane);
        if (tile >= 0 && drain_twice && lane_of(tile) == lane) repeat_name[lane] = tile;
      end
      if (tile >= 0) begin
        name_offer[lane] = tile;
        if (lane_of(tile) == lane) named[tile]++;
      end
    end
    drn_req_valid[lane] = name_offer[lane] >= 0;
    drn_req_tile[8 * lane +: 8] = name_offer[lane] >= 0 ? 8'(name_offer[lane]) : 8'h00;
  endfunction

  // Work in flight is cut off at the reset, after the beats that may still come at edge m + 2.
  function automatic void settle_reset();
    foreach (named[tile]) named[tile] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      names[lane].delete();
      name_edges[lane].delete();
      if (name_offer[lane] >= 0 && lane_of(name_offer[lane]) == lane) named[name_offer[lane]]++;
      repeat_name[lane] = -1;
      response_beats[lane] = 0;
      name_since_reset[lane] = 0;
    end
    for (int tile = 0; tile < 256; tile++) pending[tile].delete();
    outstanding = 0;
    foreach (new_seen[group]) new_seen[group] = 0;
    accepted = 0;
    accepted_edge.delete();
    walked = -1;
    flip_line = -1;
    reset_settled = 1;
  endfunction

  // The window can start at any edge from window_first on. It ends at the first edge that leaves a
  // level of entries outstanding that was also the level before an edge at least the least length
  // earlier, and starts at the earliest such edge. The block has then returned as many entries as
  // it accepted within the window.
  function automatic void step_window();
    int edge_number = edges + 1;
    window_point_t point;
    window_point_t opening;
    int start;
    if (edge_number < window_first - 1) return;
    point.level = outstanding;
    point.entries = window_entries;
    point.held = window_held;
    point.beats = window_beats;
    point.empty = window_empty;
    point.gaps = window_gaps;
    point.time_ns = $realtime + period_ns / 2;
    window_trace.push_back(point);
    if (!level_edge.exists(outstanding)) level_edge[outstanding] = edge_number;
    if (edge_number < window_first + window_least - 1) return;

    if (level_edge[outstanding] <= edge_number - window_least) begin
      start = level_edge[outstanding] + 1;
    end else if (edge_number >= window_first + 4 * window_least) begin
      start = window_first;
      mismatch($sformatf("window: %0d entries outstanding after %0d cycles, %0d at its start", outstanding,
                         edge_number - start + 1, window_trace[0].level));
    end else begin
      return;
    end
    opening = window_trace[start - window_first];
    window_start_ns = window_trace[start - window_first + 1].time_ns;
    window_end_ns = point.time_ns;
    window_first = start;
    window_last = edge_number;
    window_level = opening.level;
    window_entries -= opening.entries;
    window_held -= opening.held;
    for (int lane = 0; lane < LANES; lane++) begin
      window_beats[lane] -= opening.beats[lane];
      window_empty[lane] -= opening.empty[lane];
      window_gaps[lane] -= opening.gaps[lane];
    end
    window_open = 0;
    window_done = 1;
  endfunction

  // One lane's response channel: ready for the next edge, and the beat taken at it.
  function automatic bit response_cycle(int lane);
    bit ready;
    bit beat;
    if (toggle_ready) ready = lane == 0 ? !drn_rsp_ready[0] : drn_rsp_ready[0];
    else ready = manual ? manual_ready : ($urandom_range(99) < drain_ready);
    drn_rsp_ready[lane] = ready;
    if (drn_rsp_valid[lane] === 1'b1 && !ready) held_offers++;
    // The outputs start from any value, and the power-up reset clears them only after its third edge.
    beat = drn_rsp_valid[lane] === 1'b1 && ready && edges >= 3;
    if (beat) take_beat(lane);
    rsp_valid_before[lane] = drn_rsp_valid[lane] === 1'b1;
    rsp_taken_before[lane] = beat;
    rsp_before[lane] = rsp_fields(lane);
    if (window_open && edges + 1 >= window_first) begin
      if (beat && rsp_before[lane][0]) window_empty[lane]++;
      else if (beat) window_beats[lane]++;
      else window_gaps[lane]++;
    end
    return beat;
  endfunction

  // One core cycle: sample at the falling edge, check, then drive for the next rising edge.
  // A transfer at that edge is known now, because ready and valid are both settled.
  function automatic void core_cycle();
    bit beats [LANES];
    bit duty_on;

    core_checks();
    resolve_flip();

    // lane 1 first, so that toggling reads lane 0's ready of the last cycle
    for (int lane = LANES - 1; lane >= 0; lane--) beats[lane] = response_cycle(lane);
    if (beats[0] && beats[1]) both_beats++;
    if (!reset_settled && edges >= reset_m + 1) settle_reset();

    step_reset();
    if (offer_line == -1 && running) run_stimulus();
    tri_valid = offer_line != -1;
    held_cycles = offer_line != -1 && tri_ready !== 1'b1 ? held_cycles + 1 : 0;
    if (window_open && edges + 1 >= window_first && offer_line != -1 && tri_ready !== 1'b1) window_held++;
    if (offer_line != -1 && tri_ready === 1'b1) accept_triangle();

    duty_count++;
    duty_on = drain_on == 0 || (duty_count % (drain_on + drain_off)) < drain_on;
    for (int lane = 0; lane < LANES; lane++) begin
      drive_names(lane, duty_on);
      if (name_offer[lane] >= 0 && drn_req_ready[lane] === 1'b1) accept_name(lane);
    end

    if (window_open) step_window();
  endfunction

  initial begin : core_domain
    foreach (named[tile]) named[tile] = 0;
    foreach (new_seen[group]) new_seen[group] = 0;
    forever begin
      @(negedge clk);
      quiet_cycles++;
      if (!finished) core_cycle();
      if (startup && edges >= 6 && register_port_reset) begin
        rst_n = 1;
        reset_n = edges + 1;
        core_in_reset = 0;
        startup = 0;
      end
    end
  end

  // PHASE HELPERS
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_tag_done(int tag);
    while (reg_completed < tag) @(posedge clk);
  endtask

  task automatic wait_mark(int number);
    while (mark_reached != number) @(posedge clk);
  endtask

  task automatic read_now(logic [3:0] addr, output logic [31:0] value);
    int tag = post_read(addr);
    wait_tag_done(tag);
    value = reg_value[tag];
  endtask

  task automatic read_stalls(output logic [31:0] counts [4]);
    for (int bank = 0; bank < 4; bank++) read_now(STALL0 + 4'(bank), counts[bank]);
  endtask

  task automatic wait_backpressure(int cycles);
    while (held_cycles < cycles) @(posedge clk);
  endtask

  function automatic bit drain_busy();
    for (int lane = 0; lane < LANES; lane++)
      if (names[lane].size() > 0 || name_offer[lane] >= 0 || manual_names[lane].size() > 0) return 1;
    return 0;
  endfunction

  task automatic wait_responses();
    while (drain_busy()) @(posedge clk);
  endtask

  // Names each tile by hand on the given lane with drn_rsp_ready high, and checks the entries of
  // each response. A count of zero asks for one empty beat.
  task automatic name_on_lanes(int tiles [$], int lanes [$], int counts [$], string what);
    int first [LANES];
    int taken [LANES];
    int lane;
    int index;
    for (lane = 0; lane < LANES; lane++) begin
      first[lane] = responses[lane].size();
      taken[lane] = 0;
    end
    manual = 1;
    manual_ready = 1;
    foreach (tiles[k]) manual_names[lanes[k]].push_back(tiles[k]);
    wait_responses();
    foreach (tiles[k]) begin
      lane = lanes[k];
      index = first[lane] + taken[lane];
      taken[lane]++;
      if (index >= responses[lane].size())
        mismatch($sformatf("%s: no response for tile %h on lane %0d", what, tiles[k], lane));
      else if (responses[lane][index].beats != counts[k] || (counts[k] == 0 && !responses[lane][index].empty))
        mismatch($sformatf("%s: tile %h returned %0d entries on lane %0d, expected %0d%s", what, tiles[k],
                           responses[lane][index].beats, lane, counts[k],
                           counts[k] == 0 ? " and an empty beat" : ""));
    end
    manual = 0;
  endtask

  task automatic name_exactly(int tiles [$], int counts [$], string what);
    int lanes [$];
    foreach (tiles[k]) lanes.push_back(lane_of(tiles[k]));
    name_on_lanes(tiles, lanes, counts, what);
  endtask

  // Drains until every expected entry has arrived and STATUS reads idle, then names every
  // tile once more, which must return only empty beats.
  task automatic drain_out();
    logic [31:0] status = '1;
    int tiles [$];
    int counts [$];
    int start;
    while (!stim_done || offer_line != -1 || flip_line >= 0 || reset_stage != 0) @(posedge clk);
    for (int attempt = 0; attempt < 10 && status[0] !== 1'b0; attempt++) begin
      drain_order = ROTATE;
      drain_pending_only = 1;
      drain_twice = 0;
      drain_fullest = 0;
      drain_on = 0;
      drain_ready = 100;
      start = edges;
      while (count_pending() > 0 && edges - start < 4000) @(posedge clk);
      drain_order = OFF;
      wait_responses();
      read_now(STATUS, status);
      if (status[0] !== 1'b0) begin
        drain_order = RASTER;
        drain_pending_only = 0;
        drain_pointer = '{0, 0};
        wait_edges(256);
        drain_order = OFF;
        wait_responses();
      end
    end
    if (status !== 32'h0) mismatch($sformatf("STATUS reads %h at the end", status));

    for (int tile = 0; tile < 256; tile++) if (pending[tile].size() > 0) begin
      tiles.push_back(tile);
      counts.push_back(pending[tile].size());
      if (pending[tile].size() > 4)
        mismatch($sformatf("tile %h has %0d entries outstanding while STATUS reads idle", tile,
                           pending[tile].size()));
    end
    if (tiles.size() > 0) name_exactly(tiles, counts, "named after STATUS read idle");
    tiles.delete();
    counts.delete();
    for (int index = 0; index < 256; index++) begin
      tiles.push_back(order_tile(MORTON, index));
      counts.push_back(0);
    end
    name_exactly(tiles, counts, "final sweep");
    if (count_pending() != 0) mismatch($sformatf("%0d expected entries never arrived", count_pending()));
  endtask

  task automatic end_run();
    finished = 1;
    $display("stimulus lines %0d, entries %0d, beats %0d, register accesses %0d", line, entries_total,
             beats_total, reg_completed);
    if (wrong_names > 0) $display("names of the other lane's tiles %0d, each answered by one empty beat", wrong_names);
    if (resets_done > 0)
      $display("core resets %0d, transfers discarded by them %0d", resets_done, discarded);
    if (flips[OLD] + flips[NEW] + flips[EITHER] > 0)
      $display("flippers accepted before reg_req %0d, after reg_ack %0d, in between %0d", flips[OLD],
               flips[NEW], flips[EITHER]);
    $display("FIGURE cycles %0d", edges);
    if (errors > 0) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // TEST PHASES

  // The rate is measured at the intake. A triangle is offered every cycle, so the store stays
  // full and each acceptance in the window stands for one triangle that leaves the store for the
  // walk. Null triangles fill the store first. The window starts and ends at the same level of
  // entries outstanding, so its entries over its length are also the entries returned a cycle.
  task automatic workload_phase();
    logic [31:0] stalls [4];
    int claims [5];
    int held_names = 0;
    int length;
    real rate;
    wait (window_done);

    // The drain's end-of-stimulus fallback must not start before the window closes.
    if (stim_done) mismatch("bench: the stimulus ran out before the window closed");
    stim_stop = 1;
    length = window_last - window_first + 1;
    rate = real'(window_entries) / real'(length);
    $display("FIGURE entries_per_cycle %.3f", rate);
    $display("FIGURE window_start_ns %.3f", window_start_ns);
    $display("FIGURE window_end_ns %.3f", window_end_ns);
    $display("window of %0d cycles from edge %0d at %0d entries outstanding: %0d entries, intake held %0d cycles",
             length, window_first, window_level, window_entries, window_held);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (claims[size]) claims[size] = 0;
      foreach (responses[lane][k])
        if (responses[lane][k].accept_edge >= window_first && responses[lane][k].accept_edge <= window_last)
          claims[responses[lane][k].beats]++;
      $display("lane %0d in the window: %0d entries, %0d empty beats, %0d cycles without a beat", lane,
               window_beats[lane], window_empty[lane], window_gaps[lane]);
      $display("lane %0d names accepted in the window by entries returned, 0 to 4: %0d %0d %0d %0d %0d", lane,
               claims[0], claims[1], claims[2], claims[3], claims[4]);
    end
    foreach (held_name_edges[k]) held_names += held_name_edges[k] inside {[window_first:window_last]};
    $display("names offered in the window because the intake was held: %0d", held_names);
    if (window_entries < 2 * length)
      mismatch($sformatf("sustained rate %.4f entries a cycle, %0d entries in %0d cycles", rate, window_entries,
                         length));
    read_stalls(stalls);
    $display("stall cycles per bank at the window end: %0d %0d %0d %0d", stalls[0], stalls[1],
             stalls[2], stalls[3]);
  endtask

  task automatic idle_phase();
    wait (window_open);
    while (!window_done) begin
      @(negedge clk);
      if (tri_ready !== 1'b1 || drn_req_ready !== 2'b11)
        mismatch($sformatf("ready low while idle (tri_ready %b, drn_req_ready %b)", tri_ready, drn_req_ready));
    end
    $display("FIGURE window_start_ns %.3f", window_start_ns);
    $display("FIGURE window_end_ns %.3f", window_end_ns);
  endtask

  task automatic stall_phase();
    logic [31:0] first [4];
    logic [31:0] again [4];
    logic [31:0] status;
    int hot = 0;
    int counting = 0;

    // one tile full
    wait_backpressure(100);
    read_stalls(first);
    read_now(STATUS, status);
    $display("stall counters with one tile full: %0d %0d %0d %0d", first[0], first[1], first[2], first[3]);
    if (status !== 32'h1) mismatch($sformatf("STATUS reads %h while the walk is stalled", status));
    for (int bank = 0; bank < 4; bank++) if (first[bank] != 0) begin
      counting++;
      hot = bank;
    end
    if (counting != 1) mismatch($sformatf("%0d stall counters count for one full tile", counting));
    read_now(STALL0 + 4'(hot), again[hot]);
    if (again[hot] <= first[hot]) mismatch("stall counter did not grow while the walk was stalled");
    drain_order = ROTATE;
    drain_pending_only = 1;

    // counters hold while idle, and a write clears only its own
    wait_mark(1);
    read_stalls(first);
    read_stalls(again);
    for (int bank = 0; bank < 4; bank++)
      if (again[bank] != first[bank]) mismatch($sformatf("STALL%0d moved while idle", bank));
    wait_tag_done(post_access(1, STALL0 + 4'(hot), 32'hFFFF_FFFF));
    first[hot] = 0;
    read_stalls(again);
    for (int bank = 0; bank < 4; bank++)
      if (again[bank] != first[bank])
        mismatch($sformatf("STALL%0d reads %0d after a write to STALL%0d", bank, again[bank], hot));
    mark_released = 1;

    // eight tiles full
    wait_backpressure(100);
    read_stalls(again);
    $display("stall counters with eight tiles full: %0d %0d %0d %0d", again[0], again[1], again[2], again[3]);
    counting = 0;
    for (int bank = 0; bank < 4; bank++) if (again[bank] > first[bank]) counting++;
    if (counting == 0) mismatch("no stall counter moved while eight tiles were full");
    drain_order = RASTER;
    drain_pending_only = 1;
    wait_mark(2);
    mark_released = 2;

    // one full tile at a time stalls the walk because of its bank alone
    for (int number = 0; number < 4; number++) begin
      wait_mark(3 + 2 * number);
      read_stalls(first);
      mark_released = 3 + 2 * number;
      wait_mark(4 + 2 * number);
      wait_edges(150);
      read_stalls(again);
      counting = 0;
      for (int bank = 0; bank < 4; bank++) if (again[bank] != first[bank]) begin
        counting++;
        hot = bank;
      end
      $display("tile %0d of the row: STALL%0d counts", number, hot);
      if (counting != 1) mismatch($sformatf("%0d stall counters count for tile %0d of the row", counting, number));
      mark_released = 4 + 2 * number;
    end
  endtask

  task automatic drain_phase();
    int tiles [$];
    int counts [$];
    int lanes [$];
    int entries [LANES];
    int tile;
    int lane;
    int first;
    int span;

    // back-to-back two-entry tiles on both lanes at once
    wait_mark(1);
    for (int index = 0; index < 128; index++) begin
      tiles.push_back(index);
      counts.push_back(2);
    end
    first_beat_edge = '{-1, -1};
    both_beats = 0;
    name_exactly(tiles, counts, "back-to-back two-entry tiles");
    for (lane = 0; lane < LANES; lane++) begin
      span = last_beat_edge[lane] - first_beat_edge[lane] + 1;
      $display("back-to-back drain: lane %0d returned 128 entries in %0d cycles from edge %0d", lane, span,
               first_beat_edge[lane]);
      if (span != 128) mismatch($sformatf("lane %0d: 128 entries of back-to-back names took %0d cycles", lane, span));
    end
    $display("back-to-back drain: both lanes returned an entry in %0d cycles", both_beats);
    if (both_beats < 120) mismatch($sformatf("the lanes returned entries together in only %0d cycles", both_beats));
    mark_released = 1;

    // a tile named twice in a row, with drn_rsp_ready low in the middle of the first response
    wait_mark(2);
    for (int pick = 0; pick < 4; pick++) begin
      tile = (8 + pick % 2) << 4 | (pick * 5);
      lane = lane_of(tile);
      first = responses[lane].size();
      manual = 1;
      manual_ready = 1;
      manual_names[lane].push_back(tile);
      manual_names[lane].push_back(tile);
      while (responses[lane].size() == first && response_beats[lane] == 0) @(posedge clk);
      manual_ready = 0;
      wait_edges(2 + pick);
      manual_ready = 1;
      wait_responses();
      if (responses[lane].size() < first + 2 || responses[lane][first].beats != 4 ||
          !responses[lane][first + 1].empty)
        mismatch($sformatf("tile %h named twice did not return four entries and then an empty beat", tile));
    end
    manual = 0;
    drain_order = RASTER;
    drain_pending_only = 1;
    drain_ready = 70;
    first = edges;
    while (count_pending() > 0 && edges - first < 5000) @(posedge clk);
    drain_order = OFF;
    wait_responses();
    mark_released = 2;

    // back-to-back tiles of one to four entries
    wait_mark(3);
    tiles.delete();
    counts.delete();
    entries = '{0, 0};
    for (int index = 0; index < 32; index++) begin
      tile = 'hC0 | ((index * 5) & 31);
      lane = lane_of(tile);
      tiles.push_back(tile);
      counts.push_back(((index * 5) & 15) / 4 + 1);
      entries[lane] += counts[index];
    end
    first_beat_edge = '{-1, -1};
    name_exactly(tiles, counts, "back-to-back tiles of one to four entries");
    for (lane = 0; lane < LANES; lane++) begin
      span = last_beat_edge[lane] - first_beat_edge[lane] + 1;
      $display("back-to-back drain: lane %0d returned %0d entries of one to four a tile in %0d cycles", lane,
               entries[lane], span);
      if (span != entries[lane])
        mismatch($sformatf("lane %0d: %0d entries of back-to-back names took %0d cycles", lane, entries[lane], span));
    end
    mark_released = 3;

    // each full tile named first on the other lane, which claims nothing, then on its own
    wait_mark(4);
    tiles.delete();
    counts.delete();
    for (int own = 0; own < 2; own++) begin
      for (int index = 0; index < 32; index++) begin
        tile = 'hE0 | index;
        tiles.push_back(tile);
        lanes.push_back(own == 1 ? lane_of(tile) : 1 - lane_of(tile));
        counts.push_back(own * 4);
      end
    end
    first = wrong_names;
    name_on_lanes(tiles, lanes, counts, "full tiles named on the other lane and then on their own");
    $display("other-lane names: %0d answered by one empty beat, and the tiles' own lanes then returned 128 entries",
             wrong_names - first);
    mark_released = 4;
  endtask

  // The ORIGIN write is posted while the last two triangles accepted wait behind a full store,
  // and the drain resumes after its acknowledge.
  task automatic origin_blocked_phase();
    int tag;
    int accepted_then;
    int start;
    wait (held_origin_armed);
    wait_backpressure(held_origin_after);
    accepted_then = accepted;
    watched_first = accepted - 2;
    origin_group++;
    tag = post_access(1, ORIGIN, held_origin, 1);
    held_origin_armed = 0;
    wait_tag_done(tag);
    if (accepted != accepted_then || held_cycles == 0)
      mismatch($sformatf("bench: the intake moved during the ORIGIN write (%0d accepted, held %0d cycles)",
                         accepted - accepted_then, held_cycles));
    $display("ORIGIN written to %h with the intake held %0d cycles, acceptances %0d and %0d waiting", held_origin,
             held_cycles, watched_first, watched_first + 1);
    drain_order = ROTATE;
    drain_pending_only = 1;
    start = edges;
    while (watched_returned < 2 && edges - start < 20000) @(posedge clk);
    if (watched_returned < 2)
      mismatch($sformatf("%0d of the two waiting triangles returned entries at the origin they were accepted with",
                         watched_returned));
  endtask

  // A full tile stalls the walk with the drain paused until the store is full. The drain then
  // empties that tile and pauses again, because its reads win their bank and would stall the
  // walk, which the rate excludes. Once the store backlog has had time to drain at one triangle
  // a cycle, the intake must take the one-window triangles back to back. The stall counters,
  // cleared after the tile was emptied, must still read zero after the window.
  task automatic backlog_phase();
    logic [31:0] stalls [4];
    int hot = 0;
    int taken;
    int start;
    int held;
    real rate;
    wait_backpressure(50);
    for (int tile = 0; tile < 256; tile++) if (pending[tile].size() > pending[hot].size()) hot = tile;
    $display("backlog: intake held %0d cycles with %0d triangles accepted and tile %h full", held_cycles, accepted,
             hot);
    drain_order = ROTATE;
    drain_pending_only = 1;
    drain_fullest = 1;
    start = edges;
    while (pending[hot].size() > 0 && edges - start < 2000) @(posedge clk);
    drain_order = OFF;
    $display("backlog: tile %h emptied %0d cycles after the drain resumed", hot, edges - start);
    wait_responses();
    for (int bank = 0; bank < 4; bank++) wait_tag_done(post_access(1, STALL0 + 4'(bank), '0));
    wait_edges(BACKLOG_SETTLE);

    taken = accepted;
    start = edges;
    held = 0;
    while (edges - start < BACKLOG_WINDOW) begin
      @(posedge clk);
      held += tri_ready !== 1'b1;
    end
    taken = accepted - taken;
    rate = real'(taken) / real'(BACKLOG_WINDOW);
    read_stalls(stalls);
    drain_order = ROTATE;
    $display("backlog: %0d one-window triangles accepted in %0d cycles, %.3f a cycle, tri_ready low in %0d",
             taken, BACKLOG_WINDOW, rate, held);
    $display("backlog: stall cycles per bank from the clear to the window end: %0d %0d %0d %0d", stalls[0],
             stalls[1], stalls[2], stalls[3]);
    if (stalls[0] + stalls[1] + stalls[2] + stalls[3] != 0)
      mismatch("backlog: the walk stalled with the drain paused, so the window does not measure the intake");
    if (rate < 0.95) mismatch($sformatf("one-window triangles accepted at %.3f a cycle after the backlog", rate));
  endtask

  // Four-entry responses with drn_rsp_ready high and low in turn, then random traffic with a
  // random ready in every cycle.
  task automatic ready_toggle_phase();
    int tiles [$];
    int counts [$];
    int beats;
    wait_mark(1);
    for (int index = 0; index < 16; index++) begin
      tiles.push_back((4 + index / 8) << 4 | index % 8);
      counts.push_back(4);
    end
    beats = beats_total;
    held_offers = 0;
    toggle_ready = 1;
    name_exactly(tiles, counts, "drn_rsp_ready toggling every cycle");
    toggle_ready = 0;
    $display("ready toggling: %0d beats taken, %0d offered with ready low and held", beats_total - beats,
             held_offers);
    if (beats_total - beats != 64 || held_offers == 0)
      mismatch($sformatf("ready toggling: %0d beats for 64 entries, %0d held", beats_total - beats, held_offers));
    mark_released = 1;
  endtask

  // WATCHDOG
  initial begin : watchdog
    wait (running);
    while (edges < RUN_LIMIT && quiet_cycles < QUIET_LIMIT) @(posedge clk);
    mismatch($sformatf("watchdog: %0d cycles, %0d without a transfer, stimulus line %0d", edges,
                       quiet_cycles, line));
    end_run();
  end

  // DIRECTOR
  initial begin : director
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case_name = test_name == "random" ? $sformatf("random_%0d", seed) : test_name;
    void'($urandom(seed));
    $readmemh({"tests/cases/", case_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", case_name, ".exp.hex"}, expected);
    $display("test %s, case %s, seed %0d, clk %.3f ns, reg_clk %.1f ns from %.2f ns",
             test_name, case_name, seed, period_ns, REG_PERIOD, reg_offset_ns);
    if ($isunknown(stim[0]) || op_of(0) == 8'h00) begin
      mismatch($sformatf("cannot read tests/cases/%s.stim.hex", case_name));
      end_run();
    end

    reg_rst_n = 0;
    repeat (3) @(negedge reg_clk);
    register_port_reset = 1;
    reg_rst_n = 1;
    @(negedge reg_clk);
    reg_checks = 1;
    wait (reset_n > 0 && edges > reset_n + 3);
    running = 1;

    case (test_name)
      "workload": workload_phase();
      "idle": idle_phase();
      "stall": stall_phase();
      "drain": drain_phase();
      "origin_blocked": origin_blocked_phase();
      "backlog": backlog_phase();
      "ready_toggle": ready_toggle_phase();
      default: ;
    endcase
    drain_out();
    end_run();
  end

endmodule
