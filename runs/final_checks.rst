Netlist checks on the final layout
==================================

The project's own checks (``make final-checks``) ran on the final netlist of the layout of commit 1685e70, with the flow's extracted parasitics for power. Each had failed once on a bad input before (``check_failures.rst`` and below).

::

   scan-sim: passed, 17 chains of 77 to 862 flops, 13858 in all, shifted at 5.0 ns on both clocks
   xprop: passed, 2 reset orders, ORIGIN unknown after the core first reset until written
   bounds: passed, latency 12 edges (limit 14), 84 gates over 4575 stage registers
   power-ratio: passed, idle 1.795 mW / full 25.374 mW = 7.1% (limit 15%), typical corner, extracted parasitics
   slvt_share: PASS: SLVT is 8.9% of cells, within 35%
   final checks: 4 passed, 0 failed

On the placed netlist, before the clock tree, the idle power had read 0.311 mW against 20.074 mW (1.5%). The tree adds about 1.5 mW in idle, most of it in the buffers above the clock gates, and the ratio rose to 7.1%.

The four-state check found that ``ORIGIN`` is unknown after power-up when the core leaves reset before the register port has been reset, because the port's request flop is still unknown and can reach the core as a write. The interface note now requires ``rst_n`` to stay low until ``reg_rst_n`` has been low for two ``reg_clk`` cycles, and the testbench follows that order. From random starts, 2 of 148 seeds had left garbage in ``ORIGIN`` with the other order.

.. list-table:: Failure demonstrations
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - Scan shift
     - Chain 3 cut at position 100
     - scan_out[3] at 1 after 861 edges, before a bit can have passed 862 stages
   * - Scan shift
     - Chain file with one flop missing
     - Failed on the chain length
   * - Four-state reset
     - Reset pin register tied to reset, or to no reset
     - Ready never high and the watchdog, or unknown ``tri_ready`` and ``drn_rsp_valid``
   * - Stall hold
     - The merge data gate's enable tied high
     - Gate pulsed while its stall copy was high
   * - Latency
     - A stage flop rewired to the free clock, and a limit of 11 edges
     - Failed on each
   * - Power ratio
     - The workload run given as the idle run
     - Ratio 100%, failed

The checks are zero-delay simulations. The latency is measured for a one-window triangle through the bypass, not through the store, and the stall test keeps the stall high for most of its run.
