// Setup stream intake with input buffer, rebase of the edge constants and store or bypass hand-off.
module crw_intake (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          reset,
  input  logic          reset_early,           // pin-registered core reset, one edge ahead

  // SETUP STREAM
  input  logic          tri_valid,
  output logic          tri_ready,
  input  logic [295:0]  tri_data,
  input  logic [31:0]   origin,                // {oy, ox}

  // STORE AND BYPASS
  output logic [299:0]  intake_triangle,
  output logic          store_write,
  input  logic          store_write_ready,
  input  logic          store_empty,
  input  logic          store_read_valid,      // the store's word goes to a context at this edge
  output logic          bypass_valid,
  input  logic          bypass_ready,
  input  logic          context_free,          // with a read in flight, a context beyond the one it fills is free

  output logic          intake_busy
);

  // STAGE VALIDS
  logic          head_valid;
  logic          skid_valid;
  logic          rebase_valid;
  logic          triangle_valid;
  logic          rebase_ready;
  logic          rebase_move;
  logic          triangle_ready;
  logic          triangle_leave;
  logic          control_clk;

  // INPUT BUFFER
  // The head entry feeds the rebase. The skid entry takes the one triangle that the registered tri_ready admits while the head waits.
  logic [295:0]  head_data;
  logic [31:0]   head_origin;
  logic [295:0]  skid_data;
  logic [31:0]   skid_origin;
  logic          accept;
  logic          head_pop;
  logic          head_load;
  logic          skid_load;
  logic          skid_valid_next;
  logic          head_clk;
  logic          skid_clk;

  assign accept = tri_valid & tri_ready;
  assign head_pop = head_valid & rebase_ready;
  assign head_load = (~head_valid | head_pop) & (skid_valid | accept);
  assign skid_load = accept & head_valid & ~head_pop;
  assign skid_valid_next = skid_valid ? ~head_pop : skid_load;

  crw_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (reset | head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : tri_data;
    head_origin <= skid_valid ? skid_origin : origin;
  end

  crw_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (reset | skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= tri_data;
    skid_origin <= origin;
  end

  // REBASE STAGE 1
  logic [15:0]   origin_x;
  logic [15:0]   origin_y;
  logic [3:0]    xmin;
  logic [3:0]    xmax;
  logic [3:0]    ymin;
  logic [3:0]    ymax;
  logic          empty_box;
  logic [15:0]   box;
  logic [35:0]   rebase_coefficients [3];
  logic [33:0]   rebase_product_x [3];
  logic [33:0]   rebase_product_y [3];
  logic [41:0]   rebase_constant [3];
  logic [15:0]   rebase_box;
  logic [49:0]   rebase_depth_flags;     // {zmax, zmin, FULL_ONLY, NO_ACCEPT}
  logic          rebase_clk;

  assign origin_x = head_origin[15:0];
  assign origin_y = head_origin[31:16];
  assign xmin = head_data[231:228];
  assign xmax = head_data[235:232];
  assign ymin = head_data[239:236];
  assign ymax = head_data[243:240];
  assign empty_box = head_data[295] | (xmin > xmax) | (ymin > ymax);

  // A discarded triangle or an empty box becomes the empty box xmin 1, xmax 0 in tile row 0.
  // The stepper then walks exactly one block with an empty mask and still numbers the triangle.
  assign box = empty_box ? 16'h0001 : head_data[243:228];

  crw_clock_gate u_gate_rebase (
    .clk         (clk),
    .enable      (reset | head_pop),
    .test_enable (scan_en),
    .gated_clk   (rebase_clk)
  );

  for (genvar k = 0; k < 3; k++) begin : g_rebase
    logic signed [17:0]  a;
    logic signed [17:0]  b;
    logic signed [39:0]  c;
    logic                a_positive;
    logic                b_positive;
    logic                tie;
    logic signed [41:0]  constant;

    assign a = head_data[76*k +: 18];
    assign b = head_data[76*k+18 +: 18];
    assign c = head_data[76*k+36 +: 40];
    assign a_positive = ~a[17] & (|a);
    assign b_positive = ~b[17] & (|b);
    assign tie = a_positive | (~(|a) & b_positive) | head_data[294];

    // Fold in the tie rule (inside when E + tie - 1 >= 0) and move to the reject corner of tile (0, 0).
    assign constant = 42'(c) - (tie ? 42'd0 : 42'd1) + (a_positive ? 42'(15 * a) : '0) + (b_positive ? 42'(15 * b) : '0);

    always_ff @(posedge rebase_clk) begin
      rebase_coefficients[k] <= {b, a};
      rebase_product_x[k] <= 34'(a * signed'({1'b0, origin_x}));
      rebase_product_y[k] <= 34'(b * signed'({1'b0, origin_y}));
      rebase_constant[k] <= constant;
    end
  end

  always_ff @(posedge rebase_clk) begin
    rebase_box <= box;
    rebase_depth_flags <= {head_data[291:244], head_data[293:292]};
  end

  // REBASE STAGE 2
  logic [299:0]  triangle;
  logic          triangle_clk;

  for (genvar k = 0; k < 3; k++) begin : g_sum
    logic signed [41:0]  sum;

    assign sum = signed'(rebase_constant[k]) + 42'(signed'(rebase_product_x[k])) + 42'(signed'(rebase_product_y[k]));
    assign triangle[78*k +: 78] = {sum, rebase_coefficients[k]};
  end

  assign triangle[249:234] = rebase_box;
  assign triangle[299:250] = rebase_depth_flags;

  crw_clock_gate u_gate_triangle (
    .clk         (clk),
    .enable      (reset | rebase_move),
    .test_enable (scan_en),
    .gated_clk   (triangle_clk)
  );

  always_ff @(posedge triangle_clk) begin
    intake_triangle <= triangle;
  end

  // HAND-OFF
  // The bypass goes straight to a context only when no stored triangle can be ahead of it.
  // When only the read of the last stored triangle is in the way, the triangle holds for one cycle and then
  // bypasses. Written instead, its own read would block the next write, and a stream would run at half rate.
  logic  hold;

  assign bypass_valid = triangle_valid & store_empty & bypass_ready;
  assign hold = triangle_valid & store_empty & store_read_valid & context_free;
  assign store_write = triangle_valid & ~bypass_valid & ~hold & store_write_ready;
  assign triangle_leave = bypass_valid | store_write;
  assign triangle_ready = ~triangle_valid | triangle_leave;
  assign rebase_move = rebase_valid & triangle_ready;
  assign rebase_ready = ~rebase_valid | rebase_move;

  // CONTROL
  crw_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (reset | reset_early | tri_valid | ~tri_ready | head_valid | rebase_valid | triangle_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      rebase_valid <= 1'b0;
      triangle_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~head_pop) | head_load;
      skid_valid <= skid_valid_next;
      rebase_valid <= head_pop | (rebase_valid & ~rebase_move);
      triangle_valid <= rebase_move | (triangle_valid & ~triangle_leave);
    end
    tri_ready <= ~reset_early & ~reset & ~skid_valid_next;
  end

  assign intake_busy = head_valid | rebase_valid | triangle_valid;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(accept && skid_valid));
      assert (!(skid_valid && !head_valid));
      assert (!$past(hold) || $past(reset) || bypass_valid);
    end
  end

endmodule
