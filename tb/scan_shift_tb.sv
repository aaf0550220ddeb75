`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 5.0;
  localparam real CORE_PERIOD = 0.888;
  localparam real REG_PERIOD = 4.0;
  localparam real CORE_OFFSET = 0.111;
  localparam real REG_OFFSET = 1.27;
  localparam int EXTRA_CYCLES = 8;
  localparam logic [31:0] SHIFTED_DATA = 32'h2468_ACE1;

  // DUT
  // Ports, the netlist instance, fail(), end_run() and register_access() are shared with the other netlist bench.
  `include "netlist_bench.svh"

  // CHAINS
  // Written for each netlist by the check script from the chain file: CHAINS, CHAIN_LENGTH, the chain, position
  // and output (flop_state) of every scan flop, the positions of the register port's flops on PORT_CHAIN, and
  // core_origin.
  `include "scan_chains.svh"

  // SETTINGS
  // exit=documented releases rst_n at the first clk falling edge after two reg_clk edges have sampled reg_rst_n
  // low, the documented minimum. exit=together holds each reset for two cycles of its own clock from one moment.
  string exit_order = "documented";

  // CLOCKS
  // Shift mode runs both clocks in phase at 5.0 ns, and functional mode at their own periods. The three edge
  // grids never meet, so a mode change at a shift edge falls on no functional edge.
  bit functional = 0;

  always #(SHIFT_PERIOD / 2) begin
    if (!functional) begin
      clk = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    #(CORE_OFFSET);
    forever #(CORE_PERIOD / 2) if (functional) clk = ~clk;
  end

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2) if (functional) reg_clk = ~reg_clk;
  end

  // PENDING WRITE
  // The last bits shifted into the port's chain leave an ORIGIN write of SHIFTED_DATA waiting for the core: the
  // request to the core set, the operation registers holding the write, no acknowledge in the port's synchronizer,
  // and the pin register of reg_rst_n clear. A set synchronizer would drop the request at the first reg_clk edge.
  logic preset [int];

  function automatic void plan_pending_write();
    preset[PORT_REQUEST] = 1'b1;
    preset[PORT_WRITE] = 1'b1;
    preset[PORT_ACKNOWLEDGE_META] = 1'b0;
    preset[PORT_ACKNOWLEDGE_SYNC] = 1'b0;
    preset[PORT_RESET] = 1'b0;
    foreach (PORT_ADDRESS[bit_index]) preset[PORT_ADDRESS[bit_index]] = ORIGIN[bit_index];
    foreach (PORT_DATA[bit_index]) preset[PORT_DATA[bit_index]] = SHIFTED_DATA[bit_index];
  endfunction

  // SHIFT
  // Bit k of a chain's pattern is on scan_in before edge k + 1. Every stage inverts, so after edge k the flop at
  // position p holds bit k - 1 - p, inverted p + 1 times, and scan_out, the last of L stages, holds bit k - L.
  bit pattern [CHAINS][$];
  int edges = 0;
  int cycles;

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

  // A flop at an odd position holds the inverse of its bit.
  function automatic void drive_next();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position = cycles - 1 - pattern[chain].size();
      bit value = 1'($urandom);
      if (chain == PORT_CHAIN && preset.exists(position)) value = preset[position] ^ position[0];
      pattern[chain].push_back(value);
      scan_in[chain] = value;
    end
  endfunction

  // SCAN EXIT
  int core_edges = 0;                   // clk edges since the scan exit
  int release_edge = -1;                // first of them that samples rst_n high
  int origin_edge = -1;                 // first edge from the release on that leaves the core's origin other than 0

  always @(posedge clk) if (functional) core_edges++;

  always @(negedge clk) begin
    if (release_edge >= 0 && core_edges >= release_edge && origin_edge < 0 && core_origin !== 32'h0)
      origin_edge = core_edges;
  end

  // Called at the falling edge after the last shift edge, with both clocks low.
  task automatic scan_exit();
    logic [31:0] value;
    string outcome;
    functional = 1;
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    reg_rst_n = 0;
    if (exit_order == "documented") begin
      repeat (2) @(posedge reg_clk);
      @(negedge clk);
      rst_n = 1;
      release_edge = core_edges + 1;
      reg_rst_n = 1;
    end else if (exit_order == "together") begin
      fork
        begin
          repeat (2) @(negedge clk);
          rst_n = 1;
          release_edge = core_edges + 1;
        end
        begin
          repeat (2) @(negedge reg_clk);
          reg_rst_n = 1;
        end
      join
    end else begin
      fail($sformatf("unknown exit order %s", exit_order));
      return;
    end

    repeat (4) @(negedge reg_clk);
    register_access(0, ORIGIN, '0, value);
    repeat (4) @(negedge reg_clk);
    if (value === 32'h0 && origin_edge < 0) begin
      outcome = "ORIGIN reads 00000000, its reset value";
    end else if (value === SHIFTED_DATA && core_origin === SHIFTED_DATA) begin
      outcome = $sformatf("ORIGIN reads %h, the shifted op_data, written %0d clk edges after %s", value,
                          origin_edge - release_edge, "the first that samples rst_n high");
    end else begin
      outcome = $sformatf("ORIGIN reads %h and the core's origin is %h", value, core_origin);
      fail(outcome);
    end

    if (exit_order == "documented") begin
      $display("scan exit, documented reset order: %s", outcome);
      if (value !== 32'h0 || origin_edge >= 0) fail("the documented reset order after a shift let ORIGIN be written");
    end else begin
      $display("scan exit, both resets together for two cycles, an order not allowed after a shift: %s", outcome);
    end
  endtask

  initial begin
    void'($value$plusargs("exit=%s", exit_order));
    cycles = CHAIN_LENGTH.max()[0] + EXTRA_CYCLES;
    plan_pending_write();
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
    scan_exit();
    end_run();
  end

endmodule
