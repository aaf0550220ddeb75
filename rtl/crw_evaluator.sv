// Classifies one tile of the evaluation block against the three edges of a triangle.
module crw_evaluator #(
  parameter int COLUMN = 0,                      // tile position in the block
  parameter int ROW = 0
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          reset,
  input  logic          stall,

  // QUADRANT REPEATER
  // The tile at the block origin has no offset and leaves these two unused.
  // verilator lint_off UNUSEDSIGNAL
  input  logic          offset_valid,            // coefficients hold a window
  input  logic [107:0]  coefficients,            // {B, A} of each edge
  // verilator lint_on UNUSEDSIGNAL
  input  logic          compare_valid,           // offsets and thresholds hold a window
  input  logic [125:0]  reject_threshold,        // block reject corner value of each edge
  input  logic [125:0]  accept_threshold,        // block accept corner value of each edge
  input  logic          covered,                 // tile inside the box
  input  logic          no_accept,
  input  logic          full_only,

  // ARRAY OUTPUT
  output logic [1:0]    tile_class               // 00 not written, 01 partial, 10 full
);

  // The offset 16 (COLUMN A + ROW B) is kept without its four zero bits.
  localparam int SCALE = COLUMN + ROW;
  localparam int OFFSET_BITS = (SCALE > 8) ? 22 : (SCALE > 4) ? 21 : (SCALE > 2) ? 20 : (SCALE > 1) ? 19 : 18;

  logic signed [OFFSET_BITS-1:0]  offset [3];

  // OFFSET STAGE
  if (SCALE == 0) begin : g_origin
    for (genvar k = 0; k < 3; k++) begin : g_edge
      assign offset[k] = '0;
    end
  end else begin : g_offset
    logic  offset_clk;

    crw_clock_gate u_gate_offset (
      .clk         (clk),
      .enable      (reset | (offset_valid & ~stall)),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    for (genvar k = 0; k < 3; k++) begin : g_edge
      logic signed [17:0]  a;
      logic signed [17:0]  b;

      assign a = coefficients[36*k +: 18];
      assign b = coefficients[36*k+18 +: 18];

      always_ff @(posedge offset_clk) begin
        offset[k] <= OFFSET_BITS'(COLUMN * a + ROW * b);
      end
    end
  end

  // CORNER COMPARES
  logic [2:0]  reject;
  logic [2:0]  accept;

  for (genvar k = 0; k < 3; k++) begin : g_compare
    logic signed [41:0]  step;

    assign step = 42'(offset[k]) <<< 4;
    assign reject[k] = (signed'(reject_threshold[42*k +: 42]) + step) < 42'sd0;
    assign accept[k] = (signed'(accept_threshold[42*k +: 42]) + step) >= 42'sd0;
  end

  // FINAL CLASS
  logic  kept;
  logic  full;
  logic  partial;
  logic  class_clk;

  assign kept = covered & ~(|reject);
  assign full = kept & (&accept) & ~no_accept;
  assign partial = kept & ~full & ~full_only;

  crw_clock_gate u_gate_class (
    .clk         (clk),
    .enable      (reset | (compare_valid & ~stall)),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    tile_class <= {full, partial};
  end

endmodule
