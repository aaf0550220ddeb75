Uakari-CRW interface
====================

Uakari-CRW takes setup triangles on a 296-bit stream, classifies every 16x16-pixel tile of a 16x16-tile screen region as outside, partial or full for each triangle, and keeps a 64-bit entry for every covered tile in a queue of that tile. The fine rasterizer names a tile on the drain port and receives its entries in triangle order. A register port on its own clock holds the region origin and the stall counters.

This note gives what is seen at the ports and registers. The architecture behind it is in the Uakari-CRW plan.

Ports
-----

Every port is registered next to its pin. Every input is sampled on the rising edge of its clock and every output changes only after a rising edge. In release 2.1, ``tri_valid`` also reaches the input_wait flag of ``STATUS`` through three gates and about 150 um of wire, within the same 355 ps input budget, and its pin's capacitance in the timing models grows from 1.9 to 5.4 fF at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 888 ps in release 1.1 and 833 ps in the 1.2 GHz grade.
   * - ``rst_n``
     - in
     - ``clk``
     - Core reset, active low, synchronous.
   * - ``reg_clk``
     - in
     -
     - Register port clock, 4.0 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - ``reg_clk``
     - Register port reset, active low, synchronous.
   * - ``tri_valid``
     - in
     - ``clk``
     - A setup triangle is offered on ``tri_data``.
   * - ``tri_ready``
     - out
     - ``clk``
     - The block accepts a triangle at this edge if ``tri_valid`` is high.
   * - ``tri_data[295:0]``
     - in
     - ``clk``
     - Setup triangle, packed as in the table below.
   * - ``drn_req_valid[1:0]``
     - in
     - ``clk``
     - Lane l names a tile on its name field.
   * - ``drn_req_ready[1:0]``
     - out
     - ``clk``
     - Lane l accepts a tile name at this edge if its ``drn_req_valid`` is high.
   * - ``drn_req_tile[15:0]``
     - in
     - ``clk``
     - Tile name of lane l in bits ``8l+7 : 8l``, ``{ty[3:0], tx[3:0]}``.
   * - ``drn_rsp_valid[1:0]``
     - out
     - ``clk``
     - Lane l offers a response beat.
   * - ``drn_rsp_ready[1:0]``
     - in
     - ``clk``
     - The fine rasterizer takes lane l's beat at this edge if its ``drn_rsp_valid`` is high.
   * - ``drn_rsp_tile[15:0]``
     - out
     - ``clk``
     - The tile that lane l's beat answers, in bits ``8l+7 : 8l``.
   * - ``drn_rsp_entry[127:0]``
     - out
     - ``clk``
     - Queue entry of lane l in bits ``64l+63 : 64l``, zero on an empty beat.
   * - ``drn_rsp_last[1:0]``
     - out
     - ``clk``
     - Last beat of lane l's response to one tile name.
   * - ``drn_rsp_empty[1:0]``
     - out
     - ``clk``
     - Lane l's tile had no entry to return. Only with its ``drn_rsp_last``.
   * - ``reg_req``
     - in
     - ``reg_clk``
     - Register access request, four-phase.
   * - ``reg_we``
     - in
     - ``reg_clk``
     - Write when high, read when low.
   * - ``reg_addr[3:0]``
     - in
     - ``reg_clk``
     - Register address.
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - The access is done, and ``reg_rdata`` holds the read data.
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[16:0]``
     - in
     -
     - Scan chain inputs. Chains 0 to 15 are clocked by ``clk`` and chain 16 by ``reg_clk``.
   * - ``scan_out[16:0]``
     - out
     -
     - Scan chain outputs. Their value is undefined while ``scan_en`` is low.

The setup stream and each drain lane's two channels are valid/ready streams with the usual rules. A transfer happens at a rising edge at which both valid and ready are high. Once valid is raised, the sender holds it and the data stable until the transfer. Ready may rise and fall in any cycle, and the block never makes ready wait for valid.

