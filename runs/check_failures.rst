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
     - Court density bound lowered to 60% in a copy of the flow settings
     - Failed: bank court density 64.5% at global placement is above 60.0%, and the same at detailed placement
   * - ``scripts/check_floorplan.py``
     - Corner room of 10 um asked for in a copy of the flow settings, against the 15 um room placed
     - Failed: 10.0 um corner room under the store edge's face does not hold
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
   * - ``scripts/check_models.py``
     - The slow model renamed and given as the fast one
     - Failed on every port, 83.4 ps off in setup on ``tri_valid``
   * - ``flow/top_trial.tcl``
     - The earlier LEF, with M8 and M9 obstructed over the die
     - Failed: the ``VDD`` straps cross an obstruction of the macro, and routing left 30 violations
   * - ``flow/top_trial.tcl``
     - LEF with the pin ``drn_req_ready[0]`` moved 0.01 um off its M4 track
     - Failed: place_macro found no position on track, 580 pins off their tracks and every net open
   * - ``scripts/clock_tree.tcl``
     - The placed database, before the clock tree
     - Failed: clk and reg_clk have no tree buffer after their ports, and no report was written
   * - ``scripts/sram_views.py``
     - A file with no Liberty power table
     - Failed (exit 1)
   * - Scan-exit case of the scan shift simulation (``make scan-sim``)
     - Bench copy that releases ``rst_n`` after two ``clk`` edges in the documented order
     - Failed: the documented reset order after a shift let ``ORIGIN`` be written
   * - Shift exit of the four-state check (``make xprop``)
     - Script copy with a core reset of two cycles after the shift
     - Failed: the core's origin is unknown after the reset, and ``ORIGIN`` reads unknown
   * - ``make scan-sim`` and ``make xprop``
     - Netlist copy with the port's request flop and an origin flop renamed
     - Failed: no flop found for ``u_regs.core_request`` and ``u_core_regs.origin[7]``
   * - Accept-sum mutant proof (``make mutant-equiv``)
     - ``ACCEPT_MUTANT='--bit 41'``, the sum's sign bit inverted
     - Proof against the mutated RTL passed, proof against the design's RTL failed (not equivalent, at a bank 1 address input)
   * - Resets run, abandoned reads at a slow core clock
     - RTL copy with ``recover[1]`` held at zero
     - BENCH FAIL, 9 of 12 reads after the register reset returned stale data

The floorplan check once failed on a good chain. After the outline was fixed, placement drove a scan input through a CKINVDCx20 inverter that synthesis had used for data, and the check, which looked through BUF, HB and INV cells only, reported chain 8 as broken (``u_merge.merge_zmax[11]`` not fed from ``u_merge.merge_zmax[12]``). The scan shift simulation of the same layout had passed. The check now treats CKINVDC cells as inverters, and a chain file with two flops of chain 8 swapped still fails it.
