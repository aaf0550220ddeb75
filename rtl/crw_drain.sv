// One drain lane with tile claims at acceptance, back-to-back reads from its two banks and ordered responses.
module crw_drain #(
  parameter int LANE = 0                       // serves banks 2 LANE and 2 LANE + 1
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          reset,
  input  logic          reset_early,           // pin-registered core reset, one edge ahead

  // REQUEST PORT
  input  logic          drn_req_valid,
  output logic          drn_req_ready,
  input  logic [7:0]    drn_req_tile,

  // RESPONSE PORT
  output logic          drn_rsp_valid,
  input  logic          drn_rsp_ready,
  output logic [7:0]    drn_rsp_tile,
  output logic [63:0]   drn_rsp_entry,
  output logic          drn_rsp_last,
  output logic          drn_rsp_empty,

  // CLAIM LOOKUP
  output logic [7:0]    claim_tile,
  input  logic [1:0]    claim_head,
  input  logic [2:0]    claim_count,

  // BANK READS
  output logic [1:0]    read_valid,            // the lane's two banks
  output logic [7:0]    read_address,          // {ty[3:1], tx[3:1], slot}
  input  logic [127:0]  read_data              // the lane's two banks, from the second edge after read_valid
);

  localparam int NAMES = 3;                    // accepted names with reads still to start
  localparam int RESPONSE_DEPTH = 16;          // beats held behind the port, output register included
  localparam int BUFFER_DEPTH = RESPONSE_DEPTH - 1;
  localparam int BUFFER_W = 4;

  // REQUEST PIN REGISTERS
  logic        request_valid;                  // drn_req_valid at the last edge
  logic        ready_last;                     // drn_req_ready before the last edge
  logic [7:0]  request_tile;
  logic        accepted;
  logic        pin_clk;
  logic        tile_clk;

  crw_clock_gate u_gate_pin (
    .clk         (clk),
    .enable      (reset | drn_req_ready | ready_last),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      request_valid <= drn_req_valid;
      ready_last <= drn_req_ready;
    end
  end

  crw_clock_gate u_gate_tile (
    .clk         (clk),
    .enable      (drn_req_valid & drn_req_ready),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    request_tile <= drn_req_tile;
  end

  assign accepted = request_valid & ready_last;

  // CLAIM
  // A name claims the entries that its tile held at the accepting edge. The writer counts claimed entries as
  // occupied until they are read, so the entries still unread by earlier names of the same tile are skipped.
  logic        cursor_valid;
  logic [7:0]  cursor_tile;
  logic [1:0]  cursor_slot;
  logic [2:0]  cursor_left;                    // reads still to start, zero for an empty name
  logic [1:0]  queue_valid;
  logic [7:0]  queue_tile [2];
  logic [1:0]  queue_start [2];
  logic [2:0]  queue_entries [2];
  logic [2:0]  ahead;
  logic        own_tile;
  logic [2:0]  claim_entries;
  logic [1:0]  claim_start;

  assign claim_tile = request_tile;
  assign own_tile = (request_tile[4] ^ request_tile[1]) == 1'(LANE);

  always_comb begin
    ahead = '0;
    if (cursor_valid && cursor_tile == request_tile) begin
      ahead = ahead + cursor_left;
    end
    for (int q = 0; q < 2; q++) begin
      if (queue_valid[q] && queue_tile[q] == request_tile) begin
        ahead = ahead + queue_entries[q];
      end
    end
  end

  // A tile of the other lane claims nothing and is answered like an empty tile.
  assign claim_entries = own_tile ? claim_count - ahead : 3'd0;
  assign claim_start = claim_head + ahead[1:0];

  // READ CURSOR
  // The cursor starts one beat a cycle, a bank read or the single beat of an empty name.
  logic        beat_last;
  logic        beat_empty;
  logic        cursor_bank;                    // bank 2 LANE or 2 LANE + 1
  logic        cursor_free;
  logic        queue_pop;
  logic        take_claim;
  logic        queue_push;
  logic        name_clk;

  assign beat_last = cursor_left <= 3'd1;
  assign beat_empty = cursor_left == 3'd0;
  assign cursor_bank = cursor_tile[0] ^ cursor_tile[5];

  for (genvar b = 0; b < 2; b++) begin : g_read
    assign read_valid[b] = cursor_valid & ~beat_empty & (cursor_bank == 1'(b));
  end

  assign read_address = {cursor_tile[7:5], cursor_tile[3:1], cursor_slot};

  assign cursor_free = ~cursor_valid | beat_last;
  assign queue_pop = cursor_free & queue_valid[0];
  assign take_claim = cursor_free & ~queue_valid[0] & accepted;
  assign queue_push = accepted & ~take_claim;

  crw_clock_gate u_gate_name (
    .clk         (clk),
    .enable      (reset | accepted | cursor_valid | queue_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (name_clk)
  );

  // Cursor
  always_ff @(posedge name_clk) begin
    if (reset) begin
      cursor_valid <= 1'b0;
    end else begin
      cursor_valid <= ~cursor_free | queue_valid[0] | accepted;
    end
  end

  always_ff @(posedge name_clk) begin
    if (!cursor_free) begin
      cursor_slot <= cursor_slot + 2'd1;
      cursor_left <= cursor_left - 3'd1;
    end else if (queue_valid[0]) begin
      cursor_tile <= queue_tile[0];
      cursor_slot <= queue_start[0];
      cursor_left <= queue_entries[0];
    end else begin
      cursor_tile <= request_tile;
      cursor_slot <= claim_start;
      cursor_left <= claim_entries;
    end
  end

  // Name queue, oldest at 0
  always_ff @(posedge name_clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else if (queue_pop) begin
      queue_valid <= {queue_push & queue_valid[1], queue_valid[1] | queue_push};
    end else begin
      queue_valid <= {queue_valid[1] | (queue_push & queue_valid[0]), queue_valid[0] | queue_push};
    end
  end

  always_ff @(posedge name_clk) begin
    if (queue_pop) begin
      queue_tile[0] <= queue_valid[1] ? queue_tile[1] : request_tile;
      queue_start[0] <= queue_valid[1] ? queue_start[1] : claim_start;
      queue_entries[0] <= queue_valid[1] ? queue_entries[1] : claim_entries;
      queue_tile[1] <= request_tile;
      queue_start[1] <= claim_start;
      queue_entries[1] <= claim_entries;
    end else if (queue_push && queue_valid[0]) begin
      queue_tile[1] <= request_tile;
      queue_start[1] <= claim_start;
      queue_entries[1] <= claim_entries;
    end else if (queue_push) begin
      queue_tile[0] <= request_tile;
      queue_start[0] <= claim_start;
      queue_entries[0] <= claim_entries;
    end
  end

  // READ PIPELINE
  // Beat information follows the SRAM access and the bank's read data register.
  logic        stage1_valid;
  logic [7:0]  stage1_tile;
  logic        stage1_last;
  logic        stage1_empty;
  logic        stage1_bank;
  logic        stage2_valid;
  logic [7:0]  stage2_tile;
  logic        stage2_last;
  logic        stage2_empty;
  logic        stage2_bank;
  logic [73:0] landing;                        // {tile, last, empty, entry}
  logic        stage_clk;

  crw_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (reset | cursor_valid | stage1_valid | stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= cursor_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage1_tile <= cursor_tile;
    stage1_last <= beat_last;
    stage1_empty <= beat_empty;
    stage1_bank <= cursor_bank;
    stage2_tile <= stage1_tile;
    stage2_last <= stage1_last;
    stage2_empty <= stage1_empty;
    stage2_bank <= stage1_bank;
  end

  assign landing = {stage2_tile, stage2_last, stage2_empty, stage2_empty ? 64'd0 : read_data[64*stage2_bank +: 64]};

  // RESPONSE BUFFER
  // The output register takes the oldest beat whenever it is empty or its beat is taken at this edge, so
  // drn_rsp_ready acts on the output gate and the buffer pointers next to the port.
  logic [BUFFER_W-1:0]  buffer_write;
  logic [BUFFER_W-1:0]  buffer_read;
  logic [BUFFER_W:0]    buffer_count;
  logic [73:0]          buffer_beat [BUFFER_DEPTH];
  logic                 buffer_empty;
  logic                 output_free;
  logic                 buffer_pop;
  logic                 buffer_push;
  logic                 pointer_clk;
  logic                 output_clk;

  assign buffer_empty = buffer_count == '0;
  assign output_free = ~drn_rsp_valid | drn_rsp_ready;
  assign buffer_pop = output_free & ~buffer_empty;
  assign buffer_push = stage2_valid & ~(output_free & buffer_empty);

  for (genvar s = 0; s < BUFFER_DEPTH; s++) begin : g_buffer
    logic [73:0]  beat;
    logic         slot_clk;

    crw_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (stage2_valid & (buffer_write == BUFFER_W'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat <= landing;
    end

    assign buffer_beat[s] = beat;
  end

  crw_clock_gate u_gate_pointer (
    .clk         (clk),
    .enable      (reset | stage2_valid | ~buffer_empty),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      buffer_write <= BUFFER_W'((int'(buffer_write) + int'(buffer_push)) % BUFFER_DEPTH);
      buffer_read <= BUFFER_W'((int'(buffer_read) + int'(buffer_pop)) % BUFFER_DEPTH);
      buffer_count <= buffer_count + (BUFFER_W+1)'(buffer_push) - (BUFFER_W+1)'(buffer_pop);
    end
  end

  // Output register, zero while no beat is offered
  crw_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (reset | (output_free & (drn_rsp_valid | ~buffer_empty | stage2_valid))),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      drn_rsp_valid <= 1'b0;
      {drn_rsp_tile, drn_rsp_last, drn_rsp_empty, drn_rsp_entry} <= '0;
    end else if (!buffer_empty) begin
      drn_rsp_valid <= 1'b1;
      {drn_rsp_tile, drn_rsp_last, drn_rsp_empty, drn_rsp_entry} <= buffer_beat[buffer_read];
    end else if (stage2_valid) begin
      drn_rsp_valid <= 1'b1;
      {drn_rsp_tile, drn_rsp_last, drn_rsp_empty, drn_rsp_entry} <= landing;
    end else begin
      drn_rsp_valid <= 1'b0;
      {drn_rsp_tile, drn_rsp_last, drn_rsp_empty, drn_rsp_entry} <= '0;
    end
  end

  // ADMISSION
  // drn_req_ready is a flop, so a name may still arrive at the coming edge while the next is admitted. Each of the
  // two gets room for four beats in the response buffer, beyond every beat already claimed or in flight.
  logic [5:0]  reserved;
  logic [2:0]  names;
  logic        ready_next;
  logic        ready_clk;

  always_comb begin
    reserved = 6'(drn_rsp_valid) + 6'(buffer_count) + 6'(stage1_valid) + 6'(stage2_valid);
    if (cursor_valid) begin
      reserved = reserved + (beat_empty ? 6'd1 : 6'(cursor_left));
    end
    for (int q = 0; q < 2; q++) begin
      if (queue_valid[q]) begin
        reserved = reserved + ((queue_entries[q] == 3'd0) ? 6'd1 : 6'(queue_entries[q]));
      end
    end
    if (accepted) begin
      reserved = reserved + 6'd4;
    end
  end

  assign names = 3'(accepted) + 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(!cursor_free);

  assign ready_next = ~reset_early & ~reset
                    & (reserved + (drn_req_ready ? 6'd8 : 6'd4) <= 6'(RESPONSE_DEPTH))
                    & (names + (drn_req_ready ? 3'd2 : 3'd1) <= 3'(NAMES));

  crw_clock_gate u_gate_ready (
    .clk         (clk),
    .enable      (reset_early | reset | ~drn_req_ready | accepted | cursor_valid | queue_valid[0]
                  | stage1_valid | stage2_valid | drn_rsp_valid | ~buffer_empty),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    drn_req_ready <= ready_next;
  end

  // Claims never exceed the tile's entries, reads stay in the lane's banks, and the buffer never overflows.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!accepted || ahead <= claim_count);
      assert (!(|read_valid) || (cursor_tile[4] ^ cursor_tile[1]) == 1'(LANE));
      assert (!(queue_push && !queue_pop && queue_valid[1]));
      assert (!(buffer_push && !buffer_pop && buffer_count == (BUFFER_W+1)'(BUFFER_DEPTH)));
    end
  end

endmodule
