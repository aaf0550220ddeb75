Release 2.3
===========

Release 2.3 is release 2.2's routed layout with the register port mended by a metal-only ECO (the plan's Release 2.3 section). The port no longer starts an access at a ``reg_clk`` edge that samples ``reg_rst_n`` low, its operation registers load only while ``reg_req`` is high, and the RTL's assertions hold off through a scan shift and until each unit's reset after it. It is built by ``make GRADE=1200 RELEASE=2.3 metal-finish`` in ``build/grade_1200_recovery/metal`` and signed off with ``signoff/uakari_crw_1200_reset.toml``.

The faults before the mend
--------------------------

Two scenes were added to the testbench in ``eco/register_reset_bench.patch``. The ``resets`` run ends with 18 register resets at each of six core clocks (0.833, 1.9, 3.3, 7.1, 23 and 100 ns), asserted 0 to 5 ``reg_clk`` cycles after the edge that samples ``reg_req`` high, with ``reg_req`` dropped and the lines changed to another access (a write of 0x0BAD0000 to ``ORIGIN``, a write to ``STALL1`` or a ``STATUS`` read), and reads the registers back. The ``order`` run ends with a shift of 2,500 cycles at 5 ns with random ``scan_in``, 176 entries still in the block, and then both resets in the power-up order and 50 more triangles.

On release 2.2's RTL both runs fail (``make GRADE=1200 RELEASE=2.3 metal-bench-old``, the four-state simulator at 0.833 ns). Every failing case of ``resets`` has its reset at the edge right after the one that samples ``reg_req`` high:

::

   register reset with other traffic at period 0.833 ns: 18 cases, 4 mismatches
   register reset with other traffic at period 1.900 ns: 18 cases, 3 mismatches
   ...
   register reset with other traffic at period 100.000 ns: 18 cases, 3 mismatches
   ORIGIN reads 0bad0000 after the register reset, expected 00000100 (period 0.833 ns, read of 1, register reset of 2 cycles 0 after reg_req rose, write of 0bad0000 to 0 on the pins, ...)
   metal-bench-old: test=resets fails on release 2.2's RTL as it must, 19 error lines
   metal-bench-old: test=order fails on release 2.2's RTL as it must, 4180 error lines

The ``order`` run's failures are failed assertions of the RTL, 15 at ``crw_stepper.sv`` line 313 during the shift, and 1,784 at ``crw_merge.sv`` line 121 and 2,381 at ``crw_queue_writer.sv`` line 204 from the shift on. On the mended RTL both runs pass in sign-off's bench check, with these lines in the logs of ``resets`` and ``order``:

::

   register reset with other traffic at period 0.833 ns: 18 cases, 0 mismatches
   ...
   register reset with other traffic at period 100.000 ns: 18 cases, 0 mismatches
   BENCH PASS
   scan shift: 520 triangles accepted, 176 entries outstanding in 132 tiles
   scan exit: clk edge m 6215, n 6234
   BENCH PASS

The ten other runs pass on both RTLs. Given the ``idle`` run, which passes on release 2.2's RTL, ``metal-bench-old`` stops with an error, as it must. The earlier sweeps of ``resets``, which abandon accesses with the lines held, pass on release 2.2's RTL as well, which is why the fault went unseen.

The ECO
-------

``flow/spare_eco_reset.tcl`` finds the start term as the one load of ``idle`` beside the operation clock gate and checks that its ``A1`` is the request flop through an inverter. It takes four spares of groups 47 and 48, next to the port at the south edge, routes on M2 to M5 and writes the database only with no router marker, no cell changed and no wire on the held layers changed.

