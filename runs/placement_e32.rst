First placement with 32 evaluators
==================================

The first placement of the full design at ``EVALUATORS`` = 32, from commit 13291d4 with the flow of commit 65c5e79 (``make ci``, 4 threads). Synthesis gave 54,029 cells of 8,536 um2 and the macros 4,541 um2, so the floorplan script set a core of 190.6 x 126.9 um at 54.07% utilization. Detailed placement ended with 57,437 cells in the DEF (taps, ties, the scan-enable tree and the repair buffers added) and a design area of 14,441 um2, 60% of the core.

Timing was read by the placement check at the slow corner with estimated wire parasitics, ideal clocks, scan flops, clock gates, 5% OCV and 27 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
   * - ``func``
     - -5.6
     - -9.5
   * - ``shift``
     - +235
     - 0

The worst path runs inside the stepper, from the block row counter to the accept threshold of a window (``u_stepper.issue_row[0]`` to ``u_stepper.window_accept[34]``), through two full adders and a 42-bit carry chain:

::

   0.00    0.00 ^ u_stepper.issue_row[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
  70.23  209.50 v u_stepper._07103_/SN (FAx1_ASAP7_75t_L)
  60.52  270.02 ^ u_stepper._08265_/SN (FAx1_ASAP7_75t_L)
  ...
  44.64  816.82 ^ u_stepper._09478_/Y (XOR2x1_ASAP7_75t_L)
 -48.41  812.59   library setup time
          -5.56   slack (VIOLATED)

The miss is within the 44 ps (5% of the period) allowed at placement. The threshold sum adds the row and column steps and the tile corner term in one cycle. It is the first candidate for an RTL change before freeze if the clock tree and routing take more than the remaining margin.

The placement check passed in both modes (no unconstrained endpoint, no unmatched constraint, legal and fixed macros, connected supplies), the floorplan check passed (17 chains with 13,858 flops), the placed netlist was proved equal to the RTL, and the early sign-off run passed lock, taps, sdc, constrained and exceptions. Hold, clock tree, routing and parasitics were not judged at this stage.

The picture is ``placed_e32.png``. The hold rooms show as empty strips east of the store and the inner bank column and west of the outer bank column.

Placement density
-----------------

The density map (``placed_density_e32.png``, drawn by ``flow/density.tcl`` from the placed DEF, 10 um bins) answers the court question of the design review (R10). The bins were averaged over the regions below from the map's table.

.. list-table::
   :header-rows: 1

   * - Region
     - Mean density
     - Worst bin
   * - Bank court channel, between the two hold rooms (x 137 to 165 um)
     - 46%
     - 67%
   * - Court between the north and south banks (y 43 to 86 um)
     - 57%
     - 66%
   * - Store pin face, beyond its hold room (x 45 to 65 um, y 81 to 128 um)
     - 52%
     - 67%
   * - Evaluator array (x 60 to 110 um)
     - 57%
     - 67%

The court holds the writer, pointers and drain well below the 80 to 90% that the review feared for a 35 um channel, so the 48 um channel stands. No bin of the design exceeds 67%.
