// Register port on reg_clk, carrying every access to the core by a four-phase handshake.
module crw_regs (
  input  logic          reg_clk,
  input  logic          scan_en,
  input  logic          reg_reset,             // pin register of reg_rst_n
  input  logic          reg_rst_n,             // clears reg_ack and reg_rdata at the sampling edge

  // REGISTER PORT
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [3:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // HANDSHAKE TO THE CORE
  output logic          core_request,
  output logic          op_write,
  output logic [3:0]    op_address,
  output logic [31:0]   op_data,
  input  logic          core_acknowledge,      // asynchronous
  input  logic [31:0]   core_read_data         // stable while core_acknowledge is high
);

  // HANDSHAKE
  // The core request drops as soon as the acknowledge arrives, while reg_ack waits for reg_req to fall.
  // A new request starts only once the core acknowledge is low again.
  logic        acknowledge;
  logic        request;                        // reg_req at the last edge
  logic [1:0]  recover;
  logic        idle;
  logic        start;
  logic        done;
  logic        release_ack;
  logic        control_clk;

  crw_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (core_acknowledge),
    .sync_out (acknowledge)
  );

  assign idle = ~core_request & ~reg_ack & (recover == 2'd0);
  assign start = idle & request & ~acknowledge;
  assign done = core_request & acknowledge;
  assign release_ack = reg_ack & ~request;

  crw_clock_gate u_gate_control (
    .clk         (reg_clk),
    .enable      (reg_reset | ~reg_rst_n | reg_req | request | core_request | reg_ack | (recover != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // After a register reset, an access abandoned by it can still raise and drop the core acknowledge for a few
  // cycles. The port waits three cycles and then for a low acknowledge, so that no stale one completes a new access.
  always_ff @(posedge control_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
      core_request <= 1'b0;
      recover <= 2'd3;
    end else begin
      request <= reg_req;
      core_request <= start | (core_request & ~acknowledge);
      recover <= recover - 2'(recover != 2'd0);
    end
  end

  always_ff @(posedge control_clk) begin
    if (!reg_rst_n || reg_reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= done | (reg_ack & request);
    end
  end

  // OPERATION
  // The operation registers follow the pins while the port is idle and hold from the start of an access.
  logic  operation_clk;

  crw_clock_gate u_gate_operation (
    .clk         (reg_clk),
    .enable      (idle),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    op_write <= reg_we;
    op_address <= reg_addr;
    op_data <= reg_wdata;
  end

  // READ DATA
  logic  data_clk;

  crw_clock_gate u_gate_data (
    .clk         (reg_clk),
    .enable      (~reg_rst_n | reg_reset | done | release_ack),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!reg_rst_n || reg_reset || release_ack || op_write) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_read_data;
    end
  end

endmodule
