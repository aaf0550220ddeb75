// Pin registers of both resets and the staged regional copies of the core reset.
module crw_reset (
  input  logic  clk,
  input  logic  reg_clk,
  input  logic  rst_n,
  input  logic  reg_rst_n,

  // CORE DOMAIN
  output logic  reset_early,                 // pin register, for the port ready flops
  output logic  reset_intake,
  output logic  reset_store,
  output logic  reset_stepper,
  output logic  reset_array,
  output logic  reset_merge,
  output logic  reset_writer,
  output logic [1:0] reset_drain,            // one copy a lane
  output logic  reset_core_regs,

  // REGISTER DOMAIN
  output logic  reg_reset
);

  // The reset flops sit on the free-running clocks because they must see the reset pins in every cycle.
  // The regional copies are equal flops, so each carries a keep attribute to stop synthesis from merging them.

  // CORE PIN REGISTER
  always_ff @(posedge clk) begin
    reset_early <= ~rst_n;
  end

  // REGIONAL COPIES
  (* keep *) always_ff @(posedge clk) reset_intake <= reset_early;
  (* keep *) always_ff @(posedge clk) reset_store <= reset_early;
  (* keep *) always_ff @(posedge clk) reset_stepper <= reset_early;
  (* keep *) always_ff @(posedge clk) reset_array <= reset_early;
  (* keep *) always_ff @(posedge clk) reset_merge <= reset_early;
  (* keep *) always_ff @(posedge clk) reset_writer <= reset_early;
  (* keep *) always_ff @(posedge clk) reset_drain[0] <= reset_early;
  (* keep *) always_ff @(posedge clk) reset_drain[1] <= reset_early;
  (* keep *) always_ff @(posedge clk) reset_core_regs <= reset_early;

  // REGISTER PIN REGISTER
  always_ff @(posedge reg_clk) begin
    reg_reset <= ~reg_rst_n;
  end

endmodule
