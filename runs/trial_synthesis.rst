Trial synthesis and the evaluator count
=======================================

We synthesized the full RTL of commit a0862a4 at each allowed ``EVALUATORS`` value with the project's synthesis script (``make synth`` with the parameter given as a trial word, SS corner, LVT, RVT and SLVT, 4 threads). Cells are counted from the synthesized netlist, buffers and ties included, grouped by the first level of the hierarchy.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - 8
     - 16
     - 32
   * - ``u_intake``
     - 8,767
     - 8,992
     - 8,904
   * - ``u_store``
     - 99
     - 98
     - 110
   * - ``u_stepper``
     - 6,308
     - 6,259
     - 6,004
   * - ``u_array``
     - 4,840
     - 8,998
     - 16,388
   * - ``u_merge``
     - 344
     - 534
     - 1,309
   * - ``u_writer``
     - 9,237
     - 10,016
     - 12,946
   * - ``u_bank0`` to ``u_bank3``
     - 2,396
     - 2,428
     - 2,702
   * - ``u_drain``
     - 3,146
     - 3,153
     - 3,143
   * - ``u_regs``, ``u_core_regs``, ``u_reset``
     - 976
     - 989
     - 983
   * - top level
     - 1,518
     - 1,495
     - 1,547
   * - Total
     - 37,631
     - 42,962
     - 54,036

The evaluator array came out at a third of the plan's estimate (9,000 cells against 28,000 at 16), because each evaluator only adds a fixed offset and makes two compares per edge. The intake came out at twice its estimate (9,000 against 4,000), because the rebase needs six 18x17 products a cycle to take one triangle a cycle.

The value nearest the planned 50,000 cells is 32 (54,036 cells, 8% over), against 16 (42,962, 14% under). We therefore set ``EVALUATORS`` to 32. With 32 evaluators a block is 8x4 tiles, two adjacent windows of one triangle, and each bank buffer is 12 entries deep.

The synthesis estimate met the 888 ps period at all three sizes with less than 1 ps to spare, which is where the synthesis run aims. The worst paths were the stepper's threshold sum (8 and 32) and an evaluator compare (16).
