// One queue bank, its SRAM and the registered read data for the drain.
module crw_queue_bank (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          reset,

  // DRAIN READ
  input  logic          read_valid,
  input  logic [7:0]    read_address,          // {ty[3:1], tx[3:1], slot}
  output logic [63:0]   read_data,             // from the second edge after read_valid

  // WRITER
  input  logic          write_valid,
  input  logic [7:0]    write_address,
  input  logic [63:0]   write_data
);

  // SRAM
  // The writer sees the drain read too and holds its write in that cycle, so the read flag alone steers the address.
  logic [63:0]  sram_data;

  crw_sram_256x64 u_sram (
    .clk   (clk),
    .enable (read_valid | write_valid),
    .write (~read_valid),
    .addr  (read_valid ? read_address : write_address),
    .wdata (write_data),
    .rdata (sram_data)
  );

  // READ DATA REGISTER
  // The load enable is the read flag of the previous cycle, registered, so the SRAM output goes straight into flops.
  logic  read_pending;
  logic  pending_clk;
  logic  data_clk;

  crw_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (reset | read_valid | read_pending),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  crw_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= sram_data;
  end

  // One access a cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_valid && write_valid));
    end
  end

endmodule
