Sign-off from a clean checkout
==============================

``make signoff`` ran from a fresh clone of commit 3028301, beside the locked limits, with an empty home folder. It built the layout from the RTL (synthesis to GDS, the ECO stage included, 4 minutes), ran the whole sign-off command (25 minutes) and then the project's own checks on the final netlist.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS uakari_crw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan-sim: passed, 17 chains of 77 to 862 flops, 13858 in all, shifted at 5.0 ns on both clocks
   xprop: passed, 2 reset orders, ORIGIN unknown after the core first reset until written
   bounds: passed, latency 12 edges (limit 14), 84 gates over 4575 stage registers
   power-ratio: passed, idle 1.795 mW / full 25.374 mW = 7.1% (limit 15%), typical corner, extracted parasitics
   slvt_share: PASS: SLVT is 8.9% of cells, within 35%
   final checks: 4 passed, 0 failed

Every recorded figure came out as in ``runs/signoff.csv``, so the flow repeats exactly at its pinned thread counts. The static IR drop was 0.90% (6.3 mV) on VDD and 0.92% (6.4 mV) on VSS, both fed over the nine M9 pin shapes of their net. The power and IR figures and the paths through the SRAMs rest on the abstract, typical-only SRAM views and are estimates.

The xprop line notes that ``ORIGIN`` is unknown when the core is released from reset before the register port, which the interface note forbids at power-up (review row R13). The check judges ``ORIGIN`` only in the allowed order.
