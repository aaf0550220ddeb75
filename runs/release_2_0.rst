Release 2.0
===========

Release 2.0 is release 1.1 and its 1.2 GHz grade (``grade_1200.rst``). It was signed off by one run of ``make signoff`` from a fresh clone of commit 3376b2a, placed beside the locked files so that each configuration's lock check was judged, with an empty home folder and the pinned thread counts. The run rebuilt release 1.0 and ran the sign-off command on it, ran the release 1.1 ECO on the routed 1.0 layout and signed it off with its proof, own checks and hand-off check, and then built the grade from synthesis and did the same for it. All three sign-off runs used ``--release``. The commits after 3376b2a change only documents.

Release run
-----------

The whole run took 122 minutes and ended with exit status 0. Every layout was rebuilt exactly: the final netlists of the ECO and of the grade are equal, byte for byte, to those of the recording runs, and each record check passed.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS uakari_crw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 564 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS uakari_crw-eco: 31 passed; not applicable: antenna, levels, faults
   equivalence: PASS, proved
   scan-sim: passed, 17 chains of 78 to 1014 flops, 16255 in all, shifted at 5.0 ns on both clocks, ... at clk 0.888 and 100 ns
   power-ratio: passed, idle 2.000 mW / full 24.993 mW = 8.0% (limit 15%), typical corner, extracted parasitics
   final checks: 4 passed, 0 failed
   timing model check: passed
   hand-off check: passed

The grade, in the same run:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  electrical   13 of 13 items passed, 356 s
   PASS  slack        36 of 36 items passed, 383 s
   PASS  frozen       4 of 4 items passed, 515 s
   PASS  drc          3 of 3 items passed, 1254 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 1528 s
           note: not a full proof: 1190 of 49590 compare points rest on 20000 random cycles
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS uakari_crw_1200: 31 passed; not applicable: antenna, levels, faults
   equivalence: PASS, proved
   scan-sim: passed, 17 chains of 78 to 1012 flops, 16255 in all, shifted at 5.0 ns on both clocks, ... at clk 0.833 and 100 ns
   bounds: passed, latency 12 edges (limit 14), 84 gates over 4575 stage registers
   power-ratio: passed, idle 2.054 mW / full 27.154 mW = 7.6% (limit 15%), typical corner, extracted parasitics
   slvt_share: PASS: SLVT is 11.3% of cells, within 35%
   shared inputs: PASS: 0 cells with one net on two inputs, 532 spare cells with their inputs on a tie net counted apart
   final checks: 4 passed, 0 failed
   timing model check: passed
   hand-off check: passed

The grade's figures equal those of its recording run: setup +12.5 ps at SS, hold +9.2 ps at FF, 39.02 mW and an IR drop of 1.22% on VDD.

Release 1.0 and 1.1 passed one check more than in the release 1.1 run, the lock check, which that run's clone had no locked files for.

Sampled or left to simulation
-----------------------------

The sign-off command samples some checks, and says so in its notes:

* The DRC deck ran on 52 of the die's 260 windows in each layout. The command draws other windows with ``--seed``, and no other seed was run.
* The RTL check of the grade proved 48,400 of 49,590 compare points, and 1,190 rest on 64 random runs of 20,000 cycles, among them the SRAMs' chip enables and evaluator offsets. The netlist check against the grade's synthesis proved every point, and ``make GRADE=1200 final-equiv`` proved the grade's final netlist equal to the patched RTL.
* The mutant check draws 30 mutants. Its one survivor in every configuration is bit 32 of an evaluator's accept sum, which ``make mutant-equiv`` and ``make eco-mutant-equiv`` prove equivalent on the 1.0 and on the patched sources, in CI.
* Power and IR drop rest on one workload run without cell delays, so glitch power is left out, and on the SRAMs' stated power. They are estimates.

CI
--

``make ci`` from a fresh clone of commit 3376b2a beside the locked files, with an empty home folder and ``CI=true``, passed with ``ci: 9 passed, 0 failed`` in 20.4 minutes, while the release run was building and signing off release 1.0 on the same machine. On its own, from a fresh clone of commit 0dbed20, which adds only documents, it passed in 15.4 minutes.

Not checked
-----------

* No metal-only ECO was run on the grade's spare cells.
* The register reset sweep uses core clock periods of 20 and 100 ns that are multiples of ``reg_clk``, so it reaches only one phase between the clocks there, as in release 1.1.
