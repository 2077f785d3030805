Whole sign-off runs
===================

Each run is ``signoff run signoff/kippen_pcd.toml`` on the routed layout, in
both modes at the slow, typical and fast corners, with the kit's extra DRC
rules left out (``[decks] extra_rules = false``).

First run
---------

The first run read a layout of the 27,220-cell netlist taken from the flow
before the outline was frozen. It failed three checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[24], ...
   FAIL  crossings    3 of 4 items passed
         fail unlisted/func: 70 crossings with no [[crossing]] entry: u_cfg_port.ack_level (clk) to u_cfg_port.u_ack_sync.stage1 (reg_clk), ...
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for kippen_pcd: run once with --record, and commit it

No register holds more than 24 bits, so write-data bits 31:24 are ignored by
design and are now listed as allowed unread inputs. The crossings are the
handshake's request, acknowledge and ready levels, each through a two-stage
synchronizer, and the request fields and read data that those levels
qualify. They are now listed with their schemes, and the check verifies
their structure. The record needs a run with ``--record``.

Second run
----------

The second run read the layout with the frozen outline and the chains
ending on flip-flops with a reset, and recorded its figures in
``runs/signoff.csv``. Every check passed but one:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_rtu0.bottom_q[3]$_DFF_P_/Q 337.3 fF (at most 300)
         fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_rtu0.bottom_q[3]$_DFF_P_/Q 303.2 fF (at most 300)
   SIGNOFF FAIL kippen_pcd (not signed off): 28 passed; failed: electrical

The flow repairs capacitance against its own estimate with nominal wire
capacitance. Sign-off extracts the slow corner with 1.12 times that, and
the routed wire of this net ran longer than its estimate, so the flow saw
the pin just under 300 fF. The flow now repairs with 20% margins on
capacitance and slew (``CAP_MARGIN``, ``SLEW_MARGIN``).

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack (ns)
     - +0.746
     - +0.377
   * - hold slack (ns)
     - +0.013
     - +0.059
   * - cells placed
     - 33,280
     - 33,003
   * - utilization
     - 58.3%
     - 58.2%
   * - power (mW)
     - 30.20
     - 30.62
   * - static drop
     - 0.058%
     - 0.046%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

Third run
---------

The layout with the repair margins, rebuilt from synthesis by the flow, ends
in SIGNOFF PASS, and its figures are recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs
   SIGNOFF PASS

.. list-table:: Before and after the margins
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - worst pin capacitance over its limit
     - 1 pin, 337.3 fF
     - none
   * - setup slack (ns)
     - +0.377
     - +0.863
   * - hold slack (ns)
     - +0.059
     - +0.066
   * - cells placed
     - 33,003
     - 32,563
   * - power (mW)
     - 30.62
     - 30.48
   * - static drop
     - 0.046%
     - 0.040%

The project's own checks were then run one by one on the same layout, as
``make signoff`` chains them: the clock tree report, the placed-design gate,
the floorplan and scan check, the scan shift simulation and its negative
test, the reset check on both netlists, the view check, the current-density
check on this run's drop analysis and the equivalence of both netlists. All
passed. The extra DRC rules were not run.

From a clean checkout
---------------------

``make signoff`` then ran in a fresh clone of commit 9d6aae7 with an empty
build folder. The clone rebuilt the layout from synthesis in 362 s and ran
the sign-off command and the project's own checks:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS kippen_pcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   12 passed, 0 failed

Its figures equal the third run's (setup +0.863 ns, hold +0.066 ns, 32,563
cells placed, 0.040% drop), so the flow repeats exactly from the committed
files.

Fourth run: replica busy bits
-----------------------------

The RTL then gained the replica busy bits in ``CPI_STATE`` and the flag
``REPLICA_CLASH`` (design review R18), and the bench gained the runs
``port_reset`` and ``replica_busy``. The flow rebuilt the layout from
synthesis with no other change, in 151 s. A first whole run stopped at the
design check, because the sign-off bench takes at most 12 runs:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
         fail bench/runs: 13 runs (at most 12)