Setup triangle
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - ``76k+17 : 76k``
     - ``A[k]``
     - Edge k x coefficient, signed 18 bits (k = 0, 1, 2).
   * - ``76k+35 : 76k+18``
     - ``B[k]``
     - Edge k y coefficient, signed 18 bits.
   * - ``76k+75 : 76k+36``
     - ``C[k]``
     - Edge k constant, signed 40 bits.
   * - ``231:228``
     - ``xmin``
     - Bounding box, tile units, inclusive.
   * - ``235:232``
     - ``xmax``
     -
   * - ``239:236``
     - ``ymin``
     -
   * - ``243:240``
     - ``ymax``
     -
   * - ``267:244``
     - ``zmin``
     - 24-bit unorm, copied into every entry.
   * - ``291:268``
     - ``zmax``
     - 24-bit unorm, copied into every entry.
   * - ``292``
     - ``NO_ACCEPT``
     - Full tiles are written as partial.
   * - ``293``
     - ``FULL_ONLY``
     - Partial tiles are not written.
   * - ``294``
     - ``INCLUSIVE``
     - A pixel on any edge (E = 0) is inside.
   * - ``295``
     - ``DISCARD``
     - The triangle takes a sequence number and writes nothing.

Classification
--------------

Tile (tx, ty), with tx and ty from 0 to 15, covers the pixels x = ox + 16 tx + dx and y = oy + 16 ty + dy for dx and dy from 0 to 15, where (ox, oy) is the ``ORIGIN`` register that the triangle was accepted with. Pixel coordinates are integers, and every sum below is exact.

Edge k gives E = A x + B y + C at a pixel. The pixel is inside edge k when E > 0, or when E = 0 and the edge counts its ties as inside. An edge counts its ties as inside when it is a top-left edge (A > 0, or A = 0 and B > 0) or when ``INCLUSIVE`` is set.

For each edge the tile is tested at two of its corner pixels. The trivial-reject corner takes dx = 15 where A > 0 and dx = 0 otherwise, and dy = 15 where B > 0 and dy = 0 otherwise. It holds the largest E of the tile. The trivial-accept corner is the opposite corner (dx = 0 where A > 0, else 15, and the same for dy) and holds the smallest E. The edge rejects the tile when its trivial-reject corner is not inside, and accepts it when its trivial-accept corner is inside.

A tile is classified as follows:

* outside, when tx is outside xmin to xmax, or ty is outside ymin to ymax, or some edge rejects it;
* full, when it is not outside and all three edges accept it;
* partial, otherwise.

A partial tile may contain no inside pixel. The flags then act in this order: ``DISCARD`` makes every tile outside, ``NO_ACCEPT`` turns full into partial, and ``FULL_ONLY`` turns partial into outside. A box with xmin > xmax or ymin > ymax covers no tile.

Every triangle gets a 14-bit sequence number in acceptance order. The first triangle accepted after a core reset gets 0, and the number wraps from 16383 to 0. Every partial or full tile of a triangle gets one entry.

.. list-table:: Queue entry
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``13:0``
     - ``seq``
     - Sequence number of the triangle.
   * - ``15:14``
     - ``class``
     - 01 partial, 10 full.
   * - ``39:16``
     - ``zmin``
     - From the triangle.
   * - ``63:40``
     - ``zmax``
     - From the triangle.

Tile queues and the drain port
------------------------------

Each tile has a queue of four entries. The entries of one tile always leave the block in sequence order, whatever the order in which the triangles' tiles were classified. Entries of different tiles have no order between them.

The drain port has two lanes, 0 and 1, each with a request and a response channel of its own. Lane l serves the tiles with ty[0] ^ tx[1] = l, which are the tiles of banks 2l and 2l + 1. The lanes are independent, and neither waits for the other. Everything below holds for each lane on its own, with the signals of that lane.

