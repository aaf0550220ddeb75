Functional ECO of the register port
===================================

Release 1.0 left one functional hole. After a register reset the port waited a fixed three ``reg_clk`` cycles and then for a low acknowledge, so an access abandoned by the reset was safe only while the core clock period was at most about 6 ns. The GPU lowers the raster engines' clock in its power states, so release 1.1 makes the port correct at every ratio of the two clocks (the interface note's Register port and Reset sections, review rows R19 to R26). The change was made as an ECO on the routed, hold-repaired 1.0 layout, as it would be once the top level holds the macro. The 1.0 RTL, testbench, constraints and flow stay as they were, and ``make`` rebuilds the 1.0 database. The RTL and test changes are ``eco/register_port.patch``, which ``make eco-source`` applies to a copy.

The failure on 1.0
------------------

The patched ``resets`` run adds 70 sweeps at core clock periods of 0.888, 4.44, 7.1, 20 and 100 ns, and 3 more described under Mutants below. Each abandons reads and writes by register resets, by core resets and by both, over every phase of the handshake, and follows every reset with an access in the first ``reg_clk`` cycle after it. The sign-off command's bench check, run on the 1.0 RTL with the patched bench and cases (a scratch configuration under ``build/``), failed in that run only, with 40 errors and no failure at 0.888 or 4.44 ns:

::

   FAIL  bench        15 of 16 items passed, 86 s
   52881000 ERROR register 0 read 5a310c32, expected 0f640c32 or 0f9b0ccd under mask ffffffff (period 7.100 ns,
            register reset, write, register reset 2 cycles after reg_req rose, before the request can reach the core)
   91341000 ERROR register 0 read 00000000, expected 11860d43 under mask ffffffff (period 20.000 ns, register reset,
            read, register reset 16 cycles after reg_req rose, core carrying it out)
   186461000 ERROR register 0 read 13a80e54, expected 46fd0e54 under mask ffffffff (period 100.000 ns, register
            reset, read, register reset 126 cycles after reg_req rose, acknowledge crossing back)
   332961000 ERROR register access to 0 not acknowledged in 428 reg_clk cycles (period 100.000 ns, core reset, read,
            core reset at core edge 1 after reg_req rose)

That run used the bench of commit 68c3e7f, and the final bench of b528ef4 failed on the 1.0 RTL in the same 13 sweeps, with its three added sweeps passing. The 20 ns line is the failure that release 1.0's notes describe: the read after the reset returned the abandoned read's data. The 100 ns core-reset lines are 1.0's holdoff of fifteen core cycles, which takes 1.5 us there. On the patched RTL all 70 sweeps pass, with 715 register and 302 core resets over 489 us of simulation.

The first run of the ECO configuration passed its bench without the sweep. The bench reads its cases from ``tests/cases`` in the working folder, so it ran the patched bench on the released cases. The patched bench now takes ``+cases``, which the ECO's design file gives every run, and each run's log prints the sweeps.

Mutants of the new logic
------------------------

The sign-off command's mutant check draws its own sample, which caught the two mutants that it drew in the cancel and acknowledge logic. Six more were made by hand in the patched RTL and run through the ``resets`` run in Verilator:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First bench
     - Final bench
   * - No cancel at a register reset
     - 35 errors
     - 35 errors
   * - Idle without the cancel return low
     - 3 errors
     - 3 errors
   * - Idle without the acknowledge low
     - 40 errors
     - 40 errors
   * - Cancel dropped after one cycle
     - 40 errors
     - not run again
   * - Core reset keeps the applied flag
     - 2 errors
     - 2 errors
   * - Core reset clears the acknowledge, as in 1.0
     - survived
     - 14 errors

The last one survived the first bench. A core reset that clears the acknowledge lets the port start its next access before the core has seen the last request end. The core then answers a write a second time after its reset, and the port takes that answer for the read that follows at once. Reads alone never showed it, because every register reads 0 on an idle core after a reset. The final bench adds a sweep at core clocks of 5.0, 5.6 and 6.4 ns that reads ``ORIGIN``, writes it with a core reset at every core edge around ``reg_ack``, and reads in the cycle after ``reg_ack`` falls. The mutant fails 4, 6 and 4 of the 60 cases at those periods. It was also killed at every period tried from 4.8 to 8.2 ns, except 5.3, 5.4 and 6.1 ns, and not at 3.6 to 4.44 ns. The kill depends on where the register clock falls within the core period, so it rests on those few cases.

The change
----------

A register reset now drops the request and sends a cancel through a two-flop synchronizer in the core and back. The port starts nothing until the cancel has returned and fallen and the core's acknowledge is low. The core's acknowledge falls only once the core sees the request low, and a core reset no longer clears it. Both of the core's handshake flops run on the free clock. The recovery count, the core's holdoff and the handshake clock gate are gone.

