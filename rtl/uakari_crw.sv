// Uakari-CRW coarse raster tile walker, top level.
module uakari_crw #(
  parameter int EVALUATORS = 32                    // tiles classified per evaluation: 8, 16 or 32
) (
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  // SETUP STREAM
  input  logic          tri_valid,
  output logic          tri_ready,
  input  logic [295:0]  tri_data,

  // DRAIN PORT, TWO LANES
  input  logic [1:0]    drn_req_valid,
  output logic [1:0]    drn_req_ready,
  input  logic [15:0]   drn_req_tile,          // lane l in bits 8l+7:8l
  output logic [1:0]    drn_rsp_valid,
  input  logic [1:0]    drn_rsp_ready,
  output logic [15:0]   drn_rsp_tile,
  output logic [127:0]  drn_rsp_entry,         // lane l in bits 64l+63:64l
  output logic [1:0]    drn_rsp_last,
  output logic [1:0]    drn_rsp_empty,

  // REGISTER PORT
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [3:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // SCAN
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]   scan_in,               // stitched by the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]   scan_out
);

  // RESETS
  logic  reset_early;
  logic  reset_intake;
  logic  reset_store;
  logic  reset_stepper;
  logic  reset_array;
  logic  reset_merge;
  logic  reset_writer;
  logic [1:0] reset_drain;
  logic  reset_core_regs;
  logic  reg_reset;

  crw_reset u_reset (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .reset_early     (reset_early),
    .reset_intake    (reset_intake),
    .reset_store     (reset_store),
    .reset_stepper   (reset_stepper),
    .reset_array     (reset_array),
    .reset_merge     (reset_merge),
    .reset_writer    (reset_writer),
    .reset_drain     (reset_drain),
    .reset_core_regs (reset_core_regs),
    .reg_reset       (reg_reset)
  );

  // INTAKE AND STORE
  logic [31:0]   origin;
  logic [299:0]  intake_triangle;
  logic          store_write;
  logic          store_write_ready;
  logic          store_empty;
  logic          bypass_valid;
  logic          bypass_ready;
  logic          intake_busy;
  logic          context_free;
  logic          store_read_valid;
  logic [299:0]  store_triangle;
  logic          store_busy;

  crw_intake u_intake (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset             (reset_intake),
    .reset_early       (reset_early),
    .tri_valid         (tri_valid),
    .tri_ready         (tri_ready),
    .tri_data          (tri_data),
    .origin            (origin),
    .intake_triangle   (intake_triangle),
    .store_write       (store_write),
    .store_write_ready (store_write_ready),
    .store_empty       (store_empty),
    .store_read_valid  (store_read_valid),
    .bypass_valid      (bypass_valid),
    .bypass_ready      (bypass_ready),
    .context_free      (context_free),
    .intake_busy       (intake_busy)
  );

  crw_store u_store (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset             (reset_store),
    .store_write       (store_write),
    .intake_triangle   (intake_triangle),
    .store_write_ready (store_write_ready),
    .store_empty       (store_empty),
    .context_free      (context_free),
    .store_read_valid  (store_read_valid),
    .store_triangle    (store_triangle),
    .store_busy        (store_busy)
  );

  // STEPPER AND EVALUATOR ARRAY
  logic                     stall_stepper;
  logic [3:0]               stall_array;
  logic                     broadcast_valid;
  logic [107:0]             broadcast_coefficients;
  logic                     window_valid;
  logic [125:0]             window_reject;
  logic [125:0]             window_accept;
  logic [EVALUATORS-1:0]    window_mask;
  logic                     window_no_accept;
  logic                     window_full_only;
  logic [13:0]              window_seq;
  logic [23:0]              window_zmin;
  logic [23:0]              window_zmax;
  logic [3:0]               window_tile_x0;
  logic [3:0]               window_tile_y0;
  logic                     stepper_busy;
  logic                     eval_valid;
  logic [2*EVALUATORS-1:0]  eval_class;
  logic [3:0]               eval_tile_x0;
  logic [3:0]               eval_tile_y0;
  logic [13:0]              eval_seq;
  logic [23:0]              eval_zmin;
  logic [23:0]              eval_zmax;
  logic                     front_busy;

  crw_stepper #(
    .EVALUATORS (EVALUATORS)
  ) u_stepper (
    .clk                    (clk),
    .scan_en                (scan_en),
    .reset                  (reset_stepper),
    .stall_stepper          (stall_stepper),
    .bypass_valid           (bypass_valid),
    .intake_triangle        (intake_triangle),
    .bypass_ready           (bypass_ready),
    .store_read_valid       (store_read_valid),
    .store_triangle         (store_triangle),
    .context_free           (context_free),
    .broadcast_valid        (broadcast_valid),
    .broadcast_coefficients (broadcast_coefficients),
    .window_valid           (window_valid),
    .window_reject          (window_reject),
    .window_accept          (window_accept),
    .window_mask            (window_mask),
    .window_no_accept       (window_no_accept),
    .window_full_only       (window_full_only),
    .window_seq             (window_seq),
    .window_zmin            (window_zmin),
    .window_zmax            (window_zmax),
    .window_tile_x0         (window_tile_x0),
    .window_tile_y0         (window_tile_y0),
    .stepper_busy           (stepper_busy)
  );

  crw_eval_array #(
    .EVALUATORS (EVALUATORS)
  ) u_array (
    .clk                    (clk),
    .scan_en                (scan_en),
    .reset                  (reset_array),
    .stall_array            (stall_array),
    .broadcast_valid        (broadcast_valid),
    .broadcast_coefficients (broadcast_coefficients),
    .window_valid           (window_valid),
    .window_reject          (window_reject),
    .window_accept          (window_accept),
    .window_mask            (window_mask),
    .window_no_accept       (window_no_accept),
    .window_full_only       (window_full_only),
    .window_seq             (window_seq),
    .window_zmin            (window_zmin),
    .window_zmax            (window_zmax),
    .window_tile_x0         (window_tile_x0),
    .window_tile_y0         (window_tile_y0),
    .eval_valid             (eval_valid),
    .eval_class             (eval_class),
    .eval_tile_x0           (eval_tile_x0),
    .eval_tile_y0           (eval_tile_y0),
    .eval_seq               (eval_seq),
    .eval_zmin              (eval_zmin),
    .eval_zmax              (eval_zmax),
    .intake_busy            (intake_busy),
    .store_busy             (store_busy),
    .stepper_busy           (stepper_busy),
    .front_busy             (front_busy)
  );

  // MERGE AND QUEUE WRITER
  logic                     stall_merge;
  logic                     merge_valid;
  logic [EVALUATORS-1:0]    merge_lane_valid;
  logic [6*EVALUATORS-1:0]  merge_address;
  logic [2*EVALUATORS-1:0]  merge_class;
  logic [13:0]              merge_seq;
  logic [23:0]              merge_zmin;
  logic [23:0]              merge_zmax;
  logic [15:0]              next_push_count;
  logic [3:0]               read_valid;         // banks 2l and 2l + 1 from lane l
  logic [15:0]              read_address;       // one address a lane
  logic [15:0]              claim_tile;
  logic [3:0]               claim_head;
  logic [5:0]               claim_count;
  logic [3:0]               write_valid;
  logic [31:0]              write_address;
  logic [255:0]             write_data;
  logic [3:0]               stall_cause;
  logic                     back_busy;

  crw_merge #(
    .EVALUATORS (EVALUATORS)
  ) u_merge (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset_merge),
    .stall_merge      (stall_merge),
    .eval_valid       (eval_valid),
    .eval_class       (eval_class),
    .eval_tile_x0     (eval_tile_x0),
    .eval_tile_y0     (eval_tile_y0),
    .eval_seq         (eval_seq),
    .eval_zmin        (eval_zmin),
    .eval_zmax        (eval_zmax),
    .merge_valid      (merge_valid),
    .merge_lane_valid (merge_lane_valid),
    .merge_address    (merge_address),
    .merge_class      (merge_class),
    .merge_seq        (merge_seq),
    .merge_zmin       (merge_zmin),
    .merge_zmax       (merge_zmax),
    .next_push_count  (next_push_count)
  );

  crw_queue_writer #(
    .EVALUATORS (EVALUATORS)
  ) u_writer (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset_writer),
    .merge_valid      (merge_valid),
    .merge_lane_valid (merge_lane_valid),
    .merge_address    (merge_address),
    .merge_class      (merge_class),
    .merge_seq        (merge_seq),
    .next_push_count  (next_push_count),
    .merge_zmin       (merge_zmin),
    .merge_zmax       (merge_zmax),
    .read_valid       (read_valid),
    .read_tile        ({read_address[15:10], read_address[7:2]}),
    .claim_tile       (claim_tile),
    .claim_head       (claim_head),
    .claim_count      (claim_count),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .stall_stepper    (stall_stepper),
    .stall_array      (stall_array),
    .stall_merge      (stall_merge),
    .stall_cause      (stall_cause),
    .back_busy        (back_busy)
  );

  // QUEUE BANKS
  logic [255:0]  read_data;

  crw_queue_bank u_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset_writer),
    .read_valid    (read_valid[0]),
    .read_address  (read_address[7:0]),
    .read_data     (read_data[63:0]),
    .write_valid   (write_valid[0]),
    .write_address (write_address[7:0]),
    .write_data    (write_data[63:0])
  );

  crw_queue_bank u_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset_writer),
    .read_valid    (read_valid[1]),
    .read_address  (read_address[7:0]),
    .read_data     (read_data[127:64]),
    .write_valid   (write_valid[1]),
    .write_address (write_address[15:8]),
    .write_data    (write_data[127:64])
  );

  crw_queue_bank u_bank2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset_writer),
    .read_valid    (read_valid[2]),
    .read_address  (read_address[15:8]),
    .read_data     (read_data[191:128]),
    .write_valid   (write_valid[2]),
    .write_address (write_address[23:16]),
    .write_data    (write_data[191:128])
  );

  crw_queue_bank u_bank3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset_writer),
    .read_valid    (read_valid[3]),
    .read_address  (read_address[15:8]),
    .read_data     (read_data[255:192]),
    .write_valid   (write_valid[3]),
    .write_address (write_address[31:24]),
    .write_data    (write_data[255:192])
  );

  // DRAIN LANES
  // Lane l owns banks 2l and 2l + 1, so the lanes share no bank and no tile.
  crw_drain #(
    .LANE (0)
  ) u_drain0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset_drain[0]),
    .reset_early   (reset_early),
    .drn_req_valid (drn_req_valid[0]),
    .drn_req_ready (drn_req_ready[0]),
    .drn_req_tile  (drn_req_tile[7:0]),
    .drn_rsp_valid (drn_rsp_valid[0]),
    .drn_rsp_ready (drn_rsp_ready[0]),
    .drn_rsp_tile  (drn_rsp_tile[7:0]),
    .drn_rsp_entry (drn_rsp_entry[63:0]),
    .drn_rsp_last  (drn_rsp_last[0]),
    .drn_rsp_empty (drn_rsp_empty[0]),
    .claim_tile    (claim_tile[7:0]),
    .claim_head    (claim_head[1:0]),
    .claim_count   (claim_count[2:0]),
    .read_valid    (read_valid[1:0]),
    .read_address  (read_address[7:0]),
    .read_data     (read_data[127:0])
  );

  crw_drain #(
    .LANE (1)
  ) u_drain1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset_drain[1]),
    .reset_early   (reset_early),
    .drn_req_valid (drn_req_valid[1]),
    .drn_req_ready (drn_req_ready[1]),
    .drn_req_tile  (drn_req_tile[15:8]),
    .drn_rsp_valid (drn_rsp_valid[1]),
    .drn_rsp_ready (drn_rsp_ready[1]),
    .drn_rsp_tile  (drn_rsp_tile[15:8]),
    .drn_rsp_entry (drn_rsp_entry[127:64]),
    .drn_rsp_last  (drn_rsp_last[1]),
    .drn_rsp_empty (drn_rsp_empty[1]),
    .claim_tile    (claim_tile[15:8]),
    .claim_head    (claim_head[3:2]),
    .claim_count   (claim_count[5:3]),
    .read_valid    (read_valid[3:2]),
    .read_address  (read_address[15:8]),
    .read_data     (read_data[255:128])
  );

  // REGISTERS
  logic          core_request;
  logic          op_write;
  logic [3:0]    op_address;
  logic [31:0]   op_data;
  logic          core_acknowledge;
  logic [31:0]   core_read_data;

  crw_regs u_regs (
    .reg_clk          (reg_clk),
    .scan_en          (scan_en),
    .reg_reset        (reg_reset),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_request     (core_request),
    .op_write         (op_write),
    .op_address       (op_address),
    .op_data          (op_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  crw_core_regs u_core_regs (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset_core_regs),
    .core_request     (core_request),
    .op_write         (op_write),
    .op_address       (op_address),
    .op_data          (op_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .origin           (origin),
    .stall_cause      (stall_cause),
    .front_busy       (front_busy),
    .back_busy        (back_busy)
  );

  // SCAN
  assign scan_out = '0;

endmodule