The fine rasterizer names a tile on the lane's request channel. The lane answers each accepted name in acceptance order, with one response on its response channel:

* when the tile has entries to return, one beat per entry, oldest first, with ``drn_rsp_last`` on the final beat;
* otherwise one beat with ``drn_rsp_empty`` and ``drn_rsp_last`` high and the entry zero.

A name of a tile that belongs to the other lane claims nothing and is answered with one empty beat.

``drn_rsp_tile`` carries the name on every beat. While ``drn_rsp_valid`` is low, ``drn_rsp_tile``, ``drn_rsp_entry``, ``drn_rsp_last`` and ``drn_rsp_empty`` are zero. The block accepts a name while it answers earlier ones, so a response can follow the previous one without a gap. With ``drn_rsp_ready`` held high, the first beat of a name accepted at edge a comes at the latest after edge a + 4 or after the edge that takes the previous response's last beat, whichever is later, so a lane gives one beat a cycle, empty beats included, while names are offered ahead.

A name claims the entries that its tile's queue holds at the edge that accepts it. Every entry is returned exactly once, by the first response whose name was accepted after the entry reached the queue. An entry that is still in the block's pipeline or write buffers when a name is accepted is returned by a later name. Which response returns a given entry is therefore free, and only the order of each tile's entries across all its responses is defined. When the ``STATUS`` register reads idle, every entry of every accepted triangle is in its queue, so a name then returns all the entries that earlier names did not.

A claimed entry still occupies its queue slot until the drain has read it from the queue into its response buffer, which happens within a few cycles of the claim. A tile whose queue holds four entries takes no more, and its next entry waits in the block. A waiting entry can fill the block's buffers and stall the walk of later triangles, and ``tri_ready`` then falls once the triangle store is full. The fine rasterizer must therefore drain every tile that it expects to fill. A tile named twice in a row returns each entry once, the second name returning only the entries that arrived after the first was accepted.

The sustained rate is at least two entries a cycle with both lanes draining. It is the number of entries of the triangles accepted in a window of at least 4,096 cycles, divided by the window's length, where the window starts after the pipeline has filled and starts and ends with the same number of entries accepted but not yet returned. During the window both lanes take every beat and are offered names of tiles that hold entries, and the covered tiles are spread evenly over the four banks: each bank takes a quarter of the entries of every run of a few consecutive triangles. Every entry costs its bank one write and one read in cycles of its own, so a bank that takes a share s of the entries bounds the rate at 1/(2s), and a spread that is only even over the whole region gives less than two.

A triangle whose box lies in one aligned block of 8x4 tiles (tx from 8i to 8i + 7 and ty from 4j to 4j + 3) takes one cycle of the walker. While the walk is not stalled and a context is free, the block accepts such triangles back to back at one a cycle, and it returns to that rate within a few cycles after a backlog in the triangle store has drained.

Register port
-------------

A register access is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them. ``reg_we``, ``reg_addr`` and ``reg_wdata`` are ignored while ``reg_req`` is low, so on a shared bus they may carry other traffic then. The block raises ``reg_ack`` when the access is done, with the read data on ``reg_rdata``. The host then drops ``reg_req``, and the block drops ``reg_ack``. The host raises ``reg_req`` again only after ``reg_ack`` is low. An access takes about ten ``reg_clk`` cycles at the specified clocks, because it crosses to the core clock and back.

