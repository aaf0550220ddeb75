Second whole sign-off run: SIGNOFF PASS
=======================================

The second whole run of the sign-off command, with ``--record``, on the layout of commit 1685e70 (outline fixed at 193.59 x 129.06 um) and the configuration and testbench of commit 07d26e0, took 30 minutes and passed every check.

::

   PASS  crossings    5 of 5 items passed, 350 s
   PASS  gatesim      24 of 24 items passed, 1039 s
   PASS  slack        36 of 36 items passed, 575 s
   PASS  ir           2 of 2 items passed, 1520 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uakari_crw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossing entries and the testbench's power-up fix of the first run's record cleared its two failures. Frozen, rebuilt, levels and faults have nothing to judge in this configuration, ASAP7 has no antenna rules, and the record was written rather than compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (c1929d1)
     - Run 2 (1685e70)
   * - Setup slack, ``func`` SS / TT / FF (ps)
     - +24.6 / +176.7 / +233.0
     - +21.8 / +172.6 / +228.1
   * - Hold slack, ``func`` SS / TT / FF (ps)
     - +22.8 / +8.5 / +3.5
     - +24.7 / +11.9 / +4.3
   * - Setup slack, ``shift`` SS (ps)
     - +281
     - +278
   * - Clock latency, skew, port skew (ps)
     - 236, 29.4, 13.8
     - 237, 29.5, 14.6
   * - Clock slew at TT (ps)
     - 28.6
     - 28.3
   * - Power at TT, workload window (mW)
     - 38.0
     - 37.8 (clock 6.4, SRAMs 12.2, leakage 0.12)
   * - Static IR drop
     - 0.96%, 6.7 mV
     - 0.92%, 6.4 mV
   * - Placed cells, cell area (um2)
     - 64,630, 10,633
     - 64,317, 10,608
   * - Die (um)
     - 192.73 x 129.06
     - 193.59 x 129.06
   * - Wire, vias
     - 387,097 um, 643,460
     - 380,470 um, 639,888
   * - DRC and router markers
     - 0, 0
     - 0, 0 (27,480 markers of 13 rules that stock blocks break, not judged)
   * - Coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.3%
   * - Mutants caught, all and control
     - 93%, 100%
     - 93%, 100%

The SRAMs' internal power reads zero in the sign-off power report, since their typical views have zeroed tables, and the 12.0 mW stated for the seven SRAMs is added per instance. The 0.16 mW above that is the switching of the SRAM output nets. Power, IR drop and every path through an SRAM rest on the abstract SRAM views and are estimates.

The DRC deck ran on 52 of the die's 260 windows of 10 um, as the sign-off command draws them.
