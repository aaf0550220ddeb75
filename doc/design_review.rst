Uakari-CRW design review
========================

The plan was reviewed before any design work against the requirements alone, by working concrete cases through it and recomputing its budgets. Each row gives the failing case, its severity, the fix that the plan now carries, and the test or run that covers it. Faults found later are added at the end. Rows R19 to R26 come from the review of the release 1.1 change to the register port, which worked register and core resets in every phase of the handshake, both reset orders and core clock periods from 0.888 to 100 ns through the changed interface text and the plan's register port section without the RTL, before the patch was settled. Rows R27 to R34 come from the review of the 1.2 GHz grade, which worked the grade's budgets, spare cells and synthesis change through the requirements, the plan's grade section and the trial's path-class table, with the measured figures of release 1.1 and of the grade's first layout, before the grade's layout was settled. Rows R35 to R41 come from the review of release 2.1, which worked the clear and a wait at one edge, abandoned reads, waits around a core reset and at scan exit, hold on the new flop, inverters from spares, dead gates, the gate table and the budgets through the requirements, the changed interface text and the plan's ECO section of the first ECO run. That review also found no fault in the gate table for any address, enable or reset value, in the NOR2 inverters or in the spares left wired, and asked that the reset copy that clears the flag be named, which the plan now does. Rows R42 to R56 come from the review of release 2.2, which worked hold and setup at a hop between two gate groups, the two clock domains, chain ends at synchronizers, spare flops, a top-level shift test built from release 2.1's chain file and the chain lengths through the requirements, the plan's Scan and release 2.2 sections and the interface note's Scan section, with the chain files of release 2.1 and of 2.2's first placement. It found the domains kept apart, no chain ending on a first stage, no spare flop on a chain, each gate's flops together, a split group starting from its chain's scan input as the plan says, and the hop bound and buffer estimate correct.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one tile name at a time and registered ports, a tile's first beat comes four cycles after its name, so two-entry tiles drain at 0.33 to 0.67 entries a cycle and the sustained rate falls below 2. Overlapping names return a tile's unread entries twice.
     - High
     - The drain accepts two names ahead, claims a tile's entries at acceptance, keeps claimed slots occupied until read, and admits a name only with room for four more entries.
     - Bench drain run: back-to-back two-entry tiles at one entry a cycle, and a tile named twice with ``drn_rsp_ready`` low mid-response.
   * - R2
     - The single-port store cannot serve a write and a read in one cycle. If the write wins a backlog passes 0.5 triangles a cycle. If the read wins, a waiting triangle can bypass into the context that the read is filling.
     - Medium
     - Reads win and reserve their context, ``tri_ready`` drops in the read's cycle, and the bypass needs an empty store, no read in flight and a free unreserved context.
     - Bench order run at one triangle a cycle through the store, and the workload recovering its rate after a drain pause.
   * - R3
     - With bank = {ty[0], tx[0]} a row drain reads only two banks.
     - Medium
     - bank = {ty[0] ^ tx[1], tx[0] ^ ty[1]}.
     - Bench order and workload runs with raster, column and Morton drain orders.
   * - R4
     - The store has no room for the 14-bit sequence number.
     - Medium
     - The stepper counts sequence numbers as contexts load, in acceptance order.
     - Bench order run through the store path, every entry's sequence against acceptance order.
   * - R5
     - A synchronous reset does not reach flops behind a closed clock gate, so a tile's count survives a core reset.
     - High
     - Every clock-gate enable includes the reset, with a registered reset copy per region.
     - Four-state simulation from unknown state, and a drain request in the first cycle after a core reset in traffic.
   * - R6
     - Registered ready flops are still high in the cycle before the reset acts, so a transfer completes into logic that is being cleared.
     - High
     - Staged core reset: the ready flops clear one edge before the rest of the core, and rise only after it has left reset.
     - Bench reset run holding both valids high through the assertion and release of ``rst_n``, with the ready timing of the interface note checked.
   * - R7
     - A context held by the stall loads a later SRAM word, because the SRAM output is valid for one cycle.
     - Medium
     - Context loads do not take the stall.
     - Bench stall runs with an SRAM model that returns unknown data when not read.
   * - R8
     - After a register reset the first triangles use the old origin, because a resend of the origin arrives late.
     - Medium
     - The origin and counters live in the core, the register block is only the port, and a register reset clears only the port.
     - Bench reset runs with a triangle in every cycle around each reset.
   * - R9
     - A one-cycle core reset is missed by the 4 ns register clock, so the planned resend never comes.
     - Medium
     - Removed with the resend (R8).
     - Bench reset run with short core resets at several phases against ``reg_clk``, and a register access after each.
   * - R10
     - The stall rule stalls an ordinary stream unless each bank buffer holds about 8 entries, and the writer's court would then be 80 to 90% full at 35 um.
     - Medium
     - Buffers of 8 entries (12 with 32 evaluators), and a court channel of about 48 um.
     - Trial synthesis of the writer, stall cycles per bank printed by the workload run, and the placement density of the court.
   * - R11
     - The kit's SRAM views already give about 3 mW each from their clock pins, and an added macro power would count it twice.
     - Medium
     - Each SRAM is modelled at exactly its stated power.
     - The sign-off power report per SRAM instance, and the IR drop per rail.
   * - R12
     - With 32 evaluators the plan issued two evaluations a cycle, lane 0 before lane 1, possibly of two triangles. Two lanes of different triangles need two contexts to issue at once and a merge that orders them, which the stepper and merge of 8 and 16 do not have.
     - Medium
     - A block of 32 evaluators is 8x4 tiles of one triangle, walked like a window. Per-tile order follows as for 16, the bank buffers take eight entries a cycle and are 12 deep (16 since R14), and a narrow triangle uses half of the array.
     - Every testbench run at ``EVALUATORS`` = 32, and the workload's rate (2.328 entries a cycle over the 512-cycle window of the time, 2.000 over the window of R14).
   * - R13
     - At power-up the core leaves reset before the register port has been reset. The port's request flop is still unknown, reaches the core as an access, and can write ``ORIGIN`` with whatever the port's data flops hold (2 of 148 random starts in the four-state and random-start checks).
     - Medium
     - The interface note requires ``rst_n`` to stay low until ``reg_rst_n`` has been low for two ``reg_clk`` cycles at power-up, and the integration notes repeat it. The RTL is unchanged, because each reset alone after power-up is already safe.
     - Four-state reset check on the final netlist (``make xprop``), and the testbench's power-up order in every run.
   * - R14
     - The drain returned at most one entry a cycle while the walk wrote two, so the queues gained an entry a cycle, filled within about a thousand cycles and held the rate at one. The 512-cycle measurement saw only the filling and reported 2.3.
     - High
     - Two drain lanes, lane l serving banks 2l and 2l + 1, so that the lanes never share a bank or a tile. The walk's stall counts the real size of the next push, since with half of every bank's cycles taken by reads the worst-case count stalled the walk in 47% of the cycles. The rate is measured over at least 4,096 cycles that start and end with the same number of entries outstanding.
     - Bench workload run (0.998 entries a cycle with one lane), drain run with both lanes at once and names given to the wrong lane.
   * - R15
     - After a backlog in the store, back-to-back one-block triangles alternated between a store write and a store read, because the read of the last stored triangle kept the next one from the bypass. The intake then took one triangle every two cycles for as long as they kept coming.
     - Medium
     - A triangle that only a read in flight keeps from the bypass waits one cycle at the hand-off and then takes the bypass, if a context beyond the reserved one is free.
     - Bench backlog run (0.500 triangles a cycle before the fix, 1.000 after).
   * - R16
     - ``drn_rsp_ready`` cannot go through a pin flop, because the output register must hold or advance at the edge that samples it. The plan's budget put every input straight into a flop and gave this path no time.
     - Low
     - The RTL already used ``drn_rsp_ready`` at the output register's gate and pointers. The plan now exempts it from the pin-flop rule and budgets 416 ps for it, timed with the drain port's input delay.
     - Bench ready_toggle run, and sign-off timing of the paths from ``drn_rsp_ready``.
   * - R17
     - At 32 evaluators the court between the bank columns holds about 9,000 flops: the write buffers (4 x 16 x 70), the tile heads and counts (256 x 5), two drain lanes of about 1,300 and the bank read registers. As scan flops they take about 3,250 um2 before any logic, against the plan's 2,300 um2 of cells for the 48 um channel, whose hold and escape rooms take 1,440 of its 6,100 um2. The court's density was last measured on the one-lane, 12-deep design.
     - High, until measured
     - The plan now derives the court's cells from the RTL (4,900 um2 with logic). The floorplan check measures the court's density after global placement and bounds it to 67%. It is 64.5% on the final layout, with 43% of the court's cells outside it. A 64 um channel brought most of the writer into the court but cost the array rows, and sign-off setup fell from +26.6 to +23.9 ps at SS, so the inner column stays where it was.
     - Floorplan check in CI (court density at global and detailed placement), ``runs/floorplan_closure.rst``, and the timing by path class in the final run record.
   * - R18
     - A scan shift can leave the register port's request to the core set, with the operation registers holding an ``ORIGIN`` write. With both resets asserted together and released after their two-cycle minimum, the core leaves reset before the port's cleared request has crossed to it and writes ``ORIGIN`` with the shifted data, two ``clk`` edges after the first edge that samples ``rst_n`` high.
     - Medium
     - The power-up order of R13 applies after every scan shift, and the interface and integration notes say so. The RTL is unchanged. A core that ignored a request it had not yet seen low would break the rule that an access meeting a core reset is carried out after it. Two RTL changes were considered and not taken. Holding the core's write until its reset holdoff has run out makes the joint two-cycle reset safe only while ``reg_clk`` is no slower than 4 ns, and letting the core see a synchronized copy of ``reg_rst_n`` adds a crossing. Neither removes the need for an order, because a write that meets a core reset alone must still be carried out.
     - Scan shift simulation (``make scan-sim``): a shift that loads the pending write, then the documented order, in which ``ORIGIN`` must keep its reset value, and both resets together, which shows the write. Four-state reset check (``make xprop``) from a shift of unknown data in the documented order at its minimum, with the core's origin register checked after every edge.
   * - R19
     - At power-up or after a scan shift the core's cancel synchronizer can hold a stale return and its request synchronizer a stale request. With ``clk`` at 100 ns and the 1.0 order, the port leaves reset after 8 ns, takes the stale return as its cancel coming back and clears the cancel before the core ever sees it. At the second core edge the core, whose reset has not yet taken effect, answers the stale request, and the port then answers the host's first ``ORIGIN`` read with that data while ``rst_n`` is still low.
     - High
     - The power-up and scan-exit order now also holds ``reg_rst_n`` low until ``rst_n`` has been low for four ``clk`` cycles and then for three more ``reg_clk`` cycles, so that the core is in reset and its synchronizers and the port's hold real values before the port leaves reset. The interface and integration notes give the order. The RTL cannot tell a stale return from a real one.
     - Scan shift simulation (``make scan-sim``) with a stale return and acknowledge preset by the shift, in the documented order. Four-state reset check (``make xprop``) from unknown state in the documented order at its minimum, which fails with the 1.0 order.
   * - R20
     - The interface said that a write met by a core reset takes effect after it even when the core had carried it out before, but the plan never said how. At 0.888 ns a write carried out at edge W with ``rst_n`` sampled low at W+1 and W+2 looked as if it would be cleared and never repeated.
     - High, text
     - The plan now says that a core reset clears the core's record that the write was applied, so a write whose request the core still sees when its reset ends is applied again. The interface gives the outcome by the time ``reg_ack`` rises against edges m and n, with the window where either outcome can happen.
     - Bench ``resets`` run: core resets swept across writes and reads at several core clock periods.
   * - R21
     - The plan said both that a register reset clears the register block and that the operation registers hold until the acknowledge falls. If a reset cleared or reloaded them while the core was carrying out an abandoned write, ``ORIGIN`` could take a mix of old and new bits.
     - High, text
     - The plan states that the operation registers have no reset and follow the pins only while the port is idle, which a cancel in progress prevents.
     - Bench ``resets`` run: writes of data with every bit toggling abandoned in each phase, with ``ORIGIN`` read back as exactly the old or the new value.
   * - R22
     - The plan said that ``reg_ack`` follows the core's acknowledge. Read so, ``reg_ack`` would fall before a slow host dropped ``reg_req``, and the port would carry the same write out twice.
     - High, text
     - The plan states that ``reg_ack`` is a flop of the port, set for the port's own request and cleared only after ``reg_req`` is sampled low, and that a new access needs ``reg_ack`` low.
     - Bench: hosts that drop ``reg_req`` several cycles after ``reg_ack``, in every run that makes register accesses.
   * - R23
     - The interface did not say whether ``reg_ack`` can rise, after a register reset, on an acknowledge that the core still holds for an access that was answered before the reset.
     - Medium
     - The interface states that ``reg_ack`` rises only for an access that the port started itself and stays low after a register reset until the core has answered the first access started after it.
     - Bench ``resets`` run: register resets while the core's acknowledge is still high, at slow core clocks.
   * - R24
     - The rules for an access that meets a core reset were given by internal events (whether the core had answered), which the ports do not show, and the plan did not say which handshake flops the core reset leaves alone.
     - Medium
     - The interface names the snapshot, the core's acknowledge and both sides' synchronizers as outside the core reset and gives every outcome by the edge at which ``reg_ack`` rises against edges m and n.
     - Bench ``resets`` run: core resets during accesses, checked against those windows.
   * - R25
     - The plan claimed that the core's synchronized request falls no later than one ``clk`` cycle after its synchronized cancel rises. With the two crossing paths resolving on different edges, it can take two.
     - Low
     - The plan now says two cycles and gives the margin that makes it safe: the return cannot fall until the port's clear has crossed back, at least two ``reg_clk`` and two ``clk`` cycles later.
     - Reasoning only. The constraints bound both crossings to one core period of delay, which bounds their skew, and no simulation with separate path delays was run.
   * - R26
     - The interface gave about three ``clk`` and six ``reg_clk`` periods from a register reset to the next access and about four ``clk`` periods of extra access time at slow clocks. At 100 ns the cancel alone takes four to six ``clk`` periods, so a testbench timeout taken from the text would fire early.
     - Low
     - The interface gives upper bounds instead: ``reg_ack`` within four ``clk`` and five ``reg_clk`` periods of ``reg_req``, the next access within four of each after ``reg_ack``, and the first access after a register reset within six of each.
     - Bench ``resets`` run at a core clock of 100 ns, whose timeouts follow the stated bounds.
   * - R27
     - The plan's claim that the grade needs no RTL change rested on the trial, whose synthesis still used gates with one net on two inputs. The two tight classes (+12.1 and +11.6 ps) run through such gates, which sign-off reads up to 11 ps fast, and with those kinds barred they reached -7.5 and -8.6 ps.
     - High
     - The claim now rests on the layout with the kinds barred. The flow's repair aims 40 ps above the clock after the tree and global routing and 30 ps in the routed ECO, and the flow's own constraints give ``scan_en`` into the ``reg_clk`` domain the register period, so that repair works on the functional paths.
     - Sign-off timing of the grade's layout (``runs/grade_1200.rst``), and the path-class table at each run.
   * - R28
     - The grade's first layout put the bank court at 68.4% at global placement, over the floorplan's bound of 67%, and the spare groups near the writer and drain add about 0.5% more after it.
     - High
     - A partial blockage holds the court to 62% through global placement and is removed before detailed placement, and the floorplan check runs on the grade's placement with its spares.
     - CI floorplan check on the grade (``make grade-ci-place``), at global and detailed placement.
   * - R29
     - A setup repair to only 5 ps in the routed ECO leaves no room for the difference between the flow's parasitics and sign-off's extraction, which was not measured, and the short paths of the rebase product sit at the 10 ps hold margin, where a hold buffer can take 20 to 30 ps of setup at SS.
     - Medium
     - The ECO repairs setup to 30 ps before it repairs hold. The difference to sign-off is measured on the recording run.
     - Sign-off setup at SS and hold at FF after the ECO (``runs/grade_1200.rst``).
   * - R30
     - The spare grid's column pitch of 21.6 um is under the store corner room's width, so a column would cross a room and crowd the store corner, where global routing is tightest.
     - Medium
     - No fault. The spare script drops every point that lies in a hard placement blockage, and the rooms are hard until the spares are in.
     - Counted on the grade's placement: no spare cell in any of the 15 rooms.
   * - R31
     - A metal ECO that turns a spare NAND2 into an inverter puts one signal on both inputs, and the shared-input check left every ``spare_*`` cell out by its name.
     - Medium
     - The check leaves out a spare only where the shared net is driven by a tie cell.
     - ``scripts/shared_inputs.py`` fails on the grade's netlist with a spare NAND2 and NOR2 wired to ``clk`` on both inputs.
   * - R32
     - The plan did not say where the spare flops' clock pins go. On a tie net they are unclocked registers, which the placement check's ``check_setup`` reports, and each tie drives 21 or 22 pins.
     - Low
     - The plan states that the clock pin is on the tie net. The placement check leaves out spare clock pins, and only those, from the unclocked list. The tie's load stays with sign-off's electrical check.
     - CI placement check, and sign-off's ``electrical`` and ``constrained`` checks on the grade.
   * - R33
     - The plan named the first nine barred kinds with AO222 and AO322 among them, which it then said took the moved use, and it gave release 1.1's standard-cell power as both 24.8 and 24.99 mW.
     - Low
     - The plan names the nine kinds that synthesis used most and uses 24.99 mW.
     - Text only.
   * - R34
     - The plan's room for twice the leakage in the idle ratio gave no leakage figure, so the SLVT share at which idle passes 15% could not be checked. With SLVT at 24 times RVT's leakage the ceiling is about 25% SLVT where the rest is RVT.
     - Low
     - The plan gives the grade's leakage and idle figures from the final netlist.
     - The idle power check on the grade's final netlist (``make final-checks``).
   * - R35
     - Hold into the flag from ``tri_valid``: with a minimum input delay of 0 the path of three gates and about 140 um would arrive before the flag's clock, whose leaf latency is 40 to 80 ps at FF, and a wait could be recorded at the edge before the one that saw it.
     - High
     - No logic change. The block's port budgets count from the mean clock arrival at the registers, so a minimum input delay of 0 launches at that arrival, and the hold check compares the path with the skew between the mean and the flag's leaf. The plan now says so.
     - Hold at FF into the flag: +44.2 ps in the flow's timer, and sign-off's hold check at FF (``runs/metal_eco_1200.rst``).
   * - R36
     - ``tri_valid`` gains a second register far from its pin, and its pin's net and load about double, which the 2.0 timing models and the interface note's rule that every port is registered next to its pin don't show.
     - Medium
     - The interface note states the exception for release 2.1 and the pin capacitance, the 2.1 timing models carry it (1.9 to 5.4 fF at TT), and the integration notes list it.
     - Sign-off port budgets on the 2.1 layout, and the model comparison in the integration notes (``scripts/liberty_delta.py``).
   * - R37
     - The plan's flag-to-snapshot slack (+243.2 ps) was the worst path into the snapshot's bit 1, the old read mux, and not the path from the flag.
     - Low
     - The stage reports the path from the flag register to the read register on its own.
     - ECO stage log: +556.0 ps setup and +41.4 ps hold.
   * - R38
     - The scan net is the functional output of the flop before the flag, so it is rerouted and loaded, and its crossing to the register port changes, against the plan's claim that the snapshot's paths are unchanged.
     - Low
     - The stage reports, before and after, the worst paths through the driver of every net of the layout that the edit loads or reroutes, and from and to every register on the flag's clock leaf.
     - ECO stage log, and the plan's timing table (``core_read_data[10]``: +674.0 to +599.1 ps).
   * - R39
     - Chain 9 grows by one flop and inverts once more, so a shift test built from release 2.0's chains reads that chain one shift late and inverted.
     - Low
     - The interface note's Scan section states the change, and the chain file that the ECO writes is the one the scan checks use.
     - The scan shift check through every chain on the 2.1 netlist (``make GRADE=1200 LAYOUT=metal final-checks``).
   * - R40
     - The register reset text said that the next access's result never depends on the abandoned one, while an abandoned ``STATUS`` read may clear input_wait.
     - Low
     - The next access never returns the abandoned access's data, and whether an abandoned ``STATUS`` read cleared the bit follows the Reset section.
     - Bench ``resets`` run: eight abandoned ``STATUS`` reads, both outcomes seen.
   * - R41
     - The plan counted fourteen gates where its table had fifteen.
     - Low
     - The final logic has fourteen gates, after the inverter of ``tri_ready`` was dropped for the register's inverted output, and the plan counts sixteen spares with the flop and the scan buffer.
     - ECO stage edit list.
   * - R42
     - The plan put release 2.2 below the area target, while its own estimate, 500 um2 off 2.1's 13,161 um2, gave 12,661 um2, above 12,600. It also counted 9,000 hold buffers going where only 8,663 lie on scan paths.
     - High
     - The plan derives the saving from the 8,663 buffers and their sizes and says that the area target holds only if the tree and setup repair come out no larger than in 2.1.
     - Sign-off's cell count and area on the 2.2 layout, in the release record.
   * - R43
     - The interface note took a chain's inversion from its length alone, while repair may have put inverters of functional logic on the path to ``scan_out``, and every chain of 2.2 has new first and last flops.
     - High
     - The interface note gives the inversion at each position and at ``scan_out`` and the chains' lengths with their inversion, and says that the ports add none.
     - The scan shift check on the final netlist, which checks every ``scan_out`` against its chain's length and every flop at its position (``make GRADE=1200 RELEASE=2.2 final-checks``).
   * - R44
     - The plan said only that spare flops stay off the chains. An ECO that puts one on a chain, as 2.1's did, changes that chain's length and inversion and may add a hop across gates.
     - High
     - The plan gives the rule for a later ECO: the flop joins the chain of the nearest flop under the same clock, next to that gate's run, and the chain file, the length table and the scan checks follow it.
     - A rule for a later change only. No ECO has been made on release 2.2.
   * - R45
     - The interface note said that the block has full scan without naming the 76 spare flops that are on no chain and unclocked, which a top's scan rules will report.
     - Medium
     - The interface note names them, says that they are unclocked and on no chain, and how a change uses one.
     - Interface note, Scan section.
   * - R46
     - The interface note placed input_wait in chain 9, and the plan said that only the chain order changes, while in 2.2 the flag is a synthesized flop in chain 10.
     - Medium
     - Both say where the flag is in 2.2 and that the netlist is a new layout's.
     - The chain file in release 2.2's views.
   * - R47
     - Nothing was said to check the chain file handed over, written after the tree, against the final netlist.
     - Medium
     - The final checks read the chain file of the step after the tree, which sign-off holds equal to the one in the views.
     - ``make scan-holds`` (every scan input and scan output fed from the file's flop before it) and the scan shift check (every flop at its position), both on the final netlist, and sign-off's rebuilt check of ``views/1200_recovery/scan_chains.tsv``.
   * - R48
     - The interface note did not say which end of a chain is position 0, what a flop holds at position p, or how fast shift runs.
     - Medium
     - The interface note gives the chain file's order, the inversion at each position and the shift clocks.
     - Interface note, Scan section.
   * - R49
     - Taking out buffer power lowers the full-load figure more than idle, so the idle ratio rises, and the plan did not name the 15% limit.
     - Medium
     - The plan names the limit and the check.
     - The idle ratio of the own checks on the 2.2 netlist, in the release record.
   * - R50
     - The plan's claim that a hop's setup in ``shift`` has over 4 ns "whatever the skew" had no figure, and it named no check of hold on the hops at FF.
     - Low
     - The plan gives the skew's size and names sign-off's hold in ``shift`` at FF and the modes' case on ``scan_en``.
     - Sign-off's slack in ``shift`` at SS and FF on the 2.2 layout.
   * - R51
     - The order read as if the ``reg_clk`` groups joined the 16 ``clk`` strips.
     - Low
     - The plan orders each domain on its own.
     - ``make scan-hops``, which checks each chain's clock.
   * - R52
     - "The last other flop" was unclear, and no check of the chain ends was named.
     - Low
     - The plan says which flop moves and names the checks.
     - ``make scan-hops`` and ``make scan-holds``, which fail on a chain ending on a first stage (seen on a chain file cut short, in the release record).
   * - R53
     - The length table's column "Chains 0 to 15" read 1,011 while two of them have 1,012, and it gave no inversion.
     - Low
     - The table lists the chains by length with their inversion.
     - Interface note, Scan section.
   * - R54
     - "Drop-in" held for pins, outline and function but not for scan patterns by position or the timing models.
     - Low
     - The integration notes say what changes for the top: the chain order and the timing models' figures.
     - Integration notes, release 2.2.
   * - R55
     - The plan's claim that scan wire stays about as it was had no check behind it.
     - Low
     - The plan gives the measured sum of hop lengths, which grew.
     - ``scripts/scan_paths.py --def`` on the final 2.1 and 2.2 layouts: 34.8 mm and 41.3 mm.
   * - R56
     - The check that release 2.0's placement fails the hop bound was taken for a second placement in CI and for a test of a build script.
     - Low
     - None. It reads the placement that the grade's CI steps already build, and it shows the project's own hop check failing on a bad input, as every check that the project writes must.
     - CI step ``grade-scan-hops-old``.
   * - R57
     - Found by the timing model check on the first 2.2 layout, after the review: port buffers lay up to 104 um from their pins, and the model read the hold of ``drn_req_tile[3]`` at TT 5.0 ps short of flat timing, at the bound for an optimistic model.
     - Medium
     - Every port buffer of release 2.2 is placed next to its pin before legalization (the plan's Port buffers section).
     - The timing model check of ``make handoff`` on the 2.2 layout, and the record's failing runs (``runs/release_2_2.rst``).
