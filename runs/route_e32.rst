First routed layout with 32 evaluators
======================================

The flow of commit c1929d1 (``make finish``, 4 threads, 8 for global and detailed routing) took the placed design through the clock tree, global and detailed routing, fill and the GDS in about 3.5 minutes. Three runs decided the clock tree and the store's hold room.

SRAM clocks
-----------

With the SRAM clock pins hung on the nearest ungated leaf net without a buffer, bank 1's clock ran through 114 um of unbuffered wire (205 ps, 461 ps of slew). The SRAMs were clocked 50 to 224 ps late, and hold repair added 10,180 buffers, with setup WNS -13.1 ps and hold WNS -139 ps after the tree. Each SRAM now gets its own BUFx12f, fed from the nearest ungated register net, and the tree builder sees no SRAM pin (``flow/cts_setup.tcl``, ``flow/cts_repair.tcl``). Hold buffers fell to 4,545, setup WNS to +20.0 ps and hold WNS to +10.0 ps. The SRAMs now get their clock 25 to 61 ps ahead of the register mean at SS, which covers part of their 50 ps input hold.

SRAM pin access
---------------

The first global route stopped on DRT-0073: 1,195 SRAM pins had no access point, because positions snapped to the rows left the M4 pins half a track off. The macros are now snapped to the M4 tracks as well (``flow/macros.tcl``), a move of less than one track pitch.

Store corner congestion
-----------------------

Global route left 16 overflowing gcell edges on M3, M5, M6 and M7, the worst at (36.5, 79.8) um at 104%. All 256 read outputs of the store sit on consecutive M4 tracks in the bottom 12 um of its pin face, and a hold room over the whole face pushed the cells that read and write the store into the corner below it. The room now covers the span of the input pins only, and the read outputs have cells next to them. Three edges on M5 stayed one track over the router's reserve, each with free tracks, and detailed routing cleared everything. A soft blockage at the corner (108%), a wider halo (4 edges) and the store turned by 180 degrees (6 edges) were each tried once and dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Clock tree, after repair
     - +18.2
     - 0
     - +10.0
     - 1,544 repair and 4,038 hold buffers
   * - Global route
     - +10.8
     - 0
     - +10.0
     - 1,388 more hold buffers, 3 edges one track over the reserve
   * - Detailed route, extracted
     - +17.6
     - 0
     -
     - 5,224 markers fell to 0 in five passes, 387,097 um of wire
   * - Sign-off timing (``--only slack,electrical,clocks,parasitics,corners``)
     - +24.6
     - 0
     - +3.5 (FF)
     - clock skew 29.4 ps, port skew 13.8 ps, clock slew 28.6 ps

The routed design has 64,630 standard cells of 10,633 um2 besides 2,752 taps and the fill, and the design area is 15,253 um2 (63% of the core).

.. list-table:: Clock tree, extracted
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 221.5 / 236.1 / 251.9
     - 30.4
   * - ``clk``
     - FF
     - 128.2 / 137.0 / 146.5
     - 18.3
   * - ``reg_clk``
     - SS
     - 99.1 / 99.8 / 103.4
     - 4.4
   * - ``reg_clk``
     - FF
     - 53.6 / 54.5 / 58.9
     - 5.4

The 439 clock gates of ``clk`` sit at a mean depth of 4.8 buffers against 6.0 for the registers, and 1,005 of the 1,099 tree buffers are behind gates, which is what the idle target needs.

The worst setup path runs from ``u_intake.head_origin[18]`` to ``u_intake.rebase_product_y[0][21]``. About 705 ps of it is the product's adder tree, and the capture flop's gated branch is clocked 60 ps before the launch's. The worst hold path is ``scan_in[14]`` into the scan input of ``u_drain.drn_rsp_entry[23]``. The final report warned (PSM-9101) that 12.5% of the pin metal of the zmax VDD and zmin VSS pins is not joined to the grid. That was not looked into in this run.
