Sign-off with two drain lanes
=============================

Two runs of ``make signoff`` from fresh clones, beside the locked limits, with an empty home folder and the pinned thread counts. The first, of commit 16f3d83, ran the sign-off command with ``--record`` and wrote ``runs/signoff.csv``. The second, of commit edbbd80, which adds only that file, ran it as CI and the integration team would.

::

   PASS  bench        16 of 16 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  gatesim      24 of 24 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 998 s
   PASS  drc          3 of 3 items passed, 1064 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_entries_per_cycle=2 ... synth_cells=59503 ... power_mw=37.303 period_ns=0.888
            setup_slack_ns=0.023685 hold_slack_ns=0.008613
   SIGNOFF PASS uakari_crw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan-sim: passed, 17 chains of 77 to 1012 flops, 16256 in all, shifted at 5.0 ns on both clocks
   xprop: passed, 2 reset orders, ORIGIN unknown after the core first reset until written
   bounds: passed, latency 12 edges (limit 14), 84 gates over 4575 stage registers
   power-ratio: passed, idle 1.983 mW / full 25.437 mW = 7.8% (limit 15%), typical corner, extracted parasitics
   slvt_share: PASS: SLVT is 8.4% of cells, within 35%
   final checks: 4 passed, 0 failed

The second run, of commit edbbd80, took 34 minutes and gave the same figures:

::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS uakari_crw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   final checks: 4 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - One drain lane (commit 3028301)
     - Two drain lanes (commit 16f3d83)
   * - Sustained rate (entries a cycle)
     - 2.328 over 512 cycles, with the queues filling
     - 2.000 over 4,102 cycles, outstanding entries equal at both ends
   * - Synthesized cells
     - 54,029
     - 59,503
   * - Placed cells, standard-cell area
     - 64,317, 10,608 um2
     - 71,841, 12,028 um2
   * - Setup slack, ``func`` SS
     - +21.8 ps
     - +23.7 ps
   * - Hold slack, FF
     - +4.3 ps
     - +8.6 ps
   * - Clock skew, insertion at SS (own report)
     - 29.5 ps, 237 ps
     - 26.4 ps, 236 ps
   * - Power, workload at TT
     - 37.8 mW
     - 37.3 mW
   * - Static IR drop, VDD / VSS
     - 0.90% / 0.92%
     - 0.82% / 0.88%
   * - Line / branch coverage
     - 100% / 99.3%
     - 100% / 99.3%
   * - Mutants caught, all / control
     - 93% / 100%
     - 93% / 100%
   * - Idle against full power
     - 7.1%
     - 7.8%
   * - SLVT share
     - 8.9%
     - 8.4%

The worst setup path from ``drn_rsp_ready`` runs from ``drn_rsp_ready[1]`` to ``u_drain1.buffer_count[4]`` with +68.1 ps at SS, read with the sign-off command's own timing set-up on the layout of this run. The pin's 445 ps budget therefore holds for the path that does not start at a flop.

Global routing of this layout ended with 7 gcell edges one track over the router's 25% reserve, at the same corner below the store's read-out face as before (``runs/floorplan_lanes.rst``). The layout of commit ef06853, which differed only in the merge's next-push arm, had none. Detailed routing left no marker either way. The power and IR figures and the paths through the SRAMs rest on the abstract, typical-only SRAM views and are estimates.

The power window is now the workload's 4,102-cycle measuring window, from 2,010.9 ns to 5,652.6 ns, where it was 512 cycles before, so the two power figures are not taken over the same activity.
