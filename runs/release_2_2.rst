Release 2.2
===========

Release 2.2 is the 1.2 GHz part laid out again from synthesis, from release 2.1's sources, with the scan chains kept together by clock gate (the plan's Release 2.2 section). It has release 2.1's function, pins, pin order, outline and LEF, so the top can take it in place of 2.1 with the new timing models and chain file. The layout is built by ``make GRADE=1200 RELEASE=2.2`` in ``build/grade_1200_recovery`` and signed off with ``signoff/uakari_crw_1200_recovery.toml``.

Before and after
----------------

Release 2.1's figures are those of its release run (``release_2_1.rst``) and its recording run (``metal_eco_1200.rst``), and the counts of scan paths and the power by group were taken here on the 2.1 build of this session with the same scripts. Release 2.2's are from its layout at commit 7b9f5ed, with port buffers at their pins: sign-off's figures from its recording run (``signoff run signoff/uakari_crw_1200_recovery.toml --record``), the own checks, the proof and the hand-off check from ``make GRADE=1200 RELEASE=2.2 grade-signoff`` on the same build.

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 26

   * - Figure
     - Target
     - Release 2.1
     - Release 2.2
   * - Setup at SS, ``func`` and ``shift``
     - >= 0
     - +12.5 ps, not recorded
     - +23.6 ps, +253.9 ps
   * - Hold at FF, worst of ``func`` and ``shift``
     - >= 0
     - +9.2 ps
     - +10.4 ps
   * - Hops between flops of different clock gates
     - the plan's 513
     - 11,552 of 16,239
     - 479 of 16,239
   * - Hops that carry hold buffers, across gates and within one
     -
     - 7,494 and 22
     - 220 and 93
   * - Hold buffers on scan paths
     - <= 1,000
     - 8,663
     - 362
   * - Hold buffers in all
     -
     - 9,662
     - 2,032
   * - Longest chain
     - <= 1,012
     - 1,012
     - 1,012
   * - Scan hop length (flop to flop, Manhattan)
     -
     - 34.8 mm
     - 41.3 mm
   * - Placed cells
     - <= 79,000
     - 85,108
     - 76,844
   * - Standard-cell area
     - <= 12,600 um2
     - 13,161 um2
     - 12,523 um2
   * - Signal wire
     -
     - 446.9 mm
     - 428.0 mm
   * - Standard-cell power at full load, TT (own check)
     - <= 27.157 mW
     - 27.157 mW
     - 26.723 mW
   * - Power of the workload at TT (sign-off)
     - <= 39.02 mW
     - 39.02 mW
     - 38.64 mW
   * - Idle against full load
     - <= 15%
     - 7.6% (2.056 mW)
     - 8.4% (2.249 mW)
   * - Static IR drop, VDD and VSS
     - <= 3%
     - 1.22%, 0.95%
     - 1.22%, 0.83%
   * - SLVT share of cells
     - <= 35%
     - 11.3%
     - 12.9%
   * - Latency, stall hold
     - <= 14 cycles, held
     - 12, 84 gates over 4,575 stage registers
     - 12, 84 gates over 4,575 stage registers
   * - Sustained rate
     - 2.0 entries a cycle
     - 2.000
     - 2.000
   * - Cells with one net on two inputs
     - 0
     - 0 (520 spares apart)
     - 0 (532 spares apart)
   * - DRC, LEF
     - 0, drop-in
     - 0, equal to 2.0's
     - 0, equal to 2.1's byte for byte

Sign-off's slack is the worst of both modes, and release 2.1's ``shift`` setup alone was not kept. The counts of hops and hold buffers come from ``scripts/scan_paths.py`` on the final netlists and chain files, and the hop length from the same script with the final DEF.

Power by group
--------------

Sign-off's instance power table of the workload at TT, summed by ``scripts/power_groups.py``. Release 2.1's table comes from ``signoff run signoff/uakari_crw_1200_eco.toml --only power`` on the 2.1 build of this session, whose total equals 2.1's recorded 39.02 mW.