The first patch kept the core's handshake flops behind their clock gate. The four-state reset check then failed in the scan-exit order (``reg_ack`` unknown from 445 ns), because the acknowledge has no reset and a gate enabled by unknown flops never clocked it clear. The flops were moved to the free clock. The same check also failed with the 1.0 power-up order at its minimum, and at a 100 ns core clock the scan shift simulation with a stale cancel return and acknowledge preset failed too:

::

   FAIL: documented_slow: 5313270 ERROR the first read after the scan exit returned f3ef7a34, not ORIGIN's reset value
   FAIL: documented_slow: 5313270 ERROR the first read after the scan exit was answered after clk edge n - 1, before
         the core could carry it out at edge n + 2

This is review row R19, and the order after power-up and scan is now stricter (the interface note's Reset section). Both checks pass in the new order.

The ECO
-------

``make functional-eco`` compares the 1.0 and the patched synthesis endpoint by endpoint within the two changed modules. Each endpoint's logic is evaluated as a function of the registers and ports that feed it, exhaustively up to 14 inputs and by random patterns above, because the patch made synthesis rename and restructure the cells of every module. Of 304 endpoints, 18 changed: the enables of three clock gates, the D inputs of ``core_request`` and ``core_acknowledge``, 5 new registers, 6 removed registers, one removed clock gate and two registers moved to the free clock. The comparison gave no change for the old netlist against itself and caught a swapped gate in a copy of the new one.

The layout had no spare cells, so this is an all-layer ECO. The session loads the routed, hold-repaired 1.0 database, removes fill, builds the 20 new gates and the 5 new scan flops, joins the new registers to chain 16 (``reg_clk``) and chain 5 (``clk``), closes the gaps of the removed ones, and sweeps the logic left without a load. It places the new cells with every old cell locked, repairs hold on the extracted layout for the new paths only (2 buffers), routes the touched nets incrementally and fills again:

::

   [INFO FLW-0990] ECO: 27 cells added, 36 removed, 0 old cells moved, 62 nets rerouted, 0 DRC markers.

The router's first pass left 9 markers, cleared in three passes. Scan chains went from 77 to 78 flops in chain 16, 1,012 to 1,014 in chain 5 and 1,011 to 1,007 in chain 8. The stage takes about two minutes, and a second run wrote a byte-identical database. ``make eco-equiv`` proved the ECO'd netlist equal to the patched RTL in 47 s. With the hints of the 1.0 synthesis the proof had no answer after eight minutes, so the stage takes those of the patched synthesis.

The sign-off command's frozen check against the 1.0 layout, in the recording run (``runs/release_1_1.rst``):

::

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 36 changes
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass listed: 0 frozen.except names that match no change
   figures: cells_added=27 cells_removed=36 cells_resized=0 cells_moved=0 nets_rerouted=101

The sign-off command counts 101 rerouted nets against the router's 62, because it also counts nets whose wires the router moved beside the touched ones. The goals bound cells added to 50, removed to 68, moved and resized to 0 and rerouted nets to 472, from the size of the change.

.. image:: eco_area.png
   :width: 240
   :alt: Cells of the register port area with the ECO's cells highlighted

Before and after
----------------

Sign-off figures of the 1.0 recording run (``runs/release_1_0.rst``) and of the ECO's recording run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - Setup slack, ``func`` SS
     - +28.69 ps
     - +28.69 ps, same path
   * - Hold slack, FF
     - +8.886 ps
     - +8.872 ps, same path
   * - Power, workload at TT
     - 36.839 mW
     - 36.844 mW
   * - IR drop, VDD and VSS
     - 1.17% and 0.78%
     - 1.17% and 0.78%
   * - Clock skew
     - 22.4 ps
     - 22.9 ps
   * - Synthesized cells
     - 59,503
     - 59,454
   * - Standard-cell area
     - 12,021.8 um2
     - 12,020.1 um2
   * - Wire length
     - 436,912 um
     - 437,016 um

The worst setup and hold paths are those of 1.0 and do not pass the ECO's cells, so the ECO took no timing from the rest of the block. In the layout flow's own timing, which leaves ``scan_en`` free, the new synchronizer's SE pin has 21.1 ps, within the 22.0 ps that the flow showed before the ECO. Taking ``scan_en`` from the nearest flop's leaf net had given 10 ps there, and ranking leaves by their driver's slack -75 ps, so the stage tries the four nearest leaves and keeps the best.

Not checked
-----------

* The ECO stage stops with an error on a new clock gate, a changed output port or a register that changes clock domain. Edits of macro pins and tie cells were not tried, and the retry after DRT-1231 never ran.
* ``core_acknowledge`` keeps its 1.0 instance name, whose suffix marks a reset that it no longer has. Both equivalence checks match it.
* One new gate sits about 20 um from the rest of its logic, drawn toward the reset register that drives it. Its paths meet timing.
