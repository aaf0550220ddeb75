Floorplan after the second drain lane
=====================================

The second drain lane added about 2,800 cells (56,822 synthesized cells of 9,054 um2 against 54,036 of 8,536) inside the outline that was fixed at RTL freeze, so the floorplan utilization rose from 53.8% to 56.0% and placement ended at 62.3% of the core instead of 59.7%. Global routing of the unchanged floorplan then overflowed on 13 gcell edges, each one track over the router's 25% reserve, all at the corner below the store's read-out face, around (35, 80) um. The same corner had held the one edge left over before the change.

Every run below is ``make grt`` with 4 threads (8 for routing) in a scratch copy of the flow, on the two-lane RTL with the intake hold. The first rows are on that RTL before the stall change, which main never held. The last two rows are on the RTL of commits 9b026f3 and ef06853.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflowing gcell edges
     - WNS at global route (ps)
   * - As at commit 08a7060 (470 rows, depth words flush under the edge word)
     - 13
     - +11.0
   * - Placement density 0.65 instead of 0.62
     - 14
     -
   * - Placement density 0.68
     - 26
     -
   * - Depth words 12 um lower, density 0.65
     - 5
     -
   * - Depth words 12 um lower
     - 3
     -
   * - Depth words 12 um lower, 3 um escape room at every SRAM's outputs
     - 2
     - +10.7
   * - Depth words 18 um lower, 3 um escape room
     - 12
     -
   * - 478 rows (54.1%), depth words 12 um lower, 3 um escape room
     - 1
     - +11.2
   * - 478 rows, depth words 12 um lower, no escape room
     - 8
     - +11.8
   * - 478 rows, depth words 12 um lower, 7 um escape room
     - 10
     - +12.0
   * - 470 rows, depth words 12 um lower, 7 um escape room
     - 1
     - +9.1
   * - Edge word turned by 180 degrees, 7 um escape room, depth words flush
     - 2
     - +11.5
   * - Edge word turned by 180 degrees, 7 um escape room, depth words 12 um lower
     - 4
     - +16.2
   * - 470 rows, 12 um, 7 um escape room, stall sized by the next push (9b026f3)
     - 4, routed with 0 DRC markers
     - +9.2 (+14.3 after routing)
   * - The same with 16-entry write buffers (ef06853)
     - 0, routed with 0 DRC markers
     - +10.9 (+14.8 after routing)

The overflow follows the read-out face. Its 256 outputs sit in the lowest 12 um of the face at the M4 pitch, so their escape wires take every M4 track there and must turn onto M3 or M5 before they reach a cell. Raising the placement density, which gives the routability-driven placer room to spread, made it worse, and so did a larger outline. The gap under the edge word and the escape room each lowered it, and we kept both. The escape room is 7 um because the turning wires need about 256 / 36 tracks per micron. Turning the edge word so that its outputs face the north edge left the overflow at the same corner, which now holds only its control pins, so part of the overflow comes from the corner itself. Between runs that differ only slightly the count moves by several edges, so single rows decide little. The last run, with the final RTL, is the first at zero.

We kept the outline at 470 rows, because the integration team has planned around it. The floorplan check now holds the frozen outline to its rows, and it reports the utilization (58.1% with the final RTL of commit ef06853, whose write buffers are deeper) rather than holding it to the starting 54%.