::

   group                          2.1 cells      2.1 mW     2.2 cells      2.2 mW
   SRAMs                                  7       0.288             7       0.326
   spare cells                          760       0.002           760       0.000
   flops                             16,255      11.302        16,256      11.411
   clock gates                          479       0.420           479       0.418
   clock buffers                      1,218       5.565         1,271       5.483
   hold buffers                       9,662       0.591         2,032       0.357
   repair and port buffers            8,910       2.567         8,045       2.345
   fill, taps and decaps             63,703       0.000        64,565       0.000
   logic                             47,824       6.290        48,001       6.304
   standard cells                   148,811      26.737       141,409      26.318
   every instance                                27.024                    26.645

The SRAM row is the switching of the nets that the SRAMs drive. Their own 12.0 mW is added per instance and is not in the table. The hold buffers' power fell by 0.23 mW, not by the 0.5 mW or so that the plan expected. Those on scan paths fell from 8,663 taking 0.380 mW to 362 taking 0.022 mW, about 0.05 uW each. Those on functional paths, about 0.2 uW each, grew from 999 taking 0.211 mW to 1,670 taking 0.336 mW. We did not trace which functional paths took the extra ones, or why the new layout's repair needed them. Standard-cell power fell by 0.42 mW in all, with the repair and port buffers (0.22 mW) and the clock buffers (0.08 mW) giving most of the rest, while the flops took 0.11 mW more.

Idle power rose from 2.056 to 2.249 mW. The tree above the clock gates, which toggles in idle, has 97 buffers in 2.2 against 71 in 2.0 and 2.1 (``clock_tree_final.rpt``), and the gates sit higher in it (mean depth 4.8 against 5.4). The tree builder clustered a different placement, and we did not trace the cause further. The ratio stays well inside its limit.

Timing by path class
--------------------

``make GRADE=1200 RELEASE=2.2 path-classes`` with the recording run's parasitics, setup at SS and hold at FF in ``func``. Release 2.1's classes are release 2.0's (``grade_1200.rst``) with the three that its ECO changed (``metal_eco_1200.rst``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class, setup at SS / hold at FF
     - Release 2.1
     - Release 2.2
   * - 1, store read into the contexts
     - +274.5 / +148.9 ps
     - +438.7 / +156.3 ps
   * - 2a, bank SRAM into its read register
     - +529.8 / +140.2 ps
     - +520.4 / +143.4 ps
   * - 2b, bank read register into the drain
     - +321.6 / +33.7 ps
     - +332.2 / +33.1 ps
   * - 3, broadcast to the evaluators
     - +13.1 / +14.7 ps
     - +25.2 / +18.9 ps
   * - 4, stall copies to the clock gates
     - +168.2 / +65.8 ps
     - +168.2 / +68.1 ps
   * - 5, ``drn_rsp_ready``
     - +22.6 / +30.4 ps
     - +42.8 / +28.1 ps
   * - 6a, ``tri_valid`` to a clock-gate enable
     - +50.5 / +64.9 ps
     - +98.8 / +78.7 ps
   * - 6b, ``drn_req_valid`` to a clock-gate enable
     - +73.0 / +54.9 ps
     - +85.2 / +49.8 ps
   * - 6c, ``reg_rst_n`` to a clock-gate enable
     - +1,859.8 / +82.8 ps
     - +1,905.7 / +61.4 ps
   * - 7a, register port to the core (833 ps bound)
     - +237.8 / none ps
     - +253.9 / none ps
   * - 7b, core read data to the register port (833 ps bound)
     - +668.9 / none ps
     - +609.8 / none ps
   * - 8a, merge to the writer and banks
     - +45.5 / +21.7 ps
     - +56.6 / +29.6 ps
   * - 8b, drain claim
     - +69.3 / +24.7 ps
     - +72.3 / +27.9 ps
   * - 8c, writer heads and counts to the drain
     - +101.4 / +101.6 ps
     - +102.0 / +96.6 ps
   * - 9, other (the worst of all)
     - +12.5 / +9.2 ps
     - +23.6 / +10.4 ps

