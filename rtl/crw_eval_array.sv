// Evaluator array with its quadrant repeaters, window sideband and registered result.
module crw_eval_array #(
  parameter int EVALUATORS = 16                  // tiles classified per evaluation: 8, 16 or 32
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     reset,
  input  logic [3:0]               stall_array,  // one copy per quadrant

  // STEPPER BROADCAST
  input  logic                     broadcast_valid,
  input  logic [107:0]             broadcast_coefficients,
  input  logic                     window_valid,
  input  logic [125:0]             window_reject,
  input  logic [125:0]             window_accept,
  input  logic [EVALUATORS-1:0]    window_mask,
  input  logic                     window_no_accept,
  input  logic                     window_full_only,
  input  logic [13:0]              window_seq,
  input  logic [23:0]              window_zmin,
  input  logic [23:0]              window_zmax,
  input  logic [3:0]               window_tile_x0,
  input  logic [3:0]               window_tile_y0,

  // EVALUATION RESULT
  output logic                     eval_valid,
  output logic [2*EVALUATORS-1:0]  eval_class,
  output logic [3:0]               eval_tile_x0,
  output logic [3:0]               eval_tile_y0,
  output logic [13:0]              eval_seq,
  output logic [23:0]              eval_zmin,
  output logic [23:0]              eval_zmax,

  // ACTIVITY
  input  logic                     intake_busy,
  input  logic                     store_busy,
  input  logic                     stepper_busy,
  output logic                     front_busy
);

  localparam int BLOCK_W = (EVALUATORS == 32) ? 8 : 4;
  localparam int BLOCK_H = EVALUATORS / BLOCK_W;
  localparam int QUADRANT_W = BLOCK_W / 2;
  localparam int QUADRANT_H = BLOCK_H / 2;
  localparam int QUADRANT_TILES = QUADRANT_W * QUADRANT_H;

  logic [3:0]  quadrant_busy;

  // QUADRANTS
  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    logic                       stall;
    logic                       coefficient_valid;
    logic [107:0]               coefficients;
    logic                       threshold_valid;
    logic [125:0]               reject_threshold;
    logic [125:0]               accept_threshold;
    logic [QUADRANT_TILES-1:0]  mask;
    logic                       no_accept;
    logic                       full_only;
    logic [QUADRANT_TILES-1:0]  mask_in;
    logic                       valid_clk;
    logic                       coefficient_clk;
    logic                       threshold_clk;

    assign stall = stall_array[q];

    for (genvar v = 0; v < QUADRANT_H; v++) begin : g_mask_row
      for (genvar u = 0; u < QUADRANT_W; u++) begin : g_mask_column
        assign mask_in[v*QUADRANT_W + u] = window_mask[((q/2)*QUADRANT_H + v)*BLOCK_W + (q%2)*QUADRANT_W + u];
      end
    end

    // Repeater valids
    crw_clock_gate u_gate_valid (
      .clk         (clk),
      .enable      (reset | ((broadcast_valid | coefficient_valid | threshold_valid) & ~stall)),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (reset) begin
        coefficient_valid <= 1'b0;
        threshold_valid <= 1'b0;
      end else begin
        coefficient_valid <= broadcast_valid;
        threshold_valid <= coefficient_valid;
      end
    end

    // Coefficient repeater
    crw_clock_gate u_gate_coefficient (
      .clk         (clk),
      .enable      (reset | (broadcast_valid & ~stall)),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      coefficients <= broadcast_coefficients;
    end

    // Threshold repeater, one edge behind the coefficients
    crw_clock_gate u_gate_threshold (
      .clk         (clk),
      .enable      (reset | (coefficient_valid & ~stall)),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      reject_threshold <= window_reject;
      accept_threshold <= window_accept;
      mask <= mask_in;
      no_accept <= window_no_accept;
      full_only <= window_full_only;
    end

    assign quadrant_busy[q] = coefficient_valid | threshold_valid;

    // Evaluators
    for (genvar v = 0; v < QUADRANT_H; v++) begin : g_row
      for (genvar u = 0; u < QUADRANT_W; u++) begin : g_column
        localparam int COLUMN = (q%2)*QUADRANT_W + u;
        localparam int ROW = (q/2)*QUADRANT_H + v;
        localparam int TILE = ROW*BLOCK_W + COLUMN;

        crw_evaluator #(
          .COLUMN (COLUMN),
          .ROW    (ROW)
        ) u_evaluator (
          .clk              (clk),
          .scan_en          (scan_en),
          .reset            (reset),
          .stall            (stall),
          .offset_valid     (coefficient_valid),
          .coefficients     (coefficients),
          .compare_valid    (threshold_valid),
          .reject_threshold (reject_threshold),
          .accept_threshold (accept_threshold),
          .covered          (mask[v*QUADRANT_W + u]),
          .no_accept        (no_accept),
          .full_only        (full_only),
          .tile_class       (eval_class[2*TILE +: 2])
        );
      end
    end
  end

  // WINDOW SIDEBAND
  // The sideband rides with quadrant 0's stall copy, which equals the others in every cycle.
  logic         sideband_valid;
  logic [13:0]  sideband_seq;
  logic [23:0]  sideband_zmin;
  logic [23:0]  sideband_zmax;
  logic [3:0]   sideband_tile_x0;
  logic [3:0]   sideband_tile_y0;
  logic         sideband_stall;
  logic         control_clk;
  logic         sideband_clk;
  logic         output_clk;

  assign sideband_stall = stall_array[0];

  crw_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (reset | ((window_valid | sideband_valid | eval_valid) & ~sideband_stall)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      sideband_valid <= 1'b0;
      eval_valid <= 1'b0;
    end else begin
      sideband_valid <= window_valid;
      eval_valid <= sideband_valid;
    end
  end

  crw_clock_gate u_gate_sideband (
    .clk         (clk),
    .enable      (reset | (window_valid & ~sideband_stall)),
    .test_enable (scan_en),
    .gated_clk   (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    sideband_seq <= window_seq;
    sideband_zmin <= window_zmin;
    sideband_zmax <= window_zmax;
    sideband_tile_x0 <= window_tile_x0;
    sideband_tile_y0 <= window_tile_y0;
  end

  // RESULT REGISTER
  crw_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (reset | (sideband_valid & ~sideband_stall)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    eval_seq <= sideband_seq;
    eval_zmin <= sideband_zmin;
    eval_zmax <= sideband_zmax;
    eval_tile_x0 <= sideband_tile_x0;
    eval_tile_y0 <= sideband_tile_y0;
  end

  // ACTIVITY
  assign front_busy = intake_busy | store_busy | stepper_busy | (|quadrant_busy) | sideband_valid | eval_valid;

endmodule
