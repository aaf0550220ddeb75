Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, made by hand in a scratch build folder and not kept. Each failed as shown, and passed again on the good input.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - Bad input
     - Outcome
   * - ``scripts/check_floorplan.py``
     - Placed DEF with bank 2 flipped to FN
     - Failed on orientation, pins facing east, and no hold room on that face
   * - ``scripts/check_floorplan.py``
     - Missing DEF, DEF without its BLOCKAGES section, one hold room removed
     - Failed on each
   * - ``scripts/check_floorplan.py``
     - ``MAX_ROUTING_LAYER`` set to M9, and a chain ending on a synchronizer's first stage
     - Failed on each
   * - ``flow/check_placed.tcl``
     - Bank 1 moved onto bank 0
     - Failed on the macro overlap
   * - ``flow/check_placed.tcl``
     - A supply pin disconnected from VDD
     - Failed on the unconnected supply
   * - ``flow/check_placed.tcl``
     - A constraint naming ``drn_rsp_lastt``
     - Failed on the name that matches nothing
   * - ``flow/check_placed.tcl``
     - Drain port delays removed
     - Failed on 84 unconstrained endpoints
   * - ``scripts/slvt_share.py``
     - Netlist with every RVT cell renamed to its SLVT twin (61.6% SLVT)
     - Failed (exit 1)
   * - ``scripts/slvt_share.py``
     - Missing file, a text file, a cut netlist, a cut gzip file, a DEF whose component count is wrong
     - Failed (exit 2) on each
   * - Equivalence of the placed netlist (``make equiv``)
     - Synthesized netlist with one XOR2 replaced by an XNOR2
     - Not equivalent (exit 1), naming the write enable of bank 2
   * - Testbench against the model's cases
     - Expected-entry files corrupted
     - BENCH FAIL with the mismatching tile and entry
   * - ``scripts/check_handoff.py``
     - LEF with the pin ``drn_rsp_last`` removed
     - Failed: the port has no pin
   * - ``scripts/check_handoff.py``
     - Typical SPEF cut short, and the fast SPEF missing
     - Failed on the syntax error, and on the missing view
   * - ``scripts/check_handoff.py``
     - Slow Liberty with the arcs of ``rst_n`` pointed at a pin that does not exist
     - Failed: ``rst_n`` has no setup or hold arc to a clock
   * - ``scripts/clock_tree.tcl``
     - The placed database, before the clock tree
     - Failed: clk and reg_clk have no tree buffer after their ports, and no report was written
   * - ``scripts/sram_views.py``
     - A file with no Liberty power table
     - Failed (exit 1)

The floorplan check once failed on a good chain. After the outline was fixed, placement drove a scan input through a CKINVDCx20 inverter that synthesis had used for data, and the check, which looked through BUF, HB and INV cells only, reported chain 8 as broken (``u_merge.merge_zmax[11]`` not fed from ``u_merge.merge_zmax[12]``). The scan shift simulation of the same layout had passed. The check now treats CKINVDC cells as inverters, and a chain file with two flops of chain 8 swapped still fails it.