Release 2.2's worst setup path is the stepper's walk into its issue magnitude (``u_stepper.walk_pointer[0]`` to ``u_stepper.issue_magnitude[36]``, 21 cells, +23.6 ps), and the broadcast follows at +25.2 ps. Its worst hold path is a scan input in the intake (``u_intake.head_data[17]`` to ``head_data[48]``'s scan input, +10.4 ps), at the repair's margin. Release 2.1's worst setup path was the stepper's window accept. Setup fell by 59.1 ps on 7b, which keeps over 600 ps, and by less than 10 ps on 2a, the only other class that lost. Hold fell by 21.4 ps on 6c, to +61.4 ps, and by less than 6 ps on 2b, 5, 6b and 8c.

Runs that failed
----------------

* The first layout run stopped in the step after the tree with ODB-0370: it reconnected a chain's scan output through the port buffer, which is dont_touch. The second stopped with FLW-0964: the path from chain 3's last flop to ``scan_out[3]`` passes a repair buffer, and chain 5's passes inverters that repair shares with functional logic. The step now keeps each chain's scan-in net and last flop and leaves the path to ``scan_out`` as placement and repair made it.
* A whole sign-off of the first complete layout, with the chains cut at 7 and 15 for the longer two, gave 30 passing checks and failed only the record, which had no row yet. Its layout differed from 2.1 in the lengths of chains 7 and 9, so a flush test built from 2.1's chain file would have read those chains one shift out and inverted. The cut is now set so that chains 9 and 15 are the longer ones, as in 2.1 (``SCAN_LONG_CHAINS_CLK``).
* The first recording run of 2.2, ``make GRADE=1200 RELEASE=2.2 grade-signoff GRADE_SIGNOFF_FLAGS=--record`` at commit fc5a78a with the views of 1010729, gave SIGNOFF PASS (30 checks), and its proof and own checks passed, but the timing model check failed:

  ::

     FAIL: drain lane 0, typ: hold of drn_req_tile[3] is 91.0 ps in the model and 96.0 ps flat
     timing model check: FAILED

  An optimistic model may differ from flat timing by at most 5 ps. The pin's input buffer lay 82 um from the pin on that layout, and 35 port buffers lay more than 50 um from theirs (98 on release 2.1). Commit 7b9f5ed places every port buffer next to its pin before legalization (the plan's Port buffers section). On the new layout no port buffer lies more than 22 um from its pin at placement and 36 um on the final layout, where repair and legalization moved some (measured from the pin's centre to the cell's origin), the drain lane's hold differs from flat timing by 0.2 ps, and the check passes. The figures in this record are the new layout's.
* The sign-off run in the second recording run, on the layout with port buffers at their pins, was stopped by the kernel for lack of memory while the release run and CI shared the machine (``Out of memory: Killed process ... (python3)``). The proof, the own checks and the hand-off check of that run passed. The sign-off command was then run again with ``--record`` on the same build, with one other sign-off run beside it, and passed.
* ``scripts/scan_paths.py`` on release 2.1's final netlist and chain file fails the hold-buffer bound as it must (``hold buffers on scan paths 8663 > 1000``), and ``make GRADE=1200 scan-hops-old`` shows release 2.0's placement failing the hop bound (``hops across 11550 > 513``). On 2.2's chain file with the last two flops of chain 16 swapped, with its last flop dropped, and with its last two dropped, the script failed on the scan input fed from the wrong flop, on ``scan_out[16]`` fed from a flop that the file does not end on, and on a chain ending on a synchronizer's first stage.

Release run
-----------

Two runs from fresh clones beside the locked files, with an empty home folder and the pinned thread counts, sign off the releases.

``make GRADE=1200 RELEASE=2.2 grade-signoff`` from commit 7ea5ddf built release 2.2 from synthesis and release 2.1's layout, which its frozen check reads, and passed every step in 53 minutes with exit status 0, with another sign-off run sharing the machine. Its final netlists of 2.1 and 2.2 equal those of the recording builds byte for byte.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 7 s
   PASS  slack        36 of 36 items passed, 643 s
   PASS  frozen       4 of 4 items passed, 650 s
   PASS  drc          3 of 3 items passed, 1490 s
   PASS  ir           2 of 2 items passed, 1500 s
   PASS  rtl          7 of 7 items passed, 1667 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS uakari_crw_1200-recovery: 31 passed; not applicable: antenna, levels, faults
   equivalence: PASS, proved
   scan-sim: passed, 17 chains of 78 to 1012 flops, 16256 in all, shifted at 5.0 ns on both clocks, ...
   xprop: passed, 4 reset orders, ORIGIN unknown after the core first reset until written
   bounds: passed, latency 12 edges (limit 14), 84 gates over 4575 stage registers
   power-ratio: passed, idle 2.249 mW / full 26.723 mW = 8.4% (limit 15%), typical corner, extracted parasitics
   slvt_share: PASS: SLVT is 12.9% of cells, within 35%
   shared inputs: PASS: 0 cells with one net on two inputs, 532 spare cells with their inputs on a tie net counted apart
   scan paths: PASS: hops across <= 513, scan hold buffers <= 1000, length <= 1012
   final checks: 4 passed, 0 failed
   timing model check: passed
   hand-off check: passed

