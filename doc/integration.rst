Uakari-CRW integration notes
============================

Uakari-CRW is delivered as one flat hard macro, placed once in each of the GPU's eight raster engines. These notes give what the top level needs to place, power, clock and time it. The function at the ports is in the Uakari-CRW interface note.

Views
-----

``make handoff LAYOUT=eco`` builds the views of release 1.1 from the ECO'd layout into ``build/eco/handoff/`` and checks them. The LEF and the three Liberty models of the released layout are also committed in ``views/``, and the ECO's sign-off run fails when a committed view differs from the one just built. Each view starts with a comment that says that ``make handoff`` generates it.

Release 1.1 changed only the register port, by an ECO that kept ports, pins, outline and every placed cell but those it replaced (``runs/eco_register_port.rst``). The LEF is the same as release 1.0's. In the slow Liberty model, the setup of ``reg_req`` moved by up to 42 ps, because the port's idle and clock-gate logic behind it was rebuilt, the arcs of ``reg_rst_n``, ``reg_wdata`` and ``scan_en`` by up to 3.8 ps, and every other arc by less than 0.5 ps. The hand-off check of the 1.1 views gave the same bounds as in 1.0, with every optimistic difference within 3.3 ps and the largest pessimistic one 11.7 ps. The figures below that are not marked as 1.1's are from the release 1.0 run (``runs/release_1_0.rst``), and the ECO left the paths behind them as they were.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - View
     - Contents
     - Checked by
   * - ``uakari_crw.gds``
     - The routed macro with its fill, merged with the kit's cell layouts
     - One top cell, outline equal to the die
   * - ``uakari_crw.lef``
     - Size, signal pins on M4 and M5, the M8 and M9 supply straps as pins, obstructions on M1 to M7 over the whole die
     - Pins against the RTL ports and die edges, and the top-level trial
   * - ``uakari_crw_slow.lib``, ``uakari_crw_typ.lib``, ``uakari_crw_fast.lib``
     - Timing models, each written with one corner loaded
     - Pins and arcs against the RTL ports, the trial, and flat timing at each corner
   * - ``uakari_crw.v``
     - The final Verilog netlist, with scan stitched
     - Ports against the RTL
   * - ``uakari_crw_slow.spef`` and the typical and fast ones
     - Parasitics of the final layout per corner
     - Read on the final netlist, every loaded driver annotated
   * - ``uakari_crw_func.sdc``, ``uakari_crw_shift.sdc``
     - The mode constraints
     - Read on the final netlist

The LEF carries no antenna figures, because the ASAP7 kit has no antenna rules.

Abstract
--------

The block routes its signals on M2 to M7 and uses M8 and M9 only for the supply straps and the vias between them. The LEF generator reads this from the layout's wires, obstructs every routing layer up to the highest signal layer over the whole die, and leaves the layers above it without an obstruction. The straps on M8 and M9 are pins of ``VDD`` and ``VSS``, so the top can lay its own straps on them and route or strap over the macro between them. The cut layers have no obstruction. Below M8 the metal around them is blocked, and the macro's only V8 cuts lie where two straps of one net cross, inside its pins.

Signal pins sit on the kit's routing tracks (M4 at 0.012 um plus a multiple of 0.048 um in y, M5 the same in x), counted from the macro's origin.

Supply straps
-------------

Positions are strap centres from the die's lower-left corner in the unmirrored placement (N). Every strap is 1.6 um wide, each net repeats at a pitch of 21.6 um, and the two nets alternate at half that pitch.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 22 22 22

   * - Layer
     - Direction
     - Net
     - First centre
     - Last centre
     - Extent along the strap
   * - M8
     - horizontal
     - ``VSS``
     - y = 5.08 um
     - y = 113.08 um (6 straps)
     - x = 1.08 to 192.51 um
   * - M8
     - horizontal
     - ``VDD``
     - y = 15.88 um
     - y = 123.88 um (6 straps)
     - x = 1.08 to 192.51 um
   * - M9
     - vertical
     - ``VSS``
     - x = 5.08 um
     - x = 177.88 um (9 straps)
     - y = 1.071 to 127.989 um
   * - M9
     - vertical
     - ``VDD``
     - x = 15.88 um
     - x = 188.68 um (9 straps)
     - y = 1.071 to 127.989 um

