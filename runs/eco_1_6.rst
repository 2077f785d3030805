Release 1.6: revision 4 as a metal-only change
==============================================

Release 1.6 makes revision 4 (``IDENT`` 0x4B500004) on release 1.5's base,
laid out as taped out and held to ``runs/eco_base.sha256``, with metal and
via layers only. Every window that would start its forward transform 65 or
more cycles late is dropped, with its CPI where that CPI could still
report, so no CPI inherits more than 64 cycles of lateness (specification,
Late last window; design review, R31 and R36 to R40). ``rtl/``, ``tb/``,
``tests/`` and ``model/`` stay revision 3, and ``eco/rtl.patch``,
``eco/bench.patch`` and ``eco/tests.patch`` hold revision 4. Every figure
below comes from the run named with it.

The change
----------

The RTL change touches the sequencer and the register file only
(``eco/rtl.patch``):

- A 7-bit LFSR restarts in each window's due cycle and raises ``due_late``
  in the cycle in which the waiting window would start 65 cycles late. An
  LFSR keeps each stage one gate deep, which matters on spare cells spread
  over the block.
- ``due_same`` records whether a ``tbi_cpi`` came after the due window
  completed. A drop of a window of the CPI being framed ends its framing
  and sets ``CPI_EARLY``, so that ``DROPPED_CPI`` takes the count of the
  half being filled through the early CPI's path.
- ``discard`` frees the buffer of the window that is loading at such a
  drop when that window completes (design review, R36).
- ``IDENT`` reads 0x4B500004, and a one-unit build stops at elaboration
  (R26).