``make signoff`` from commit 75534ad, before the port buffer fix, rebuilt and signed off release 1.0, the 1.1 ECO and 2.0, each with ``--release`` and with the proofs, own checks and hand-off checks, and went on to 2.1 and the first 2.2 layout. None of the inputs of the 1.0, 1.1, 2.0 and 2.1 stages differs between 75534ad and the final commit. The fix changes ``flow/detail_place_1200.tcl`` only by a step that runs for release 2.2, and the grade's placement rebuilt with it equalled the old one byte for byte, so every later stage of 2.0 and 2.1 was skipped as unchanged.

::

   SIGNOFF PASS uakari_crw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uakari_crw-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS uakari_crw_1200: 31 passed; not applicable: antenna, levels, faults

   equivalence: PASS, proved
   final checks: 4 passed, 0 failed
   timing model check: passed
   hand-off check: passed

   SIGNOFF PASS uakari_crw_1200-eco: 31 passed; not applicable: antenna, levels, faults
   equivalence: PASS, proved
   power-ratio: passed, idle 2.056 mW / full 27.157 mW = 7.6% (limit 15%), typical corner, extracted parasitics
   shared inputs: PASS: 0 cells with one net on two inputs, 520 spare cells with their inputs on a tie net counted apart
   final checks: 4 passed, 0 failed
   timing model check: passed
   hand-off check: passed

The lines after the 1.1 ECO's verdict are its proof and checks, and those after release 2.1's are 2.1's. Release 2.0's proof, own checks and hand-off check passed in the same way. Each of the four record checks passed with 20 of 20 figures equal, so release 2.1 kept its recorded figures (setup +12.5 ps, hold +9.2 ps, 39.02 mW, idle 7.6%). The run was then stopped by hand after 196 minutes, in the routing of the first 2.2 layout, which the port buffer fix had replaced and whose timing model check had already failed in its recording run.

A whole ``make signoff`` from a fresh clone of the final commit was not run. It takes over three hours on this machine, and the port buffer fix came after the run above had started. A later whole run from a fresh clone of 48cb87e, whose inputs of release 2.2 are unchanged but for comments, signed off releases 1.0 to 2.3 with ``--release`` (``release_2_3.rst``).

CI
--

``make ci`` from a fresh clone beside the locked files, with an empty home folder, passed all 17 steps in four lanes: in 8.3 minutes alone on the machine at commit 88fe20d, in 12.6 minutes at 75534ad and 13.2 minutes at 67c9767 with the release run sharing the machine, and in 22.2 minutes at a9d5d7e with two sign-off runs sharing it.

Not checked
-----------

* The hold slack of the hops between gate groups before repair was not measured. Sign-off's hold in ``shift`` at FF covers every hop after repair.
* The sign-off command samples the DRC deck (52 of 260 windows) and leaves about 1,200 of 49,600 compare points of its RTL check to random runs, as in release 2.1. The project's proof of the final netlist against the RTL proves every point.
* Power and IR drop rest on one workload run and on the SRAMs' stated power, and are estimates.
* A whole ``make signoff`` of the final commit from a fresh clone, which the release asks for, was not run. Releases 1.0 to 2.1 were signed off from 75534ad and release 2.2 from 7ea5ddf, as above.
* Why the 2.2 layout has more buffers above the clock gates (97 against 71) and more hold buffers on functional paths (1,670 against 999) than 2.1 was not traced.