.. list-table::
   :header-rows: 1
   :widths: 18 20 18 44

   * - Gate
     - Cell
     - At (um)
     - Pins
   * - reset_low
     - ``spare_48_inv``
     - 105.41, 6.88
     - A = ``reg_rst_n`` behind its buffer
   * - request_live
     - ``spare_48_nor2_1``
     - 105.08, 7.16
     - A = request flop's QN, B = reset_low
   * - enable_low
     - ``spare_48_nand2_1``
     - 104.44, 6.88
     - A = ``idle``, B = ``reg_req`` behind its buffer
   * - operation_enable
     - ``spare_47_inv``
     - 102.33, 6.62
     - A = enable_low
   * - start term
     - ``u_regs._099_`` (AO21)
     - 107.51, 2.29
     - A1 = request_live, was the inverted request flop
   * - operation clock gate
     - ``u_regs.u_gate_operation.u_icg``
     - 100.39, 4.72
     - ENA = operation_enable, was ``idle``

From the stage's log:

::

   Spare ECO: 11 nets touched, 4 routed again, 0 DRC markers, 0 nets changed on the held layers, cells unchanged.
   After the ECO: worst setup slack at SS 16.1 ps ..., worst hold slack at FF 10.3 ps ... (as before)
   Spare ECO: into u_regs.core_request$_SDFF_PP0_, setup 3666.9 -> 1958.6 ps at SS, hold 40.7 -> 40.3 ps at FF.
   Spare ECO: into u_regs.u_gate_operation.u_icg, setup 3637.1 -> 1956.9 ps at SS, hold 90.4 -> 56.5 ps at FF.

The setup into the core request flop and the clock gate falls by 1.7 ns because ``reg_rst_n`` and ``reg_req`` now reach them, with their input delay of 1,800 ps. The new nets are 0.5 to 7.6 um long on M2 to M4.

.. image:: metal_eco_reset_port.png
   :width: 480
   :alt: The register port's corner of the layout with the four spares that the ECO took in green and its new nets in cyan

The ECO'd netlist was proved equal to the synthesis of the thrice-patched sources (``make GRADE=1200 RELEASE=2.3 metal-equiv``, 18 s). The same proof of release 2.2's final netlist against those sources failed, with a difference at ``reg_ack``, so the proof sees the change.

Before and after
----------------

Release 2.2's figures are from its recording run (``release_2_2.rst``). Release 2.3's are from ``make GRADE=1200 RELEASE=2.3 metal-signoff`` with ``METAL_SIGNOFF_FLAGS=--record`` at commit c794a65, whose sign-off run wrote the rows of ``uakari_crw_1200-reset`` in ``signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Setup at SS, hold at FF
     - +23.6 ps, +10.4 ps
     - +23.6 ps, +10.4 ps
   * - Placed cells, cell area
     - 76,844, 12,523 um2
     - the same cells, 4 spares now in use
   * - Wire
     - 427,986 um
     - 428,015 um
   * - Workload power at TT, standard cells by the instance table
     - 38.64 mW, 26.32 mW
     - 38.63 mW, 26.30 mW
   * - Idle against full load (own check)
     - 2.249 against 26.723 mW, 8.4%
     - 2.233 against 26.706 mW, 8.4%
   * - IR drop, VDD and VSS
     - 1.22%, 0.83%
     - 1.22%, 0.83%
   * - Hold buffers on scan paths, hops across gates
     - 362, 479
     - 362, 479
   * - DRC, LEF, chain file
     - 0
     - 0, equal to 2.2's

The models differ from 2.2's only at the register port, by up to 12.6 ps on ``reg_rst_n`` at SS (``doc/integration.rst``), and the model check against flat timing passed with every difference within 0.6 ps.

Recording run
-------------

