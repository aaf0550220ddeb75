`timescale 1ns/1ps

module uakari_crw_tb;

  // STIMULUS FORMAT, SHARED WITH tests/gen_cases.py
  localparam int STIM_LINES = 4096;
  localparam int EXP_ROWS = 32768;
  localparam logic [7:0] OP_TRI = 8'h01, OP_FLIP = 8'h02, OP_ORIGIN = 8'h03, OP_IDLE = 8'h04,
                         OP_DISCARDS = 8'h05, OP_MARK = 8'h06, OP_RESET = 8'h07, OP_REG_RESET = 8'h08,
                         OP_WRITE = 8'h09, OP_READ = 8'h0A, OP_DRAIN = 8'h0B, OP_WAIT_IDLE = 8'h0C,
                         OP_WINDOW = 8'h0D, OP_END = 8'hFF;
  localparam int OFF = 0, RASTER = 1, COLUMN = 2, MORTON = 3, ROTATE = 4, RANDOM = 5;
  localparam int OLD = 0, NEW = 1, EITHER = 2;
  localparam logic [3:0] ORIGIN = 4'h0, STATUS = 4'h1, STALL0 = 4'h4;
  localparam real REG_PERIOD = 4.0;
  localparam int ACCESS_LIMIT = 30;          // reg_clk cycles, about ten expected
  localparam int QUIET_LIMIT = 20000;        // core cycles without a transfer
  localparam int RUN_LIMIT = 400000;

  // DUT PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         tri_valid = 0;
  logic         tri_ready;
  logic [295:0] tri_data = '0;
  logic         drn_req_valid = 0;
  logic         drn_req_ready;
  logic [7:0]   drn_req_tile = '0;
  logic         drn_rsp_valid;
  logic         drn_rsp_ready = 0;
  logic [7:0]   drn_rsp_tile;
  logic [63:0]  drn_rsp_entry;
  logic         drn_rsp_last;
  logic         drn_rsp_empty;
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
  real   period_ns = 0.888;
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
  int      entries_total = 0;
  int      beats_total = 0;
  int      last_tile = 0;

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
    last_tile = tile;
    entries_total++;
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
  int        drain_ready = 100;
  int        drain_on = 0;
  int        drain_off = 0;
  int        drain_pointer = 0;
  int        drain_rotation = 0;
  int        duty_count = 0;
  bit        manual = 0;              // names from manual_names, ready from manual_ready
  int        manual_names [$];
  bit        manual_ready = 1;
  int        forced_name = -1;
  int        walked = -1;              // newest triangle with an entry returned since the reset

  int        names [$];               // accepted names not yet answered, in order
  int        name_edges [$];
  int        named [256];             // names offered or accepted and not yet answered
  int        name_offer = -1;         // tile held on drn_req_tile
  int        repeat_name = -1;
  int        response_beats = 0;
  response_t responses [$];
  int        first_beat_edge = -1;
  int        last_beat_edge = -1;
  bit        rsp_valid_before = 0;
  bit        rsp_taken_before = 0;
  logic [81:0] rsp_before = '0;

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

  function automatic int current_order();
    return drain_order == ROTATE ? RASTER + drain_rotation % 3 : drain_order;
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

  function automatic int next_in_order();
    int tile = order_tile(current_order(), drain_pointer);
    drain_pointer++;
    if (drain_pointer == 256) begin
      drain_pointer = 0;
      drain_rotation++;
    end
    return tile;
  endfunction

  // Tile with the most expected entries, the first found in the current order. Naming it
  // before its entries arrive keeps its queue short, which suits the sustained run.
  function automatic int fullest_tile();
    int best = -1;
    int best_index = 0;
    int best_count = 0;
    int index;
    int tile;
    for (int step = 0; step < 256; step++) begin
      index = (drain_pointer + step) & 255;
      tile = order_tile(current_order(), index);
      if (named[tile] == 0 && pending[tile].size() > best_count) begin
        best = tile;
        best_count = pending[tile].size();
        best_index = index;
      end
    end
    if (best >= 0) begin
      if (best_index < drain_pointer) drain_rotation++;
      drain_pointer = (best_index + 1) & 255;
    end
    return best;
  endfunction

  // Next tile to name, or -1. Pending-only names go to tiles that likely hold an entry, else
  // to any tile with an expected entry.
  function automatic int choose_name();
    int tile;
    int start;
    if (drain_order == OFF) return -1;
    // An entry that no triangle should have written is only found by naming its tile, so a
    // stream held this long also names tiles without expected entries.
    if (held_cycles > 64 || !drain_pending_only)
      return drain_order == RANDOM ? $urandom_range(255) : next_in_order();
    if (drain_fullest) begin
      tile = fullest_tile();
      if (tile >= 0) return tile;
    end
    for (int likely = 1; likely >= 0; likely--) begin
      start = $urandom_range(255);
      for (int step = 0; step < 256; step++) begin
        tile = drain_order == RANDOM ? (start + step) & 255 : next_in_order();
        if (may_name(tile, likely[0])) return tile;
      end
    end
    return -1;
  endfunction

  function automatic void set_drain(logic [295:0] payload);
    drain_order = int'(payload[3:0]);
    drain_pending_only = payload[4];
    drain_twice = payload[5];
    drain_fullest = payload[6];
    drain_ready = int'(payload[15:8]);
    drain_on = int'(payload[47:32]);
    drain_off = int'(payload[63:48]);
    duty_count = 0;
  endfunction

  // STIMULUS AND RESET STATE
  int   line = 0;
  int   stim_wait = 0;                // 0 none, 1 register access, 2 STATUS idle, 3 core reset
  bit   stim_done = 0;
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
  bit   name_since_reset = 1;
  bit   post_reset_name = 0;          // the first name after a core reset returns an empty beat
  int   resets_done = 0;
  int   discarded = 0;                // transfers at edges m and m + 1 of a core reset

  bit   window_open = 0;
  bit   window_done = 0;
  int   window_first = 0;
  int   window_last = 0;
  int   window_entries = 0;
  int   window_held = 0;
  real  window_start_ns = 0;
  real  window_end_ns = 0;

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
          if (name_offer < 0 && forced_name < 0) forced_name = last_tile;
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
        OP_WINDOW: begin
          window_open = 1;
          window_first = edges + 1;
          window_last = edges + int'(payload[15:0]);
          window_start_ns = $realtime + period_ns / 2;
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
    if (ready_low && (tri_ready !== 1'b0 || drn_req_ready !== 1'b0))
      mismatch($sformatf("ready high %0d edges into a core reset (tri_ready %b, drn_req_ready %b)",
                         edges - reset_m, tri_ready, drn_req_ready));
    if (ready_high && (tri_ready !== 1'b1 || drn_req_ready !== 1'b1))
      mismatch($sformatf("ready not high two edges after a core reset (tri_ready %b, drn_req_ready %b)",
                         tri_ready, drn_req_ready));
    if (startup && edges < reset_m + 2) return;
    if (edges >= reset_m + 2 && !name_since_reset && drn_rsp_valid !== 1'b0)
      mismatch("drn_rsp_valid high after a core reset");
    if ($isunknown({tri_ready, drn_req_ready, drn_rsp_valid})) mismatch("unknown ready or valid");
    if (drn_rsp_valid !== 1'b1 && {drn_rsp_tile, drn_rsp_entry, drn_rsp_last, drn_rsp_empty} !== '0)
      mismatch($sformatf("response outputs not zero while drn_rsp_valid is low: tile %h entry %h last %b empty %b",
                         drn_rsp_tile, drn_rsp_entry, drn_rsp_last, drn_rsp_empty));
    if (drn_rsp_valid === 1'b1 && drn_rsp_empty && (!drn_rsp_last || drn_rsp_entry !== '0))
      mismatch("empty beat without drn_rsp_last or with a nonzero entry");
    if (rsp_valid_before && !rsp_taken_before && !(reset_m >= 0 && edges <= reset_m + 2) &&
        (drn_rsp_valid !== 1'b1 || {drn_rsp_tile, drn_rsp_entry, drn_rsp_last, drn_rsp_empty} !== rsp_before))
      mismatch("response beat changed before it was taken");
  endfunction

  function automatic void check_entry(int tile);
    expect_t want;
    if (pending[tile].size() == 0) begin
      mismatch($sformatf("tile %h returned entry %h that no triangle wrote", tile, drn_rsp_entry));
      return;
    end
    want = pending[tile].pop_front();
    if (int'(want.number) > walked) walked = int'(want.number);
    if (drn_rsp_entry === want.value && !(want.either && new_seen[want.group])) return;
    if (want.either && drn_rsp_entry === want.other) begin
      new_seen[want.group] = 1;
      return;
    end
    if (want.either && drn_rsp_entry === want.value)
      mismatch($sformatf("tile %h: entry %h took the old origin after an earlier triangle took the new one",
                         tile, drn_rsp_entry));
    else
      mismatch($sformatf("tile %h returned %h, expected %h%s", tile, drn_rsp_entry, want.value,
                         want.either ? $sformatf(" or %h", want.other) : ""));
  endfunction

  function automatic void take_beat();
    int tile = int'(drn_rsp_tile);
    response_t done;
    beats_total++;
    quiet_cycles = 0;
    last_beat_edge = edges + 1;
    if (first_beat_edge < 0) first_beat_edge = edges + 1;
    if (names.size() == 0) begin
      mismatch($sformatf("beat for tile %h without an accepted name", tile));
      return;
    end
    if (tile != names[0]) mismatch($sformatf("beat for tile %h while tile %h was named first", tile, names[0]));
    if (post_reset_name) begin
      post_reset_name = 0;
      if (!drn_rsp_empty)
        mismatch($sformatf("tile %h named right after a core reset returned entry %h", tile, drn_rsp_entry));
    end
    if (!drn_rsp_empty) begin
      response_beats++;
      check_entry(tile);
    end
    if (!drn_rsp_last) return;
    done.tile = tile;
    done.beats = response_beats;
    done.empty = drn_rsp_empty;
    done.accept_edge = name_edges[0];
    responses.push_back(done);
    response_beats = 0;
    if (named[names[0]] > 0) named[names[0]]--;
    void'(names.pop_front());
    void'(name_edges.pop_front());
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
    if (window_open && edges + 1 >= window_first && edges + 1 <= window_last)
      window_entries += entries_total - entries_before;
    accepted++;
    if (offer_line == -2) begin
      discards_left--;
      if (discards_left == 0) line++;
    end else begin
      line++;
    end
    offer_line = -1;
  endfunction

  function automatic void accept_name();
    quiet_cycles = 0;
    if (in_reset_window(edges + 1)) begin
      if (edges + 1 > reset_m + 1) mismatch("tile name accepted while drn_req_ready should be low in a core reset");
      named[name_offer]--;
      forced_name = name_offer;
      discarded++;
    end else begin
      names.push_back(name_offer);
      name_edges.push_back(edges + 1);
      if (!name_since_reset) begin
        name_since_reset = 1;
        post_reset_name = edges + 1 <= reset_n + 4;
      end
    end
    name_offer = -1;
  endfunction

  function automatic void drive_names();
    int tile = -1;
    bit duty_on;
    duty_count++;
    duty_on = drain_on == 0 || (duty_count % (drain_on + drain_off)) < drain_on;
    if (name_offer < 0) begin
      if (forced_name >= 0) begin
        tile = forced_name;
        forced_name = -1;
      end else if (manual) begin
        if (manual_names.size() > 0) tile = manual_names.pop_front();
      end else if (repeat_name >= 0) begin
        tile = repeat_name;
        repeat_name = -1;
      end else if (duty_on) begin
        tile = choose_name();
        if (tile >= 0 && drain_twice) repeat_name = tile;
      end
      if (tile >= 0) begin
        name_offer = tile;
        named[tile]++;
      end
    end
    drn_req_valid = name_offer >= 0;
    drn_req_tile = name_offer >= 0 ? 8'(name_offer) : 8'h00;
  endfunction

  // Work in flight is cut off at the reset, after the beats that may still come at edge m + 2.
  function automatic void settle_reset();
    names.delete();
    name_edges.delete();
    foreach (named[tile]) named[tile] = 0;
    if (name_offer >= 0) named[name_offer] = 1;
    repeat_name = -1;
    response_beats = 0;
    for (int tile = 0; tile < 256; tile++) pending[tile].delete();
    foreach (new_seen[group]) new_seen[group] = 0;
    accepted = 0;
    walked = -1;
    flip_line = -1;
    name_since_reset = 0;
    reset_settled = 1;
  endfunction

  // One core cycle: sample at the falling edge, check, then drive for the next rising edge.
  // A transfer at that edge is known now, because ready and valid are both settled.
  function automatic void core_cycle();
    bit rsp_ready_now;
    bit beat;

    core_checks();
    resolve_flip();

    rsp_ready_now = manual ? manual_ready : ($urandom_range(99) < drain_ready);
    drn_rsp_ready = rsp_ready_now;
    // The outputs start from any value, and the power-up reset clears them only after its third edge.
    beat = drn_rsp_valid === 1'b1 && rsp_ready_now && edges >= 3;
    if (beat) take_beat();
    rsp_valid_before = drn_rsp_valid === 1'b1;
    rsp_taken_before = beat;
    rsp_before = {drn_rsp_tile, drn_rsp_entry, drn_rsp_last, drn_rsp_empty};
    if (!reset_settled && edges >= reset_m + 1) settle_reset();

    step_reset();
    if (offer_line == -1 && running) run_stimulus();
    tri_valid = offer_line != -1;
    held_cycles = offer_line != -1 && tri_ready !== 1'b1 ? held_cycles + 1 : 0;
    if (window_open && edges + 1 >= window_first && offer_line != -1 && tri_ready !== 1'b1) window_held++;
    if (offer_line != -1 && tri_ready === 1'b1) accept_triangle();

    drive_names();
    if (name_offer >= 0 && drn_req_ready === 1'b1) accept_name();

    if (window_open && edges + 1 >= window_last) begin
      window_open = 0;
      window_done = 1;
      window_end_ns = $realtime + period_ns / 2;
    end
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

  task automatic wait_responses();
    while (names.size() > 0 || name_offer >= 0 || manual_names.size() > 0) @(posedge clk);
  endtask

  // Names the tiles by hand with drn_rsp_ready high and checks the entries of each response.
  task automatic name_exactly(int tiles [$], int counts [$], string what);
    int first = responses.size();
    manual = 1;
    manual_ready = 1;
    foreach (tiles[k]) manual_names.push_back(tiles[k]);
    wait_responses();
    foreach (tiles[k]) begin
      if (first + k >= responses.size())
        mismatch($sformatf("%s: no response for tile %h", what, tiles[k]));
      else if (responses[first + k].beats != counts[k])
        mismatch($sformatf("%s: tile %h returned %0d entries, expected %0d", what, tiles[k],
                           responses[first + k].beats, counts[k]));
    end
    manual = 0;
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
        drain_pointer = 0;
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

  // The drain returns at most one entry a cycle, so the rate is measured at the intake. A
  // triangle is offered every cycle and each takes two or more windows, so the store stays
  // full and each acceptance in the window stands for one triangle that leaves the store for
  // the walk. The entries of the triangles accepted in the window, over its length, are then
  // the entries written per cycle. Null triangles fill the store first, so the window opens
  // as the first covering triangles reach the walk, with the queues empty.
  task automatic workload_phase();
    logic [31:0] stalls [4];
    int claims [5];
    real rate;
    wait (window_done);
    rate = real'(window_entries) / real'(window_last - window_first + 1);
    $display("FIGURE entries_per_cycle %.3f", rate);
    $display("FIGURE window_start_ns %.3f", window_start_ns);
    $display("FIGURE window_end_ns %.3f", window_end_ns);
    foreach (claims[size]) claims[size] = 0;
    foreach (responses[k])
      if (responses[k].accept_edge >= window_first && responses[k].accept_edge <= window_last)
        claims[responses[k].beats]++;
    $display("window of %0d cycles: %0d entries, intake held %0d cycles", window_last - window_first + 1,
             window_entries, window_held);
    $display("names accepted in the window by entries returned, 0 to 4: %0d %0d %0d %0d %0d", claims[0],
             claims[1], claims[2], claims[3], claims[4]);
    if (rate < 2.0) mismatch($sformatf("sustained rate %.3f entries a cycle", rate));
    read_stalls(stalls);
    $display("stall cycles per bank at the window end: %0d %0d %0d %0d", stalls[0], stalls[1],
             stalls[2], stalls[3]);
  endtask

  task automatic idle_phase();
    wait (window_open);
    while (!window_done) begin
      @(negedge clk);
      if (tri_ready !== 1'b1 || drn_req_ready !== 1'b1)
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
    int tile;
    int first;

    // back-to-back two-entry tiles
    wait_mark(1);
    for (int index = 0; index < 128; index++) begin
      tiles.push_back(index);
      counts.push_back(2);
    end
    first_beat_edge = -1;
    name_exactly(tiles, counts, "back-to-back two-entry tiles");
    $display("back-to-back drain: 256 entries in %0d cycles", last_beat_edge - first_beat_edge + 1);
    if (last_beat_edge - first_beat_edge + 1 != 256)
      mismatch($sformatf("256 entries of back-to-back names took %0d cycles", last_beat_edge - first_beat_edge + 1));
    mark_released = 1;

    // a tile named twice in a row, with drn_rsp_ready low in the middle of the first response
    wait_mark(2);
    for (int pick = 0; pick < 4; pick++) begin
      tile = (8 + pick % 2) << 4 | (pick * 5);
      first = responses.size();
      manual = 1;
      manual_ready = 1;
      manual_names.push_back(tile);
      manual_names.push_back(tile);
      while (responses.size() == first && response_beats == 0) @(posedge clk);
      manual_ready = 0;
      wait_edges(2 + pick);
      manual_ready = 1;
      wait_responses();
      if (responses.size() < first + 2 || responses[first].beats != 4 || !responses[first + 1].empty)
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
    first = 0;
    for (int index = 0; index < 32; index++) begin
      tiles.push_back(8'hC0 | ((index * 5) & 31));
      counts.push_back(((index * 5) & 15) / 4 + 1);
      first += counts[index];
    end
    first_beat_edge = -1;
    name_exactly(tiles, counts, "back-to-back tiles of one to four entries");
    $display("back-to-back drain: %0d entries of one to four a tile in %0d cycles", first,
             last_beat_edge - first_beat_edge + 1);
    if (last_beat_edge - first_beat_edge + 1 != first)
      mismatch($sformatf("%0d entries of back-to-back names took %0d cycles", first,
                         last_beat_edge - first_beat_edge + 1));
    mark_released = 3;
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
      default: ;
    endcase
    drain_out();
    end_run();
  end

endmodule
