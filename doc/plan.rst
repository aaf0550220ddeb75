Uakari-CRW plan
===============

Uakari-CRW is the coarse raster tile walker of the raster engine. It takes setup triangles from the setup unit, classifies every 16x16-pixel tile of its 16x16-tile screen region as outside, partial or full for each triangle, and writes a 64-bit entry for every covered tile into per-tile queues that the fine rasterizer drains. Each of the GPU's eight raster engines holds one copy. The block is one flat hard macro on ASAP7 with a 1.125 GHz core clock, about 50,000 placed cells and seven SRAM macros.

This is the specification. What is seen at the ports and registers is in the Uakari-CRW interface note, and the two documents together are what the testbench and the model are written from. The classification follows the hierarchical tile test of "Tile-based graphics pipeline for SIMT GP-GPU", section 3 (Tile based Rasterizer): a tile is out, in or on the edge of a polygon, judged at its trivial-reject and trivial-accept corners.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Level and top module
     - ``uakari_crw``, one flat level
   * - Core clock
     - ``clk``, 0.888 ns (1.126 GHz)
   * - Register clock
     - ``reg_clk``, 4.0 ns, asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` (both clocks at 5.0 ns, ``scan_en`` = 1)
   * - Resets
     - ``rst_n`` (core) and ``reg_rst_n`` (register port), active low, synchronous to their own clock
   * - Port prefixes
     - ``tri_`` setup stream, ``drn_`` drain port, ``reg_`` register port, ``scan_`` scan
   * - Sizing parameter
     - ``EVALUATORS``, 8, 16 or 32 tiles classified per evaluation, set to 32

Arithmetic
----------

An edge is E = A x + B y + C with A and B signed 18 bits and C signed 40 bits. Pixel coordinates are x = ox + 16 tx + dx, with ox an unsigned 16-bit origin and tx, dx from 0 to 15, so x < 2^17. The products A x and B y are therefore below 2^34 in magnitude, and E fits in 42 bits signed.

The intake folds the origin into C once, in two pipeline stages before the store:

  C' = C + A ox + B oy + t - 1

where t is 1 when the edge counts its ties as inside (a top-left edge, A > 0 or A = 0 and B > 0, or the ``INCLUSIVE`` flag) and 0 otherwise. A pixel is then inside the edge exactly when A (16 tx + dx) + B (16 ty + dy) + C' >= 0, which is a sign test. C' needs 42 bits, because C is below 2^39 in magnitude and A ox + B oy below 2^34, so the sum stays below 2^40.

The trivial-reject corner of a tile is the pixel with the largest E and the trivial-accept corner the one with the smallest. For each edge they differ from the tile's first pixel (dx = dy = 0) by constants of the triangle:

  R = 15 max(A, 0) + 15 max(B, 0),   T = 15 min(A, 0) + 15 min(B, 0)

so the edge rejects tile (tx, ty) when 16 tx A + 16 ty B + C' + R < 0 and accepts it when 16 tx A + 16 ty B + C' + T >= 0.

The evaluators work in blocks of tiles. For a block whose first tile is (x0, y0), the stepper computes once per block and edge the base value W = 16 x0 A + 16 y0 B + C' and the two thresholds

  reject threshold = -(W + R),   accept threshold = -(W + T)

The evaluator at offset (i, j) in the block adds only its own fixed offset D = 16 i A + 16 j B and makes two 42-bit compares: the edge rejects when D is below the reject threshold, and accepts when D is at least the accept threshold. In a 4x4 window D is 25 bits signed (16 x (3 + 3) x 2^17 < 2^24). In the 8x4 block of 32 evaluators i reaches 7, so D needs 26 bits, and each evaluator sizes its offset from its own position. Both thresholds fit in 42 bits by the same bound as C'.

Flags and sequence numbers
--------------------------

The four flags act after the three edges and the bounding box, in this order: ``DISCARD`` drops every tile, ``NO_ACCEPT`` turns full into partial, and ``FULL_ONLY`` drops partial tiles. The intake rewrites the box of a ``DISCARD`` triangle or an empty box (xmin > xmax or ymin > ymax) to one that covers no tile, so the triangle is walked as one block that writes nothing. Every triangle, discarded or empty ones too, takes a sequence number.

The store has no room for the 14-bit sequence number (the edge word uses 252 of 256 bits, since ``INCLUSIVE`` is folded into C' and ``DISCARD`` into the box, and the depth words leave 4), so the stepper counts it as contexts load. Contexts load in acceptance order, because the store is a FIFO and the bypass is used only when the store is empty.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``crw_intake``
     - Two-entry input buffer behind the registered ``tri_ready``, the origin captured with each triangle, two-stage rebase of C, store write, and the bypass to the stepper when the store is empty
   * - ``crw_store``
     - 64-entry FIFO over one ``fakeram7_64x256`` (3 x 78 edge bits, box and flags, 252 bits) and two ``fakeram7_64x28`` (zmin, zmax)
   * - ``crw_stepper``
     - Four triangle contexts, sequence numbers, per-block thresholds, the walk in raster order, the broadcast register
   * - ``crw_eval_array``
     - Quadrant repeater registers, ``EVALUATORS`` evaluators (``crw_evaluator``), box mask and flags, the result register
   * - ``crw_merge``
     - Sorts each evaluation's covered tiles into per-bank lists, in issue order
   * - ``crw_queue_writer``
     - Per-bank write buffers, bank arbitration against drain reads, per-tile pointers, the stall and the stall causes
   * - ``crw_queue_bank``
     - One ``fakeram_256x64`` each, four banks
   * - ``crw_drain``
     - One drain lane: tile names, claims, reads from the lane's two banks and ordered responses (two instances)
   * - ``crw_regs``
     - Register port on ``reg_clk`` and its handshake to the core
   * - ``crw_core_regs``
     - Origin, stall counters and status on ``clk``
   * - ``crw_reset``
     - Pin registers of both resets and the registered regional copies of the core reset
   * - ``crw_sync``, ``crw_clock_gate``, ``crw_sram_*``
     - Synchronizer, clock gate and SRAM wrappers

The latency of a triangle that covers one window, with the store empty and no contention, counted in clock edges after the edge that accepts it:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - 1, 2
     - Rebase of C (products, then the sum)
   * - 3
     - Context loaded by the bypass
   * - 4
     - Broadcast register of A and B, and the issue register of the block (C', position, box mask, flags, sequence, depth)
   * - 5
     - Thresholds of the block in the stepper, and the quadrant repeaters of A and B
   * - 6
     - Threshold repeaters, and the evaluators' offsets
   * - 7
     - Compares, box and flags, and the result register of the array
   * - 8
     - Merge output into the bank write buffers
   * - 9 to 12
     - Bank writes, one per cycle and bank, so the fourth entry of one bank is written at edge 12

The thresholds travel one edge behind the coefficients. That gives the stepper a whole cycle for the threshold sums, needs no second threshold register per quadrant, and still keeps the long broadcast wires and the arithmetic in separate cycles. A bank write buffer that is empty passes its first entry straight to the SRAM.

The requirement is 14 edges for the last write. A triangle that goes through the store adds the store write and the read, two edges, and still meets it.

Triangle store
--------------

The store is single-ported, so a write and a read can't share a cycle. The stepper's read has priority, and it reserves the context that it will fill. In a cycle that a read takes, the rebase stages hold and the intake's second buffer entry takes the one triangle that the registered ``tri_ready`` let in. ``tri_ready`` is the flag of that entry being free, so it falls only when the buffer fills behind a full store or a run of reads. The intake bypasses the store into a context only when the store is empty, no read is in flight and an unreserved context is free. Without the reservation a triangle waiting at the intake could take the context that an earlier triangle's read is filling, and two triangles would swap or one would be lost. A backlog in the store drains at one triangle a cycle until the bypass takes over again.

When the store is empty and only the read of its last triangle keeps the next one from the bypass, the next triangle waits one cycle at the hand-off and then takes the bypass, provided that a context beyond the reserved one is free. Written into the store instead, it would be read in the following cycle, and that read would block the write of the triangle behind it. Back-to-back triangles would then alternate between a write and a read at one triangle every two cycles for as long as they keep coming.

The SRAM output is valid for one cycle only, so a context load from the store never takes the stall.

Walk order and per-tile order
-----------------------------

Each triangle is walked over the blocks of ``EVALUATORS`` tiles that its bounding box touches, in raster order: rows of blocks from top to bottom, and left to right in a row. With 16 evaluators a block is a 4x4-tile window, with 8 it is 4x2 tiles, and with 32 it is 8x4 tiles (two adjacent windows of one triangle).

The stepper holds four contexts. The oldest context issues one evaluation a cycle, and the next context takes over in the cycle after the oldest issues its last block, so the walk has no gap between triangles. Evaluations therefore leave the stepper in triangle order. A tile is evaluated at most once per triangle, so its entries are produced in triangle order. The merge keeps issue order in each bank's write buffer and a tile lives in exactly one bank, so the order holds in the queue.

Bank interleave and addressing
------------------------------

Tile (tx, ty) lives in bank {ty[0] ^ tx[1], tx[0] ^ ty[1]}. Every aligned 4x4 window then puts four tiles in each bank, and any four neighbouring tiles in a row or in a column fall in four different banks, so a raster-order or column-order drain spreads its reads too. A bank address is {ty[3:1], tx[3:1], slot[1:0]}, four slots per tile. Each tile has a two-bit head and a three-bit count in flops (256 tiles, 1,280 flops).

Each bank does one access a cycle, a drain read or a buffered write, and a drain read wins. The four single-port banks give four accesses a cycle and every entry costs one write and one read, so two entries a cycle is the ceiling of a steady state in which the drain keeps up. The drain therefore has two lanes, and lane l reads only banks 2l and 2l + 1, the tiles with ty[0] ^ tx[1] = l. Each lane returns at most one entry a cycle, so the two together match the writer, and they never contend for a bank or share a tile. The sustained rate is the writer's rate while both lanes read at their full rate, which takes half of the bank accesses. It is reached only while every bank does a read or a write in every cycle, and it needs more than two covered tiles per evaluation on average, so that the walk can make up for the cycles that the stall takes.

Drain and the claim rule
------------------------

The two lanes are identical and independent, and each has its own name port, claims, read cursor, response buffer and output register. A lane that is given a tile of the other lane claims nothing and answers with one empty beat. The rest of this section describes one lane.

The drain accepts up to two tile names ahead of the one being answered. When it accepts a name it claims the entries that the tile holds at that moment, by moving the tile's head and count into the drain, and the tile's count goes to zero. The claimed slots still count as occupied for writes until their reads are done, so a write to a tile waits while the tile's count plus its claimed, unread entries is four. The drain accepts a name only when its response buffer has room for four entries beyond those in flight, so the claimed reads issue back to back. It returns the claimed entries oldest first, one a cycle, and a single empty beat for a tile with none. A tile named twice in a row therefore returns each entry once.

A name accepted at edge a is claimed at a + 1, read from its bank at a + 2 and registered in the bank at a + 3, and its first beat is on the pins after a + 4. The response buffer holds 16 beats (15 and the output register). A name is admitted with room for four beats, and four more for a name still on the ready flop, beyond every beat already claimed or in flight. With 16 beats the drain keeps one beat a cycle for tiles of any count from 0 to 4, where 12 beats would give 0.66 a cycle for tiles of one entry. ``drn_rsp_ready`` goes from its pin to the output register's clock gate and the buffer pointers, because a beat must leave at the edge that samples it. A registered copy of ready would be a cycle late: after a beat is taken with ready high, the next beat would leave at the following edge even with ready low and be lost, and waiting for the copy instead would offer a taken beat twice.

A register access takes about eight ``reg_clk`` cycles from ``reg_req`` to the fall of ``reg_ack``, with ``reg_ack`` rising about six cycles after ``reg_req``.

Stall
-----

The stall is one registered signal, computed a cycle ahead in the queue writer. For each bank it takes the buffer's occupancy after this cycle's push, with no credit for pops, and adds the size of the next cycle's push. The merge knows that size a cycle ahead: during a stall it is its held lists, and otherwise the covered tiles of the evaluation in the array's result register, counted per bank. The stall is raised when the sum exceeds the buffer depth in any bank. Because nothing is pushed in a stalled cycle, a buffer never overflows.

The buffers are 8 entries deep (16 with 32 evaluators). A window puts exactly four tiles in each bank, so one evaluation can push four entries into one bank (eight with 32 evaluators). With both drain lanes at full rate the reads take half of every bank's cycles, in runs of up to four on one bank, and a bank whose buffer runs dry while the walk is stalled for another bank loses its cycle for good. An earlier version added the worst-case push instead of the real one and had 12 entries, which left four of them for the stream. The walk then stalled in 47% of the cycles of the workload run and the rate was 1.86 entries a cycle. Counting the real push and 16 entries, with a workload spread evenly over the banks, gave 2.000 (``runs/rate_e32.rst``).

When the stall is high, every window-pipeline stage holds, from the stepper's walk state through the broadcast, repeater and evaluator registers to the merge output, and the merge pushes nothing. It acts through the clock-gate enables of those stages, so it reaches a few tens of clock gates rather than thousands of flop enables. The stall flop is replicated for the stepper, for each quadrant of the array and for the merge, and synthesis keeps the copies. The intake and the store keep accepting during a stall, context loads from the store go on, and the bank writes keep draining the buffers. The stall counters count, for each bank, the cycles held because of that bank.

Clocks and crossings
--------------------

``clk`` drives everything but the register port. ``reg_clk`` drives ``crw_regs``. The origin and the stall counters live in the core domain, in ``crw_core_regs``. The register block is only the port: every access is one four-phase request and acknowledge handshake to the core through two-flop synchronizers, and ``reg_ack`` follows the core's acknowledge. The write data, address and the read snapshot are held stable by their senders until the handshake returns, so they cross as qualified data. Each side waits for the other's signal to return to zero before starting a new transfer. ``reg_ack`` is a flop of the port. It rises when the synchronized acknowledge arrives for the port's own request, at the edge that drops the request. It falls once the request flop has taken ``reg_req`` low, at the edge that the interface note's Register port section gives. The operation registers have no reset. They follow the pins only while the port is idle, which needs the request, ``reg_ack``, the cancel below and the synchronized acknowledge all low, and from release 2.3 only at edges that sample ``reg_req`` high. They hold from the edge that starts an access until that acknowledge has fallen.

The core's acknowledge falls only when the core sees the request low, and a core reset does not clear it, so a low acknowledge always means that the core has seen the last request end. The acknowledge and the flag that marks a write as applied run on the free clock beside the synchronizers, so that they settle from any start state once the request is seen low. A core reset clears the flag, so a write whose request the core still sees when its reset ends is applied again after it.

A register reset drops the request at once, so the port cannot tell from the acknowledge whether the core ever saw an abandoned access. It therefore sets ``core_cancel``, which the core passes through a two-flop synchronizer beside the request one and returns as ``cancel_acknowledge``. Both left the port at the same ``reg_clk`` edge, and a synchronizer can take one cycle longer than the other, so the core's synchronized request is low no later than two ``clk`` cycles after its synchronized cancel rises. The port clears the cancel when it returns and starts nothing until the return has fallen again and the acknowledge is low. The return falls only after the port's clear has crossed to the core, at least two ``reg_clk`` and two ``clk`` cycles after the return rose, so by then any acknowledge of the abandoned access has risen and fallen. No step counts cycles of either clock, so the port is correct at every ratio of the two clocks. The one exception is power-up and scan exit, where the core's synchronizers may hold a stale return, and the reset order in the interface note covers it.

The constraints bound every crossing with set_max_delay of one core period, with -ignore_clock_latency, and remove its hold check. Sign-off is flat, so the timing of this level is the timing of the whole macro and no partition views are needed.

Resets
------

The core reset is staged. The pin register of ``rst_n`` clears the port ready flops (``tri_ready``, ``drn_req_ready``) at the first edge after it, and the rest of the core takes the reset one edge later from registered regional copies. A transfer that completes before the reset acts is discarded with the rest of the work in flight. On release the ready flops rise only after the logic behind them has left reset.

A core reset clears the store, contexts, pipeline, buffers, tile pointers, counters and the origin, and aborts a drain response in progress. A register access waits, without ``reg_ack``, until the core has left reset and answered.

A register reset clears only the register block and abandons an access in progress. The core keeps running, and the origin and counters keep their values. A write abandoned that way may or may not reach the core, and if it does, it does so before the next access. Release 1.0 waited a fixed three ``reg_clk`` cycles after a register reset instead of the cancel, which is safe only up to a core clock period of about 6 ns.

Clock gating
------------

Every register group but the synchronizers and the core's two handshake flops is clocked through a ``crw_clock_gate``, whose enable is the reset or the group's load condition, and in the window pipeline the reset or (valid and not stall). A synchronous reset therefore reaches every flop, including those behind a closed gate. Each region has its own registered copy of the reset, as of the stall. With no triangles queued only the clock tree above the gates and a few control flops toggle, which is what the idle target of 15% of the sustained power needs.

Clock tree
----------

The tree builder sees no SRAM clock pin. Each SRAM is hung afterwards on its own buffer, fed from the nearest ungated register net of ``clk``, so the SRAMs are neither clocked early on a macro tree of their own nor late at the end of a long leaf wire. On the layout of ``runs/signoff_lanes.rst`` they take their clock between 59 ps ahead of and 3 ps behind the register mean at SS, which covers part of their input hold for all but bank 0. The clock gates sit near the top of their subtrees, at a mean depth of 4.8 buffers against 6.0 for the registers, so that in idle only the tree above the gates toggles. Clock wires are estimated on M5. The project's own report (``scripts/clock_tree.tcl``) gives insertion and skew per clock and corner after the tree and on the final layout.

Scan
----

The block has full scan with ``SDFHx*`` flops, which have only an inverted output, so chains invert. The layout flow swaps the flops after the floorplan and stitches sixteen chains in the ``clk`` domain and one in the ``reg_clk`` domain by placement. Release 2.2 keeps each clock gate's flops together on the chains (Release 2.2, below). The ICG test enable is ``scan_en``. No chain ends on a synchronizer's first stage. After a shift a functional reset of both domains is required, in the power-up order, because the register port can hold a pending write from the shift (review rows R13, R18 and R19).

Floorplan
---------

The outline is a rectangle of 1.5:1, width to height, at 54% utilization. With about 9,000 um2 of standard cells and 4,540 um2 of macros, the core is about 25,100 um2, or 194 x 129 um. The outline is fixed at RTL freeze from the measured area.

.. list-table::
   :header-rows: 1
   :widths: 25 20 17 38

   * - Instance
     - Macro
     - Size (um)
     - Place
   * - store edge words
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - North-west corner, flush north and west, turned by 180 degrees so its pins face east with the read outputs at the top of the face
   * - store zmin, zmax
     - ``fakeram7_64x28``
     - 14.63 x 6.00
     - 12 um below the 64x256, flush west, mirrored, pins east
   * - queue banks 0 to 3
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - East court in two columns. Outer column at the east edge with pins west, inner column mirrored with pins east

Data flows west to east: pins, intake, store face, stepper, evaluator array, merge, bank court and drain pins. The two bank columns face each other across a channel of 48 um. Each column has a bank flush north and one flush south, and the 45 um gap between them admits the merge data (inner column) and the drain pins (outer column). Every macro's pins are on one vertical edge on M4, and rotation by 90 degrees is not used.

The court between the columns takes the cells of the queue writer, the banks and both drain lanes. From the RTL these hold about 9,000 flops: the write buffers (4 x 16 x 70 = 4,480), the tile heads and counts (256 x 5 = 1,280), the two drain lanes (about 2,600 with their 16-beat buffers), the bank read registers and the writer's control. As scan flops of about 0.36 um2 they take 3,250 um2, and with their logic 4,900 um2 at placement. The 48 um channel is 6,100 um2, of which the hold and escape rooms take 1,440, so 4,650 um2 of rows are free. At the placement density of 62% the court holds about 2,900 um2, and about 40% of these cells lie outside it, in the gap between the north and south banks of each column and west of the inner column. The floorplan check bounds the court's mean density at global placement to 67%, the highest 10 um bin of the first routed layout, which routed without overflow in the court. A wider channel draws the writer into the court but takes rows from the evaluator array. At 64 um the worst setup slack fell from +26.6 to +23.9 ps at SS, because the court's paths do not limit the clock, so the channel stays at 48 um (``runs/floorplan_closure.rst``).

The SRAM inputs need about 50 ps of hold at every corner, so about 10 um of free rows are kept in front of the input pins of each SRAM for hold buffers. The room covers only the span of the input pins. The store's 256 read outputs sit together in 12 um at one end of its face, where their escape wires fill every M4 track. Each wire must turn onto M3 or M5 before it reaches a cell, and with the router's 25% reserve those layers give about 36 tracks per micron, so 256 wires need about 7 um. An escape room of 7 um is therefore kept free of cells in front of the output pins of every SRAM. A room over the whole face pushed the cells that read and write the store into the corner below it, where global routing overflowed.

The store's read outputs, its write data and the stepper's bypass muxes, which read both, form the densest bundle of the design, about 770 nets. With the edge word macro mirrored, its read outputs were at the foot of the face, and the bundle met the stepper's contexts at the macro's south-east corner, where global routing overflowed on 7 gcell edges. Turned by 180 degrees, the read outputs are at the top of the face and the write data just below them, so the bundle leaves the face away from that corner. A corner room of 15 um west and 7 um east of the face is also kept free of cells through placement, under the macro's south-east corner, so that wires that still turn the corner cross empty rows. The depth word macros stand 12 um below the edge word macro. With no gap, global routing overflowed once beside the face.

``tri_`` pins are on the west edge, ``drn_`` pins on the east edge, and the register port, both clocks, ``rst_n`` and ``scan_`` pins on the south edge.

Power grid
----------

The grid has M1 rails, lower straps and M8 and M9 straps that are the block's power pins. Signals stay on M1 to M7. Static IR drop is at most 3% per rail, 21 mV at the typical 0.7 V corner. For the analysis each SRAM is modelled at exactly its stated power: 3.0 mW for the 64x256, 2.0 mW for each 256x64 and 0.5 mW for each 64x28. The kit's SRAM views already carry about 3 mW each from their clock pins at this frequency, so the result rests on the abstract SRAMs and is an estimate. In the GPU's hierarchy the 3% is this level's share of the drop, and the top's own drop comes on top of it.

Timing budgets
--------------

* Period 888 ps, with 27 ps of setup uncertainty and 8 ps of hold uncertainty, 5% OCV on cells and nets, and 10% on the SRAMs, which have only a typical view. An SRAM access is therefore 240 ps.
* SRAM read paths make their compare a cycle early and register it, so only a 2:1 mux follows the access into a flop at the pin face.
* The broadcast goes from the stepper's register over long wires to the quadrant repeaters and then to the evaluators, so no cycle carries both the long wires and the arithmetic.
* The stall goes from its flops to the clock-gate enables in one cycle, less the gates' earlier clock.
* Every output comes straight from a flop near its pin. Every input goes into a flop near its pin, some through a 2:1 select, and ``tri_valid``, ``drn_req_valid``, ``drn_rsp_ready``, ``reg_rst_n`` and ``reg_req`` also reach clock-gate enables or other logic. The integration notes' table of the inputs' first stages, in their Clocks and timing section, gives each, and ``drn_rsp_ready`` has the longest path (below). Setup stream 355 ps, drain port 445 ps, register port 1.8 ns and ``rst_n`` 445 ps of outside delay, against the mean clock arrival at the port registers.
* ``drn_rsp_ready`` of each lane drives its lane's output-register clock gate, the buffer read pointer and count, and the output mux select, about 80 loads. It has 888 - 27 - 445 = 416 ps from the pin to those flops and the gate's enable, less the gate's earlier clock. The output register and its pointers are therefore placed beside the east pins, and the path is timed with the drain port's input delay like any other.

Verification
------------

The bit-exact Python model and the case generator are written from this plan and the interface note. The self-checking SystemVerilog testbench is written from them by an engineer who did not write the RTL, and checks every port in every cycle that the interface note defines. Its runs cover the sustained workload (which prints ``FIGURE entries_per_cycle``), idle, the bank-full stall with the drain paused, per-tile order with overlapping triangles through the store, the drain's claim rule, arithmetic extremes, top-left ties and the flags, origin changes in traffic and an origin write while accepted triangles wait behind a full store, back-to-back one-window triangles after a store backlog, ``drn_rsp_ready`` changing every cycle on both lanes, each reset alone in mid-traffic with an access in the first cycle after it ends, register resets that abandon an access in its first cycle with the core clock at five times its period, and a random run. The sign-off command takes at most twelve runs, so the two resets share one run and the random stimulus is one run of 21 blocks.

A second testbench, written from the interface note and not by the RTL's author, holds each drain lane's ``drn_rsp_ready`` low for 400 cycles while names of tiles with four entries are offered back to back, on one lane and on both, and with empty tiles and tiles of the other lane mixed in. It then takes the beats with ready held high or high one cycle in three, and judges every beat at the ports. A lane took four full names while stalled, which is the 16 beats that it holds. It was added because a drain lane that leaves its read cursor's beats out of the room it reserves passed every run of the first bench, whose stalls never filled a lane's response buffer. It runs in the sign-off command's coverage and mutant checks only, and ``make stall-bench-fault`` requires it to fail at the ports with that fault planted.

The sign-off command runs the testbench on the RTL and on both netlists, and judges coverage, mutants, equivalence, crossings, timing, layout and the decks. The project's own checks cover what it does not measure, on the final netlist (``make final-checks``): a scan shift through every chain in ``shift`` mode, a four-state simulation from unknown state in which no control output is unknown after reset and a tile named right after reset returns an empty beat, the latency of a one-window triangle and the hold of every window-pipeline clock gate while its stall copy is high, the idle-to-full ratio of standard-cell power from the ``idle`` and ``workload`` runs with the extracted parasitics at the typical corner, and the SLVT share. The floorplan check holds the placed design to the outline, keep-outs, pin sides, macro orientation, routing layers and scan chains in CI.

The workload run measures the sustained rate at the intake with both lanes draining. It first fills the store with triangles that cover no tile, so that every later acceptance stands for one triangle entering the walk. It then counts the entries of the triangles accepted over a window of at least 4,096 cycles that starts and ends with the same number of entries accepted but not yet returned, and divides by the window's length. Over such a window the block returns as many entries as it accepts, so queues that only fill can't raise the figure. The triangles keep the four banks within three entries of each other. On each lane the stand-in for the fine rasterizer takes every beat and names, oldest first, tiles whose entries must be in their queues: those of a triangle after which the block has accepted 72 more, the most it can hold ahead of the walk's end, and at least 40 cycles ago.

Known weaknesses of the testbench, from its mutation runs and from reading the rate condition:

* Every run starts ``reg_clk`` 1.27 ns after ``clk``. The three random runs that the twelve-run limit merged into one had covered three phases of the register clock against the core clock.
* The sustained rate sits at its ceiling with no margin, and one cycle without a beat on either lane fails the run. The workload case and the same generator with two other seeds give 2.000 entries a cycle, but tiles spread over the region and not over the banks gave 1.948 to 1.975 (``runs/rate_e32.rst``).
* The workload's drain stand-in names only tiles whose entries it knows of, from the triangles it sent, which a fine rasterizer can't do.
* The evaluator's accept test uses only the sign of its sum, so a mutant that inverts another bit of that sum changes no output. The sign-off command's own proof of such a mutant (bit 32 of the edge 0 sum in the evaluator at column 5, row 0) does not finish, and it counts as a survivor. ``make mutant-equiv`` synthesizes the RTL with that bit inverted and proves the netlist equal to that RTL and to the design's RTL, as ``make equiv`` does for the placed netlist, so the mutant is equivalent. With the sign bit inverted instead, the second proof fails.
* The register port's cancel after a register reset (``crw_regs``, ``core_cancel``) matters most for a core clock slower than specified, which the GPU uses in its power states. The ``resets`` run abandons reads and writes in every phase of the handshake at core clock periods from 0.888 ns to 100 ns, each followed by an access in the first cycle after the reset. At 5.0 to 6.4 ns it also meets writes with a core reset at every core edge around ``reg_ack`` and reads at once after them, where a core that cleared its acknowledge at a reset would answer the write twice and the port would take the second answer for the read.
* The testbench does not check the rate of empty beats.
* Release 2.1's bench judges ``STATUS[1]`` at every ``STATUS`` read from the ports alone. A read's edge lies anywhere in a window of about 18 core edges between the ``reg_clk`` edge that samples ``reg_req`` and the one that raises ``reg_ack``, so the bench checks that some choice of read edges explains every returned bit, and pins the exact edge only where a read waits out a core reset and takes its value at edge n + 2. An abandoned ``STATUS`` read may have cleared the bit anywhere up to the next answered access in its judgement. The input_wait scenes run inside the ``resets`` run, since the sign-off command takes at most twelve runs.
* Release 2.3's register reset scenes wait four ``clk`` and four ``reg_clk`` periods before each access, so that the port is idle when ``reg_req`` is sampled, and do not meet a reset with an access waiting behind a cancel. On release 2.2's RTL the first case that writes ``STALL1`` clears it, so later cases of the run see a write to it no more, and the fault shows there through ``ORIGIN`` and ``STATUS``.
* The testbench cannot see the RTL's assertions. A run in which one fires ends with BENCH PASS in the four-state simulator and fails by its exit status, and the sign-off command counts the failed assertion.

RTL freeze
----------

The RTL is frozen at commit 87a8ec5, after the first whole sign-off run found nothing in it to change. From then on an RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/`` with the report's line. The outline was fixed at the same point from the measured area: 54,029 synthesized cells of 8,536 um2 and 4,541 um2 of macros give a core of 470 rows, 191.43 x 126.90 um at 53.8% utilization, in a die of 193.59 x 129.06 um (24,984 um2), which is 1.5:1.

A second review of the plan showed that one drain lane held the sustained rate at one entry a cycle and that the intake halved its rate after a store backlog (review rows R14 and R15). The RTL changes for them are commits 9b026f3 and ef06853, with the bench runs that showed each fault in ``runs/rate_e32.rst``. They add the second drain lane, the intake's one-cycle wait, the stall by the size of the next push and 16-entry write buffers. The outline stays as fixed, and its utilization at the floorplan is now 58.1% (``runs/floorplan_lanes.rst``).

Size
----

Trial synthesis of the full RTL gave 37,631, 42,962 and 54,036 cells at 8, 16 and 32 evaluators (run record ``runs/trial_synthesis.rst``). The evaluator array came out at a third of its estimate and the intake at twice, so 32 is the value nearest the planned 50,000 cells, and ``EVALUATORS`` is 32. A block is then 8x4 tiles, two adjacent windows of one triangle, and each bank buffer takes up to eight entries a cycle and is 16 entries deep. A triangle whose box spans one window column still takes a whole block, so narrow triangles use half of the array. The requirements estimate about 50,000 placed cells. We keep ``EVALUATORS`` at 32, the setting nearest that estimate at trial synthesis, and neither pad nor cut the function, so the released layout is 45% above it. The measured sizes are below, with synthesis of the freeze commit 87a8ec5 run again beside the release (``runs/release_1_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Freeze (87a8ec5)
     - Release
     - Added
   * - Drain (one lane, then two)
     - 3,143
     - 5,715
     - +2,572
   * - Queue writer (12-deep, then 16-deep buffers)
     - 12,946
     - 14,400
     - +1,454
   * - Queue banks
     - 2,702
     - 3,380
     - +678
   * - Cells that synthesis placed outside the units
     - 1,547
     - 2,437
     - +890
   * - Merge
     - 1,309
     - 1,145
     - -164
   * - Array, intake, stepper, registers, store and reset
     - 32,389
     - 32,433
     - +44
   * - Synthesized cells, SRAMs included
     - 54,036
     - 59,510
     - +5,474

The second drain lane and the deeper write buffers thus added about 5,500 cells, 10% of the design. The sign-off command counts 59,503 synthesized cells without the SRAMs, and 72,595 placed cells on the released layout. The 13,000 cells between the two are mostly taps, the clock tree, the repair buffers of placement and the 1,358 hold buffers of the ECO after routing.

1.2 GHz grade
-------------

The GPU's faster part runs the raster engine at 1.2 GHz. Release 2.0 adds a speed grade for it: release 1.1's design, the 1.0 sources with the register port patch, implemented again from synthesis at a core clock period of 0.833 ns (``make GRADE=1200``). It is a drop-in for release 1.1, with the same outline, pins, pin order and M8 and M9 straps, so that the top can take either grade without change. Release 1.0 and its ECO stay as released and keep signing off. The grade's limits equal release 1.1's but for the core period, with the same 27 ps and 8 ps of uncertainty, 5% OCV, and port budgets in picoseconds, since the neighbours' wires don't get shorter. The register port's crossings keep a bound of one core period, now 833 ps.

Budgets at 0.833 ns
~~~~~~~~~~~~~~~~~~~

Every path loses 55 ps against release 1.1. The drain's ``drn_rsp_ready`` keeps its 445 ps of outside delay, so it has 833 - 27 - 445 = 361 ps inside the block, against 416 ps before. An SRAM access stays at 240 ps with its derate.

We first placed and routed release 1.1's sources at 0.833 ns with release 1.1's synthesis settings and floorplan, and with the spare cells below (``runs/grade_1200_trial.rst``). Synthesis and the layout's repair then spend cells and SLVT on the new clock, and every class but two comes out with more than 25 ps to spare at SS. The table gives the worst path of each class, timed as sign-off times it but with the flow's own parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Class
     - Setup at SS (ps)
     - Hold at FF (ps)
     - What limits it
   * - Store read into the contexts
     - +372.3
     - +147.5
     - SRAM access and one mux
   * - Bank SRAM into its read register
     - +500.8
     - +136.3
     - SRAM access
   * - Bank read register into the drain
     - +321.5
     - +36.6
     - 
   * - Broadcast to the evaluators
     - +12.1
     - +18.1
     - 18 cells of the offset sum after the quadrant repeater
   * - Stall copies to the clock gates
     - +133.0
     - +67.2
     - 
   * - ``drn_rsp_ready``
     - +29.4
     - +27.7
     - 361 ps inside the block, 8 cells to the buffer count
   * - Inputs to clock-gate enables
     - +56.8
     - +50.3
     - ``tri_valid`` through 4 cells, from the pin buffer
   * - Register port to the core, against 833 ps
     - +230.0
     - no hold check
     - 
   * - Core read data to the register port, against 833 ps
     - +644.0
     - no hold check
     - 
   * - Merge to the writer and banks
     - +42.0
     - +27.2
     - 20 cells of the stall decision
   * - Drain claim and the writer's counts
     - +47.0
     - +36.1
     - 15 cells of the claim
   * - Other (intake rebase products)
     - +11.6
     - +10.2
     - 24 cells of the rebase multiply

No class is negative in the trial. The two tight classes are the two long arithmetic paths, the evaluator's offset sum (class 3) and the intake's rebase product, which both had more room at 0.888 ns. Both run through gates with one net on two inputs, which sign-off reads up to 11 ps fast (below), so the trial alone does not show that the grade closes without an RTL change. With those gates barred they reached -7.5 and -8.6 ps. The layout closed them with repair margins, the pins and a density screen over the bank court (``runs/grade_1200_closure.rst``), so the grade needs no RTL change.

We budget the grade as follows:

* Setup at least 0 ps at SS in every mode with sign-off's extraction. The layout's repair aims 40 ps above the clock after the clock tree and after global routing, because detailed routing took up to 20 ps from the arithmetic paths, and the ECO on the routed wires repairs setup to 30 ps before it repairs hold. The flow's constraints leave ``scan_en`` free, so that repair sees the shift paths, and at 0.833 ns its paths into the ``reg_clk`` domain became crossings that repair could not meet and worked on first. Sign-off holds ``scan_en`` in both modes, so the flow's constraints alone give those paths the register clock's period.
* Hold at least 0 ps at FF, with the flow's 10 ps margin kept from release 1.0. Upsizing for setup shortens some short paths too, and the ECO repairs hold after it repairs setup, so that the last change to every path is one that adds delay.
* SLVT at most 35% of cells. Release 1.1 used 10.0%, and the trial layout 12.1%, so the share is not what limits the clock. Synthesis prices SLVT lower than in release 1.1 (the tools' own notes give the setting).
* Idle power at most 15% of full load. Idle power is the clock tree above the gates, a few control flops and leakage. The first two scale with the clock like full load does, so only leakage moves the ratio. Release 1.1's ratio was 8.0% with 10% SLVT, which leaves room for about twice the leakage.
* Power at 1.2 GHz about 41 mW: release 1.1's 24.99 mW of standard cells in the workload scaled by 1.2 / 1.125 and by the grade's larger netlist, and the SRAMs at their stated 12.0 mW. The requirements give the SRAMs' power as fixed figures, and we keep them, so the SRAM part is an estimate that does not scale with the clock.
* Static IR drop at most 3% per rail. Release 1.1 dropped 1.17% at 36.8 mW on the same grid, so about 1.3% is expected.

The grade's recording run measured +12.5 ps of setup at SS and +9.2 ps of hold at FF, 11.3% SLVT, 39.02 mW at TT with 0.19 mW of leakage and the SRAMs' 12.3 mW, an idle ratio of 7.6% (2.054 against 27.154 mW of standard cells), and an IR drop of 1.22% on VDD and 0.95% on VSS (``runs/grade_1200.rst``). Leakage is 0.5% of the workload's power at TT, so the idle ratio is set by the clock tree above the gates, and SLVT could grow to its 35% share, three times the cells, and move the ratio by about one point.

One net on two inputs
~~~~~~~~~~~~~~~~~~~~~

Synthesis for release 1.1 took 10,532 gates with one net on two of their inputs, mostly AO32, OA332, OA331, AO33 and AO332, to get smaller functions that the library lacks. Sign-off times each input of such a gate alone, while both switch together, which reads a rising output up to about 11 ps fast at SS. The grade's synthesis bars the twelve kinds that it took so (AO32, AO33, AO221, AO222, AO322, AO331, AO332, AOI221, OA33, OA222, OA331, OA332). Barring only the nine that it used most (AO32, OA332, OA331, AO33, AO332, AO221, AO331, OA33 and AOI221) moved the same use to AO222, OA222 and AO322. With all twelve barred the netlist has no such gate, for 8% more cells and 3.4% more area, and the broadcast and the rebase product lost about 20 ps each at routing. The layout's repair bars the same kinds. ``scripts/shared_inputs.py`` counts such cells in a netlist. It runs on the grade's placed netlist in CI and on its final netlist in ``make signoff``, and it fails on release 1.1's netlist.

Spare cells
~~~~~~~~~~~

The grade is a new base-layer layout, so it carries spare cells for metal-only ECOs. We plan about 1% of the placed cells. A group is one scan flop (``SDFHx1``, so that a spare register can join a chain), two NAND2, two NOR2, an AOI22, an OAI22, an inverter and a BUFx4, with a tie-low cell whose net holds every input of the group. Outputs are left open. NAND2 and NOR2 build any function, AOI22 and OAI22 a mux or a compare bit, and the buffer a repair. All spares are RVT.

* Even part: a 9 x 7 grid over the core. Points on a macro, within 2 um of one or in a hold room are dropped, which leaves 46 groups.
* Near the logic most likely to change: 30 groups spread over the trimmed boxes of the units' placed cells, 10 at the register port (``u_regs`` and ``u_core_regs``), which took the last ECO, and 5 each at the merge, the queue writer and the two drain lanes.

That is 76 groups, 684 spare cells and 76 tie cells, 92 um2 of cell area, or 1% of the placed cells. The flop's clock pin is on the tie net like its other inputs, so the spare flops are unclocked and take no clock power, and an ECO that uses one connects its clock. They are added by ``flow/spare_cells.tcl`` after global placement and repair, before detailed placement, so that legalization takes them in. The gates and ties are held from later repair by dont_touch. The flops are not, because the clock tree builder stops on a dont_touch flop, and repair leaves them alone since they drive nothing. Spare instances are named ``spare_*``. The placement check leaves the spare flops out of the scan flop count and their clock pins out of the unclocked pins, the scan shift check leaves them out of the chains, and the netlist check of shared inputs counts a spare apart only while its shared net is its tie net, because such a cell never switches. A spare that an ECO wires with one signal on two inputs is counted like any other cell.

Pins and the bank court
~~~~~~~~~~~~~~~~~~~~~~~

The pin placer places pins by the cells behind them, so the grade's own placement moved 110 south-edge pins by up to 3.17 um. The grade's flow therefore places every signal pin from release 1.1's committed LEF, on the same layer, with the same shape and at the same place, before the pin placer runs (``flow/released_pins.tcl``).

The barred kinds add most of their cells to the writer and the drain, and global placement packed the rows between the bank columns to 68.4%, over the floorplan's bound of 67%. A partial blockage over those rows, at a placer density of 70%, holds them to about 50% through global placement, and it is removed before detailed placement (``flow/court_density.tcl``). The rest of the floorplan is release 1.1's.

The flow's timer and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's clock gates carry a ``when`` condition on their falling ``CLK`` to ``GCLK`` arc, which the flow's timer reads and sign-off leaves out. ECO stages judge their edits with the flow's timer, so we measured the difference on the 2.0 layout before the 2.1 ECO was judged with it (``make GRADE=1200 gate-condition``, ``scripts/gate_condition.tcl``). Three runs time the worst 50 setup endpoints at SS and the worst 50 hold endpoints at FF in mode ``func``, 51 each with the union of two lists, all with sign-off's own parasitics of the 2.0 recording run: (a) the flow's timer with the kit's views, (b) OpenROAD with the kit's views, and (c) OpenROAD with copies of the sequential views without the condition, as sign-off reads them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Setup at SS
     - Hold at FF
   * - Worst slack, (a) / (b) / (c)
     - 12.51 / 12.48 / 12.48 ps
     - 9.18 / 9.15 / 9.15 ps
   * - Largest (a) - (c)
     - -0.42 ps (stepper's window accept)
     - +0.09 ps (a register write-data input)
   * - Mean of (a) - (c), and of its magnitude
     - -0.051 and 0.073 ps
     - +0.012 and 0.020 ps
   * - Endpoints with (a) - (c) over 1 ps
     - 0
     - 0
   * - Largest (b) - (c)
     - 0.00 ps
     - 0.00 ps

The condition itself changes no slack, since (b) and (c) agree at every endpoint. We read this as every path here being launched and captured on the rising edge, through arcs that carry no condition, and did not trace it further. The flow's timer and OpenROAD differ by less than half a picosecond on these endpoints. Over all 1,391 setup and 1,185 hold endpoints that the three runs list, the largest difference is 14.0 ps at SS and 6.6 ps at FF, on the register port's outputs, which have 84 ps or more of slack. The ECO stage's own figures use the flow's constraints, where ``scan_en`` is free, so its worst setup path is a scan enable into a clock gate and not a ``func`` path.

The broadcast class
~~~~~~~~~~~~~~~~~~~

The broadcast's worst path (``coefficients[0]`` of quadrant 3 to an evaluator's offset, +13.1 ps at SS with sign-off's parasitics) is launched 53 ps after it is captured: the coefficient register's clock arrives at 283.7 ps and the evaluator's at 230.5 ps. 35 ps of that lies at the gates, whose outputs switch at 211.0 and 175.5 ps, and 18 ps after them, where the quadrant's coefficient gate drives its registers through 72.7 ps of buffers and the evaluator's offset gate through 55.0 ps. The next base-layer layout would first build the coefficient gates' subtrees as early as the evaluators', with the quadrant's coefficient gate moved up the tree and its registers split over more leaf buffers, aiming at about 25 ps less launch latency. That gives the class about 25 ps of setup at SS. At FF the same change moves the launch about 15 ps earlier, and the class's shortest path, whose capture is already 22.7 ps later than its launch, has +14.7 ps of hold, so hold repair on the broadcast's shortest bits would have to follow. No layout run has tried it.

Release 2.1: input wait by metal-only ECO
-----------------------------------------

The driver needs to know whether the raster engine held the setup unit back between two polls, which the stall counters don't show, since they count bank stalls. Release 2.1 adds ``STATUS[1]``, input_wait, to the 1.2 GHz grade (the interface note's Register port and Reset sections). The bit is put into the routed, signed-off layout of release 2.0 as a metal-only ECO: every cell of that layout keeps its master, place and orientation, the new logic is built from the grade's spare cells, and only the masks of M1 to M5 and the vias below M5 are made again. Release 1.1 does not get the bit.

The RTL change is ``eco/status_wait.patch``, applied after ``eco/register_port.patch`` to a copy of the sources. ``crw_core_regs`` gets a flag register on the free core clock. The core reset clears it, through ``u_reset.reset_core_regs``, the copy that samples the reset's pin register, so the flag is cleared at edges m + 2 to n + 1. The read edge of a ``STATUS`` read is the edge that opens the read snapshot's clock gate with address 1. At every other edge the flag is set by ``tri_valid & ~tri_ready``, and at the read edge it takes that value alone, so that a wait at the read edge goes to the next read. The snapshot's bit 1 reads the flag for address 1.

Logic in spare gates
~~~~~~~~~~~~~~~~~~~~

The spare groups hold two NAND2, two NOR2, an AOI22, an OAI22, an INVx2, a BUFx4, a scan flop and a tie-low cell, and no tie-high cell, so an inverter is either the group's INVx2 or a NOR2 with one input left on the tie net. A NAND2 with both inputs on one net would serve too, but sign-off times such a gate as if the inputs switched one at a time, and the grade has none (One net on two inputs, above). Every register drives only its complement (QN), so the layout has the address bits, the core reset and ``tri_ready``'s register in inverted form. The flag register must hold the flag itself, as synthesis would, because the equivalence proof pairs registers by value. The logic is therefore:

.. list-table::
   :header-rows: 1
   :widths: 16 10 38 36

   * - Net
     - Kind
     - Function
     - Inputs
   * - valid
     - BUF
     - ``tri_valid`` at its pin
     - port net ``tri_valid``
   * - wait_low
     - NAND2
     - ``~(tri_valid & ~tri_ready)``
     - valid, QN of ``u_intake.tri_ready``
   * - address0
     - INV
     - ``op_address[0]``
     - QN of ``op_address[0]``
   * - upper, lower
     - NAND2
     - ``a3 | a2`` and ``a1 | ~a0``
     - QN of ``op_address[3:1]``, address0
   * - select
     - NOR2
     - address 1
     - upper, lower
   * - take_low
     - NAND2
     - not the read edge of a ``STATUS`` read
     - the enable of the read snapshot's clock gate, select
   * - reset
     - INV
     - core reset
     - QN of ``u_reset.reset_core_regs``
   * - clear
     - NAND2
     - read edge or core reset
     - take_low, QN of ``u_reset.reset_core_regs``
   * - flag_next
     - OAI22
     - ``~((wait_low | reset) & (flag_low | clear))``
     - wait_low, reset, flag_low, clear
   * - input_wait
     - SDFHx1
     - the flag, QN is flag_low
     - flag_next, a ``clk`` leaf, the scan chain
   * - flag
     - INV
     - the flag
     - flag_low
   * - flag_select
     - NAND2
     - ``~(select & flag)``
     - select, flag
   * - read_low, read_next
     - INV, NAND2
     - old data input ``| (select & flag)``
     - the old data input of ``core_read_data[1]``, flag_select

With the reset high, clear is high and the OAI22 gives 0. With the reset low, it gives ``wait | (flag & ~take)``, the RTL's next state. The snapshot register of bit 1 takes ``old | (select & flag)``. For every address but 1, select is 0 and the register takes its old data input, and for address 1 the old input is 0, which the RTL reads as bit 1 of ``{31'd0, busy}``. The snapshot is clocked only at a read edge, when the clock gate's enable is high, so take_low and select agree there.

Places and wires
~~~~~~~~~~~~~~~~

The fourteen gates, the flop and a scan buffer (below) are sixteen spares from seven groups. ``flow/spare_eco.tcl`` finds the spares by query (a tie cell's net, and the cells whose every input is on it and whose output is open). A gate that reads or drives nets of the layout takes the free spare of its kind nearest to the pins of those nets, so that they grow as little as possible, and a gate on a port's net takes the one nearest to the pin. The nets between the new gates, which spares drive, carry the distance. Other gates, over four rounds, take the spare nearest to their neighbours, and the flop the one nearest to its gates and the snapshot register. On the 2.0 layout that gives:

* The buffer of ``tri_valid`` in group 14, 22 um from the pin on the west edge. The net behind the port's input buffer climbs to M7 on its way to the intake, so the flag takes the signal at the pin. The port's net grows from 17 um to 40 um.
* The NAND2 of the wait in group 47, 6 um from ``tri_ready``'s register. Its QN net grows from 3.5 um to 9.5 um. On the net ahead of the output buffer, which a single INVx1 drives, an inverter cost the output 2 ps more in the flow's timer.
* The address decode, the clear, the flag register and its logic, and the new read data in groups 49, 51, 52, 54 and 55 at the register port, within 9 um of the snapshot register.

valid runs 104 um from the pin's buffer to the NAND2, on M2 to M5. The other new nets are 0.3 to 11 um long. Every new wire lies on M2 to M5.

Clock, scan and reset
~~~~~~~~~~~~~~~~~~~~~

* The flag register hangs on the nearest leaf of the free core clock whose wires stay below M6, ``clknet_leaf_48_clk``. A leaf is free when the way back to the ``clk`` port passes only buffers and inverters, so the flag is not behind a clock gate. The leaf had five registers (the reset's pin register and core-regs copy, ``performed`` and the cancel synchronizer), and gains 14 um of wire and one clock pin, about 2.4 fF with the wire.
* It joins chain 9, the chain of the nearest ``clk`` flop whose output net stays below M6, after ``u_core_regs.core_read_data[10]`` and before ``core_read_data[5]``, and takes the scan enable net of the flop after it. In a first trial the scan input came straight from the flop before and missed hold at FF by 1.0 ps in the flow's timer, so it passes the BUFx4 of group 52. Chain 9 grows by one flop and inverts once more. The scan shift check and the four-state check run on the chain file that the ECO writes.
* It is reset with the core, through the QN of the core-regs copy of the core reset, like the other status logic.

Timing budget at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers (``constraints/uakari_crw.sdc``), so a ``tri_valid`` with its minimum input delay of 0 is launched at that arrival, and the hold check into the flag compares the new path with the skew between the mean and the flag's leaf. The stage times the layout with the flow's timer before and after the edit. Sign-off's timing with its own extraction decides (``runs/metal_eco_1200.rst``).

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Path
     - Budget
     - Flow's timer, before and after
   * - ``tri_valid`` to the flag register, 3 gates and about 140 um of wire
     - 833 ps less the 355 ps input delay, 27 ps of uncertainty and the setup time, about 430 ps
     - worst path into the flag, from ``tri_valid``: setup +163.8 ps at SS (+173.0 ps with sign-off's parasitics), hold +44.2 ps at FF
   * - ``tri_valid`` into the intake, with the longer port net
     - 355 ps input delay
     - setup +66.4 to +48.5 ps, hold +29.6 to +36.1 ps
   * - ``tri_ready``, with one NAND2 input and 6 um of wire on its register's output
     - 355 ps output delay
     - setup +175.2 to +154.1 ps, hold +63.6 to +70.5 ps
   * - Address bits (``reg_clk``) to the flag register and the snapshot's bit 1
     - the crossing's bound of one core period, 833 ps, as for every register that reads them
     - worst path through each bit: setup 8 to 15 ps less, at worst +227.8 ps (bit 2), hold above +34 ps
   * - Read gate's enable, the reset copy, the snapshot's old data input
     - one core period
     - setup +445.2 to +411.8, +225.5 to +204.7 and +322.0 to +249.7 ps
   * - Flag to the snapshot's bit 1
     - one core period
     - setup +556.0 ps, hold +41.4 ps
   * - ``core_read_data[10]``'s output, which now also feeds the scan buffer
     - the crossing's bound to the register port, 833 ps
     - setup +674.0 to +599.1 ps, hold +21.4 to +18.4 ps
   * - Scan in and out of the flag (``shift``)
     - hold at FF
     - +18.4 ps into the flag, +13.8 ps out of it
   * - The five registers on the flag's clock leaf
     - unchanged
     - within 1.5 ps of their old setup and hold slack, apart from the reset copy's output, above

The stage writes no database if the router left a marker, changed a cell or changed a wire on the held layers.

Power
~~~~~

The flag register is the only new load on a free-running clock: one SDFHx1 clock pin and 14 um of leaf wire, about 2.4 fF switched twice a cycle, with the flop's internal clock power 2 to 4 uW at 1.2 GHz against 2.054 mW of idle standard-cell power. The gates switch only with ``tri_valid``, ``tri_ready`` and register accesses. The idle ratio should stay at 7.6%.

Layers and size
~~~~~~~~~~~~~~~

The ECO's sign-off configuration ``signoff/uakari_crw_1200_eco.toml`` freezes the 2.0 grade's final layout: ports, pins, pin order, outline, the base layers (every cell, fill, taps and ties, in the same place) and the wires and vias of V5, M6 to M9, V6 to V9 and Pad. The router gets M2 to M5 for the touched nets. A net that loses a pin is routed again from scratch and must lie below M6, and a net that gains one keeps its wires and gets a branch. The edit touches 35 nets: 16 new ones, the 7 tie nets of the groups it takes from, and 12 nets of the layout (``tri_valid``, ``tri_ready``'s register output, four address bits, the clock gate's enable, the reset copy, the snapshot's old data input, the clock leaf, the scan net and the scan enable). The goals are 0 cells added, removed, resized and moved, and at most 70 nets rerouted, the 35 with as many again for neighbours that the router moves.

Release 2.2: scan chains by clock gate
--------------------------------------

Release 2.2 lays the 1.2 GHz grade out again from synthesis, with release 2.1's function, pins and outline, to take back the hold buffers that the scan chains cost. It is a drop-in for 2.1. On release 2.1's final netlist 8,663 of the 9,662 hold buffers lie between a flop's output and a scan input, 8,602 of them on hops between flops under different clock gates. The chains were stitched in strips by place, so 11,552 of the 16,239 hops cross from one gate's subtree to another's, and those subtrees' latencies differ by more than a short scan path takes at FF. Of the 4,687 hops within one gate, 22 carry a hold buffer. The counts are those of ``scripts/scan_paths.py`` on the netlist and chain file of the 2.1 build.

The sources are release 2.1's: the 1.0 sources with ``eco/register_port.patch`` and ``eco/status_wait.patch``, synthesized together, so the input-wait flag is an ordinary synthesized register. The bench, constraints, floorplan, pins, supply grid, spare cells and repair settings are the grade's, and the layout's settings differ from the grade's only in the chain order and in placing the port buffers at their pins (``flow/config_1200_recovery.mk``). The netlist differs from release 2.1's as any new layout's does, and the flag is the synthesized ``u_core_regs.input_wait`` and no longer a spare flop.

Chain order
~~~~~~~~~~~

* After the first global placement, where the grade already stitches, every scan flop is grouped by the cell that drives its clock pin. That is one of the 479 clock gates, or the clock port for the 17 ``clk`` flops (the input-wait flag among them) and 5 ``reg_clk`` flops that no gate serves, 481 groups in all. Each clock domain is ordered on its own. The ``clk`` groups are placed by their flops' centre on 16 strips of about equal flop count from west to east, and each strip is walked north along its western half and back south along its eastern half. Within a group the flops are walked nearest first, from the last flop of the group before.
* The string of ``clk`` flops is then cut into chains 0 to 15 of 1,011 flops, with chains 9 and 15 one flop longer, so that every chain has exactly release 2.1's length and inverts its data as often. No chain is longer than 2.1's longest (1,012). The ``reg_clk`` groups are strung on one strip in the same way and make chain 16, of 78 flops.
* The chains are stitched at placement because repair after placement and the tree must see the scan nets, and the placement checks and the proof in CI read the chain file. The clock leaves exist only after the tree, so a hook after the tree and before its timing repair (``flow/scan_leaf_order.tcl``) orders each run of one gate's flops again: leaf by leaf, nearest leaf first from the flop before the run, and within a leaf nearest first. The runs keep their order and their flops, so the hops across gates do not change. Each chain keeps its scan-in net and its last flop, because repair may have routed the last flop's output to ``scan_out`` through inverters that it shares with functional logic. Scan inputs that move leave repair buffers without a load, and those are removed. The chain file of that step is the layout's, and release 2.2's views carry it.
* A chain never ends on a synchronizer's first stage. Where a cut leaves one at the end, the chain's last flop that is no first stage moves to its end. The step after the tree keeps every chain's last flop. ``make scan-hops`` and ``make scan-holds`` fail on a chain that ends on a first stage.

Port buffers
~~~~~~~~~~~~

Global placement pulls a port buffer towards the logic behind it. On release 2.1, 98 of the 579 port buffers lay more than 50 um from their pins, and on the first 2.2 layout 35 did, up to 104 um. There the input buffer of ``drn_req_tile[3]`` sat 82 um from its pin, and the timing model read the pin's hold at TT 5.0 ps short of flat timing, at the model check's bound for an optimistic model. Release 2.2 therefore places every port buffer next to its pin before legalization (``flow/port_places.tcl``), so that the wire behind the pin is short and the model reads the pin as flat timing does. The logic behind an input then sits at the end of the buffer's net instead of the pin's.

Expected figures
~~~~~~~~~~~~~~~~

* Hops across gates: each boundary between two groups on the string of a domain is one hop, or none where a cut falls on it, and a last flop moved off a first stage adds at most two. That bounds the hops across gates at 481 - 2 + 2 x 17 = 513, which CI holds the placement to (``make scan-hops``). Release 2.0's placement must fail the same bound in CI.
* Hold buffers on scan paths: on release 2.1, 65% of the hops across gates carried hold buffers, 1.15 on each. About 480 such hops should then take about 360 buffers, and the hops within gates a few more where they pass between leaves. The target is at most 1,000, checked on the final netlist (``make scan-holds``, part of the own checks of release 2.2).
* A gate group that a cut splits ends one chain and begins the next. The first flop of the second part takes its scan input from that chain's ``scan_in`` port through its port buffer, as every chain's first flop does, so no hop joins two chains and the split adds no hop across gates.
* No hop joins the ``clk`` and ``reg_clk`` domains. Chains 0 to 15 hold ``clk`` flops and chain 16 ``reg_clk`` flops, as before.
* Mode ``shift`` runs both clocks at 5.0 ns with ``scan_en`` held at 1, and mode ``func`` holds it at 0, so the hops are timed only in ``shift``. A hop's setup there has the period less a flop's delay, a short wire and a skew of tens of picoseconds, over 4 ns to spare. Hold at FF is what the order changes, and sign-off's hold in ``shift`` at FF judges every hop.
* Of the 8,663 hold buffers on scan paths about 8,300 should go. At 0.06 to 0.09 um2 each (``BUFx2`` to ``BUFx4``, most of them the smaller) that is 500 to 700 um2 and about 8,300 placed cells off release 2.1's 13,161 um2 and 85,108 cells. The cell target of 79,000 then holds with room, and the area target of 12,600 um2 only if the tree and setup repair come out no larger than in 2.1, which a new layout does not promise. The run record gives the measured figures.
* Scan wire changes in two ways. Hops within a gate are short, but a group is placed by its centre, and the nearest-first walk through a spread group ends with long hops. We expected the two to balance. On the released 2.2 layout the sum of hop lengths (flop to flop, Manhattan) is 41.3 mm against 34.8 mm in 2.1, so scan wire grows by about 6.5 mm, under 2% of the block's signal wire. The order by leaf after the tree shortened it by about 5 mm against the order at placement.
* The hold buffers took 0.59 of 27.02 mW of standard-cell power at full load in 2.1. They switch with every functional change of the flop that drives them, so most of that power should go. That lowers the full load more than idle, so the idle ratio rises a little. It is checked against its 15% limit by the own checks of release 2.2.

Spare cells
~~~~~~~~~~~

The spare cells are release 2.0's: 76 groups (46 on the grid and 30 near the register port, merge, writer and drain lanes), each a scan flop, two NAND2, two NOR2, an AOI22, an OAI22, an inverter, a BUFx4 and a tie-low cell, placed by query after global placement. The 2.1 ECO took 16 spares from 7 groups (14 gates, the flop and the buffer), five of them at the register port, and found every kind that it needed, so the mix did not limit it. The next change is not known, and in a new layout every group is free again, so we keep the count and the mix. The spare flops stay off the chains and unclocked. A later change that uses one clocks it from the gate or free leaf that its logic needs and puts it on the chain of the nearest flop under that same clock, next to that gate's run, so that it adds no hop across gates. That chain then grows by one flop and inverts once more, and the change's chain file, the interface note's length table and the scan checks on its netlist follow it, as in release 2.1.

Release 2.3: register reset by metal-only ECO
---------------------------------------------

Release 2.3 mends the register port of the 1.2 GHz part on the routed, signed-off layout of release 2.2, as a metal-only ECO from the spare groups next to the port. Every cell keeps its master, place and orientation, and only the masks of M1 to M5 and the vias below M5 are made again.

The port started an access at every edge at which it was idle and the edge before had sampled ``reg_req`` high, with ``start = idle & request``, and its operation registers followed the pins at every edge while idle. For an access that waited behind the previous one or behind a register reset, that was the first edge at which the port was idle again, which could come several cycles after the edge that first sampled ``reg_req`` high (the interface note's Reset section). A register reset reaches the control flops only through the pin register of ``reg_rst_n``, one edge after the pin is sampled low. A reset whose first edge was a start edge, with ``reg_req`` already dropped, therefore let that edge raise the core request with an operation taken from the lines at that edge, and the core carried it out before the reset dropped the request an edge later. The mend is ``eco/register_reset.patch``, applied after ``eco/register_port.patch`` and ``eco/status_wait.patch``. It adds ``reg_rst_n`` to the start term, so no access starts at an edge that samples a register reset, and gates the operation registers' clock with ``idle & reg_req``, so they take the lines only while ``reg_req`` is high. In a normal access ``reg_req`` is high at both edges, so nothing else changes.

The same patch holds off the RTL's assertions while ``scan_en`` is high and after a shift until the unit's staged reset has been seen, since the state is arbitrary then. Each unit with assertions gets a flag on its free clock for this, which only the assertions read, so synthesis drops it and the netlist does not change. ``eco/register_reset_bench.patch`` adds the testbench's scenes for both, within its twelve runs. The ``resets`` run ends with register resets asserted 0 to 5 ``reg_clk`` cycles after the edge that samples ``reg_req`` high, for reads and writes, with the lines changed to another access when ``reg_req`` falls, at core clocks of 0.833 to 100 ns, and reads the registers back. The ``order`` run ends with a scan shift of 2,500 cycles at 5 ns, both resets in the power-up order and traffic after them, with the assertions on. Both fail on release 2.2's RTL (``make GRADE=1200 RELEASE=2.3 metal-bench-old``).

In the layout, ``idle`` drives the start term's AND-OR and the operation clock gate, and the AND-OR takes ``request`` through an inverter from the request flop's QN. The ECO (``flow/spare_eco_reset.tcl``) builds the two new terms from four spares and moves two inputs. It takes ``reg_req`` and ``reg_rst_n`` behind their input buffers.

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - Net
     - Kind
     - Function
     - Inputs
   * - reset_low
     - INV
     - ``~reg_rst_n``
     - ``reg_rst_n`` behind its buffer
   * - request_live
     - NOR2
     - ``request & reg_rst_n``, into the AND-OR in place of ``request``
     - QN of ``u_regs.request``, reset_low
   * - enable_low
     - NAND2
     - ``~(idle & reg_req)``
     - ``idle``, ``reg_req`` behind its buffer
   * - operation_enable
     - INV
     - ``idle & reg_req``, into the operation clock gate's enable in place of ``idle``
     - enable_low

The new paths start at the two register port inputs, which have 4,000 - 27 - 1,800 = 2,173 ps inside the block, and end at the core request flop and the operation clock gate's enable, both on ``reg_clk``. No path of the core clock is touched. The scan chains do not change, since no flop is added. The proof runs the ECO'd netlist against the thrice-patched RTL.
