Views against the sign-off's timer
==================================

Release 1.0's Liberty views were written by the router from its own
extraction and checked by the router's timer on that extraction. These runs
measured them against OpenROAD, the sign-off's timer, on the sign-off's own
parasitics (the SPEF of each corner that a run of its ``parasitics`` check
writes), found why the two disagreed, and then checked the views of release
1.1. Every check compares each arc at 26 slew and load points
(specification, Liberty views), 25,412 comparisons a corner and mode, to
2% or 20 ps.

All runs were made on this machine on 2026-12-20. The layout of release
1.0 was rebuilt from commit 1882283; its DEF and netlist equal the seventh
whole run's byte for byte.

Release 1.0's views on the sign-off's parasitics
------------------------------------------------

First, release 1.0's own check with OpenROAD as the timer
(``VIEW_CHECK_TIMER=openroad``), on the sign-off's SPEF instead of the
router's, at slow:

.. code-block:: text

   # capacitance: 192 comparisons, largest difference 4.7 fF, reg_wdata[10] capacitance (min) at point -
   # clock_to_output: 8216 comparisons, largest difference 309.2 ps, reg_clk rise to reg_rdata[10] rise (late) at point c0.01_d2.5074_l0.3
   # clock_tree: 208 comparisons, largest difference 8.5 ps, clk insertion rise (max) at point c2.5074_d0.01_l0.001
   # hold: 4264 comparisons, largest difference 21.9 ps, hold scan_in[7] rise to clk rise at point c0.12_d1.0_l0.14
   # setup: 4316 comparisons, largest difference 24.6 ps, setup scan_in[7] rise to clk rise at point c0.12_d1.0_l0.14
   # transition: 8216 comparisons, largest difference 407.6 ps, reg_clk rise to reg_rdata[10] rise transition (early) at point c0.01_d2.5074_l0.3
   # slow: 25412 comparisons at 26 points, 7942 failures, FAIL

The points at the constraints' 10 fF load failed at two arcs each, every
other point at 305 to 458 arcs, and 98 input capacitances failed. The
router's timer, on the same views and the same SPEF, found these failures,
the same in both modes, none of them at an output:

.. list-table::
   :header-rows: 1

   * - Corner
     - Failures (func and shift alike)
     - Worst
   * - slow
     - 165: 43 setup and 24 hold arcs, 98 input capacitances
     - setup ``scan_in[7]`` rise, 24.7 ps (6.0%); capacitance of
       ``reg_wdata[10]``, 4.7 fF
   * - typical
     - 94 input capacitances
     - ``reg_wdata[10]``, 4.2 fF
   * - fast
     - 94 input capacitances
     - ``reg_wdata[10]``, 3.7 fF

These 94 to 165 failures are the views' own: they were written on the
router's extraction, whose nets differ from the sign-off's by a few
percent (release 1.0 measured 2% more capacitance in all), and they fail
wherever a port's own wire is long enough for that to show.

The worst arc, side by side
---------------------------

``make port-arc-report`` (``flow/port_arc_report.tcl``) reads the routed
layout and the sign-off's slow SPEF in each timer, times the design once
at the constraints' 10 fF, sets 300 fF on ``reg_rdata[10]`` with the
slowest data and fastest clock slews, reports the arc, reads the SPEF again
and reports it once more. Excerpts, rising edge:

.. list-table::
   :header-rows: 1

   * - 
     - OpenROAD, load set after timing
     - OpenROAD, SPEF read again
     - router's timer, either way
   * - driver of the port net
     - ``output5002/X``, ``sg13g2_buf_2``, at (936, 720) um
     - the same
     - the same
   * - port pin
     - (937, 1299) um, north edge
     - the same
     - the same
   * - port net's wire (SPEF)
     - not seen: total capacitance 0.300 pF, the load alone
     - 0.119 pF and 563 ohm in 13 segments; total 0.419 pF
     - 0.119 pF; total 0.419 pF
   * - delay calculation
     - table look-up at 0.300 pF, no reduced wire model
     - pi model C2 0.034 pF, Rpi 494 ohm, C1 0.385 pF; Ceff 0.354 pF
     - pi model C2 0.034 pF, Rpi 494 ohm, C1 0.385 pF; Ceff 0.354 pF
   * - buffer delay, slew at X
     - 0.801 ns, 0.949 ns
     - 0.918 ns, 1.118 ns
     - 0.919 ns, 1.118 ns
   * - wire delay, slew at the pin
     - 0 ns, 0.949 ns
     - 0.196 ns, 1.379 ns
     - 0.196 ns, 1.375 ns

