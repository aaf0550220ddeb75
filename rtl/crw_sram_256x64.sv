// Wrapper around the 256x64 single-port SRAM macro that holds the queue bank.
module crw_sram_256x64 (
  input  logic         clk,
  input  logic         enable,             // access this cycle
  input  logic         write,              // write when enabled, else read
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata               // valid in the cycle after a read only
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