The port carries each access to the core as a request, which the core acknowledges once it has carried the access out. The port drops the request when the acknowledge arrives and raises ``reg_ack`` at the same edge. ``reg_ack`` is low after the second ``reg_clk`` edge that samples ``reg_req`` low. The port raises ``reg_ack`` only for an access that it started itself. The core drops its acknowledge once it has seen the request low, and the port starts the next access only after that acknowledge has fallen, so the core has always seen one access end before the next begins. ``reg_ack`` rises within four ``clk`` and five ``reg_clk`` periods of the edge that samples ``reg_req`` high, or of the point at which the port may start the access if that is later (below, and under Reset). After ``reg_ack`` rises, the port starts no access until the core's acknowledge has fallen, at most four ``clk`` and four ``reg_clk`` periods later. Every rule in this section and under Reset holds for any ``clk`` period of 833 ps or more against any ``reg_clk`` period of 4 ns or more.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0
     - ``ORIGIN``
     - RW
     - 0
     - ``[15:0]`` ox and ``[31:16]`` oy, unsigned pixel coordinates of tile (0, 0).
   * - 0x1
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` busy: an accepted triangle has entries that are not yet in their queues, or has not been classified. ``[1]`` input_wait: ``tri_valid`` was high and ``tri_ready`` low at a ``clk`` edge since the previous ``STATUS`` read, read clears (from release 2.1, below). Other bits read 0.
   * - 0x4 to 0x7
     - ``STALL0`` to ``STALL3``
     - RO, write clears
     - 0
     - Core cycles in which the walk was stalled because of queue bank 0 to 3, saturating at 0xFFFFFFFF. A write of any value clears the counter.

Other addresses read 0 and ignore writes. ``reg_rdata`` is zero while ``reg_ack`` is low, and after a write. A read returns a value that the register held at some edge during the access.

A write to ``ORIGIN`` takes effect at one core clock edge during the access. A triangle accepted at or before that edge uses the old origin, and every later one the new. A triangle accepted before ``reg_req`` rises therefore uses the old origin, one accepted after ``reg_ack`` rises the new one, and the order is free for a triangle accepted in between. A change of origin never waits for the pipeline to drain. The origin is taken with the triangle at the edge that accepts it, so a triangle that waits inside the block behind a full store keeps the origin that it was accepted with.

Release 2.1, the 1.2 GHz grade's metal-only change, adds ``STATUS[1]``, input_wait, which tells the driver whether the setup unit was held back between two polls. A read of ``STATUS`` takes its value at one ``clk`` edge during the access, its read edge, which comes after the ``reg_clk`` edge that samples ``reg_req`` high and before the ``reg_clk`` edge at which ``reg_ack`` rises. input_wait reads 1 if ``tri_valid`` was high and ``tri_ready`` low at some ``clk`` edge from the read edge of the previous ``STATUS`` read, included, to this read's edge, excluded. The read edge clears the bit, and a wait at the read edge itself is reported by the next ``STATUS`` read. Every edge with ``tri_valid`` high and ``tri_ready`` low is therefore reported by exactly one ``STATUS`` read that completes, apart from the cases under Reset. At the ports, a wait at a ``clk`` edge before the ``reg_clk`` edge that samples ``reg_req`` high is reported by this read or an earlier one, and a wait at or after the ``reg_clk`` edge at which ``reg_ack`` rises by a later one. For a wait in between the order is free: this read or the next reports it, never both. Reads of other addresses and writes to ``STATUS`` leave the bit as it is. Releases 1.1 and 2.0 have no input_wait, and their ``STATUS[1]`` reads 0 as if no wait had happened.

The tiles are spread over four queue banks, and tile (tx, ty) is in bank {ty[0] ^ tx[1], tx[0] ^ ty[1]}, read as a two-bit number. A stall cycle counts once in the counter of every bank that caused it. A counter that is being incremented when a write clears it reads either 0 or 1 afterwards.

Reset
-----

Both resets are synchronous to their own clock and must be held low for at least two cycles of that clock. At power-up and after every scan shift both go low together. ``rst_n`` must stay low until ``reg_rst_n`` has been low for two ``reg_clk`` cycles, and ``reg_rst_n`` must stay low until ``rst_n`` has been low for four ``clk`` cycles and then for three more ``reg_clk`` cycles. Until their resets, the handshake flops on both sides are unknown after power-up and hold shifted data after a shift. A core that left reset first could take the port's request flop for an access and write ``ORIGIN`` with the data that the port holds. A port that left reset before the core's synchronizers had passed its cleared request and its cancel could take a stale cancel return or acknowledge for a real one and answer the first access with data that the core never read. At other times either reset can be applied alone.

A core reset (``rst_n`` low) clears the triangle store, the walker, the pipeline, the write buffers, every tile queue, the sequence number, the stall counters and ``ORIGIN``. Let edge m be the first ``clk`` edge that samples ``rst_n`` low. ``tri_ready`` and both lanes' ``drn_req_ready`` are low after edge m + 1, and both lanes' ``drn_rsp_valid`` is low after edge m + 2. A triangle or tile name accepted at edge m or m + 1 is discarded with the rest of the work in flight, and a response in progress is cut off without its last beat. Let edge n be the first edge that samples ``rst_n`` high again. ``tri_ready`` and ``drn_req_ready`` rise after edge n + 2, so the first transfer can happen at edge n + 3, and no port accepts a transfer while the logic behind it is in reset. A tile named right after a core reset returns an empty beat.

The core's read snapshot, its acknowledge and the synchronizers of both sides are outside the core reset. Let edges m and n be as above. A register access that meets a core reset is carried out, and ``reg_ack`` rises only once the core has answered it. An access whose request reaches the core while the core is in reset waits until edge n + 2 and is then carried out against the reset state. A read returns a value that the register held at some edge during the access, which may be the value from before the reset or its reset value. A write whose ``reg_ack`` rises before edge m is finished, and the reset clears what it wrote. A write whose ``reg_ack`` rises after edge n + 2 takes effect after the reset, also when the core had already carried it out before the reset. For a write whose ``reg_ack`` rises between the two, either outcome can happen.

A register reset (``reg_rst_n`` low) clears only the register port. The core keeps running, and the origin and counters keep their values. ``reg_ack`` is low after the first ``reg_clk`` edge that samples ``reg_rst_n`` low. An access in progress is abandoned. The port drops its request at that edge and sends a cancel to the core, which returns it once the core has seen the request low. A write abandoned so may or may not take effect, and if it does, it takes effect before the next access is carried out. A read abandoned so returns nothing. The host must hold ``reg_req`` low during a register reset. It may raise ``reg_req`` together with ``reg_rst_n``, so that the first edge that samples ``reg_rst_n`` high also samples ``reg_req`` high. The port starts that access once the cancel has come back and gone low again and the core's acknowledge of any abandoned access has fallen. That takes at most six ``clk`` and six ``reg_clk`` periods after the last edge that samples ``reg_rst_n`` low, also while the core is in reset. The access is then carried out and answered as usual. ``reg_ack`` stays low until the core has answered that access, and it never returns the abandoned access's data. Whether an abandoned ``STATUS`` read has cleared input_wait is given below. A register reset that meets a core reset acts in the same way.

A core reset clears input_wait. Waits at edges up to n + 1 are reported only by a ``STATUS`` read whose read edge is at or before edge m + 1, and are lost otherwise. Waits from edge n + 2 on are reported as usual. No read edge falls on edges m + 2 to n + 1, since an access that reaches the core during the reset is carried out at edge n + 2 or later. Note that ``tri_ready`` is still low at edge n + 2, so a ``tri_valid`` held high through a core reset is reported as a wait at edge n + 2 by the next read. A register reset alone leaves input_wait as it is. A ``STATUS`` read abandoned by a register reset may or may not have passed its read edge. If it passes its read edge, it does so before the next access is carried out. If it has, it has cleared the bit, and the waits that it would have reported are lost. After a scan shift and both resets in the order given above, input_wait is 0 after edge n + 1 and reports waits from edge n + 2 on.

Releases 1.0 to 2.2 break two of the rules above. Their port loads ``reg_we``, ``reg_addr`` and ``reg_wdata`` at every ``reg_clk`` edge while it is idle, and starts an access at every edge at which it is idle and the edge before sampled ``reg_req`` high, without looking at ``reg_rst_n``. For an access that does not wait, that start edge is the one right after the edge that samples ``reg_req`` high. For an access that waits, because the host raised ``reg_req`` as soon as ``reg_ack`` fell, while the core's acknowledge of the previous access was still high, or together with ``reg_rst_n`` behind a register reset, it is the first edge at which the port is idle again, which can come several cycles later. When the first edge that samples ``reg_rst_n`` low is that start edge, and the host has already dropped ``reg_req``, the port starts an access built from the lines at that edge and holds its request to the core for one ``reg_clk`` period. The core carries it out, so a write of whatever the lines carry takes effect, and in releases 2.1 and 2.2 a read of ``STATUS`` clears input_wait. Release 2.3 starts no access at an edge that samples ``reg_rst_n`` low and loads the operation only at edges that sample ``reg_req`` high.

Release 1.0 had no cancel. After a register reset it waited three ``reg_clk`` cycles and then for a low acknowledge, which is enough only while the ``clk`` period is at most about 6 ns. With a slower ``clk`` the core could still acknowledge an access abandoned in its first cycle after that wait, and the next read returned the abandoned access's data. Release 1.0 also cleared the core's acknowledge at a core reset, which let the port start its next access before the core had seen the last one end. Release 1.1 added the cancel, lets the acknowledge fall only after the request, and holds the port's operation until the acknowledge has fallen.

Scan
----

The block has full scan. ``scan_en`` high opens every clock gate and selects the scan path of every flip-flop. Chains 0 to 15 hold the ``clk`` flip-flops and chain 16 the ``reg_clk`` ones, so no chain crosses between the clocks. Shift is specified with both clocks at 5.0 ns (``constraints/uakari_crw_1200_shift.sdc``). The scan flip-flops have only an inverted output, which drives the next scan input, so a chain inverts its data once for each flip-flop. The chain file lists each chain's flip-flops by position, position 0 next to ``scan_in``. The flip-flop at position p holds a bit shifted in inverted p times, and its output carries it inverted p + 1 times. In a chain of L flip-flops the bit reaches ``scan_out`` after L shifts, inverted L times. The ports add no inversion.

The layout also holds 76 spare scan flip-flops (``spare_*_sdfh``) for metal-only changes. They are on no chain, and their clock, data, scan and enable inputs are on their group's tie-low net, so they are not clocked. A change that uses one clocks it and puts it on a chain, as release 2.1 did. In release 2.1 the input_wait flag is one more flip-flop in chain 9, so that chain is one flip-flop longer than in release 2.0 and inverts its data once more. The layout's chain file gives every chain's order. After a shift the block needs a functional reset of both domains, in the order given under Reset.

.. list-table:: Chain lengths of the 1.2 GHz grade in flip-flops
   :header-rows: 1
   :widths: 22 26 26 26

   * - Release
     - 1,011, inverting
     - 1,012, not inverting
     - 78, not inverting
   * - 2.0
     - chains 0 to 14
     - chain 15
     - chain 16
   * - 2.1 and 2.2
     - chains 0 to 8 and 10 to 14
     - chains 9 and 15
     - chain 16

Release 2.2 orders the flip-flops of each chain anew, with those of one clock gate next to each other, so the flip-flop at a given chain position differs from release 2.1's. Its input_wait flag is a synthesized flip-flop (``u_core_regs.input_wait``) among the ungated ``clk`` flip-flops of chain 10, where 2.1 had it in a spare flip-flop of chain 9. The length of every chain, and so how often it inverts from ``scan_in`` to ``scan_out``, is release 2.1's. A shift test that only flushes data through the chains runs unchanged on 2.2. A test that loads or reads given flip-flops must be built again from release 2.2's chain file, which is in its views (``views/1200_recovery/scan_chains.tsv``).
