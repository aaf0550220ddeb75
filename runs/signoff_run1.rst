First whole sign-off run
========================

The first whole run of the sign-off command (``make signoff``) on the routed layout of commit c1929d1, with the configuration of commit 936fc0d, took 26 minutes. It passed 26 checks and failed three.

::

   FAIL  crossings    1 of 2 items passed, 249 s
         fail unlisted/func: 860 crossings with no [[crossing]] entry: u_core_regs.core_acknowledge (clk)
         to u_regs.u_acknowledge_sync.meta (reg_clk), u_core_regs.core_read_data[9] (clk) to
         u_regs.reg_rdata[9] (reg_clk), u_regs.core_request (reg_clk) to u_core_regs.u_request_sync.meta (clk) ...
   FAIL  gatesim      12 of 24 items passed, 927 s
         fail final/test=workload: fails from seed1, seed3: BENCH FAIL, after: 1000 ERROR beat for tile
         0000006e without an accepted name
   SIGNOFF FAIL uakari_crw (not signed off): 26 passed; failed: gatesim, crossings, record

Causes and fixes
----------------

* Crossings. The configuration had no ``[[crossing]]`` entry yet. The register port's request and the core's acknowledge go through two-flop synchronizers, and the address, write data and read snapshot are held by their senders for the whole handshake. We listed the two flops as synchronized and the held words as qualified by them.
* Gate-level runs. Every final-netlist run from random starts 1 and 3 failed in its first cycle: the drain's output flops start at any value, and the testbench took a beat before the power-up reset had cleared them. The RTL starts from zeros and the synthesized netlist's draws happened to start with the valid low. The testbench now judges no beat before the third edge, when the interface note guarantees ``drn_rsp_valid`` low. The synthesized netlist passed all twelve runs from every start.
* Record. ``runs/signoff.csv`` did not exist yet. The next clean run records its figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func`` SS / TT / FF
     - +24.6 / +176.7 / +233.0 ps
   * - Hold slack, ``func`` SS / TT / FF
     - +22.8 / +8.5 / +3.5 ps
   * - Clock latency and skew (``clk``, SS)
     - 236 ps, 29.4 ps
   * - Port skew
     - 13.8 ps
   * - Power, workload window at TT
     - 38.0 mW (clock 6.5, SRAMs 12.2)
   * - Static IR drop
     - 0.96% (6.7 mV)
   * - Placed cells, cell area
     - 64,630, 10,633 um2
   * - Die
     - 192.7 x 129.1 um, 24,873 um2
   * - Router and DRC markers
     - 0 and 0 (27,169 markers of 13 rules that stock blocks break, not judged)
   * - Coverage
     - 100% of lines, 99.3% of branches
   * - Mutants caught
     - 93% of all, 100% of control

The power and IR figures rest on the abstract SRAMs, modelled at their stated powers, and are estimates.