::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  bench        16 of 16 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  frozen       15 of 15 items passed, 289 s
   PASS  slack        36 of 36 items passed, 305 s
   PASS  drc          3 of 3 items passed, 733 s
   PASS  ir           2 of 2 items passed, 736 s
   PASS  gatesim      24 of 24 items passed, 786 s
   PASS  mutants      2 of 2 items passed, 798 s
   PASS  rtl          7 of 7 items passed, 900 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS uakari_crw_1200-reset: 30 passed; not applicable: antenna, levels, faults, record
   equivalence: PASS, proved
   scan-sim: passed, 17 chains of 78 to 1012 flops, 16256 in all, shifted at 5.0 ns on both clocks, ...
   bounds: passed, latency 12 edges (limit 14), 84 gates over 4575 stage registers
   power-ratio: passed, idle 2.233 mW / full 26.706 mW = 8.4% (limit 15%), typical corner, extracted parasitics
   slvt_share: PASS: SLVT is 12.9% of cells, within 35%
   shared inputs: PASS: 0 cells with one net on two inputs, 530 spare cells with their inputs on a tie net counted apart
   scan paths: PASS: hops across <= 513, scan hold buffers <= 1000, length <= 1012
   final checks: 4 passed, 0 failed
   timing model check: passed
   hand-off check: passed

The goals are 0 cells added, removed, moved or resized and 11 nets rerouted, against a bound of 22. Coverage was 490 of 490 lines and 169 of 170 branches. The mutant check's one survivor is again bit 32 of an evaluator's accept sum, which ``make GRADE=1200 RELEASE=2.3 metal-mutant-equiv`` proves equivalent on these sources, in CI.

Release run
-----------

``make GRADE=1200 RELEASE=2.3 metal-signoff`` from a fresh clone of commit 48cb87e beside the locked files, with an empty home folder, built release 2.2 from synthesis, ran the ECO and gave SIGNOFF PASS with ``--release`` for release 2.3, with the proof, the own checks and the hand-off check passing, in 28 minutes with exit status 0. It shared the machine with the start of a whole ``make signoff`` from another clone of the same commit. Its 2.2 and 2.3 final netlists and 2.3 DEF equal those of the recording run byte for byte.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  frozen       15 of 15 items passed, 319 s
   PASS  drc          3 of 3 items passed, 998 s
   PASS  rtl          7 of 7 items passed, 1042 s
   PASS  mutants      2 of 2 items passed, 1074 s
   PASS  gatesim      24 of 24 items passed, 1144 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS uakari_crw_1200-reset: 31 passed; not applicable: antenna, levels, faults
   equivalence: PASS, proved
   power-ratio: passed, idle 2.233 mW / full 26.706 mW = 8.4% (limit 15%), typical corner, extracted parasitics
   scan paths: PASS: hops across <= 513, scan hold buffers <= 1000, length <= 1012
   final checks: 4 passed, 0 failed
   timing model check: passed
   hand-off check: passed

A whole ``make signoff`` from another fresh clone of 48cb87e, started beside that run with an empty home folder, rebuilt and signed off every release in turn and ended with exit status 0 after 120 minutes. Every record check passed, and the 2.1 and 2.3 final netlists equal those of this session's builds byte for byte.

::

   SIGNOFF PASS uakari_crw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uakari_crw-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS uakari_crw_1200: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS uakari_crw_1200-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS uakari_crw_1200-recovery: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS uakari_crw_1200-reset: 31 passed; not applicable: antenna, levels, faults

After each but the first came the proof of its final netlist (``equivalence: PASS, proved``), its own checks (``final checks: 4 passed, 0 failed``, with the idle ratios 8.0%, 7.6%, 7.6%, 8.4% and 8.4%) and its hand-off check (``timing model check: passed``, ``hand-off check: passed``).

Sampled or left to simulation
-----------------------------

* The DRC deck ran on a sample of the die's windows, as in every release.
* The RTL check proved 15,062 of 16,256 registers' next states and left the rest to 64 random runs of 20,000 cycles, which found no difference. The project's proof of the final netlist against the patched RTL passed.
* The new scenes start each access with the port idle, and meet no reset while an access waits behind a cancel. Once release 2.2's port has cleared ``STALL1``, later cases cannot see another write to it.
* The way round for releases 1.0 to 2.2 that the integration notes give follows from the port's logic and was not simulated. The new scenes were not run on the RTL of releases 1.0 to 2.1, whose start term is the same.
* Power and IR drop rest on one workload run without cell delays and on the SRAMs' stated power. They are estimates.