Because the nets alternate every 10.8 um, a mirrored copy keeps the same pattern and only shifts it. Mirrored about the y axis (FN), the first M9 centres from the placed macro's lower-left corner are 4.91 um for ``VDD`` and 15.71 um for ``VSS``. Mirrored about the x axis (FS), the first M8 centres are 5.18 um for ``VDD`` and 15.98 um for ``VSS``, and S takes both. One regular top grid of alternating straps at 10.8 um therefore serves every orientation, with each copy's origin placed so that its straps fall on the grid. For a top grid with ``VSS`` at g + 21.6 k, an N or FS copy needs its x origin at g - 5.08 and an FN or S copy at g - 15.71 (modulo 21.6 um), and the same in y with 5.08 for N and FN and 15.98 for FS and S.

Top-level trial
---------------

The hand-off check builds a top with only the macro, from the kit's technology and cell LEFs, the macro's LEF and its slow model, once for each of N, FN, FS and S. The macro is placed 20 um inside the top's outline, with place_macro to put its pins on track. The trial then checks that:

* every LEF pin is a Liberty pin of the same direction and a port of the netlist, and every port of the top reaches the macro;
* every signal pin lies on a routing track of its layer;
* the top's M8 and M9 straps of each net, laid on the macro's pitch across the whole top, cover every supply pin shape and cross no obstruction and no pin of the other net;
* every signal net, routed from the macro's pin to a port on the top's edge on M2 to M7, is joined from pin to port and detailed routing ends with no violation.

With the current LEF every orientation passes, with 580 nets routed and no violation. With the earlier LEF, which obstructed M8 and M9 over the die, the trial fails on the straps that cross the obstruction, and the router reports 30 violations where the straps lie over it.

Placement and pins
------------------

The macro is a rectangle of 1.5:1. The setup stream (``tri_``) enters on the west edge, the drain port (``drn_``, two lanes of 86 pins each) leaves on the east edge, and the register port, both clocks, ``rst_n`` and the scan ports are on the south edge. Signal pins are on M4 and M5. The setup unit should abut the west edge and the fine rasterizer sits across the raster engine, as the port budgets below assume. Rotating the macro by 90 degrees would put its SRAMs' M4 pins across the tracks, so only the mirrored placements N, FN, FS and S are allowed.

The SRAMs are the kit's abstract views, with a typical-only timing view, no transistor layout and power set by the plan (3.0 mW for the 64x256, 2.0 mW for each 256x64, 0.5 mW for each 64x28). Every figure that rests on them is an estimate: the SRAM access paths inside the macro, the clock-tree latencies at SS and FF, power, and static IR drop.

Power
-----

The block's supply pins are the M8 and M9 straps of VDD and VSS (Supply straps above), which the top's grid must join over their whole length. Signals inside the macro use M1 to M7 only, and the LEF leaves M8 and M9 free between the straps, so the top can route or strap there. The static IR drop inside the macro stays within 3% of the supply with the SRAMs at their stated powers, and was 1.17% on VDD and 0.78% on VSS in the release run, fed from the M9 straps. That 3% is this level's share, and the top's own drop comes on top of it.

Speed grades
------------

Release 2.0 adds a 1.2 GHz grade beside release 1.1. Both are the same design, the 1.0 sources with the register port patch, with the same function at the ports, the same reset order and the same scan ports. The grade is implemented again from synthesis at a ``clk`` period of 0.833 ns, and release 1.1 stays at 0.888 ns.

