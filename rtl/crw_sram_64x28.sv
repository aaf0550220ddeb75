// Wrapper around the 64x28 single-port SRAM macro that holds the store's depth words.
module crw_sram_64x28 (
  input  logic         clk,
  input  logic         enable,             // access this cycle
  input  logic         write,              // write when enabled, else read
  input  logic [5:0]   addr,
  input  logic [27:0]  wdata,
  output logic [27:0]  rdata               // valid in the cycle after a read only
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
