// Core side of the register port: origin, stall counters, status and the read snapshot.
module crw_core_regs (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          reset,

  // HANDSHAKE FROM THE REGISTER DOMAIN
  input  logic          core_request,          // asynchronous
  input  logic          op_write,              // stable while core_request is high
  input  logic [3:0]    op_address,
  input  logic [31:0]   op_data,
  output logic          core_acknowledge,
  output logic [31:0]   core_read_data,        // stable while core_acknowledge is high

  // CORE
  output logic [31:0]   origin,                // {oy, ox}
  input  logic [3:0]    stall_cause,
  input  logic          front_busy,
  input  logic          back_busy
);

  localparam logic [3:0] ORIGIN = 4'h0;
  localparam logic [3:0] STATUS = 4'h1;
  localparam logic [3:0] STALL0 = 4'h4;

  // HANDSHAKE
  // A write takes effect once per request, also when a core reset has cleared it while the register side still
  // waits. The acknowledge and the read snapshot are held for fifteen cycles after a core reset, because the
  // register side may still take a stale acknowledge from before the reset and read the snapshot.
  logic        request;
  logic        performed;                      // the write of this request has been applied
  logic [3:0]  holdoff;
  logic        apply;
  logic        finish;
  logic        handshake_clk;

  crw_sync u_request_sync (
    .clk      (clk),
    .async_in (core_request),
    .sync_out (request)
  );

  assign apply = request & ~performed & ~reset;
  assign finish = request & ~core_acknowledge & (holdoff == 4'd0) & ~reset;

  crw_clock_gate u_gate_handshake (
    .clk         (clk),
    .enable      (reset | request | performed | core_acknowledge | (holdoff != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (handshake_clk)
  );

  always_ff @(posedge handshake_clk) begin
    if (reset) begin
      holdoff <= 4'd15;
      performed <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      holdoff <= holdoff - 4'(holdoff != 4'd0);
      performed <= request;
      core_acknowledge <= request & (core_acknowledge | finish);
    end
  end

  // ORIGIN
  logic  origin_write;
  logic  origin_clk;

  assign origin_write = apply & op_write & (op_address == ORIGIN);

  crw_clock_gate u_gate_origin (
    .clk         (clk),
    .enable      (reset | origin_write),
    .test_enable (scan_en),
    .gated_clk   (origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    if (reset) begin
      origin <= '0;
    end else begin
      origin <= op_data;
    end
  end

  // STALL COUNTERS
  // A clear and an increment in the same cycle leave zero.
  logic [31:0]  counter [4];

  for (genvar b = 0; b < 4; b++) begin : g_counter
    logic         clear;
    logic [31:0]  count;
    logic         counter_clk;

    assign clear = apply & op_write & (op_address == STALL0 + 4'(b));

    crw_clock_gate u_gate_counter (
      .clk         (clk),
      .enable      (reset | clear | stall_cause[b]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset || clear) begin
        count <= '0;
      end else if (count != '1) begin
        count <= count + 32'd1;
      end
    end

    assign counter[b] = count;
  end

  // STATUS
  logic  busy;
  logic  busy_clk;

  crw_clock_gate u_gate_busy (
    .clk         (clk),
    .enable      (reset | busy | front_busy | back_busy),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= front_busy | back_busy;
    end
  end

  // READ SNAPSHOT
  // The snapshot has no reset because the register side reads it only after an acknowledge.
  logic  read_clk;

  crw_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (finish & ~op_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    case (op_address)
      ORIGIN:            core_read_data <= origin;
      STATUS:            core_read_data <= {31'd0, busy};
      STALL0:            core_read_data <= counter[0];
      STALL0 + 4'd1:     core_read_data <= counter[1];
      STALL0 + 4'd2:     core_read_data <= counter[2];
      STALL0 + 4'd3:     core_read_data <= counter[3];
      default:           core_read_data <= '0;
    endcase
  end

endmodule
