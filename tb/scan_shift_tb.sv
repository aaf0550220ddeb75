`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 5.0;
  localparam int EXTRA_CYCLES = 8;

  // DUT
  // Ports, the netlist instance, fail() and end_run() are shared with the other netlist bench.
  `include "netlist_bench.svh"

  // CHAINS
  // Written for each netlist by the check script from the chain file: CHAINS, CHAIN_LENGTH, and the
  // chain, position and output (flop_state) of every scan flop.
  `include "scan_chains.svh"

  // CLOCKS
  // Shift mode runs both clocks at the same 5.0 ns period, here in phase.
  always #(SHIFT_PERIOD / 2) begin
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  // SHIFT
  // Bit k of a chain's pattern is on scan_in before edge k + 1. Every stage inverts, so after edge k the flop at
  // position p holds bit k - 1 - p, inverted p + 1 times, and scan_out, the last of L stages, holds bit k - L.
  bit pattern [CHAINS][$];
  int edges = 0;

  function automatic void check_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      logic expected;
      if (edges < length) begin
        if (!$isunknown(scan_out[chain]))
          fail($sformatf("chain %0d: scan_out is %b after %0d edges, before a bit can have passed %0d stages",
                         chain, scan_out[chain], edges, length));
      end else begin
        expected = pattern[chain][edges - length] ^ length[0];
        if (scan_out[chain] !== expected)
          fail($sformatf("chain %0d: scan_out is %b after %0d edges, expected %b from bit %0d", chain,
                         scan_out[chain], edges, expected, edges - length));
      end
    end
  endfunction

  function automatic void check_flops();
    int wrong = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      int chain = FLOP_CHAIN[flop];
      int position = FLOP_POSITION[flop];
      logic expected = pattern[chain][edges - 1 - position] ^ !position[0];
      if (flop_state[flop] !== expected) begin
        wrong++;
        if (wrong <= 5) fail($sformatf("chain %0d position %0d holds %b, expected %b", chain, position,
                                       flop_state[flop], expected));
      end
    end
    if (wrong > 0) begin
      errors++;
      $display("%0t ERROR %0d of %0d scan flops hold the wrong bit after the shift", $realtime, wrong, FLOPS);
    end
  endfunction

  function automatic void drive_next();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].push_back(1'($urandom));
      scan_in[chain] = pattern[chain][$];
    end
  endfunction

  initial begin
    int cycles;
    cycles = CHAIN_LENGTH.max()[0] + EXTRA_CYCLES;
    rst_n = 1;
    reg_rst_n = 1;
    scan_en = 1;
    void'($urandom(7));
    drive_next();
    repeat (cycles) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      check_outputs();
      drive_next();
    end
    check_flops();
    $display("shifted %0d cycles through %0d chains of %0d scan flops", cycles, CHAINS, FLOPS);
    end_run();
  end

endmodule
