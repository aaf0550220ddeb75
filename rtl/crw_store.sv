// Triangle store, a 64-entry FIFO over single-port SRAMs between the intake and the stepper.
module crw_store (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          reset,

  // INTAKE
  input  logic          store_write,
  input  logic [299:0]  intake_triangle,
  output logic          store_write_ready,
  output logic          store_empty,

  // STEPPER
  input  logic          context_free,
  output logic          store_read_valid,      // store_triangle holds the word read at the last edge
  output logic [299:0]  store_triangle,

  output logic          store_busy
);

  // FIFO CONTROL
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  count;
  logic        read;
  logic        control_clk;

  // The read has the port whenever a context can take its word, so the write waits.
  assign store_empty = (count == 7'd0);
  assign read = context_free & ~store_empty;
  assign store_write_ready = (count != 7'd64) & ~read;

  crw_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (reset | store_write | read | store_read_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      store_read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'(store_write);
      read_pointer <= read_pointer + 6'(read);
      count <= count + 7'(store_write) - 7'(read);
      store_read_valid <= read;
    end
  end

  // MEMORIES
  logic [5:0]    address;
  // Only the top bits of each word are spare and read back unused.
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0]  edge_word;
  logic [27:0]   zmin_word;
  logic [27:0]   zmax_word;
  // verilator lint_on UNUSEDSIGNAL

  assign address = read ? read_pointer : write_pointer;

  crw_sram_64x256 u_store_edge (
    .clk    (clk),
    .enable (store_write | read),
    .write  (store_write),
    .addr   (address),
    .wdata  ({4'd0, intake_triangle[251:0]}),
    .rdata  (edge_word)
  );

  crw_sram_64x28 u_store_zmin (
    .clk    (clk),
    .enable (store_write | read),
    .write  (store_write),
    .addr   (address),
    .wdata  ({4'd0, intake_triangle[275:252]}),
    .rdata  (zmin_word)
  );

  crw_sram_64x28 u_store_zmax (
    .clk    (clk),
    .enable (store_write | read),
    .write  (store_write),
    .addr   (address),
    .wdata  ({4'd0, intake_triangle[299:276]}),
    .rdata  (zmax_word)
  );

  assign store_triangle = {zmax_word[23:0], zmin_word[23:0], edge_word[251:0]};
  assign store_busy = ~store_empty | store_read_valid;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(store_write && read));
      assert (!(store_write && count == 7'd64));
    end
  end

endmodule
