// Two-flop synchronizer for one level signal from another clock domain.
module crw_sync (
  input  logic  clk,
  input  logic  async_in,
  output logic  sync_out
);

  logic  meta;                       // first stage, feeds only the second

  always_ff @(posedge clk) begin
    meta <= async_in;
    sync_out <= meta;
  end

endmodule
