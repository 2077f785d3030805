Release 1.4: revision 3 as a metal-only change
==============================================

Release 1.4 makes revision 3 (design review, R24) on release 1.3's base,
laid out as taped out, with metal and via layers only. A CPI whose last
window would start its forward transform 65 or more cycles late is dropped
without reports, and an early ``tbi_cpi`` flags the CPI that it aborts in
the same way (specification, Late last window; interface description,
Dropped CPIs). ``rtl/`` stays revision 2, and ``eco/rtl.patch`` holds the
change. Every figure below comes from the run named with it.

The change
----------

The RTL change touches the sequencer and the register file only. The drop
sends the last window through unit 0's usual start and release without a
transform, stops the CPI's post-CPI timeline and loads a one-cycle flag,
and the register file adds ``STATUS`` bit 7 and bits 11:8. Synthesis of the
patched copy gave 26,795 cells and 5,035 registers, six more than revision
2: ``u_sequencer.cpi_dropped``, ``u_sequencer.dropped_cpi[3:0]`` and
``u_regs.status[7]``.

The first patch put the new flip-flops' capture of the CPI count behind the
early-CPI decode, which arrives late in the cycle, and behind spares up to
600 um away: setup at slow missed by 2.5 ns and 15 pins broke the slew
limit. Three changes mended it before the layout below. The count is now
loaded one cycle after the drop from the parameter set of the CPI's half,
``eco/derive_patch.py`` prices the scarce masters (two multiplexers a
cluster) above NAND and NOR gates, and ``eco/map_spares.py`` splits a patch
net over the fan-out limit of 8.

A later patch passed the derivation's random check on 1,048,576 vectors but
left the equivalence proof without an answer. Its new next state of
``u_sequencer.post_running`` differed from the RTL's only in states where a
drop and a CPI's last window coincide, which no run can reach and no
random vector hit. The RTL now lets the drop stop the timeline after the
other updates, which gives the same function in every reachable state and a
patch that the proof accepts.

The patch
---------

``make eco-patch`` (``eco/derive_patch.py``, 1,048,576 vectors):

.. code-block:: text

   17 points differ with 6 spare flip-flops claimed
   patch: 57 gates, 11 pins moved, 42 base nets used
   PASS: the patched base matches the new netlist at every register next state, clock gate, output and macro pin (5035 registers, 1048576 vectors)

.. list-table::
   :header-rows: 1

   * - Master
     - Used
     - Spares in the base
   * - ``sg13g2_nand2_1``
     - 15
     - 60
   * - ``sg13g2_o21ai_1``
     - 8
     - 40
   * - ``sg13g2_a21oi_1``, ``sg13g2_inv_1``, ``sg13g2_nor2_1``
     - 6 each
     - 40, 60, 60
   * - ``sg13g2_sdfrbpq_1``
     - 6
     - 40
   * - ``sg13g2_mux2_1``
     - 5
     - 40
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 4, 1
     - 20 each
   * - ``sg13g2_buf_1``, splitting nets
     - 3
     - 20

The six new registers take spare flip-flops. Each keeps its clock pin on
the ``clk`` leaf that it was placed on, and its reset pin moves from the
cluster's tie cell to a reset net of its unit (``net8371`` in the register
file, ``net8385`` in the sequencer). Eleven register data pins of the base
move: ``acc_rdata[0]`` and ``[11:7]`` of the register port,
``post_running``, ``rtu0_start``, ``unit0_ending`` and ``unit0_step[1:0]``.

``make eco-edits`` (``eco/map_spares.py``) took 60 spares in clusters 06,
08, 09, 11, 13 and 14, which lie around the sequencer and the register
file, at a median of 210 um and at most 368 um from the logic they serve.
``runs/eco_1_4_spares.txt`` lists each spare with its gate, the split
buffers and the moved pins, as the script wrote it (the same from the
clean checkout).

Routing and checks
------------------

``make eco-final-def`` (``flow/metal_eco.tcl``):

.. code-block:: text

   metal_eco: 201 pins moved, 60 nets created, 113 nets touched
   metal_eco: 53 wires taken up
   [INFO DRT-0199]   Number of violations = 0.

``check_antennas`` found no violation on the new wires, and the kit's extra
DRC rules found no marker on the ECO'd GDS (``runs/release.rst``). ``make
eco-mask-diff`` compared the GDS of the base and of the change: every
placed cell (312,730 including fill) is the same, and nine masks change,
Metal1 to Metal5 and Via1 to Via4. TopVia1 to TopMetal2 are unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Polygons that differ
     - Area (um2)
   * - Metal1 / Via1
     - 157 / 193
     - 8.7 / 5.2
   * - Metal2 / Via2
     - 517 / 523
     - 672.3 / 18.6
   * - Metal3 / Via3
     - 340 / 243
     - 954.2 / 8.8
   * - Metal4 / Via4
     - 212 / 191
     - 2,521.0 / 6.9
   * - Metal5
     - 95
     - 1,314.4

The ECO'd layout as built from a clean checkout of commit d98a501 has the
DEF SHA-256 ``49cb531bb27dbd79f71930be620aced783452583b7b2872c0c773c73f65e821a``,
the routed database ``a3d4502e2ffa3fb380fc4a01cd6b3a8c779579968ba0c526176d63a2a4d391d7``
and the GDS, without its dates,
``33b751722321f0eb7b66d8cde27bf6bc75867d869c7771c3d1022eb76ce9d6fa``, the
same as in the workspace.