.. list-table::
   :header-rows: 1
   :widths: 12 17 18 18 18 17

   * - View
     - Release 1.1, 1.125 GHz
     - Release 2.0, 1.2 GHz grade
     - Release 2.1, 1.2 GHz grade with input_wait
     - Release 2.2, 2.1 laid out again
     - Release 2.3, 2.2 with the register port mended
   * - LEF
     - ``views/uakari_crw.lef``
     - ``views/1200/uakari_crw.lef``, equal to release 1.1's byte for byte
     - ``views/1200_eco/uakari_crw.lef``, equal to release 2.0's byte for byte
     - ``views/1200_recovery/uakari_crw.lef``, equal to release 2.1's byte for byte
     - ``views/1200_reset/uakari_crw.lef``, equal to release 2.2's byte for byte
   * - Liberty
     - ``views/uakari_crw_{slow,typ,fast}.lib``
     - ``views/1200/uakari_crw_{slow,typ,fast}.lib``
     - ``views/1200_eco/uakari_crw_{slow,typ,fast}.lib``
     - ``views/1200_recovery/uakari_crw_{slow,typ,fast}.lib``
     - ``views/1200_reset/uakari_crw_{slow,typ,fast}.lib``
   * - Scan chains
     - ``build/eco/scan_chains.tsv``
     - ``build/grade_1200/scan_chains.tsv``
     - ``build/grade_1200/metal/scan_chains.tsv``
     - ``views/1200_recovery/scan_chains.tsv``
     - ``views/1200_reset/scan_chains.tsv``, equal to release 2.2's
   * - GDS, netlist, SPEF, SDC
     - ``make handoff LAYOUT=eco`` in ``build/eco/handoff/``
     - ``make handoff GRADE=1200`` in ``build/grade_1200/handoff/``
     - ``make handoff GRADE=1200 LAYOUT=metal`` in ``build/grade_1200/metal/handoff/``
     - ``make handoff GRADE=1200 RELEASE=2.2`` in ``build/grade_1200_recovery/handoff/``
     - ``make handoff GRADE=1200 RELEASE=2.3 LAYOUT=metal`` in ``build/grade_1200_recovery/metal/handoff/``
   * - Constraints
     - ``constraints/uakari_crw_func.sdc``, ``_shift.sdc``
     - ``constraints/uakari_crw_1200_func.sdc``, ``_shift.sdc``
     - the same as release 2.0
     - the same as release 2.0
     - the same as release 2.0

The top chooses a grade by the views that it reads, and needs no other change. Outline, pin names, pin layers, pin shapes and pin places, the M8 and M9 straps and the obstructions are the same, so a floorplan of the top serves both grades, in every allowed orientation. What differs is inside the macro: the grade's netlist has its own cells, clock tree, scan chain order and spare cells, and its Liberty models have their own arcs and clock latencies. The top must time the grade with ``clk`` at 0.833 ns, the same port budgets in picoseconds and the same derates on the instance, and balance its tree against the grade's model latencies. The scan chain file of each grade is written by its own flow, and the chain lengths differ.