Normal operation is unchanged to the cycle: the ``same_ports`` runs of the
late-window sweep find every port of revision 4 changing in the same cycles
to the same values as revision 3's, ``IDENT`` aside (102,004, 198,071 and
197,527 port changes). The range line stays 2,400 cycles, the report
latency 10,980 cycles and each 256-point transform 2,112 of 2,128 cycles
(the sign-off's bench figures, below).

The patch
---------

``make eco-patch`` (``eco/derive_patch.py``, 1,048,576 vectors):

.. code-block:: text

   27 points differ with 10 spare flip-flops claimed
   patch: 71 gates, 17 pins moved, 42 base nets used
   PASS: the patched base matches the new netlist at every register next state, clock gate, output and macro pin (5045 registers, 1048576 vectors)

The 71 cells are 61 gates and 10 flip-flops (``late_timer[6:0]``,
``due_late``, ``due_same`` and ``discard``). The 17 moved pins are the data
pins of three ``acc_rdata`` bits, ``framing``, ``cpi_dropped``,
``status_set[3]``, ``due_running``, ``rtu0_start``, ``unit0_ending``,
``unit0_step[1:0]``, ``load_ptr[2:0]`` and bit 1 of the three buffer
states. ``make eco-edits`` took 77 spares, six of them buffers that split
nets over the fan-out limit, in 12 of the 20 clusters. ``make
eco-spare-report`` on the ECO'd DEF:

.. code-block:: text

   spare_report: 77 taken by the change, 423 left
   spare_report:   sg13g2_o21ai_1           40,  13 taken,  27 left
   spare_report:   sg13g2_nand2_1           60,  11 taken,  49 left
   spare_report:   sg13g2_and2_1            20,  11 taken,   9 left
   spare_report:   sg13g2_sdfrbpq_1         40,  10 taken,  30 left
   spare_report:   cluster 11 at (  908.4,   620.2) um, 25 cells, 19 taken, 6 left
   spare_report:   cluster 09 at (  893.1,   908.9) um, 25 cells, 14 taken, 11 left
   spare_report:   cluster 08 at (  878.6,   385.7) um, 25 cells, 13 taken, 12 left
   spare_report:   cluster 14 at ( 1095.8,   925.2) um, 25 cells, 11 taken, 14 left

``runs/eco_1_6_spares.txt`` lists each spare with its gate, as the script
wrote it. Clusters 00 to 04, 06, 17, 18 and 19 are untouched.

``make eco-mask-diff`` compared the GDS of the base and of the change:
every placed cell (312,650 including fill) is the same, and nine masks
change, Metal1 to Metal5 and Via1 to Via4. TopVia1 to TopMetal2 are
unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Polygons that differ
     - Area (um2)
   * - Metal1 / Via1
     - 217 / 275
     - 11.6 / 6.8
   * - Metal2 / Via2
     - 715 / 719
     - 655.7 / 24.9
   * - Metal3 / Via3
     - 445 / 281
     - 706.4 / 10.1
   * - Metal4 / Via4
     - 286 / 299
     - 4,099.9 / 10.8
   * - Metal5
     - 145
     - 1,706.0

Attempts
--------

The only spare cluster within 200 um of the sequencer is cluster 11, with
25 cells, three NAND2 and two O21AI among them. The next lie 290 to 450 um
away, and a 1x spare driving such a wire costs 0.6 to 1.4 ns at slow. Each
attempt below was routed (``make eco-final-def``) and timed with ``make
eco-timing`` at slow in mode ``func``. The base's own slack at 7.40 ns is
+0.80 ns at ``acc_rdata[2]``, +1.50 to +1.70 ns at the buffer states and
+2.2 to +2.4 ns at ``load_ptr``, ``framing`` and ``due_running``
(``flow/endpoint_slack.tcl`` on the base).

.. list-table::
   :header-rows: 1
   :widths: 4 38 10 8 10 10 28

   * - No.
     - Change
     - Gates (flops)
     - Spares
     - 8.51 ns
     - 7.40 ns
     - Worst path at 7.40 ns
   * - 1
     - binary due count widened to 7 bits, drop bound decoded in the
       cycle
     - 75 (4)
     - 80
     - -3.295
     - -4.405
     - ``due_count[3]`` to ``framing``, ten spares in five clusters
   * - 2
     - bound registered in ``due_late``, count of a drop while framed by
       a select
     - 83 (5)
     - 89
     - -2.098
     - -3.208
     - the widened count's carry chain across clusters 13, 08 and 10
   * - 3
     - LFSR timer, the discard of the review's R36, spare mapping that
       shortens the patch's wires by moves and swaps (59,932 to 41,320 um)
     - 95 (11)
     - 101
     - -0.271
     - -1.381
     - ``window_done`` to ``buffer_state[1][1]`` through cluster 13
   * - 4
     - ``CPI_EARLY`` at a drop while framed, so the count takes the early
       CPI's path, flags restarted after completion, derivation prefers
       forms with one gate after late old data
     - 71 (10)
     - 77
     - +0.782
     - -0.328
     - ``window_done`` to ``buffer_state[0][1]`` through cluster 16
   * - 5
     - as 4, with the base nets of the slow paths of attempts 3 and 4
       weighted tenfold
     - 71 (10)
     - 77
     - +0.790
     - -0.320
     - the same
   * - 6
     - as 4, the gates placed heaviest first by the base slack of the
       registers that they feed (the release)
     - 71 (10)
     - 77
     - +0.567
     - -0.543
     - ``due_running`` to ``unit0_step[1]`` through cluster 12

A per-buffer copy of ``discard`` gave ``buffer_state`` a single gate after
its late old data, but took 88 gates and missed by 1.3 ns at 8.51 ns. A
second mapping pass that weighted the nets slow in attempt 6 missed by
0.91 ns at 7.40 ns. Attempt 5's weights came from the timing of an earlier
patch, so they do not carry to a rebuilt change. Attempt 6 needs no earlier
run, holds 8.51 ns, and is the release.

The table's slacks come from ``make eco-timing``, which times the touched
nets on the router's extraction. The whole runs of attempt 6 read +0.536 ns
at 8.51 ns and -0.574 ns at 7.40 ns (below).

**The 135 MHz grade is not met in metal.** At 7.40 ns the ECO'd layout
misses setup at slow by 0.574 ns on six endpoints, all on paths from the
sequencer's registers through spares 300 to 600 um away:

.. code-block:: text

   -0.5739 u_sequencer.due_running to u_sequencer.unit0_step[1]
   -0.3272 u_sequencer.due_running to u_sequencer.unit0_step[0]
   -0.3130 u_sequencer.due_running to u_sequencer.rtu0_start
   -0.1420 u_loader.window_open to u_sequencer.buffer_state[1][1]
   -0.0124 u_sequencer.due_running to u_sequencer.status_set[3]
 Cluster 11 holds 19 of the patch's cells and has no NAND2 or O21AI
left, and the base is not rebuilt in this release. Revision 4 at 135 MHz therefore
stays open (open items, design review R35). Revision 3 at 135 MHz remains
release 1.5.

Sign-off
--------

Both whole runs, with ``--record`` and the lock, on the layout of attempt 6
(``signoff run signoff/kippen_pcd_eco.toml --record`` and the same with
``signoff/kippen_pcd_eco_135.toml``):

.. code-block:: text

   SIGNOFF PASS kippen_pcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL kippen_pcd_eco_135 (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -0.57386 ns (at least 0), u_sequencer.due_running$_DFFE_PP0P_/Q to u_sequencer.unit0_step[1]$_DFFE_PP0P_/D; 6 of 10943 endpoints miss, by 1.379 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - 8.51 ns
     - 7.40 ns
   * - setup at slow, mode ``func``
     - +0.536 ns (``due_running`` to ``unit0_step[1]``)
     - -0.574 ns, six endpoints
   * - hold at fast / typ / slow
     - +0.118 / +0.199 / +0.313 ns
     - the same
   * - power in the workload (goal)
     - 23.616 mW (25.7)
     - 26.746 mW (28.5)
   * - static IR drop
     - 0.047%
     - 0.053%
   * - cells added, moved, removed, resized
     - 0, 0, 0, 0
     - the same
   * - nets rerouted
     - 153
     - the same
   * - mutants killed (sign-off's draw)
     - 90%
     - 90%

The thinnest hold path at fast is release 1.5's, ``reg_addr[3]`` to
``u_cfg_port.hold_addr[3]`` at +0.118 ns, since the patch takes no hold
path that thin. ``frozen`` passed its ten items at both grades, and the
bench, coverage and mutant checks ran on the patched copy with the bench
at each grade's period. Equivalence of the synthesized, placed and routed
netlists with revision 4's RTL passed in both runs (``equiv``, ``rtl``).
``make eco-mask-diff`` and ``make eco-spare-report`` are above.

Tests
-----

``sh eco/tests.sh`` in the workspace gave ``14 passed, 0 failed`` in
990 s: the late-window sweep with ``--strict --all`` on revision 4's RTL
(92 s), synthesized netlist (239 s) and routed ECO netlist (222 s), the
sweep's ``carry_drop``, ``carry_overrun`` and ``leftover`` failing on
revision 3 as they must, the bench's ``late_kept`` and ``late_dropped`` on
revision 4 and ``late_dropped`` failing on revision 3, the unit tests
(range units, corner turn, register file, port, wrappers, sequencer and
smoke), the one-unit refusal (and its failure on revision 3), the four-state reset check on the
patched RTL and the chained four-copy bench (19 runs). ``sh eco/mutants.sh``
killed 31 of 32 mutants of the new logic in 2,349 s. The survivor,
``started_without_running``, changes a flag restart that only a discarded
window reaches, after which no window waits before the next completes, and
is listed as unobservable with that reason. ``tests/late_window/README.rst``
of the patched copy gives the sweep's runs and figures, and
``tb/README.rst`` the bench's revised runs. The views were compared only in
the clean checkout (``runs/release.rst``).
