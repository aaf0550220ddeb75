// In-order merge of each evaluation's covered tiles into registered per-bank lists.
module crw_merge #(
  parameter int EVALUATORS = 16                    // tiles classified per evaluation: 8, 16 or 32
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          reset,
  input  logic                          stall_merge,

  // EVALUATION RESULT
  input  logic                          eval_valid,
  input  logic [2*EVALUATORS-1:0]       eval_class,
  input  logic [3:0]                    eval_tile_x0,
  input  logic [3:0]                    eval_tile_y0,
  input  logic [13:0]                   eval_seq,
  input  logic [23:0]                   eval_zmin,
  input  logic [23:0]                   eval_zmax,

  // BANK LISTS
  output logic                          merge_valid,
  output logic [EVALUATORS-1:0]         merge_lane_valid,   // lanes of bank b at [b*LANES +: LANES], filled from lane 0
  output logic [6*EVALUATORS-1:0]       merge_address,      // {ty[3:1], tx[3:1]} per lane
  output logic [2*EVALUATORS-1:0]       merge_class,
  output logic [13:0]                   merge_seq,
  output logic [23:0]                   merge_zmin,
  output logic [23:0]                   merge_zmax,
  output logic [15:0]                   next_push_count     // entries of each bank pushed in the next cycle, 4 bits a bank
);

  localparam int BLOCK_W = (EVALUATORS == 32) ? 8 : 4;
  localparam int BLOCK_H = EVALUATORS / BLOCK_W;
  localparam int LANES = EVALUATORS / 4;

  // Tile t of the block sits at column t % BLOCK_W and row t / BLOCK_W. Its bank follows from the
  // column and row alone, except that a 4x2 block on an odd pair of rows swaps banks 0 and 1, 2 and 3.
  function automatic int block_bank(int tile);
    int column;
    int row;
    column = tile % BLOCK_W;
    row = tile / BLOCK_W;
    return 2*((row % 2) ^ ((column / 2) % 2)) + ((column % 2) ^ ((row / 2) % 2));
  endfunction

  // Tile index of the candidate-th tile of a bank, in block order
  function automatic int bank_tile(int bank, int candidate);
    int seen;
    seen = 0;
    for (int tile = 0; tile < EVALUATORS; tile++) begin
      if (block_bank(tile) == bank) begin
        if (seen == candidate) begin
          return tile;
        end
        seen++;
      end
    end
    return 0;
  endfunction

  logic                     swap;
  logic [EVALUATORS-1:0]    list_valid;
  logic [6*EVALUATORS-1:0]  list_address;
  logic [2*EVALUATORS-1:0]  list_class;

  logic [3:0]               fresh_count [4];     // covered tiles of each list in this evaluation

  assign swap = (BLOCK_H == 2) & eval_tile_y0[1];

  // COMPACTION
  for (genvar s = 0; s < 4; s++) begin : g_list
    logic [LANES-1:0]    covered;
    logic [6*LANES-1:0]  address;
    logic [2*LANES-1:0]  tile_class;

    for (genvar c = 0; c < LANES; c++) begin : g_candidate
      localparam int TILE = bank_tile(s, c);
      localparam int COLUMN = TILE % BLOCK_W;
      localparam int ROW = TILE / BLOCK_W;
      logic [2:0]  tile_x;
      logic [2:0]  tile_y;

      assign tile_x = eval_tile_x0[3:1] | 3'(COLUMN / 2);
      assign tile_y = eval_tile_y0[3:1] | 3'(ROW / 2);
      assign address[6*c +: 6] = {tile_y, tile_x};
      assign tile_class[2*c +: 2] = eval_class[2*TILE +: 2];
      assign covered[c] = |eval_class[2*TILE +: 2];
    end

    always_comb begin
      fresh_count[s] = '0;
      for (int c = 0; c < LANES; c++) begin
        fresh_count[s] = fresh_count[s] + 4'(covered[c]);
      end
    end

    // Lane l takes the covered candidate that has exactly l covered candidates before it.
    always_comb begin
      int rank;
      list_valid[s*LANES +: LANES] = '0;
      list_address[6*s*LANES +: 6*LANES] = '0;
      list_class[2*s*LANES +: 2*LANES] = '0;
      rank = 0;
      for (int c = 0; c < LANES; c++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (covered[c] && rank == lane) begin
            list_valid[s*LANES + lane] = 1'b1;
            list_address[6*(s*LANES + lane) +: 6] = address[6*c +: 6];
            list_class[2*(s*LANES + lane) +: 2] = tile_class[2*c +: 2];
          end
        end
        rank = rank + int'(covered[c]);
      end
    end
  end

  // Blocks are aligned to their size, and a stall holds a valid push.
  always_ff @(posedge clk) begin
    if (!reset && eval_valid) begin
      assert (eval_tile_x0 % 4'(BLOCK_W) == 4'd0 && eval_tile_y0 % 4'(BLOCK_H) == 4'd0);
    end
    if (!reset && stall_merge) begin
      assert (merge_valid);
    end
  end

  // OUTPUT REGISTER
  logic  valid_clk;
  logic  data_clk;

  crw_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (reset | ((eval_valid | merge_valid) & ~stall_merge)),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= eval_valid;
    end
  end

  crw_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (eval_valid & ~stall_merge),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int b = 0; b < 4; b++) begin
      merge_lane_valid[b*LANES +: LANES] <= list_valid[(b ^ int'(swap))*LANES +: LANES];
      merge_address[6*b*LANES +: 6*LANES] <= list_address[6*(b ^ int'(swap))*LANES +: 6*LANES];
      merge_class[2*b*LANES +: 2*LANES] <= list_class[2*(b ^ int'(swap))*LANES +: 2*LANES];
    end
    merge_seq <= eval_seq;
    merge_zmin <= eval_zmin;
    merge_zmax <= eval_zmax;
  end

  // NEXT PUSH
  // During a stall the held lists are pushed next, otherwise the lists of the evaluation now at the input.
  // A stall is only raised for a push that is waiting, so the held lists are valid whenever it is high.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0]  held_count;
      held_count = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        held_count = held_count + 4'(merge_lane_valid[b*LANES + lane]);
      end
      if (stall_merge) begin
        next_push_count[4*b +: 4] = held_count;
      end else begin
        next_push_count[4*b +: 4] = eval_valid ? fresh_count[b ^ int'(swap)] : 4'd0;
      end
    end
  end

endmodule
