Runs
====

One row per run that decided something. Slack is at the SS corner in ``func`` with 5% OCV and 27 ps of setup uncertainty. The records beside this table give the cause and fix of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
   * - Trial synthesis, 8 / 16 / 32 evaluators (trial_synthesis.rst)
     - a0862a4
     - synthesis
     - 0 / 0 / 0 (estimate)
     -
     -
     -
     -
     - 37,631 / 42,962 / 54,036
     -
   * - First placement, 32 evaluators (placement_e32.rst)
     - see record
     - detailed placement
     - -5.6
     - -9.5
     - not timed
     - not routed
     - not routed
     - 57,437
     - 14,441
   * - First route, 32 evaluators (route_e32.rst)
     - c1929d1
     - GDS
     - +24.6 (sign-off timing)
     - 0
     - +3.5
     - 3 edges one track over the reserve at global route
     - 0
     - 64,630
     - 10,633
   * - Whole sign-off, run 1 (signoff_run1.rst)
     - c1929d1
     - sign-off, FAIL on crossings and gate-level runs
     - +24.6
     - 0
     - +3.5
     - as route_e32
     - 0
     - 64,630
     - 10,633
   * - Whole sign-off, run 2 (signoff_run2.rst)
     - 1685e70
     - sign-off, SIGNOFF PASS
     - +21.8
     - 0
     - +4.3
     - 1 edge one track over the 25% reserve at global route, with free tracks
     - 0
     - 64,317
     - 10,608
   * - Placement at the fixed outline, CI (``make ci``)
     - 8d3f567
     - detailed placement
     - -10.5
     - -37.9
     - not timed
     - not routed
     - not routed
     - 57,548
     -
   * - ``make signoff`` from a clean checkout (signoff_clean.rst)
     - 3028301
     - sign-off, SIGNOFF PASS and own checks passed
     - +21.8
     - 0
     - +4.3
     - 1 edge one track over the 25% reserve at global route, with free tracks
     - 0
     - 64,317
     - 10,608
   * - Sustained rate and intake backlog runs (rate_e32.rst)
     - f385c26 to ef06853
     - bench
     -
     -
     -
     -
     -
     -
     -
   * - Global route of the two-lane floorplans (floorplan_lanes.rst)
     - see record
     - global route
     - +9.1 to +16.2 (estimate)
     -
     -
     - 0 to 26 edges one track over the reserve, 0 with commit ef06853
     -
     -
     -
   * - Whole sign-off with ``--record`` from a clean checkout (signoff_lanes.rst)
     - 16f3d83
     - sign-off, SIGNOFF PASS and own checks passed
     - +23.7
     - 0
     - +8.6
     - 7 edges one track over the 25% reserve at global route, with free tracks
     - 0
     - 71,841
     - 12,028
   * - ``make signoff`` from a clean checkout (signoff_lanes.rst)
     - edbbd80
     - sign-off, SIGNOFF PASS (record included) and own checks passed
     - +23.7
     - 0
     - +8.6
     - 7 edges one track over the 25% reserve at global route, with free tracks
     - 0
     - 71,841
     - 12,028
   * - Store corner, bank court and hold after routing (floorplan_closure.rst)
     - see record
     - global route, and sign-off slack on three layouts
     - +23.9 to +28.7 (sign-off, on the layouts carried to GDS)
     -
     - +3.1 to +8.9
     - 0 to 8 edges one track over the reserve, 0 on the final layout; court density 64.5% at global placement (bound 67%)
     - 0
     -
     -
   * - Whole sign-off with ``--record`` and ``--release`` together (release_1_0.rst)
     - 6a327ec
     - failed: SIGNOFF ERROR, the command writes no record in a release run; own checks and hand-off check passed
     -
     -
     -
     -
     -
     -
     -
   * - Hand-off check on the final layout before the models' bound was split (release_1_0.rst)
     - layout of 03fa6eb, checks of 0fd0545 with one bound
     - failed: 26 setup figures of ``tri_data`` pessimistic by 5.1 to 11.1 ps against a bound of 5 ps either way
     -
     -
     -
     -
     -
     -
     -
   * - Whole sign-off with ``--record`` from a clean checkout (release_1_0.rst)
     - 6a327ec
     - sign-off, SIGNOFF PASS, own checks and hand-off check passed
     - +28.7
     - 0
     - +8.9
     - 0 edges over the reserve at global route; court density 64.5% at global placement
     - 0
     - 72,595
     - 12,022
   * - ``make ci`` from a clean checkout, empty home folder
     - 6a327ec
     - ci: 6 passed, 0 failed, 13 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ``make signoff`` with ``--release`` from a clean checkout (release_1_0.rst)
     - 987ca7a
     - sign-off, SIGNOFF PASS (record included), own checks and hand-off check passed
     - +28.7
     - 0
     - +8.9
     - 0 edges over the reserve at global route
     - 0
     - 72,595
     - 12,022
   * - ``make ci`` from a clean checkout, empty home folder
     - 987ca7a
     - ci: 6 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
   * - Patched bench on the 1.0 RTL, bench check only (eco_register_port.rst)
     - 68c3e7f
     - bench, 15 of 16, ``test=resets`` failed with 40 errors at core clocks of 7.1, 20 and 100 ns
     -
     -
     -
     -
     -
     -
     -
   * - Functional ECO of the register port on the routed 1.0 layout (eco_register_port.rst)
     - 1e6c2bf
     - GDS, 27 cells added, 36 removed, 0 moved, 62 nets routed again
     - +21.1 (flow's own timing, ``scan_en`` free)
     -
     - +9.7 (flow's own timing)
     -
     - 0
     - 72,586
     -
   * - ECO sign-off with ``--record`` (release_1_1.rst)
     - 1e6c2bf, views of deb1be7
     - sign-off, 29 passed, committed views differed (``rebuilt``), frozen 6 of 6
     - +28.7
     - 0
     - +8.9
     -
     - 0
     - 72,586
     - 12,020
   * - ``make ci`` from a clean checkout, empty home folder, beside a release run
     - b528ef4
     - ci: 7 passed, 0 failed, 18.5 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ``make signoff`` from a clean checkout (release_1_1.rst)
     - 02e8756
     - release 1.0 SIGNOFF PASS; ECO SIGNOFF FAIL on power, IR drop and record (no run named ``test=workload``); own checks, ECO proof and hand-off check passed
     - +28.7
     - 0
     - +8.9
     -
     - 0
     - 72,586
     - 12,020
   * - ``make signoff`` from a clean checkout, release 1.1 (release_1_1.rst)
     - c52c289
     - release 1.0 SIGNOFF PASS (28 checks); ECO SIGNOFF PASS with ``--release`` (30 checks, frozen 6 of 6); ECO proof, own checks and hand-off check passed
     - +28.7
     - 0
     - +8.9
     - 0 edges over the reserve at global route (1.0 layout)
     - 0
     - 72,586
     - 12,020
   * - ``make ci`` from a clean checkout, empty home folder
     - c6d095e
     - ci: 7 passed, 0 failed, 14.8 minutes
     -
     -
     -
     -
     -
     -
     -
   * - 1.2 GHz grade, trial at 0.833 ns with release 1.1's synthesis settings (grade_1200_closure.rst)
     - see record
     - GDS, path classes with the flow's extraction
     - +11.6
     - 0
     - +10.2
     - 1 edge over the reserve, 0 short of tracks
     - 0
     - 77,084
     - 12,471
   * - 1.2 GHz grade, twelve cell kinds barred, no repair margin (grade_1200_closure.rst)
     - see record
     - GDS, path classes with the flow's extraction
     - -8.6
     - not read
     - +7.6
     - 15 edges over the reserve, 0 short of tracks
     - 0
     -
     -
   * - 1.2 GHz grade, repair margins, released pins, ``scan_en`` bound in the flow (grade_1200_closure.rst)
     - see record
     - GDS, path classes with the flow's extraction
     - +42.1
     - 0
     - +10.0
     - 15 edges over the reserve, 0 short of tracks
     - 0
     - 82,559
     - 12,936
   * - 1.2 GHz grade, the same with the court screen at 70% (grade_1200_closure.rst)
     - see record
     - GDS, path classes with the flow's extraction
     - +32.5
     - 0
     - +9.2
     - 1 edge over the reserve, 0 short of tracks
     - 0
     - 85,722
     - 13,128
   * - 1.2 GHz grade, whole sign-off with ``--record`` of that layout (grade_1200.rst)
     - see record
     - sign-off, FAIL on electrical (no buffer on ``drn_rsp_ready[0]``)
     - +37.8
     - 0
     - +9.8
     - as above
     - 0
     - 85,722
     - 13,128
   * - 1.2 GHz grade, whole sign-off with ``--record`` after the port buffers (grade_1200.rst)
     - the commit that added this record
     - sign-off, SIGNOFF PASS (30 checks)
     - +12.5
     - 0
     - +9.2
     - 1 edge over the reserve, 0 short of tracks
     - 0
     - 85,108
     - 13,161
   * - ``make signoff`` from a clean checkout beside the locked files, release 2.0 (release_2_0.rst)
     - 3376b2a
     - release 1.0 SIGNOFF PASS (29 checks), ECO SIGNOFF PASS (31), grade SIGNOFF PASS (31), each with ``--release``; proofs, own checks and both hand-off checks passed
     - +12.5 (grade), +28.7 (1.0 and 1.1)
     - 0
     - +9.2 (grade), +8.9
     - 1 edge over the reserve, 0 short of tracks (grade)
     - 0
     - 85,108 (grade)
     - 13,161 (grade)
   * - ``make ci`` from a clean checkout beside the locked files, empty home folder, while the release run shared the machine
     - 3376b2a
     - ci: 9 passed, 0 failed, 20.4 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ``make ci`` from a clean checkout beside the locked files, empty home folder, alone on the machine
     - 0dbed20
     - ci: 9 passed, 0 failed, 15.4 minutes
     -
     -
     -
     -
     -
     -
     -
   * - Release 2.1 ECO, ``tri_valid`` taken behind its input buffer (metal_eco_1200.rst)
     - see record
     - ECO stage refused: 7 shapes of ``net423`` on M6, M7 and their vias gone after routing
     - +12.5 (2.0 layout, flow's constraints: +0.9)
     -
     - -1.0 (scan input of the flag, flow's timer)
     -
     - 0 markers
     - 85,108
     - 13,161
   * - Release 2.1 ECO, ``tri_valid`` at its pin, gates placed by neighbours only (metal_eco_1200.rst)
     - see record
     - ECO stage passed, 37 nets, 0 held-layer changes; ``tri_ready`` output slack +175.2 to +104.6 ps in the flow's timer
     -
     -
     -
     -
     - 0 markers
     - 85,108
     - 13,161
   * - Release 2.1 ECO, gates placed by the layout's nets, whole sign-off with ``--record`` (metal_eco_1200.rst)
     - 4ed1b4f
     - sign-off, SIGNOFF PASS (30 checks); proof, own checks and hand-off check passed; 0 cells added, removed, moved or resized, 35 nets rerouted
     - +12.5
     - 0
     - +9.2
     - 35 nets routed on M2 to M5
     - 0
     - 85,108
     - 13,161
   * - ``make ci`` from a clean checkout beside the locked files, empty home folder, alone on the machine, three lanes
     - 82a2d33
     - ci: 12 of 12 steps passed, 9.1 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ``make signoff`` from a clean checkout beside the locked files, release 2.1 (release_2_1.rst)
     - 0d34d17
     - release 1.0 SIGNOFF PASS (29 checks), ECO SIGNOFF PASS (31), grade SIGNOFF PASS (31), each with ``--release``, proofs, own and hand-off checks passed; stopped in the 2.1 part on a missing folder, exit status 2
     - +12.5 (grade), +28.7 (1.0 and 1.1)
     - 0
     - +9.2 (grade), +8.9
     - 1 edge over the reserve, 0 short of tracks (grade)
     - 0
     - 85,108 (grade)
     - 13,161 (grade)
   * - ``make GRADE=1200 metal-signoff`` in the same clone after the fix (release_2_1.rst)
     - b26faf8
     - release 2.1 SIGNOFF PASS (31 checks) with ``--release``; proof, own checks and hand-off check passed
     - +12.5
     - 0
     - +9.2
     - 35 nets routed on M2 to M5
     - 0
     - 85,108
     - 13,161
   * - ``make ci`` from a clean checkout beside the locked files, empty home folder, alone on the machine, three lanes
     - 05284c4
     - ci: 12 of 12 steps passed, 8.3 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ``make GRADE=1200 metal-signoff`` from a clean checkout beside the locked files, empty home folder (release_2_1.rst)
     - e92168a
     - grade built from synthesis; release 2.1 SIGNOFF PASS (31 checks) with ``--release``; proof, own checks and hand-off check passed; 40 minutes
     - +12.5
     - 0
     - +9.2
     - 35 nets routed on M2 to M5
     - 0
     - 85,108
     - 13,161
   * - Release 2.2, chains by clock gate cut at chains 7 and 15, whole sign-off with ``--release`` before any record (release_2_2.rst)
     - before a194b81
     - SIGNOFF FAIL on the record alone (no row yet), 30 checks passed; chain lengths differed from 2.1's
     - +22.1
     - 0
     - +11.7
     - 0 edges short of tracks
     - 0
     - 77,192
     - 12,526
   * - Release 2.2, chains cut at 9 and 15, whole sign-off with ``--record`` (release_2_2.rst)
     - fc5a78a, views 1010729
     - SIGNOFF PASS (30 checks); proof and own checks passed; timing model check failed on ``drn_req_tile[3]`` (hold 5.0 ps optimistic at TT)
     - +21.0
     - 0
     - +10.7
     - 0 edges short of tracks
     - 0
     - 77,339
     - 12,529
   * - ``make ci`` from a clean checkout beside the locked files, empty home folder, four lanes, while the release run shared the machine
     - 75534ad
     - ci: 17 of 17 steps passed, 12.6 minutes
     -
     -
     -
     -
     -
     -
     -
   * - Release 2.2, port buffers at their pins, whole sign-off with ``--record`` (release_2_2.rst)
     - 7b9f5ed, views a9d5d7e
     - SIGNOFF PASS (30 checks); proof, own checks and hand-off check passed
     - +23.6
     - 0
     - +10.4
     - 0 edges short of tracks
     - 0
     - 76,844
     - 12,523
   * - ``make ci`` from a clean checkout beside the locked files, empty home folder, four lanes, while two sign-off runs shared the machine
     - a9d5d7e
     - ci: 17 of 17 steps passed, 22.2 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ``make GRADE=1200 RELEASE=2.2 grade-signoff`` from a clean checkout beside the locked files, empty home folder (release_2_2.rst)
     - 7ea5ddf
     - releases 2.1 and 2.2 built from synthesis; release 2.2 SIGNOFF PASS (31 checks) with ``--release``; proof, own checks and hand-off check passed; 53 minutes
     - +23.6
     - 0
     - +10.4
     - 0 edges short of tracks
     - 0
     - 76,844
     - 12,523
   * - ``make ci`` from a clean checkout beside the locked files, empty home folder, four lanes, while the release run shared the machine
     - 67c9767
     - ci: 17 of 17 steps passed, 13.2 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ``make signoff`` from a clean checkout beside the locked files, empty home folder, before the port buffer fix (release_2_2.rst)
     - 75534ad
     - releases 1.0 (29 checks), 1.1 ECO (31), 2.0 (31) and 2.1 (31) SIGNOFF PASS with ``--release``, records equal, proofs, own and hand-off checks passed; stopped by hand in the superseded first 2.2 layout after 196 minutes
     - +28.7 (1.0, 1.1), +12.5 (2.0, 2.1)
     - 0
     - +8.9, +9.2
     -
     - 0
     - 85,108 (2.1)
     - 13,161 (2.1)
   * - ``make ci`` from a clean checkout beside the locked files, empty home folder, four lanes, alone on the machine
     - 88fe20d
     - ci: 17 of 17 steps passed, 8.3 minutes
     -
     -
     -
     -
     -
     -
     -
   * - Release 2.3, metal-only ECO of the register port on the 2.2 layout, whole sign-off with ``--record`` (release_2_3.rst)
     - c794a65
     - SIGNOFF PASS (30 checks), frozen 15 of 15, 0 cells changed, 11 nets rerouted; proof, own checks and hand-off check passed
     - +23.6
     - 0
     - +10.4
     - ECO on M2 to M5 only
     - 0
     - 76,844
     - 12,523
   * - ``make ci`` from a clean checkout beside the locked files, empty home folder, five lanes, while the 2.3 recording run shared the machine
     - 49d405e
     - ci: 19 of 19 steps passed, 8.7 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ``make GRADE=1200 RELEASE=2.3 metal-signoff`` from a clean checkout beside the locked files, empty home folder (release_2_3.rst)
     - 48cb87e
     - release 2.2 built from synthesis and 2.3's ECO run; release 2.3 SIGNOFF PASS (31 checks) with ``--release``, record 20 of 20; proof, own checks and hand-off check passed; 28 minutes
     - +23.6
     - 0
     - +10.4
     - ECO on M2 to M5 only
     - 0
     - 76,844
     - 12,523
   * - ``make ci`` from a clean checkout beside the locked files, empty home folder, five lanes, while a whole ``make signoff`` shared the machine
     - 20f7c48
     - ci: 20 of 20 steps passed, 7.6 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ``make signoff`` from a clean checkout beside the locked files, empty home folder (release_2_3.rst)
     - 48cb87e
     - releases 1.0 (29 checks), 1.1 ECO (31), 2.0 (31), 2.1 (31), 2.2 (31) and 2.3 (31) SIGNOFF PASS with ``--release``, records equal, proofs, own and hand-off checks passed; 120 minutes, exit status 0
     - +28.7 (1.0, 1.1), +12.5 (2.0, 2.1), +23.6 (2.2, 2.3)
     - 0
     - +8.9, +9.2, +10.4
     -
     - 0
     - 76,844 (2.2, 2.3)
     - 12,523 (2.2, 2.3)
   * - ``make ci`` from a clean checkout beside the locked files, empty home folder, five lanes, alone on the machine
     - 28b9dac
     - ci: 20 of 20 steps passed, 5.8 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ``make ci`` from a clean checkout away from the locked files (its lock checks not applicable), empty home folder, five lanes, alone on the machine
     - 2ac61de
     - ci: 20 of 20 steps passed, 5.8 minutes
     -
     -
     -
     -
     -
     -
     -
   * - ``make ci`` from a clean checkout away from the locked files (its lock checks not applicable), empty home folder, five lanes, alone on the machine. The second testbench passed in the coverage and mutant checks of the 1.0 sources (a lane took 4 names while stalled), and ``stall-bench-fault`` reported 30 error lines at the ports
     - d93023e
     - ci: 21 of 21 steps passed, 10.0 minutes
     -
     -
     -
     -
     -
     -
     -
