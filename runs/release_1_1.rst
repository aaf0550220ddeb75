Release 1.1
===========

Release 1.1 is release 1.0 with the functional ECO of the register port (``eco_register_port.rst``). It was signed off by one run of ``make signoff`` from a fresh clone of commit c52c289 beside no lock folder, with an empty home folder and the pinned thread counts. The run rebuilt release 1.0 and ran the sign-off command on it, then ran the ECO on the routed 1.0 layout, the sign-off command on the ECO'd layout, the proof of the ECO'd netlist against the patched RTL, the project's own checks on the ECO'd netlist and the hand-off check of its views. Both sign-off runs used ``--release``.

Release run
-----------

The whole run took 77 minutes and ended with exit status 0. The proof of the ECO'd netlist against the patched RTL passed (exit status 0); its verdict line, which named the tool, is left out of the excerpt below. Release 1.0 repeated its record exactly (``record`` 20 of 20), and the ECO repeated the one of ``eco_register_port.rst`` cell for cell:

::

   SIGNOFF PASS uakari_crw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   [INFO FLW-0990] ECO: 27 cells added, 36 removed, 0 old cells moved, 62 nets rerouted, 0 DRC markers.
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  bench        16 of 16 items passed, 161 s
   PASS  frozen       6 of 6 items passed, 509 s
   PASS  mutants      2 of 2 items passed, 521 s
           note: survivor 6 (all): crw_evaluator.sv:71: bit 32 of ... inverted
   PASS  gatesim      24 of 24 items passed, 1125 s
   PASS  drc          3 of 3 items passed, 1225 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 1577 s
           note: not a full proof: 1179 of 49590 compare points rest on 20000 random cycles
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS uakari_crw-eco: 30 passed; not applicable: lock, antenna, levels, faults
   scan-sim: passed, 17 chains of 78 to 1014 flops, 16255 in all, shifted at 5.0 ns on both clocks, after the scan
             exit in the documented reset order at clk 0.888 and 100 ns ORIGIN kept its reset value and, with a
             stale acknowledge and cancel return preset, the first read was answered after the core left reset
             with ORIGIN's reset value
   xprop: passed, 4 reset orders, ORIGIN unknown after the core first reset until written
   bounds: passed, latency 12 edges (limit 14), 84 gates over 4575 stage registers
   power-ratio: passed, idle 2.000 mW / full 24.993 mW = 8.0% (limit 15%), typical corner, extracted parasitics
   slvt_share: PASS: SLVT is 10.0% of cells, within 35%
   final checks: 4 passed, 0 failed
   timing model check: passed
   orientation R0: 580 signal nets routed with 0 violations and 0 open, 0 macro pins off track, 0 supply pin
                   shapes without a top strap (MX, MY and R180 the same)
   hand-off check: passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, ``func`` SS
     - +28.7 ps
     - +28.7 ps
   * - Hold slack, FF
     - +8.9 ps
     - +8.9 ps
   * - Power, workload at TT (estimate)
     - 36.84 mW
     - 36.84 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.17% and 0.78%
     - 1.17% and 0.78%
   * - Clock skew at SS
     - 22.4 ps
     - 22.9 ps
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.3%
   * - Synthesized and placed cells
     - 59,503 and 72,595
     - 59,454 and 72,586
   * - Scan chains
     - 16 of 1,011 or 1,012 flops and 1 of 77
     - chain 5 of 1,014, chain 8 of 1,007, chain 16 of 78, the rest as in 1.0

The one uncovered branch is the stall counters' saturation, as in 1.0. A first release run, of commit 02e8756, failed the ECO configuration's power, IR drop and record checks: the patched bench's runs carry ``+cases``, so no run was named ``test=workload``, which the shared power settings named. Each configuration now names its own workload, and the rest of that run passed as here.

Recording run
-------------

The ECO configuration's figures in ``runs/signoff.csv`` come from a run with ``--record`` on the layout of commit 1e6c2bf, whose ECO'd layout is the one that the release run rebuilt. It passed 29 checks and failed one: the committed views were still those of 1.0, and the Liberty models differed in the register port's arcs (``reg_req`` setup 80.96 against 121.71 ps at SS). The views of the ECO'd layout were then committed (deb1be7). That run's bench ran the patched testbench on the released cases and so missed the register reset sweep (``eco_register_port.rst``). The release run's bench, coverage, mutant and gate-level checks ran the sweep.

Sampled or left to simulation
-----------------------------

The sign-off command samples some checks, and says so in its notes:

* The DRC deck ran on 52 of the die's 260 windows. The command draws other windows with ``--seed``, and no other seed was run.
* The RTL check proved 48,411 of 49,590 compare points, and 1,179 rest on 64 random runs of 20,000 cycles, among them the SRAMs' chip enables and evaluator offsets. The netlist check against the patched synthesis proved every point.
* The mutant check draws 30 mutants. Its one survivor, bit 32 of an evaluator's accept sum, lies in a module that the patch leaves alone. ``make mutant-equiv`` proves it equivalent on the 1.0 sources in CI, and that proof was not repeated on the patched copy.
* Power and IR drop rest on one workload run without cell delays, so glitch power is left out, and on the SRAMs' stated power. They are estimates.

Not checked
-----------

* Sign-off times the two inputs of a gate that carry one net as switching one at a time. Synthesis left 3,624 AO32 gates with the same net on two inputs, and such a gate's rising output can be up to about 11 ps slower at SS than sign-off reads it (``doc/integration.rst``, Timing models). This was not checked further.
* The register reset sweep uses core clock periods of 20 and 100 ns that are multiples of ``reg_clk``, so it reaches only one phase between the clocks there. Six other offsets were tried by hand.
* The bench's kill of a core that clears its acknowledge at a reset rests on 14 of 180 cases, and depends on where ``reg_clk`` falls within the core period.
