Release 2.1
===========

Release 2.1 is release 2.0 with the input_wait bit of ``STATUS`` added to the 1.2 GHz grade by a metal-only ECO (``metal_eco_1200.rst``). Release 1.0, the release 1.1 ECO and release 2.0 are unchanged. It was signed off in two steps from one fresh clone beside the locked files, with an empty home folder and the pinned thread counts:

* ``make signoff`` from commit 0d34d17 rebuilt release 1.0, ran the release 1.1 ECO and built the grade, and signed off each of the three with ``--release``, with their proofs, own checks and hand-off checks. It then stopped in the 2.1 part: ``metal-finish`` copied the final DEF into the 2.1 folder, which only the sources step makes, and that step had not run yet in a clean build. It took 115 minutes and ended with exit status 2.
* Commit b26faf8 makes the folder in ``metal-finish``. The clone was brought to that commit, and ``make GRADE=1200 metal-signoff`` in it reused the rebuilt grade, whose stages were unchanged, and ran the 2.1 part: the ECO stage, the final views, sign-off with ``--release``, the proof, the own checks and the hand-off check.

A whole ``make signoff`` from a fresh clone of b26faf8 or later was not run, since it takes about two and a half hours. Each stage redoes its work only when the content of its inputs changes, and the fix touches no input of any stage before ``metal-finish``. The 2.1 part alone was then run from a fresh clone of commit e92168a, which holds the fix, beside the locked files with an empty home folder: ``make GRADE=1200 metal-signoff`` built the grade from synthesis, ran the ECO and gave SIGNOFF PASS with ``--release`` for release 2.1 (31 checks, record 20 of 20, frozen 15 of 15), with the proof, the own checks and the hand-off check passing, in 40 minutes with exit status 0. Its final netlist equals the recorded one byte for byte.

Release run
-----------

Every layout was rebuilt exactly: the grade's final netlist and the 2.1 ECO's edit list and final netlist are equal, byte for byte, to those of the recording runs, and each record check passed.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS uakari_crw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 525 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS uakari_crw-eco: 31 passed; not applicable: antenna, levels, faults
   equivalence: PASS, proved
   final checks: 4 passed, 0 failed
   timing model check: passed
   hand-off check: passed

   PASS  frozen       4 of 4 items passed, 465 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS uakari_crw_1200: 31 passed; not applicable: antenna, levels, faults
   equivalence: PASS, proved
   power-ratio: passed, idle 2.054 mW / full 27.154 mW = 7.6% (limit 15%), typical corner, extracted parasitics
   shared inputs: PASS: 0 cells with one net on two inputs, 532 spare cells with their inputs on a tie net counted apart
   final checks: 4 passed, 0 failed
   timing model check: passed
   hand-off check: passed

Release 2.1, ``make GRADE=1200 metal-signoff`` at b26faf8 in the same clone:

::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  electrical   13 of 13 items passed, 354 s
   PASS  slack        36 of 36 items passed, 382 s
   PASS  frozen       15 of 15 items passed, 491 s
   PASS  drc          3 of 3 items passed, 1124 s
   PASS  ir           2 of 2 items passed, 1168 s
   PASS  rtl          7 of 7 items passed, 1489 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS uakari_crw_1200-eco: 31 passed; not applicable: antenna, levels, faults
   equivalence: PASS, proved
   scan-sim: passed, 17 chains of 78 to 1012 flops, 16256 in all, shifted at 5.0 ns on both clocks, ... at clk 0.833 and 100 ns
   bounds: passed, latency 12 edges (limit 14), 84 gates over 4575 stage registers
   power-ratio: passed, idle 2.056 mW / full 27.157 mW = 7.6% (limit 15%), typical corner, extracted parasitics
   slvt_share: PASS: SLVT is 11.3% of cells, within 35%
   shared inputs: PASS: 0 cells with one net on two inputs, 520 spare cells with their inputs on a tie net counted apart
   final checks: 4 passed, 0 failed
   timing model check: passed
   hand-off check: passed

This step took 36 minutes and ended with exit status 0. The 2.1 figures equal those of its recording run: setup +12.5 ps at SS, hold +9.2 ps at FF, 39.02 mW, an IR drop of 1.22% on VDD and 0.95% on VSS, 0 cells added, removed, moved or resized and 35 nets rerouted, with every frozen item at 0 changes.

Sampled or left to simulation
-----------------------------

* The DRC deck ran on 52 of the die's 260 windows in each layout. The command draws other windows with ``--seed``, and no other seed was run.
* The RTL check left about 1,190 of 49,590 compare points of each layout to 64 random runs of 20,000 cycles, among them the SRAMs' chip enables and evaluator offsets. The netlist checks against each synthesis proved every point, and the project's proofs of the final netlists against the RTL passed.
* The mutant check draws 30 mutants. Its one survivor in every configuration is bit 32 of an evaluator's accept sum, which ``make mutant-equiv``, ``make eco-mutant-equiv`` and ``make GRADE=1200 metal-mutant-equiv`` prove equivalent, in CI.
* Power and IR drop rest on one workload run without cell delays and on the SRAMs' stated power. They are estimates.

CI
--

``make ci`` from a fresh clone beside the locked files, with an empty home folder and alone on the machine, passed all 12 steps in three lanes side by side: in 9.1 minutes at commit 82a2d33, and in 8.3 minutes at commit 05284c4, which holds the fix of b26faf8.