The ``chirp`` run left the design configuration, since its case is checked
report for report by six other runs (``tb/README.rst``). The second whole
run, with ``--record``, passed every check and wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 958 s
         note: survivor 0 (all): rtl/kp_sequencer.sv:230: u_sequencer.due_buffer is never reset
   PASS  lvs          12 of 12 items passed, 1223 s
   PASS  drc          3 of 3 items passed, 1350 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Third run
     - Fourth run
   * - cells from synthesis (sign-off count)
     - 27,212
     - 27,216
   * - cells placed
     - 32,563
     - 32,422
   * - setup slack at slow (ns)
     - +0.863
     - +1.176
   * - hold slack (ns), worst corner
     - +0.066 (fast)
     - +0.069 (slow)
   * - power (mW)
     - 30.48
     - 29.97
   * - static drop
     - 0.040%
     - 0.038%
   * - clk insertion at slow, latest pin (ns)
     - 1.516
     - 1.823
   * - clk skew at slow (ns)
     - 0.302
     - 0.334
   * - line coverage, branch coverage
     - 99%, 98%
     - 99.3%, 98.0%
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The tree came out with 885 clock buffers against 932, and its latest pin
arrives 0.3 ns later at slow, still well inside the specification's 2.7 ns
and 0.6 ns of skew. The global route's final report counts one Metal4 edge
over its reserve, and the detailed router finished with no violation. The
project's own checks then passed one by one on the same layout: clock
report, placed-design gate, floorplan and scan check, scan shift through all
nine chains and its negative test, the reset check on both netlists, the
view check (worst 13.5 ps at fast), current density (8.8% of the limit at
worst, on this run's drop analysis) and the equivalence of both netlists.

Fifth run: busy bits across all work buffers
--------------------------------------------

The fourth run's mutant check left one survivor in the new code, a constant
of the busy term of one buffer's forward transform. The last windows of the
CPIs followed by a replica change sat in buffers 0 and 1 only, so buffer 2
was never watched. The ``replica_busy`` case now has four CPIs (A, B, A, B)
and the run fails unless those last windows fill all three buffers. A fifth
whole run with ``--record``, on the same layout, passed with the same
figures, and the mutant is caught:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 945 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Mutants
   :header-rows: 1

   * - Draw
     - Fourth run
     - Fifth run
   * - all modules (at least 26 of 30)
     - 26 of 30
     - 27 of 30
   * - control logic (at least 14 of 20)
     - 17 of 20
     - 17 of 20

``make signoff`` in a fresh clone of commit 8f4faf3, which has the fourth
run's bench, rebuilt the layout from synthesis in 293 s and gave SIGNOFF
PASS with the record check passed (17 of 17 figures as recorded) and 12 of
12 own checks passed, so the layout repeats exactly from the committed
files. In that clone the ``lock``
check was not applicable, since the locked files are not found outside the
project's own checkout.

Sixth run: a Doppler rounding tie
---------------------------------

The fifth run still left a mutant that turns the Doppler scale unit's
round-half-to-even into round-half-up. It shows only at an exact tie, and
no committed case put one into a reported cell. The ``saturation`` case now
has a second CPI whose generator raises an echo in one pulse until the
model and a one-mutant copy of it disagree on a reported magnitude (79
against 80 in bin 6 of gate 70). A sixth whole run with ``--record``, on
the same layout, passed with the same figures:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 847 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Mutants
   :header-rows: 1

   * - Draw
     - Fifth run
     - Sixth run
   * - all modules (at least 26 of 30)
     - 27 of 30
     - 28 of 30
   * - control logic (at least 14 of 20)
     - 17 of 20
     - 17 of 20

``make signoff`` then ran in a fresh clone of commit d26e44c, which holds
the sixth run's bench and record. It rebuilt the layout from synthesis in
317 s and gave SIGNOFF PASS, with 17 of 17 recorded figures matched and 28
of 30 mutants caught, and its 12 own checks passed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ...
   12 passed, 0 failed

An earlier clone, of commit 6941997 with the fifth run's bench, gave the
same layout figures and passed as well.

Seventh run: the post-route repair and the die-area goal
--------------------------------------------------------

The locked limits gained the frozen outline as a goal (``die_area_um2`` at
most 2,697,033 um2), and the flow gained the post-route repair stage, which
added hold buffers to 0.1 ns at every corner (First post-route repair in
these runs). The layout was rebuilt on this machine from the RTL of the
sixth run, and the seventh whole run, with ``--record``, passed on it:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 526 s
   PASS  lvs          12 of 12 items passed, 644 s
   PASS  drc          3 of 3 items passed, 697 s
   figures: bench_range_line_cycles=2400 bench_report_latency_cycles=10980 synth_cells=27216 die_area_um2=2.697e+06 core_area_um2=2.6557e+06 cell_area_um2=5.8585e+05 wire_length_um=2.2652e+06 power_mw=30.021 period_ns=8.51 setup_slack_ns=1.1781 hold_slack_ns=0.12707 ...
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth run
     - Seventh run
   * - die area (um2), goal at most 2,697,033
     - 2,697,033 (not judged)
     - 2,697,033
   * - setup slack at slow (ns)
     - +1.176
     - +1.178
   * - hold slack, slow / typical / fast (ns)
     - +0.137 / +0.117 / +0.069
     - +0.311 / +0.214 / +0.127
   * - cells as placed
     - 32,422
     - 33,166
   * - cell area (um2)
     - 580,272
     - 585,850
   * - power (mW)
     - 29.97
     - 30.02
   * - mutants, all / control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The same five mutants survive as in the sixth run. Coverage stayed at 99.31%
of lines and 98.05% of branches, and the static drop at 0.038%.

Eighth run: port buffers at their pins
--------------------------------------

The hook before timing repair now moves each port's buffer to its pin
(``flow/port_buffers.tcl``), which put 163 port buffers within 36 um of
their pins; global placement had left them up to 648 um away (Views
against the sign-off's timer, in these runs). The layout was rebuilt from
the same synthesized netlist with eight threads. The post-route repair
stage ran on the new layout and changed 902 cells, with hold at fast going
from +0.043 to +0.131 ns on its own extraction (``5_4_eco.rpt``):

.. code-block:: text

   # 1580 nets touched, 248 wires taken up
   # before setup_slow 1.079 hold_slow 0.082 setup_typ 3.135 hold_typ 0.068 setup_fast 3.602 hold_fast 0.043 slew 0 capacitance 0 fanout 0 cells 314880
   # after setup_slow 1.080 hold_slow 0.334 setup_typ 3.052 hold_typ 0.220 setup_fast 3.546 hold_fast 0.131 slew 0 capacitance 0 fanout 0 cells 314035

The eighth whole run, with ``--record``, passed on the result:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  slack        39 of 39 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 674 s
   PASS  lvs          12 of 12 items passed, 785 s
   PASS  drc          3 of 3 items passed, 863 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_range_line_cycles=2400 bench_report_latency_cycles=10980 synth_cells=27216 die_area_um2=2.697e+06 core_area_um2=2.6557e+06 cell_area_um2=5.8661e+05 wire_length_um=2.2607e+06 power_mw=30.075 period_ns=8.51 setup_slack_ns=1.1872 hold_slack_ns=0.13201 ...
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A run without ``--record`` on the same layout, the one in ``make signoff``
just before, passed with all 17 recorded figures of the seventh run
within their bounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh run
     - Eighth run
   * - setup slack at slow (ns)
     - +1.178
     - +1.187
   * - hold slack, slow / typical / fast (ns)
     - +0.311 / +0.214 / +0.127
     - +0.332 / +0.214 / +0.132
   * - cells as placed
     - 33,166
     - 33,193
   * - cell area (um2)
     - 585,850
     - 586,606
   * - wire length (m)
     - 2.265
     - 2.261
   * - power (mW)
     - 30.02
     - 30.07
   * - static drop (worst rail)
     - 0.038%
     - 0.079%
   * - mutants, all / control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Coverage stayed at 99.31% of lines and 98.05% of branches. The static drop
doubled but stays under a fortieth of its 3% limit.

Ninth run: spare cells and the output drive
-------------------------------------------

The base of release 1.2 holds 500 spare cells and drives every output with
``sg13g2_buf_4`` at least (``runs/eco_1_2.rst``). The ninth whole run, with
``--record``, passed on it: setup +1.214 ns at slow, hold +0.130 ns at fast,
34,008 cells as placed, 30.30 mW and 0.040% of static drop.

.. code-block:: text

   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.3: clock gating on a new base
---------------------------------------

Release 1.3's base, laid out anew from the RTL with revision 2 folded in and
the power section's clock gates (``runs/power_1_3.rst``), was run whole three
times on the same layout. The first two, without ``--record``, failed only
the record, whose power was still release 1.2's:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 23.551, recorded as 30.3 (within 0.606)
   SIGNOFF FAIL kippen_pcd (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The tenth run, with ``--record``, passed: setup +1.072 ns at slow, hold
+0.010 ns at fast, 34,223 cells as placed, 23.551 mW and 0.036% of static
drop. The power goal of 25.7 mW passed among the goals.

.. code-block:: text

   PASS  power        4 of 4 items passed, 286 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 510 s
           note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO runs
--------

The ECO'd layout has its own configuration, ``signoff/kippen_pcd_eco.toml``,
and its own rows in ``runs/signoff.csv`` (name ``kippen_pcd_eco``). Its first
whole run failed ``electrical`` on one pin over the fan-out limit, which the
patch had caused; the second, after a spare buffer split that net, passed
with ``--record``:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 149 s
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst _24453_/Y 9 (at most 8)
   SIGNOFF FAIL kippen_pcd_eco (not signed off): 29 passed; failed: electrical; ...

   PASS  frozen       10 of 10 items passed, 193 s
   SIGNOFF PASS kippen_pcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Those rows were release 1.2's and left ``runs/signoff.csv`` with release 1.3.
Release 1.4's change (``runs/eco_1_4.rst``) on release 1.3's base was run
whole twice on the same layout. The first run failed only ``record``, for
want of a row; the second, with ``--record``, passed and wrote the rows of
``kippen_pcd_eco``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 263 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=26804 ... power_mw=23.559 period_ns=8.51 setup_slack_ns=1.0722 hold_slack_ns=0.011192 ...
   SIGNOFF PASS kippen_pcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Extra DRC rules
---------------

The kit's extra rules, which every whole run leaves out, were first run on
the third run's GDS (``--only drc`` with ``extra_rules = true``, 12 cores).
After 80 minutes the main deck (front end, back end and wells) and four of
the six extra-rule groups had finished with no marker. The other two groups,
each on one core, had not finished after 73 minutes and were stopped.

They were then run to the end on the signed-off GDS of the fourth to sixth
runs, by ``make drc-extra``: a copy of the configuration with
``extra_rules = true`` and every time-out raised fourfold (``patience = 4``),
on three cores. The check passed after 11,200 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11200 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, ...
         note: density was not checked

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Run time
   * - front end, back end, wells
     - 0, 0, 0
     - 8, 6 and 10 minutes
   * - extra groups 1, 2, 3 and 5
     - 0 each
     - 10 to 21 minutes
   * - extra group 0
     - 0
     - 112 minutes
   * - extra group 4
     - 0
     - 176 minutes

The run times are the decks' own, on one core each. The decks waited for a
free core, so the run took longer than its longest deck.

Density and metal fill were not checked, and the SRAM macros are black boxes
to the decks.

On the release layout, with the post-route repair, ``make drc-extra`` ran
again and passed after 6,438 s, with no marker in any deck (Release 1.0, in
these runs).
