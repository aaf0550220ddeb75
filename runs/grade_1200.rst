The 1.2 GHz grade
=================

The grade's layout is the one kept in ``runs/grade_1200_closure.rst``, with port buffers added back before detailed placement. The layout was built with ``make GRADE=1200 finish`` and signed off by a run with ``--record`` in the working tree, which then became commit the commit that added this record with ``runs/signoff.csv`` and the committed views. The release run is in ``runs/release_2_0.rst``.

Port buffer
-----------

The first recording run, on the layout with the court screen at 70%, passed every check but one:

::

   FAIL  electrical   12 of 13 items passed, 428 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: drn_rsp_ready[0]
   SIGNOFF FAIL uakari_crw_1200 (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

The flow buffers every port before global placement, and timing-driven global placement then took the buffer off ``drn_rsp_ready[0]``, whose path to the lane's buffer pointers has 361 ps inside the block. Seven ``drn_req_tile`` bits had none either. The grade's detailed placement hook now gives each input that drives anything but one buffer a buffer again, and keeps every port buffer from later repair (``flow/port_buffers.tcl``). It added 8 buffers. Sign-off's setup slack went from +37.8 ps on the earlier layout to +12.5 ps on this one. The buffer lies only on the ``drn_rsp_ready`` path, which is at +21.3 ps and not the worst, so most of the change is the run-to-run change of the placement that the closure record describes.

Sign-off
--------

The run took 33 minutes.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  electrical   13 of 13 items passed, 500 s
   PASS  slack        36 of 36 items passed, 532 s
   PASS  frozen       4 of 4 items passed, 660 s
   PASS  ir           2 of 2 items passed, 1503 s
   PASS  rtl          7 of 7 items passed, 1777 s
           note: not a full proof: 1190 of 49590 compare points rest on 20000 random cycles
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uakari_crw_1200: 30 passed; not applicable: antenna, levels, faults, record

``make GRADE=1200 final-checks`` and ``make GRADE=1200 handoff`` on the same layout:

::

   scan-sim: passed, 17 chains of 78 to 1012 flops, 16255 in all, shifted at 5.0 ns on both clocks, after the scan exit
             in the documented reset order at clk 0.833 and 100 ns ORIGIN kept its reset value and, with a stale
             acknowledge and cancel return preset, the first read was answered after the core left reset with ORIGIN's
             reset value
   xprop: passed, 4 reset orders, ORIGIN unknown after the core first reset until written
   bounds: passed, latency 12 edges (limit 14), 84 gates over 4575 stage registers
   power-ratio: passed, idle 2.054 mW / full 27.154 mW = 7.6% (limit 15%), typical corner, extracted parasitics
   slvt_share: PASS: SLVT is 11.3% of cells, within 35%
   shared inputs: PASS: 0 cells with one net on two inputs, 532 spare cells with their inputs on a tie net counted apart
   timing model check: passed
   orientation R0: 580 signal nets routed with 0 violations and 0 open, 0 macro pins off track, 0 supply pin shapes
                   without a top strap (MX, MY and R180 the same)
   hand-off check: passed

The first ``power-ratio`` on this layout stopped: the simulator ends a window at its last event before the stop, which at 0.833 ns lay 416 ps short of it, and the check wanted the whole window. The check now takes the window at the length that the simulator gives, up to 1 ns short.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 1.2 GHz grade
   * - Core period
     - 888 ps
     - 833 ps
   * - Setup slack, ``func`` SS
     - +28.7 ps
     - +12.5 ps
   * - Hold slack, FF
     - +8.9 ps
     - +9.2 ps
   * - Clock skew at SS, mean insertion of ``clk`` at SS
     - 22.9 ps, 246 ps
     - 35.7 ps, 255 ps
   * - Power, workload at TT (estimate)
     - 36.84 mW
     - 39.02 mW, of it 0.19 mW leakage and 12.29 mW in the SRAMs
   * - Idle against full power, standard cells
     - 8.0%
     - 7.6%
   * - IR drop, VDD and VSS (estimate)
     - 1.17% and 0.78%
     - 1.22% and 0.95%
   * - Synthesized and placed cells
     - 59,454 and 72,586
     - 64,836 and 85,108, with 760 spare and tie cells
   * - Standard-cell area
     - 12,020 um2
     - 13,161 um2
   * - SLVT share
     - 10.0%
     - 11.3%
   * - Cells with one net on two inputs
     - 10,532
     - 0
   * - Frozen against release 1.1
     - 
     - ports, pins, pin order and outline, 4 of 4
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.3%

The surviving mutant is bit 32 of an evaluator's accept sum, as in release 1.0 and 1.1. ``make eco-mutant-equiv`` proves it equivalent on the patched sources that the grade signs off, and the same proof rejects the mutant that inverts the sign (``ACCEPT_MUTANT='--bit 41'``).

The models of the setup stream are now within 0.6 ps of flat timing at every corner, where release 1.1's were pessimistic by up to 11.7 ps. Release 1.1's synthesis drove two inputs of one AO32 gate from the same port net there, and the grade has no such gate.

Timing by path class
--------------------

``make GRADE=1200 path-classes`` with the recording run's parasitics. Slack is setup at SS and hold at FF in ``func``, with the number of cell stages on the data path in parentheses. The trial's figures are in the plan's grade section.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - Store read into the contexts
     - +274.5 ps (4)
     - +148.9 ps (2)
   * - Bank SRAM into its read register
     - +529.8 ps (1)
     - +140.2 ps (1)
   * - Bank read register into the drain
     - +321.6 ps (8)
     - +33.7 ps (2)
   * - Broadcast to the evaluators
     - +13.1 ps (25)
     - +14.7 ps (2)
   * - Stall copies to the clock gates
     - +168.2 ps (10)
     - +65.8 ps (2)
   * - ``drn_rsp_ready``
     - +21.3 ps (11)
     - +29.8 ps (6)
   * - ``tri_valid`` to a clock-gate enable
     - +65.9 ps (4)
     - +58.3 ps (2)
   * - ``drn_req_valid`` to a clock-gate enable
     - +71.7 ps (2)
     - +54.3 ps (2)
   * - ``reg_rst_n`` to a clock-gate enable
     - +1,859.8 ps (4)
     - +82.8 ps (4)
   * - Register port to the core, against the 833 ps maximum delay
     - +249.5 ps (9)
     - no hold check (false path)
   * - Core read data to the register port, against the 833 ps maximum delay
     - +668.9 ps (2)
     - no hold check (false path)
   * - Merge to the writer and banks
     - +49.0 ps (19)
     - +21.7 ps (2)
   * - Drain claim, tile name to the claim registers
     - +69.3 ps (18)
     - +24.7 ps (3)
   * - Writer heads and counts to the drain
     - +101.4 ps (13)
     - +101.6 ps (8)
   * - Other
     - +12.5 ps (24)
     - +9.2 ps (1)

The worst setup path is the stepper's window accept (``u_stepper.issue_row[1]`` to ``u_stepper.window_accept[114]``, 24 cells), the sign-off command's worst path too, with the broadcast 0.6 ps behind it. The worst hold path is a scan input of the writer's buffer, at the repair's margin.

Not checked
-----------

* The flow's own timing reads the kit's clock gates with a ``when`` condition that sign-off leaves out. On this layout sign-off's setup is about 5 ps better than the flow's extraction gave on the previous one, and the difference by path was not measured.
* No metal-only ECO was run on the spare cells. They are placed, tied and counted, and the sign-off command's checks pass with them.
* The sign-off command samples the DRC deck and leaves part of the RTL check to random runs, as for release 1.1 (``runs/release_2_0.rst``).
