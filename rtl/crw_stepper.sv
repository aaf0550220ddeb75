// Window stepper with four triangle contexts, block walk and threshold broadcast.
module crw_stepper #(
  parameter int EVALUATORS = 16                  // tiles classified per evaluation: 8, 16 or 32
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset,
  input  logic                   stall_stepper,

  // CONTEXT LOADS
  input  logic                   bypass_valid,
  input  logic [299:0]           intake_triangle,
  output logic                   bypass_ready,   // a context is free for the bypass
  input  logic                   store_read_valid,
  input  logic [299:0]           store_triangle,
  output logic                   context_free,   // a context is free for a store read now

  // BROADCAST
  output logic                   broadcast_valid,
  output logic [107:0]           broadcast_coefficients,
  output logic                   window_valid,
  output logic [125:0]           window_reject,
  output logic [125:0]           window_accept,
  output logic [EVALUATORS-1:0]  window_mask,
  output logic                   window_no_accept,
  output logic                   window_full_only,
  output logic [13:0]            window_seq,
  output logic [23:0]            window_zmin,
  output logic [23:0]            window_zmax,
  output logic [3:0]             window_tile_x0,
  output logic [3:0]             window_tile_y0,

  output logic                   stepper_busy
);

  localparam int BLOCK_W = (EVALUATORS == 32) ? 8 : 4;
  localparam int BLOCK_H = EVALUATORS / BLOCK_W;
  localparam int COLUMN_SHIFT = (BLOCK_W == 8) ? 3 : 2;
  localparam int ROW_SHIFT = (BLOCK_H == 2) ? 1 : 2;
  localparam int COLUMN_BITS = 4 - COLUMN_SHIFT;
  localparam int ROW_BITS = 4 - ROW_SHIFT;

  // CONTEXTS
  logic [3:0]    context_valid;
  logic [299:0]  context_triangle [4];
  logic [13:0]   context_seq [4];
  logic [1:0]    load_pointer;
  logic [1:0]    walk_pointer;
  logic [13:0]   seq_counter;
  logic          load;
  logic [299:0]  load_triangle;
  logic          load_clk;

  assign load = bypass_valid | store_read_valid;
  assign load_triangle = store_read_valid ? store_triangle : intake_triangle;

  // A pending store read has reserved the context at the load pointer.
  assign bypass_ready = ~store_read_valid & ~context_valid[load_pointer];
  assign context_free = store_read_valid ? ~context_valid[load_pointer + 2'd1] : ~context_valid[load_pointer];

  crw_clock_gate u_gate_load (
    .clk         (clk),
    .enable      (reset | load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (reset) begin
      load_pointer <= '0;
      seq_counter <= '0;
    end else begin
      load_pointer <= load_pointer + 2'd1;
      seq_counter <= seq_counter + 14'd1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_context
    logic [299:0]  triangle;
    logic [13:0]   seq;
    logic          context_clk;

    crw_clock_gate u_gate_context (
      .clk         (clk),
      .enable      (reset | (load & (load_pointer == 2'(s)))),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      triangle <= load_triangle;
      seq <= seq_counter;
    end

    assign context_triangle[s] = triangle;
    assign context_seq[s] = seq;
  end

  // WALK
  logic                    active;
  logic [299:0]            current;
  logic [13:0]             current_seq;
  logic [3:0]              xmin;
  logic [3:0]              xmax;
  logic [3:0]              ymin;
  logic [3:0]              ymax;
  logic                    fresh;              // the active context has issued no block yet
  logic [COLUMN_BITS-1:0]  column;
  logic [ROW_BITS-1:0]     row;
  logic [COLUMN_BITS-1:0]  column_now;
  logic [ROW_BITS-1:0]     row_now;
  logic                    row_end;
  logic                    last;
  logic                    issue;
  logic                    retire;
  logic                    walk_clk;
  logic                    valid_clk;

  assign active = context_valid[walk_pointer];
  assign current = context_triangle[walk_pointer];
  assign current_seq = context_seq[walk_pointer];
  assign xmin = current[237:234];
  assign xmax = current[241:238];
  assign ymin = current[245:242];
  assign ymax = current[249:246];

  assign column_now = fresh ? xmin[3:COLUMN_SHIFT] : column;
  assign row_now = fresh ? ymin[3:ROW_SHIFT] : row;
  assign row_end = (column_now == xmax[3:COLUMN_SHIFT]);
  assign last = row_end & (row_now == ymax[3:ROW_SHIFT]);
  assign issue = active & ~stall_stepper;
  assign retire = issue & last;

  crw_clock_gate u_gate_walk (
    .clk         (clk),
    .enable      (reset | issue),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (reset) begin
      walk_pointer <= '0;
      fresh <= 1'b1;
      column <= '0;
      row <= '0;
    end else begin
      walk_pointer <= walk_pointer + 2'(last);
      fresh <= last;
      column <= row_end ? xmin[3:COLUMN_SHIFT] : column_now + 1'b1;
      row <= row_end ? row_now + 1'b1 : row_now;
    end
  end

  crw_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (reset | load | retire),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset) begin
        context_valid[s] <= 1'b0;
      end else if (load && load_pointer == 2'(s)) begin
        context_valid[s] <= 1'b1;
      end else if (retire && walk_pointer == 2'(s)) begin
        context_valid[s] <= 1'b0;
      end
    end
  end

  // BOX MASK
  logic [BLOCK_W-1:0]     column_inside;
  logic [BLOCK_H-1:0]     row_inside;
  logic [EVALUATORS-1:0]  mask;

  for (genvar i = 0; i < BLOCK_W; i++) begin : g_column_inside
    logic [3:0]  tile_x;

    assign tile_x = {column_now, COLUMN_SHIFT'(i)};
    assign column_inside[i] = (tile_x >= xmin) & (tile_x <= xmax);
  end

  for (genvar j = 0; j < BLOCK_H; j++) begin : g_row_inside
    logic [3:0]  tile_y;

    assign tile_y = {row_now, ROW_SHIFT'(j)};
    assign row_inside[j] = (tile_y >= ymin) & (tile_y <= ymax);
    assign mask[j*BLOCK_W +: BLOCK_W] = column_inside & {BLOCK_W{row_inside[j]}};
  end

  // ISSUE STAGE
  logic [125:0]            issue_base;         // reject corner value of tile (0, 0) per edge
  logic [56:0]             issue_magnitude;    // |A| + |B| per edge
  logic [COLUMN_BITS-1:0]  issue_column;
  logic [ROW_BITS-1:0]     issue_row;
  logic [EVALUATORS-1:0]   issue_mask;
  logic                    issue_no_accept;
  logic                    issue_full_only;
  logic [13:0]             issue_seq;
  logic [23:0]             issue_zmin;
  logic [23:0]             issue_zmax;
  logic [56:0]             magnitude;
  logic [125:0]            base;
  logic [107:0]            coefficients;
  logic                    issue_clk;
  logic                    control_clk;

  for (genvar k = 0; k < 3; k++) begin : g_issue_edge
    logic signed [17:0]  a;
    logic signed [17:0]  b;
    logic [17:0]         magnitude_a;
    logic [17:0]         magnitude_b;

    assign a = current[78*k +: 18];
    assign b = current[78*k+18 +: 18];
    assign magnitude_a = a[17] ? 18'(-a) : a;
    assign magnitude_b = b[17] ? 18'(-b) : b;
    assign magnitude[19*k +: 19] = {1'b0, magnitude_a} + {1'b0, magnitude_b};
    assign coefficients[36*k +: 36] = {b, a};
    assign base[42*k +: 42] = current[78*k+36 +: 42];
  end

  crw_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (reset | issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    broadcast_coefficients <= coefficients;
    issue_base <= base;
    issue_magnitude <= magnitude;
    issue_column <= column_now;
    issue_row <= row_now;
    issue_mask <= mask;
    issue_no_accept <= current[250];
    issue_full_only <= current[251];
    issue_seq <= current_seq;
    issue_zmin <= current[275:252];
    issue_zmax <= current[299:276];
  end

  crw_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (reset | ((active | broadcast_valid | window_valid) & ~stall_stepper)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      broadcast_valid <= active;
      window_valid <= broadcast_valid;
    end
  end

  // THRESHOLD STAGE
  // The thresholds leave one edge after the coefficients, as the evaluators use them one stage later.
  logic [125:0]  reject;
  logic [125:0]  accept;
  logic          window_clk;

  for (genvar k = 0; k < 3; k++) begin : g_threshold_edge
    logic signed [17:0]  a;
    logic signed [17:0]  b;
    logic signed [41:0]  block_step;
    logic signed [41:0]  corner;
    logic signed [41:0]  span;

    assign a = broadcast_coefficients[36*k +: 18];
    assign b = broadcast_coefficients[36*k+18 +: 18];
    assign block_step = ((a * signed'({1'b0, issue_column})) <<< (4 + COLUMN_SHIFT))
                      + ((b * signed'({1'b0, issue_row})) <<< (4 + ROW_SHIFT));
    assign corner = signed'(issue_base[42*k +: 42]);
    assign span = 15 * signed'({1'b0, issue_magnitude[19*k +: 19]});
    assign reject[42*k +: 42] = corner + block_step;
    assign accept[42*k +: 42] = corner + block_step - span;
  end

  crw_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (reset | (broadcast_valid & ~stall_stepper)),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_reject <= reject;
    window_accept <= accept;
    window_mask <= issue_mask;
    window_no_accept <= issue_no_accept;
    window_full_only <= issue_full_only;
    window_seq <= issue_seq;
    window_zmin <= issue_zmin;
    window_zmax <= issue_zmax;
    window_tile_x0 <= {issue_column, COLUMN_SHIFT'(0)};
    window_tile_y0 <= {issue_row, ROW_SHIFT'(0)};
  end

  assign stepper_busy = (|context_valid) | broadcast_valid | window_valid;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(bypass_valid && store_read_valid));
      assert (!(load && context_valid[load_pointer]));
    end
  end

endmodule