Release 2.1 is release 2.0's layout with a metal-only change: ``STATUS[1]``, input_wait, built from 16 of the grade's spare cells, with only M1 to M5 and the vias below M5 made again. Every cell, the outline, the pins and the M8 and M9 straps are release 2.0's, and so is the LEF. The Liberty models are those of the changed layout, and against release 2.0's they differ in the following, with every other table within 0.6 ps and every other pin load within 0.01 fF (``scripts/liberty_delta.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change
     - Slow
     - Typical
     - Fast
   * - ``tri_valid`` pin capacitance, fF
     - 1.89 to 5.33
     - 1.93 to 5.41
     - 2.00 to 5.52
   * - ``clk`` to ``tri_ready``, up to
     - +23.4 ps
     - +14.4 ps
     - +9.7 ps
   * - ``tri_data[160]``, ``[173]``, ``[177]`` setup and hold, up to
     - 1.4 ps
     - 0.8 ps
     - 0.6 ps
   * - ``rst_n`` setup and hold, up to
     - 0.9 ps
     - 0.6 ps
     - 0.8 ps

``tri_valid`` is taken for the flag at its pin, through a spare buffer 22 um away, because the net behind its input buffer runs on M7, whose mask stays. ``tri_ready`` is read from its register's inverted output, which gains a NAND2 input and 6 um of wire. The top must time release 2.1 with these models. Release 1.1 and release 2.0 lack the bit: their ``STATUS[1]`` reads 0, as if no wait had happened, so software must learn which part it runs on from the top, not from the registers.

Release 2.2 is release 2.1's function laid out again from synthesis, with the flops of each clock gate together on the scan chains. Its LEF equals release 2.1's byte for byte, and outline, pins, pin order and straps are the same, so the top takes it in place of 2.1 without a floorplan change. What the top must take from 2.2's views is the timing models and the chain file. Every arc of the models comes from the new layout, and against release 2.1's the largest change of any table entry, at whatever slew and load, is (``scripts/liberty_delta.py``, in ps):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arcs
     - Slow
     - Typical
     - Fast
   * - Setup stream inputs, setup and hold
     - 105.1, 90.6
     - 77.1, 55.5
     - 56.0, 39.7
   * - ``clk`` to ``tri_ready``
     - 67.0
     - 43.5
     - other table sizes
   * - Drain inputs, setup and hold
     - 78.6, 74.2
     - 53.2, 49.4
     - 38.6, 37.2
   * - ``clk`` to the drain outputs
     - 123.7
     - 65.5
     - 71.1
   * - Register port inputs, setup and hold
     - 113.8, 109.6
     - 76.8, 73.0
     - 55.3, 54.1
   * - ``reg_clk`` to the register port outputs
     - 144.3
     - 98.4
     - 67.5
   * - ``rst_n``, setup and hold
     - 81.8, 75.8
     - 53.8, 50.7
     - 39.1, 38.3
   * - Scan inputs, setup and hold, and scan outputs
     - 76.9, 72.7, 136.4
     - 53.1, 49.3, 73.9
     - 38.5, 38.0, 71.7
   * - Clock tree path of ``clk``
     - 32.0
     - 24.9
     - 20.9

Release 2.2 places every port buffer next to its pin, so the pins' loads fell: no pin loads more than 5.9 fF (``reg_clk``), against 151 pins over 5 fF and up to 18 fF in 2.1. In the slow model ``tri_valid``'s pin capacitance is 2.8 fF against 5.3 fF in 2.1, and ``tri_ready``'s 2.3 fF against 11.3 fF. The tables of ``clk`` to ``tri_ready`` at FF have other sizes in the two models and were not compared entry by entry. Sign-off's port budgets and the hand-off check of the models against flat timing passed on the 2.2 layout, so the top must time release 2.2 with its own models, as for any new layout. The chain lengths and their inversion are release 2.1's, and the order within each chain is new (Resets and scan, below).

Release 2.3 is release 2.2's layout with a metal-only change to the register port, built from 4 spare cells of 2 groups beside the port, with only M1 to M5 and the vias below M5 made again. The port no longer starts an access at a ``reg_clk`` edge that samples ``reg_rst_n`` low, and it takes ``reg_we``, ``reg_addr`` and ``reg_wdata`` only while ``reg_req`` is high (the interface note's Register port and Reset sections). Every cell, the outline, the pins, the straps, the LEF and the chain file are release 2.2's, so the top takes it in place of 2.2 with its new timing models. Against release 2.2's models the changes over 0.5 ps and 0.01 fF are these, and every other table is within 0.5 ps (``scripts/liberty_delta.py``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change
     - Slow
     - Typical
     - Fast
   * - ``reg_rst_n`` setup and hold, up to
     - 12.6, 10.4 ps
     - 8.2, 6.7 ps
     - 6.3, 5.2 ps
   * - ``reg_req`` setup and hold, up to
     - 10.3, 7.0 ps
     - 6.4, 4.6 ps
     - 4.7, 3.4 ps
   * - ``reg_clk`` to ``reg_rdata[17]`` and ``[31]``, up to
     - 1.2 ps
     - 0.8 ps
     - 0.5 ps
   * - ``scan_in[14]`` and ``scan_out[12]`` pin capacitance
     - +0.012, +0.035 fF
     - +0.012, +0.035 fF
     - +0.012, +0.035 fF

``reg_rst_n`` and ``reg_req`` are taken behind their input buffers for the new terms, so their pins' loads are unchanged. The two neighbouring scan pins' loads changed because the router moved wires next to the new ones.

Releases 1.0 to 2.2 carry the register port fault that release 2.3 mends. In them, a register reset whose first ``reg_clk`` edge is the edge at which the port starts an access, with ``reg_req`` already dropped, makes the core carry out an access built from whatever ``reg_we``, ``reg_addr`` and ``reg_wdata`` carry at that edge. The interface note's Reset section gives which edge that is, also for an access that waits behind the previous one or behind a register reset. It can write any register, clear a stall counter and, in 2.1 and 2.2, clear input_wait. A top that uses one of them must hold the three lines at the abandoned access's values, or at a harmless access such as a read of an unused address, from the edge that samples ``reg_req`` high until the first edge that samples ``reg_rst_n`` low has passed. This way round follows from the port's logic and was not simulated.

The grade carries 76 groups of spare cells for metal-only ECOs (``spare_*``: a scan flop, two NAND2, two NOR2, an AOI22, an OAI22, an inverter and a BUFx4 on a tie-low net), which release 1.1 does not. They are not on any scan chain, their clock pins are tied, and they draw only leakage.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 888 ps, 833 ps in the 1.2 GHz grade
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

Every output comes from a flop next to its pin. Most inputs go only into a flop next to their pin, but some also reach a clock-gate enable, the select of a pin flop's input or, in release 2.3, the logic before a flop, and the top should give these the budget of a short path into the macro, not that of a pin flop. The slacks are the worst path of each at SS (setup) and FF (hold) in release 1.0's release run, timed with the port budgets (``runs/release_1_0.rst``). That run did not report ``reg_req``'s paths on their own.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Input
     - First stage inside the macro
     - Setup slack
     - Hold slack
   * - ``tri_data``, ``tri_*`` other than ``tri_valid``
     - A 2:1 select into the head or skid register of the intake
     -
     -
   * - ``tri_valid``
     - The head and skid load selects, and the enables of the intake's head, skid and control clock gates
     - +99.1 ps
     - +69.0 ps
   * - ``drn_req_valid[l]``
     - Its pin flop, and with ``drn_req_ready`` the enable of lane l's tile-name clock gate
     - +132.1 ps
     - +51.9 ps
   * - ``drn_req_tile``
     - The tile-name register behind that gate
     -
     -
   * - ``drn_rsp_ready[l]``
     - Lane l's output-register clock gate, the buffer read pointer and count, and the output select, about 80 loads, with 416 ps inside the macro after the 445 ps budget
     - +74.5 ps
     - +20.0 ps
   * - ``reg_rst_n``
     - Its pin register, the enables of the register port's control and read-data clock gates, the synchronous clear of ``reg_ack`` and ``reg_rdata`` at the edge that samples it low, and in release 2.3 also the start term into the core request flop
     - +1,842.3 ps
     - +87.2 ps
   * - ``reg_req``
     - Its pin flop, the enable of the register port's control clock gate, and in release 2.3 also the enable of the operation clock gate
     - Not reported
     - Not reported; at least +8.9 ps, the block's worst hold path
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - Pin flops on ``reg_clk``
     -
     - +8.9 ps (``reg_wdata[19]``, the block's worst hold path)
   * - ``rst_n``
     - Its pin register only
     -
     -
   * - ``scan_en``, ``scan_in``
     - The scan enable of every scan flop and clock gate, and the first flop of each chain
     -
     -

Release 2.3 adds two of these paths, from ``reg_rst_n`` through the start term into the core request flop and from ``reg_req`` into the operation clock gate's enable. The flow's timer in the metal ECO stage of release 2.3 gave the worst setup into those two endpoints at SS as 1,958.6 and 1,956.9 ps, which are the new paths, and the worst hold into them at FF as 40.3 and 56.5 ps (``runs/release_2_3.rst``).

Clock insertion
---------------

The Liberty models count the clock's insertion inside the macro, so the top balances its tree against the models' clock pin latency rather than against zero. The latency of ``clk`` runs from the earliest register or SRAM clock pin to the latest as below, and the mean arrival at the registers is what the port budgets count from.

.. list-table:: Clock insertion inside the macro, release run
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - Clock
     - Corner
     - Model latency, earliest
     - Model latency, latest
     - Mean at the registers
   * - ``clk``
     - SS
     - 139.7 ps
     - 247.5 ps
     - 246.1 ps
   * - ``clk``
     - TT
     - 106.0 ps
     - 183.4 ps
     - 179.4 ps
   * - ``clk``
     - FF
     - 87.4 ps
     - 148.2 ps
     - 142.3 ps
   * - ``reg_clk``
     - SS
     - 103.3 ps
     - 125.9 ps
     - 138.5 ps
   * - ``reg_clk``
     - TT
     - 78.4 ps
     - 91.7 ps
     - 99.9 ps
   * - ``reg_clk``
     - FF
     - 64.0 ps
     - 73.1 ps
     - 78.4 ps

The model latencies are read at an ideal clock edge at the pin. The means come from the sign-off command's clock report, which also counts the driving cell that the block's constraints put on each clock port and the block's derates, so a mean can lie above the model's latest latency (``reg_clk``). The earliest ``clk`` latency is that of the store's SRAMs, which the tree clocks about 80 ps ahead of the registers, and the skew at the registers is 22.4 ps at SS. The latencies at SS and FF rest on the SRAMs' typical views and are estimates.

Timing models
-------------

The setup and hold checks of the models already hold the 5% derates of the block's constraints. Their delay arcs (clock to output and the clock-tree latency) hold none, so the top must derate the macro instance's cell delays by the block's 1.05 late and 0.95 early, whatever it uses for its own cells. Without that, clock to output read 4.8% short at the late corner and 5% long at the early one (23.5 ps at SS on ``drn_rsp_entry[24]``).

The hand-off check compares each model with flat timing of the same layout and its parasitics at that corner, one corner a session. Every port delay is set to zero against the port's clock, without uncertainty, and the derates above are applied in both. An input's setup is then the period less its setup slack and its hold is minus its hold slack, and an output's clock to output is its arrival. The scan ports are read in shift with ``scan_en`` free, because OpenSTA passes no clock edge through a clock gate whose SE is held at 1.

A model that is optimistic (an earlier setup or hold requirement, or a later earliest output) can hide a miss at the top, so it may differ from flat timing by at most 5 ps, half the 10 ps hold margin that the block's repair keeps. A model that is pessimistic only costs the top margin, and may differ by up to 2% of the core period, 17.8 ps in release 1.1 and 16.7 ps in the grade. On the released layout every optimistic difference is within 3.3 ps. The setup stream's setup is pessimistic by up to 11.7 ps at SS on some ``tri_data`` bits. On 74 of them, synthesis drives inputs A2 and A3 of one AO32 gate in the intake from the same buffered port net. The timer in which the models are written takes two such inputs as switching together, which slows the gate's rising output by up to 11.3 ps at SS, and OpenSTA, which the hand-off check and the block's sign-off use, times each input alone. With that behaviour turned off in a scratch copy, the slow model of ``tri_data[186]`` matched flat timing within 0.2 ps, and every other term of the arc (clock insertion, table points, port slew) agreed within 0.6 ps. The models keep this margin, because two series transistors that turn on together are slower than the library's single-input arc. The grade's netlist has no such gate, and its setup stream models are within 0.6 ps of flat timing.

.. list-table:: Largest difference from flat timing over the three corners, model less flat, on the released layout
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Setup
     - Hold
     - Clock to output, latest and earliest
   * - ``rst_n``
     - +3.2 ps
     - -2.3 ps
     -
   * - Setup stream (``tri_*``)
     - +11.7 ps
     - -0.5 ps
     - -0.2 ps, -0.5 ps
   * - Drain lane 0
     - +0.3 ps
     - -0.3 ps
     - +0.5 ps, -0.4 ps
   * - Drain lane 1
     - +3.2 ps
     - -3.3 ps
     - +0.5 ps, -0.5 ps
   * - ``drn_rsp_ready``
     - +1.0 ps
     - -0.3 ps
     -
   * - Register port (``reg_*``)
     - +1.2 ps
     - -1.1 ps
     - +0.4 ps, -0.2 ps
   * - Scan (``scan_in``, ``scan_out``)
     - +2.5 ps
     - -2.5 ps
     - +0.5 ps, -0.6 ps

The check traces the worst port of each interface at each corner, and none of those paths passes an SRAM. The SRAMs' typical-only views therefore set none of the port figures above, and enter the models only through figures of the whole macro, the minimum period of ``clk`` and the clock-tree latencies, which count as estimates at SS and FF.

The models leave out the crossings between ``clk`` and ``reg_clk`` inside the macro. The block's constraints bound them (one core period, no hold check) and its sign-off times them, so the top needs no exception for them.

Drain rate
----------

Each lane answers one tile name with the tile's entries, one 64-bit entry a beat, and a name of a tile with no entries, or of the other lane's tile, takes one beat of its own, marked empty. The sustained rate of two entries a cycle with both lanes draining therefore needs the fine rasterizer to name tiles that hold entries, and the covered tiles to be spread evenly over the four banks. Each entry costs its bank one write and one read, so a bank that takes a share s of the entries bounds the rate at 1/(2s). Tile (tx, ty) is in bank {ty[0] ^ tx[1], tx[0] ^ ty[1]}, and lane l serves banks 2l and 2l + 1, that is the tiles with ty[0] ^ tx[1] = l. The interface note gives the exact condition.

Resets and scan
---------------

Both resets are active low and synchronous to their own clock. At power-up and after every scan shift, both go low together, ``rst_n`` stays low until ``reg_rst_n`` has been low for two ``reg_clk`` cycles, and ``reg_rst_n`` stays low until ``rst_n`` has been low for four ``clk`` cycles and then for three more ``reg_clk`` cycles. With ``clk`` at 888 ps that is four ``reg_clk`` cycles of ``reg_rst_n``, and with ``clk`` slowed to 100 ns it is about 412 ns. A shift or power-up leaves the handshake flops of both sides with any value. If the core left reset first, it could carry out a register write that the shift left in the port and overwrite ``ORIGIN``. If the port left reset before the core's synchronizers held real values, it could answer the first access with data that the core never read. Release 1.1 made this order stricter than release 1.0's, which held only the first rule. At other times either reset can be applied alone.

After a core reset, ``tri_ready`` and both lanes' ``drn_req_ready`` rise after the second ``clk`` edge that samples ``rst_n`` high, so the first triangle or tile name can be taken at the third. A tile named right after a core reset is answered with one empty beat. After a register reset, the host may start an access as the interface note's Reset section allows. The port first sends a cancel through the core clock and back, and then carries the access out, at any ratio of the two clock periods. The interface note gives the cycle-level rules and the bounds.

The macro has seventeen scan chains, each from ``scan_in[k]`` to ``scan_out[k]``. Both clocks shift at 5.0 ns with ``scan_en`` high, which also opens every clock gate. The flops have only an inverted output, so every chain inverts its data once per flop, and a chain of odd length delivers its data inverted. Each release's flow writes its chain file (``scan_chains.tsv``) with the layout, and the lengths differ:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Chains
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - 0 to 4, 6, 7, 11 to 14 (``clk``)
     - 1,011
     - 1,011
     - 1,011
     - 1,011
     - 1,011
   * - 5
     - 1,012
     - 1,014
     - 1,011
     - 1,011
     - 1,011
   * - 8
     - 1,011
     - 1,007
     - 1,011
     - 1,011
     - 1,011
   * - 9
     - 1,011
     - 1,011
     - 1,011
     - 1,012
     - 1,012
   * - 10
     - 1,012
     - 1,012
     - 1,011
     - 1,011
     - 1,011
   * - 15
     - 1,012
     - 1,012
     - 1,012
     - 1,012
     - 1,012
   * - 16 (``reg_clk``)
     - 77
     - 78
     - 78
     - 78
     - 78

Release 2.1 adds the input_wait flag to chain 9. Release 2.2 keeps every chain's length from 2.1, and with it each chain's inversion, but orders the flops anew, with the flops of one clock gate together. A top-level test that only flushes the chains serves both, and one that loads or reads given flops must be built again from 2.2's chain file. In 2.2 the flag is the synthesized ``u_core_regs.input_wait`` in chain 10. The spare flops of the grade are on no chain. The scan shift simulation on the final netlist (``make scan-sim``) shifts a pattern through every chain and then checks the reset after the shift.
