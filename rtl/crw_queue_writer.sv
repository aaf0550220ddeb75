// Bank write buffers, bank write arbitration, per-tile queue pointers and the walk stall.
module crw_queue_writer #(
  parameter int EVALUATORS = 16                    // tiles classified per evaluation: 8, 16 or 32
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          reset,

  // MERGE
  input  logic                          merge_valid,
  input  logic [EVALUATORS-1:0]         merge_lane_valid,
  input  logic [6*EVALUATORS-1:0]       merge_address,
  input  logic [2*EVALUATORS-1:0]       merge_class,
  input  logic [13:0]                   merge_seq,
  input  logic [15:0]                   next_push_count,    // 4 bits a bank
  input  logic [23:0]                   merge_zmin,
  input  logic [23:0]                   merge_zmax,

  // DRAIN LANES
  input  logic [3:0]                    read_valid,         // lane l reads bank 2l or 2l + 1
  input  logic [11:0]                   read_tile,          // {ty[3:1], tx[3:1]} a lane
  // ty[0] of a lane's tile follows from the lane and tx[1].
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]                   claim_tile,         // {ty, tx} a lane
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                    claim_head,
  output logic [5:0]                    claim_count,

  // BANKS
  output logic [3:0]                    write_valid,
  output logic [31:0]                   write_address,
  output logic [255:0]                  write_data,

  // STALL
  output logic                          stall_stepper,
  output logic [3:0]                    stall_array,
  output logic                          stall_merge,
  output logic [3:0]                    stall_cause,        // banks behind the stall of this cycle
  output logic                          back_busy
);

  localparam int LANES = EVALUATORS / 4;
  localparam int DEPTH = (EVALUATORS == 32) ? 16 : 8;
  localparam int POINTER_W = $clog2(DEPTH);

  logic        push;
  logic [3:0]  cause;
  logic [3:0]  occupied;
  logic        control_clk;

  logic [191:0]  bank_count [4];               // 3-bit count of every tile of a bank
  logic [127:0]  bank_head [4];                // 2-bit head slot of every tile of a bank

  assign push = merge_valid & ~stall_merge;

  crw_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (reset | merge_valid | (|occupied)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [LANES-1:0]      lanes;
    logic [3:0]            push_count;
    logic [POINTER_W-1:0]  write_pointer;
    logic [POINTER_W-1:0]  read_pointer;
    logic [4:0]            occupancy;
    logic [4:0]            after_push;
    logic [69:0]           lane_entry [LANES];  // {tile, zmax, zmin, class, seq}
    logic [69:0]           slot_entry [DEPTH];
    logic [69:0]           candidate;
    logic                  candidate_valid;
    logic [5:0]            candidate_tile;
    logic [2:0]            candidate_count;
    logic [1:0]            candidate_head;
    logic [63:0]           candidate_select;
    logic [5:0]            bank_read_tile;
    logic [63:0]           read_select;
    logic                  write_fire;

    assign lanes = merge_lane_valid[b*LANES +: LANES];

    always_comb begin
      push_count = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        push_count = push_count + 4'(push & lanes[lane]);
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int INDEX = b*LANES + lane;
      assign lane_entry[lane] = {merge_address[6*INDEX +: 6], merge_zmax, merge_zmin, merge_class[2*INDEX +: 2], merge_seq};
    end

    // Write buffer slots
    // Every valid lane of a push is stored, and a write taken straight from lane 0 moves the read pointer past it.
    for (genvar s = 0; s < DEPTH; s++) begin : g_slot
      logic [POINTER_W-1:0]  offset;
      logic                  load;
      logic [69:0]           load_entry;
      logic [69:0]           entry;
      logic                  slot_clk;

      assign offset = POINTER_W'((s >= int'(write_pointer)) ? s - int'(write_pointer) : s + DEPTH - int'(write_pointer));

      always_comb begin
        load = 1'b0;
        load_entry = lane_entry[0];
        for (int lane = 0; lane < LANES; lane++) begin
          if (offset == POINTER_W'(lane)) begin
            load = push & lanes[lane];
            load_entry = lane_entry[lane];
          end
        end
      end

      crw_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry <= load_entry;
      end

      assign slot_entry[s] = entry;
    end

    // Write candidate
    // With the buffer empty, lane 0 of the push is written in the cycle it arrives.
    assign candidate_valid = (occupancy == 5'd0) ? push & lanes[0] : 1'b1;
    assign candidate = (occupancy == 5'd0) ? lane_entry[0] : slot_entry[read_pointer];
    assign candidate_tile = candidate[69:64];
    assign candidate_count = bank_count[b][3*candidate_tile +: 3];
    assign candidate_head = bank_head[b][2*candidate_tile +: 2];

    // A drain read takes the bank, and a tile with four occupied slots holds its write at the head.
    assign write_fire = candidate_valid & ~candidate_count[2] & ~read_valid[b];
    assign write_valid[b] = write_fire;
    assign write_address[8*b +: 8] = {candidate_tile, candidate_head + candidate_count[1:0]};
    assign write_data[64*b +: 64] = candidate[63:0];

    // Buffer pointers
    assign after_push = occupancy + 5'(push_count);
    assign cause[b] = 6'(after_push) + 6'(next_push_count[4*b +: 4]) > 6'(DEPTH);
    assign occupied[b] = occupancy != 5'd0;

    always_ff @(posedge control_clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        occupancy <= '0;
      end else begin
        write_pointer <= POINTER_W'((int'(write_pointer) + int'(push_count)) % DEPTH);
        read_pointer <= POINTER_W'((int'(read_pointer) + int'(write_fire)) % DEPTH);
        occupancy <= after_push - 5'(write_fire);
      end
    end

    // Tile pointers
    // The gate opens for a tile at the write candidate even when the tile is full, to keep the full test off the gate enable.
    assign candidate_select = 64'd1 << candidate_tile;
    assign bank_read_tile = read_tile[6*(b/2) +: 6];
    assign read_select = 64'd1 << bank_read_tile;

    for (genvar t = 0; t < 64; t++) begin : g_tile
      logic        write_hit;
      logic        read_hit;
      logic [1:0]  head;
      logic [2:0]  count;
      logic        tile_clk;

      assign write_hit = write_fire & candidate_select[t];
      assign read_hit = read_valid[b] & read_select[t];

      crw_clock_gate u_gate_tile (
        .clk         (clk),
        .enable      (reset | (candidate_valid & candidate_select[t]) | read_hit),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
      );

      always_ff @(posedge tile_clk) begin
        if (reset) begin
          head <= '0;
          count <= '0;
        end else begin
          head <= head + 2'(read_hit);
          count <= count + 3'(write_hit) - 3'(read_hit);
        end
      end

      assign bank_count[b][3*t +: 3] = count;
      assign bank_head[b][2*t +: 2] = head;
    end

    // A read only takes an occupied slot, and a count never passes four.
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (occupancy <= 5'(DEPTH));
        assert (!read_valid[b] || bank_count[b][3*bank_read_tile +: 3] != 3'd0);
      end
    end
  end

  // STALL
  // Stall copies
  // The stall is computed a cycle ahead from each buffer's occupancy after this cycle's push and the size of the
  // next cycle's push, with no credit for writes, so a push never overflows. Each region has its own kept copy.
  (* keep *) always_ff @(posedge control_clk) stall_stepper <= ~reset & (|cause);
  (* keep *) always_ff @(posedge control_clk) stall_array[0] <= ~reset & (|cause);
  (* keep *) always_ff @(posedge control_clk) stall_array[1] <= ~reset & (|cause);
  (* keep *) always_ff @(posedge control_clk) stall_array[2] <= ~reset & (|cause);
  (* keep *) always_ff @(posedge control_clk) stall_array[3] <= ~reset & (|cause);
  (* keep *) always_ff @(posedge control_clk) stall_merge <= ~reset & (|cause);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      stall_cause <= '0;
    end else begin
      stall_cause <= cause;
    end
  end

  // CLAIM LOOKUP
  // Each lane looks only into its own two banks. A tile of the other lane gets the count of an unrelated tile,
  // which the lane ignores.
  for (genvar l = 0; l < 2; l++) begin : g_claim
    logic [1:0]  bank;
    logic [5:0]  local_tile;

    assign bank = {1'(l), claim_tile[8*l] ^ claim_tile[8*l+5]};
    assign local_tile = {claim_tile[8*l+5 +: 3], claim_tile[8*l+1 +: 3]};
    assign claim_count[3*l +: 3] = bank_count[bank][3*local_tile +: 3];
    assign claim_head[2*l +: 2] = bank_head[bank][2*local_tile +: 2];
  end

  assign back_busy = merge_valid | (|occupied);

endmodule
