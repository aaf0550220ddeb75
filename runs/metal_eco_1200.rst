Release 2.1: input_wait by metal-only ECO
=========================================

Release 2.1 adds ``STATUS[1]``, input_wait, to the routed, signed-off layout of the 1.2 GHz grade (release 2.0) with spare cells and new wiring on M2 to M5 only. The stage is ``make GRADE=1200 metal-eco`` (``flow/spare_eco.tcl``), on ``6_final.odb`` of the grade as ``make GRADE=1200`` builds it, and ``metal-finish`` writes the final views of the flow variant ``metal``. The logic, places and budgets are in the plan's section on release 2.1.

.. image:: metal_eco_area.png
   :width: 600
   :alt: The ECO's area from the tri_valid pin on the west edge to the register port, with the spare cells that it took in yellow and its new nets in cyan

.. image:: metal_eco_port.png
   :width: 480
   :alt: The register port's corner of the ECO, with the flag register, its gates and the new read data in yellow and their new nets in cyan

Edit list
---------

The stage found 684 spare cells on 76 tie nets and took these (``spare_eco_edits.tsv``, places of the cells' lower left corners):

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 14 40

   * - Net
     - Spare
     - Kind
     - Place (um)
     - Pins
   * - valid
     - ``spare_14_buf``
     - BUFx4
     - 13.31, 46.03
     - A ``tri_valid`` (port net)
   * - wait_low
     - ``spare_47_nand2_2``
     - NAND2
     - 89.26, 72.22
     - A valid, B ``_07639_`` (QN of ``u_intake.tri_ready``)
   * - address0
     - ``spare_49_nor2_1``
     - NOR2
     - 97.90, 72.22
     - A ``_07287_`` (QN of ``op_address[0]``), B its tie net
   * - upper
     - ``spare_49_nand2_2``
     - NAND2
     - 97.58, 72.22
     - ``_07290_``, ``_07289_`` (QN of ``op_address[3:2]``)
   * - lower
     - ``spare_49_nand2_1``
     - NAND2
     - 97.25, 73.03
     - ``_07288_`` (QN of ``op_address[1]``), address0
   * - select
     - ``spare_52_nor2_2``
     - NOR2
     - 98.71, 76.00
     - upper, lower
   * - take_low
     - ``spare_52_nand2_1``
     - NAND2
     - 98.93, 75.19
     - ``u_core_regs.u_gate_read._01_`` (the read gate's enable), select
   * - reset
     - ``spare_52_inv``
     - INVx2
     - 100.44, 75.73
     - ``_07595_`` (QN of ``u_reset.reset_core_regs``)
   * - clear
     - ``spare_52_nand2_2``
     - NAND2
     - 98.77, 75.47
     - take_low, ``_07595_``
   * - flag_next
     - ``spare_51_oai22``
     - OAI22
     - 96.71, 75.47
     - wait_low, reset, flag_low, clear
   * - flag_low
     - ``spare_52_sdfh``
     - SDFHx1
     - 97.93, 75.47
     - D flag_next, CLK ``clknet_leaf_48_clk``, SI scan_in, SE ``net14037``
   * - flag
     - ``spare_51_inv``
     - INVx2
     - 96.01, 75.47
     - flag_low
   * - flag_select
     - ``spare_55_nand2_1``
     - NAND2
     - 98.12, 78.70
     - select, flag
   * - read_low
     - ``spare_51_nor2_2``
     - NOR2
     - 94.99, 75.73
     - A ``u_core_regs._0555_`` (the old data input of ``core_read_data[1]``), B its tie net
   * - read_next
     - ``spare_54_nand2_2``
     - NAND2
     - 94.88, 78.44
     - read_low, flag_select, to D of ``core_read_data[1]``
   * - scan_in
     - ``spare_52_buf``
     - BUFx4
     - 100.52, 75.47
     - ``_00043_`` (QN of ``core_read_data[10]``), to SI of the flag; the flag's QN goes to SI of ``core_read_data[5]``

Every new net is on M2 to M5. The edit touched 35 nets: the 16 new ones, the 7 tie nets of the groups, and 12 nets of the layout. Nine of them lost a pin and were routed again from scratch (the tie nets, ``u_core_regs._0555_`` and ``_00043_``), and the others kept their wires and got a branch. The longest new wires are valid (104.1 um), ``tri_valid``'s port net (17.2 to 40.0 um) and wait_low (10.7 um), and the rest are 0.3 to 15 um (``spare_eco_edits_nets.tsv``).

Every net that the edit touched, with its length and layers after routing (``spare_eco_edits_nets.tsv``, written by the stage):

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Net
     - Length (um)
     - Layers
     - Kind
   * - ``eco_valid``
     - 104.1
     - M2, M3, M4, M5
     - new
   * - ``eco_wait_low``
     - 10.7
     - M2, M3, M4
     - new
   * - ``eco_address0``
     - 1.4
     - M2, M3
     - new
   * - ``eco_upper``
     - 5.2
     - M2, M3, M4, M5
     - new
   * - ``eco_lower``
     - 4.3
     - M2, M3, M4
     - new
   * - ``eco_select``
     - 4.6
     - M2, M3
     - new
   * - ``eco_take_low``
     - 0.3
     - M2, M3
     - new
   * - ``eco_reset``
     - 4.1
     - M2, M3, M4
     - new
   * - ``eco_clear``
     - 1.7
     - M2, M3, M4
     - new
   * - ``eco_flag_low``
     - 3.8
     - M2, M3, M4
     - new
   * - ``eco_flag_next``
     - 1.8
     - M2, M3, M4
     - new
   * - ``eco_flag``
     - 5.5
     - M2, M3, M4
     - new
   * - ``eco_flag_select``
     - 3.5
     - M2, M3, M4
     - new
   * - ``eco_read_low``
     - 3.0
     - M2, M3
     - new
   * - ``eco_read_next``
     - 8.1
     - M2, M3, M4
     - new
   * - ``eco_scan_in``
     - 2.9
     - M2, M3, M4
     - new
   * - ``tri_valid``
     - 40.0
     - M2, M3, M4, M5
     - of the layout, a branch added
   * - ``_07639_``
     - 9.5
     - M2, M3, M4
     - of the layout, a branch added
   * - ``_07287_``
     - 13.4
     - M2, M3, M4
     - of the layout, a branch added
   * - ``_07290_``
     - 14.2
     - M2, M3, M4
     - of the layout, a branch added
   * - ``_07289_``
     - 11.0
     - M2, M3, M4
     - of the layout, a branch added
   * - ``_07288_``
     - 15.3
     - M2, M3, M4, M5
     - of the layout, a branch added
   * - ``u_core_regs.u_gate_read._01_``
     - 7.9
     - M2, M3, M4
     - of the layout, a branch added
   * - ``_07595_``
     - 2.9
     - M2, M3
     - of the layout, a branch added
   * - ``u_core_regs._0555_``
     - 1.2
     - M2, M3
     - of the layout, routed again
   * - ``clknet_leaf_48_clk``
     - 14.3
     - M2, M3, M4
     - of the layout, a branch added
   * - ``_00043_``
     - 2.6
     - M2, M3, M4
     - of the layout, routed again
   * - ``net14037``
     - 13.2
     - M2, M3, M4
     - of the layout, a branch added
   * - ``spare_14_tie``
     - 6.1
     - M2, M3
     - tie net, routed again
   * - ``spare_47_tie``
     - 5.9
     - M2, M3, M4
     - tie net, routed again
   * - ``spare_49_tie``
     - 7.5
     - M2, M3, M4
     - tie net, routed again
   * - ``spare_52_tie``
     - 1.4
     - M2, M3
     - tie net, routed again
   * - ``spare_51_tie``
     - 5.3
     - M2, M3, M4
     - tie net, routed again
   * - ``spare_55_tie``
     - 4.0
     - M2, M3, M4
     - tie net, routed again
   * - ``spare_54_tie``
     - 4.9
     - M2, M3, M4
     - tie net, routed again

No cell of the layout lost its function. Every spare group keeps its tie cell with loads, and each NOR2 used as an inverter keeps its second input on its group's tie net.

Bench
-----

The 2.1 bench judges bit 1 of every ``STATUS`` read from the ports and runs the input_wait scenes inside its ``resets`` run, so the design keeps its twelve runs. It passes on the patched RTL, and sign-off's gate-level runs pass on the synthesized and the final netlist (24 of 24). On release 2.0's RTL it fails, as it must (``make GRADE=1200 metal-bench-old``, in CI):

.. code-block:: text

   metal-bench-old: the 2.1 bench fails on release 2.0's RTL as it must, 24 input_wait lines:
   ERROR: build/grade_1200/metal/src/tb/uakari_crw_tb.sv:89: STATUS reads 00000001 with input_wait
   clear, but tri_valid was high and tri_ready low at clk edge 51375, which no earlier STATUS re

(from the CI run of commit 82a2d33, with the checkout folder left out; the target prints the first 200 characters of each line)

Sign-off's mutant check on the patched sources caught 96.7% of the mutants over all modules and 100% in control logic. Its one survivor is the known one, bit 32 of an evaluator's accept sum, which the accept-sum proof shows equivalent on these sources too (``make GRADE=1200 metal-mutant-equiv``, in CI: both proofs passed).

What failed on the way
----------------------

* The spare gates are dont_touch, and the first run stopped on ODB-0370 when it disconnected an input. The stage lifts dont_touch on the spares it takes and sets it again once they are wired.
* The first logic took ``tri_valid`` behind its input buffer (``net423``), whose wire climbs to M6 and M7 on its way to the intake. Once the net gained a load, the router routed it again on M2 to M5, and 7 shapes on the held layers were gone (M6 and M7 wires, the vias onto M6 and M7). The stage refused the database. ``tri_valid`` is now taken at its pin, through a spare buffer, and its port net runs on M2 to M5 only.
* The scan input straight from the flop before the flag missed hold by 1.0 ps at FF in the flow's timer, so it passes a spare BUFx4 (+18.4 ps now).
* The equivalence search had not paired the spare flop with the RTL register after 13 minutes. The proof's copy of the netlist now names the flop as synthesis names its register (``tools/equiv.py --register``), and the proof takes 45 s.
* The stage took every cell with a supply pin for a port buffer, since the supply nets have block pins, so gates were placed by their neighbours alone. The NAND2 of the wait landed 30 um from ``tri_ready``'s register, and ``tri_ready``'s output slack fell from +175.2 to +104.6 ps in the flow's timer. With signal nets only, and gates on nets of the layout placed by those nets' pins, it is +154.1 ps.
* Taking ``tri_ready`` from the net ahead of its output buffer, which one INVx1 drives, with an inverter, gave +151.8 ps, and the register's inverted output +154.1 ps with one gate less, so the logic reads the register.
* The bench's new ``input_wait`` run was a thirteenth run, which the sign-off command refuses (at most twelve). The scenes run inside the ``resets`` run.
* The flow's final step had no ``6_final.sdc`` for the variant, which copies the constraints from the routed stage. ``metal-finish`` copies the ECO's.

Sign-off
--------

``signoff run signoff/uakari_crw_1200_eco.toml --record`` on that layout, from the commit that recorded it:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 464 s
   PASS  slack        36 of 36 items passed, 349 s
   PASS  drc          3 of 3 items passed, 1051 s
   PASS  ir           2 of 2 items passed, 1122 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uakari_crw_1200-eco: 30 passed; not applicable: antenna, levels, faults, record

Every frozen item reads 0 changes: ports, pins, pin order, outline, base layers, and the layers V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad. The goals read 0 cells added, removed, moved and resized, and 35 nets rerouted, at most 70: the router moved no neighbour.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (recorded)
     - Release 2.1
   * - Setup at SS, ``func``
     - +12.5 ps
     - +12.5 ps (12.472)
   * - Hold at FF
     - +9.2 ps
     - +9.2 ps (9.155)
   * - Power, workload at TT (estimate)
     - 39.02 mW
     - 39.02 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.22% and 0.95%
     - 1.22% and 0.95%
   * - Idle against full load (``make final-checks``)
     - 7.6% (2.054 against 27.154 mW)
     - 7.6% (2.056 against 27.157 mW)
   * - Latency, stall hold
     - 12 cycles, 84 gates over 4,575 registers
     - the same
   * - SLVT share, cells with one net on two inputs
     - 11.3%, 0
     - 11.3%, 0 (520 spare cells on their tie nets counted apart, 12 fewer)
   * - Registers on scan chains
     - 16,255
     - 16,256 (chain 9 one longer)
   * - Wire length
     - 446,668 um
     - 446,862 um
   * - Synthesized cells of the reference
     - 64,836
     - 64,967 (the 2.1 RTL's synthesis, which the proof and sign-off's equivalence check use)

Path classes before and after, setup at SS and hold at FF in ``func`` with each layout's sign-off parasitics (``make GRADE=1200 path-classes``, and with ``LAYOUT=metal``). Every class not listed kept its worst path and slack:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - Check
     - Release 2.0
     - Release 2.1
   * - 5, ``drn_rsp_ready``
     - setup / hold
     - +21.3 / +29.8 ps
     - +22.6 / +30.4 ps
   * - 6a, ``tri_valid`` to a clock-gate enable
     - setup / hold
     - +65.9 / +58.3 ps
     - +50.5 / +64.9 ps
   * - 6b, ``drn_req_valid`` to a clock-gate enable
     - setup / hold
     - +71.7 / +54.3 ps
     - +73.0 / +54.9 ps
   * - 7a, register port to the core (833 ps bound)
     - setup
     - +249.5 ps
     - +237.8 ps
   * - 8a, merge to the writer and banks
     - setup
     - +49.0 ps
     - +45.5 ps
   * - 3, broadcast, and 9, the worst of all (window accept)
     - setup
     - +13.1 and +12.5 ps
     - the same

Class 6a lost 15.4 ps because ``tri_valid``'s port net grew from 17 to 40 um and its input buffer slowed from 40.1 to 45.3 ps. Class 7a lost 11.7 ps on the address bits that the decode reads. Class 8a kept its worst path and lost 3.5 ps although none of its nets was touched. We take it for coupling to the new wires, which cross the merge and writer, and did not trace it further. The worst path into the flag starts at ``tri_valid``: the spare buffer takes 65.7 ps into the 104 um net, the NAND2 80.3 ps and the OAI22 30.4 ps, for +173.0 ps of setup at SS with sign-off's parasitics.

The proof of the final netlist against the patched RTL passed in 45 s (``make GRADE=1200 metal-equiv``), with the flag's spare named as its register for the proof. The own checks passed on the final netlist with the patched benches: scan shift through all 17 chains and the scan exit at clk 0.833 and 100 ns, the four-state check in four reset orders, the latency and stall bounds, the idle ratio, the SLVT share and the shared-input count (``make GRADE=1200 LAYOUT=metal final-checks``). The hand-off check passed on the 2.1 views: the timing models against flat timing at three corners within the bounds, and the top-level trial in four orientations with 580 nets and 0 violations (``make GRADE=1200 LAYOUT=metal handoff``). The LEF equals release 2.0's byte for byte, and the models' changes are listed in the integration notes.

The ECO stage's own timing, with the flow's timer and the flow's constraints, in which ``scan_en`` is free, is in the plan's timing table. Its worst setup path there, +0.9 ps, is a scan enable into a clock gate, which sign-off holds at its mode's value, so the stage's worst path is no ``func`` path, before the edit and after it.

Not checked
-----------

* The bench judges each ``STATUS`` read against the specification's window for its read edge, about 18 core edges, so the exact edge is checked only in the scene where a read waits out a core reset.
* The sign-off command samples the DRC deck and leaves part of the RTL check to random runs, as for the earlier releases.
