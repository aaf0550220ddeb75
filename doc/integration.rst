Uakari-CRW integration notes
============================

Uakari-CRW is delivered as one flat hard macro, placed once in each of the GPU's eight raster engines. These notes give what the top level needs to place, power, clock and time it. The function at the ports is in the Uakari-CRW interface note.

Views
-----

``make handoff`` builds the views from a clean checkout into ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - The routed macro with its fill, merged with the kit's cell layouts
   * - LEF
     - Size, pins, obstructions over the whole die on M1 to M9, and the M8 and M9 power straps as pins
   * - Liberty
     - Timing models at the slow, typical and fast corners, each written with one corner loaded
   * - Netlist
     - The final Verilog netlist, with scan stitched
   * - SPEF
     - Parasitics of the final layout per corner
   * - SDC
     - The ``func`` and ``shift`` mode constraints

Figures that rest on the SRAMs are estimates, because the kit's SRAM views are abstract and typical only.

Placement and pins
------------------

The macro is a rectangle of 1.5:1. The setup stream (``tri_``) enters on the west edge, the drain port (``drn_``, two lanes of 86 pins each) leaves on the east edge, and the register port, both clocks, ``rst_n`` and the scan ports are on the south edge. Signal pins are on M4 and M5. The setup unit should abut the west edge and the fine rasterizer sits across the raster engine, as the port budgets below assume. Rotating the macro by 90 degrees would put its SRAMs' M4 pins across the tracks, so only mirrored placements are allowed.

Power
-----

The block's supply pins are the M8 and M9 straps of VDD and VSS, which the top's grid must join over their whole length. Signals inside the macro use M1 to M7 only, but the LEF obstructs M8 and M9 too, so the top routes no signal over the macro. The static IR drop inside the macro stays within 3% of the supply with the SRAMs at their stated powers (3.0 mW for the 64x256, 2.0 mW for each 256x64, 0.5 mW for each 64x28). That 3% is this level's share, and the top's own drop comes on top of it.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 888 ps
     - SS 0.63 V 100 C with 5% OCV, 27 ps setup and 8 ps hold uncertainty
   * - ``reg_clk``
     - 4.0 ns
     - Asynchronous to ``clk``. Every crossing is inside the macro and synchronized
   * - both, ``shift``
     - 5.0 ns
     - Scan shift, with ``scan_en`` high

.. list-table:: Port budgets, outside delay against the clock at the port registers
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Budget
     - Reason
   * - ``tri_*``
     - 355 ps
     - The setup unit abuts the west edge
   * - ``drn_*``
     - 445 ps
     - The fine rasterizer sits across the engine
   * - ``reg_*``
     - 1.8 ns on ``reg_clk``
     -
   * - ``rst_n``
     - 445 ps
     -
   * - ``scan_*``
     - 2.0 ns in ``shift``
     -

Every input goes into a flop next to its pin and every output comes from one, except ``drn_rsp_ready``. Each of its two bits drives its lane's output-register clock gate and buffer pointers, with 416 ps inside the macro after the 445 ps budget. The Liberty models count the clock's insertion inside the macro (a mean arrival at the registers of 236 ps at SS, 173 ps at TT and 138 ps at FF for ``clk`` in ``runs/signoff_lanes.rst``), so the top's tree should balance against the models' clock pin latency rather than against zero. The models already carry the 5% derates of the block's constraints, so the top should not derate the macro's arcs again. They leave out the bounds on the crossings between ``clk`` and ``reg_clk``, which lie inside the macro.

Resets and scan
---------------

Both resets are active low and synchronous to their own clock. At power-up and after every scan shift, ``rst_n`` must stay low until ``reg_rst_n`` has been low for two ``reg_clk`` cycles. A shift can leave a register write waiting in the register port. If both resets are asserted together for only their two-cycle minimum, the core leaves reset before the port's reset has reached it, carries the write out and overwrites ``ORIGIN``. At other times either reset can be applied alone.

The macro has seventeen scan chains: chains 0 to 15 on ``clk`` and chain 16 on ``reg_clk``, each from ``scan_in[k]`` to ``scan_out[k]``. The flops have only an inverted output, so every chain inverts its data once per flop. The chain lengths are written with the layout (``scan_chains.tsv``).
