Store corner, bank court and hold after routing
===============================================

The layout signed off at commit edbbd80 ended global routing with 7 gcell edges one track over the router's 25% reserve, all below the store's read-out face around (35, 79) um. Detailed routing cleared them, but near-identical runs had moved the count by several edges (``floorplan_lanes.rst``), so the corner had no margin.

Cause
-----

The edge word macro (64x256) had its 256 read outputs in the lowest 12 um of its east face and its 256 write inputs above them. The stepper's bypass muxes read both, and the muxes and the intake's write-data registers gathered under the macro's south-east corner. In the mirrored layout 185 of the 252 placed sinks of the read outputs lay within 16 um below the macro's foot, so about 770 nets (read data, write data to the pins and to the muxes) turned the corner in a few gcells. The congestion report names read-out nets (``rd_out[1]``, ``rd_out[4]``, ``rd_out[78]``), write-data nets and stepper context nets on every overflowing edge.

Turned by 180 degrees, the macro still faces east but has its read outputs at the top of the face and the write inputs below them, and the muxes stayed beside the face (18 sinks under the corner). That alone left the corner fragile. With a 64 um bank channel, which changed nothing near the store, the intake's registers moved south-west, the muxes went back under the corner (173 sinks), and 6 edges overflowed there. A corner room, 15 um west and 7 um east of the face under the macro's foot, now keeps those rows free through placement like the hold rooms, and both channel widths then routed with no overflow.

Runs
----

Each row is ``make grt`` in a scratch copy of the flow on the RTL of commit 16f3d83. The rows marked with sign-off slack went on to GDS and ``signoff run --only slack``. The tightest area is the router's own report (GRT-9011) of the gcells closest to full.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflowing edges
     - Tightest area
     - WNS at global route (ps)
     - Sign-off setup at SS, hold at FF (ps)
   * - As signed off at edbbd80, edge word mirrored
     - 7
     - 105% at (35.3, 78.7)
     - +10.3
     - +23.7, +8.6 (``signoff_lanes.rst``)
   * - Mirrored, depth words 20 um lower instead of 12
     - 8
     - 105% at (35.3, 79.8)
     - +11.1
     -
   * - Mirrored, bank channel 64 um
     - 7
     - 108% at (35.3, 77.5)
     - +1.1
     -
   * - Turned by 180 degrees
     - 0
     - 88% at (34.2, 107.2)
     - +11.6
     - +26.6, +4.8
   * - Turned, depth words flush under it
     - 1
     - 93% at (45.6, 104.9)
     - +10.9
     -
   * - Turned, bank channel 64 um
     - 6
     - 106% at (35.3, 77.5)
     - +13.5
     - +23.9, +3.1
   * - Turned, channel 64 um, corner room
     - 0
     - 97% at (34.2, 95.8)
     - +8.5
     -
   * - Turned, corner room
     - 0
     - 84% at (43.3, 106.0)
     - +10.7
     -
   * - Turned, corner room, hold ECO, alternating straps (commit 03fa6eb)
     - 0
     - 84% at (43.3, 100.3)
     - +10.8
     - +28.7, +8.9

The first turned layout repeated exactly with 8 routing threads instead of 4. The last row is the layout that goes to the whole sign-off run, whose record gives its final figures.

::

    [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.          (edbbd80 layout)
    Total          3071452        758529           24.70%             0 /  0 /  0           (final layout)

Bank court
----------

The court between the bank columns holds the writer, the banks' read registers and both drain lanes: about 9,000 flops and 4,900 um2 of cells at placement, against 4,650 um2 of free rows in the 48 um channel. The floorplan check now measures it on the DEF after global placement. The final layout is at 64.5% there (bound 67%), with 43% of those cells outside the court, mostly writer cells on the merge side of the inner column and drain lane 1 cells in the outer column's gap. A 64 um channel drew the writer into the court (82% of its cells) and raised the flow's estimate of the writer-to-bank address path from +17 to +58 ps at global route, but that class does not limit the clock, and sign-off setup fell from +26.6 to +23.9 ps at SS because the array lost rows. The channel stays at 48 um.

Hold after routing
------------------

Hold was repaired before routing on estimated wires with a 10 ps margin. Routed and extracted, the turned layout held +4.8 ps at FF in sign-off, on scan inputs (``scan_in[14]`` to ``u_drain0.drn_rsp_entry[1]``) and chain links into the bank read registers. The ECO stage now extracts the routed layout, reads the parasitics at both corners and repairs hold to the same margin. It added 1,358 hold buffers, rerouted 2,816 nets with no DRC marker, and left +8.9 ps at FF, with setup at +28.7 ps at SS.

Not checked
-----------

Only the final row was carried to a whole sign-off run. The other sign-off figures come from ``--only slack`` runs of those layouts.