OpenROAD drops the wires of a net whose load is changed after the design
has been timed, and times it with its pin capacitance alone until the SPEF
is read again. The router's timer keeps them. The check set each point's
load after timing the one before, so OpenROAD's reference missed every
output's wire at every load but the first: 118 ps of delay and 430 ps of
transition on this arc. That is the disagreement that release 1.0 reported
as "117 ps in delay and 160 ps in transition at 300 fF" (there measured on
the router's SPEF). The views were right; the reference was not. The same
run showed the cause of the large figures themselves: the port's buffer
stood 583 um from its pin, so the port net carried a wire of 0.12 pF.

The check now times the points in order of their load and reads the SPEF
again at each new load, with both timers.

With the corrected check
------------------------

.. list-table::
   :header-rows: 1

   * - Views (layout of release 1.0)
     - Timer
     - slow
     - typical
     - fast
   * - release 1.0's, router's extraction
     - OpenROAD
     - 160 failures: 98 input capacitances (up to 4.7 fF), 52 setup and
       hold arcs of ``scan_in[7]`` (up to 24.6 ps), 10 ``reg_clk`` output
       arcs (up to 23.7 ps)
     - 94 failures, all input capacitances (up to 4.2 fF); worst arc
       16.7 ps
     - 94 failures, all input capacitances (up to 3.7 fF); worst arc
       15.2 ps
   * - written on the sign-off's SPEF
     - OpenROAD
     - 0 failures, worst 11.6 ps (hold ``smp_valid``)
     - 0 failures, worst 10.1 ps (transition ``rpt_data[23]``)
     - 0 failures, worst 11.7 ps (transition ``rpt_data[20]``)
   * - written on the sign-off's SPEF
     - router
     - 0 failures, worst 11.4 ps (setup ``reg_req``)
     - 0 failures, worst 10.0 ps (setup ``reg_req``)
     - 0 failures, worst 8.9 ps (setup ``reg_req``)

With the reference corrected, release 1.0's views failed OpenROAD's check
by at most 24.6 ps on an arc and 4.7 fF on an input capacitance, not by
400 ps: what remained was the router's extraction, on which they were
written. Mode ``shift`` gave the same
counts: 160, 94 and 94 failures of the same kinds.

The views of mode ``shift`` written on the sign-off's SPEF passed as
well at slow and typical against OpenROAD (0 failures, worst 21.5 ps and
15.9 ps, the setup of ``reg_rst_n``); the fast check of that mode was
stopped before it ended and was not repeated on this layout.

On the sign-off's SPEF the two ``smp_valid`` hold arcs that release 1.0
listed as 20 to 33 ps apart between the timers lay within 11.6 ps at slow
and 1.6 ps at fast; the earlier figures came from the router's SPEF.

Release 1.1's layout and views
------------------------------

The port buffers then moved to their pins (Whole sign-off runs, eighth
run). On that layout the views, written on the sign-off's SPEF, first
failed OpenROAD's check at slow, in both modes, at 21 points each:

.. code-block:: text

   c0.01_d2.5074_l0.3           hold smp_valid rise to clk rise                                    0.43392   0.40372     30.2  FAIL
   # slow: 25412 comparisons at 26 points, 21 failures, FAIL

The view asked up to 30.2 ps more hold of ``smp_valid`` than OpenROAD. The
two timers' worst hold paths from ``smp_valid`` differ: the router's runs
through ``_29462_`` (``sg13g2_a22oi_1``), whose input B2 is ``smp_valid``'s
buffer and whose input A1 is the same signal through an inverter. Its
delay calculation of B2 rising to Y falling, at an input slew of 0.148 ns
and 3.25 fF:

.. list-table::
   :header-rows: 1

   * - 
     - router's timer
     - OpenROAD
   * - table value of the B2 arc
     - 0.11468 ns
     - 0.11469 ns
   * - inputs carrying one signal, switching together
     - 27.6 ps less delay, 23.0 ps less slew
     - not modelled
   * - delay on the path, 5% early derate
     - 0.08190 ns
     - 0.10814 ns (0.95 x 0.11383, the smallest of the three B2 arcs)

The tools notes quote the router's own report of this arc.

The router times inputs of a gate that carry one signal as switching
together, and its early delay of this arc is 27.6 ps below every B2 arc
of the Liberty; OpenROAD times them one by one. The views now set the
router's setting for this off in every view and check session (the
tools notes give the setting).

With that, on the eighth run's layout and the sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - OpenROAD, mode ``func``
     - 0 failures, largest difference 7.3 ps (transition of
       ``rpt_data[0]``)
     - 0 failures, 7.9 ps (the same arc)
     - 0 failures, 7.8 ps (the same arc)
   * - OpenROAD, mode ``shift``
     - 0 failures, 22.8 ps (setup of ``rst_n``), at most 84% of an arc's
       limit
     - 0 failures, 15.0 ps (the same arc)
     - 0 failures, 14.5 ps (setup of ``reg_rst_n``)
   * - router, both modes
     - 0 failures, 3.1 ps (hold of ``smp_valid``)
     - 0 failures, 2.9 ps (setup of ``smp_valid``)
     - 0 failures, 1.9 ps (the same arc)

The ``smp_valid`` hold arcs now lie within 4.0 ps of OpenROAD at slow,
2.4 ps at typical and 0.5 ps at fast. Input capacitances agree to 0.0 fF.
``make compare-handoff-spef`` found each hand-off SPEF equal to the whole
run's but for its date line.

The router's own extraction, which the post-route repair stage reads,
against the sign-off's on the same layout:

.. code-block:: text

   # slow: 5_4_eco_after_slow.spef against slow_1p08V_125C.spef
   total capacitance: 381.8 pF against 373.9 pF, ratio 1.0211
   total resistance: 6161.9 kohm against 6186.0 kohm, ratio 0.9961
   net capacitance ratio over 27190 nets: 5% 0.986, median 1.060, 95% 1.204
   timed with the repair SPEF: slow  func   setup WNS   1.080 ns  TNS    0.000 ns  hold WNS   0.334 ns
   timed with the signoff SPEF: slow  func   setup WNS   1.187 ns  TNS    0.000 ns  hold WNS   0.332 ns

It holds 2.1% more capacitance at every corner. The hand-off no longer
uses it.

``make port-arc-report`` on this layout shows the same port: its buffer,
now ``sg13g2_buf_1`` next to the pin, drives 1.4 fF of wire (0.3 ps). With
300 fF, read after the SPEF again, both timers give a transition of
1.88 ns at the pin at slow, against 1.38 ns before through the wire: the
buffers are sized for the specification's 10 fF (72 ``sg13g2_buf_1`` and 7
``sg13g2_buf_2`` on the 79 outputs), and the views carry what a heavier
load costs.