``make eco-equivalence`` proved the ECO'd routed netlist equal to revision
3's RTL in mode ``func`` in 12 s. The six spare flip-flops in use take
their registers' names in the proof's copy of the netlist, so that the
proof pairs them; without that it ran out of its 600 s budget twice.

Sign-off
--------

The ECO's whole sign-off run (``signoff/kippen_pcd_eco.toml``, on the
patched sources and the ECO'd layout) passed every check but ``record``,
since ``runs/signoff.csv`` had no row for the configuration yet. The run
with ``--record`` followed on the same layout (``runs/signoff_whole.rst``).

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 263 s
   PASS  power        4 of 4 items passed, 427 s
   PASS  mutants      2 of 2 items passed, 632 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for kippen_pcd_eco: run once with --record, and commit it
   figures: ... power_mw=23.559 period_ns=8.51 setup_slack_ns=1.0722 hold_slack_ns=0.011192 ...
   SIGNOFF FAIL kippen_pcd_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (base)
     - Release 1.4 (ECO)
   * - setup at slow, ``func`` (ns)
     - +1.072
     - +1.072
   * - hold, fast / typical / slow (ns)
     - +0.010 / +0.166 / +0.134
     - +0.011 / +0.167 / +0.136
   * - ``clk`` latest arrival, slow / typ / fast (ns, clock report)
     - 1.971 / 1.255 / 0.845
     - 1.971 / 1.255 / 0.845
   * - ``clk`` skew, slow / typ / fast (ns, clock report)
     - 0.422 / 0.266 / 0.178
     - 0.422 / 0.266 / 0.178
   * - power in the workload (mW)
     - 23.551
     - 23.559
   * - static IR drop
     - 0.036%
     - 0.036%
   * - cells as placed
     - 34,223
     - 34,223, 60 spares in use
   * - range line / latency (cycles)
     - 2,400 / 10,980
     - 2,400 / 10,980
   * - mutants caught
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The ``frozen`` check held every base cell, port, pin, the outline, the clock
tree and the grid's own layers. ``make eco-clock-report`` counts 5,005
``clk`` sinks, as on the base: the spare flip-flops were on the tree from
the start. The sign-off's mutant check drew no mutant in the new logic;
``eco/mutants.sh`` draws them (Mutants of the new logic, below).

Views
-----

``make eco-views`` wrote the Liberty views, LEF and parasitics of the ECO'd
layout from the sign-off's own extraction of it, and ``make
eco-check-views`` compared them with OpenROAD's timing of that layout:
152,472 comparisons in all, at 26 points in each corner and mode, 0 failures, mode
``func`` within 12.0 ps and mode ``shift`` within 22.6 ps, at most 86% of an
arc's limit. The LEF has the base's 177 pins.

Tests
-----

``make eco-tests`` (``eco/tests.sh``) on the patched copy, its synthesized
netlist and the ECO'd netlist passed 11 steps. The late-window sweep
(``tests/late_window``, README there) passed 19 runs on the RTL and 16 on
each netlist with ``--strict``, with the two runs of design review R31 as
known misses, and on revision 2 showed R24 in 10 runs (12 known misses
with the two carry runs). The bench's ``late_kept`` and
``late_dropped`` runs pass on revision 3, and ``late_dropped`` fails on
revision 2, as it must.

Mutants of the new logic
------------------------

``eco/mutants.sh`` changes one line of revision 3's new logic at a time, in
a scratch copy, and runs the bench's ``framing``, ``late_kept`` and
``late_dropped`` runs and the unit tests of the sequencer and the register
file. It killed 17 of 18 mutants in 714 s:

.. code-block:: text

   mutant late_bound_95 (rtl/kp_sequencer.sv, 41 s): killed by framing, late_kept, sequencer_tb
   mutant late_bound_97 (rtl/kp_sequencer.sv, 36 s): killed by framing, late_dropped, sequencer_tb
   mutant next_start_1024 (rtl/kp_pkg.sv, 33 s): survived, unobservable: no window starts its forward transform 1,024 to 2,047 cycles after a CPI's last sample ...
   mutant drop_keeps_post_running (rtl/kp_sequencer.sv, 33 s): killed by late_dropped, sequencer_tb
   mutant drop_step_forward (rtl/kp_sequencer.sv, 34 s): killed by sequencer_tb
   mutant drop_starts_transform (rtl/kp_sequencer.sv, 43 s): killed by sequencer_tb
   mutant ident_revision_2 (rtl/kp_regs.sv, 41 s): killed by tb_regs
   17 of 18 killed

The survivor moves the upper bound of the drop window from 2,048 to 1,024
cycles after the last sample. No window starts in that range: a last
window starts at most about 470 cycles after the last sample, and the next
CPI's first window completes 2,048 or more cycles after it. The script
lists it as unobservable with that reason, and fails on any other survivor.
A mutant that rewrites one line into an equal form survived and made the
script exit 1, as it must.

Two mutants, a drop that starts the forward transform anyway and one that
sends unit 0 to the forward step, are killed by the sequencer's unit test
only. At the ports they would keep a replica busy a little longer after a
drop, which the interface does not specify. The sign-off's ``framing`` run
alone misses a drop that keeps the Doppler and CFAR passes, because that
case's dropped CPI happens to give no report; ``late_dropped`` and the unit
test kill it.
