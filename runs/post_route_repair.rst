First post-route repair
=======================

The post-route repair stage (``make eco``, ``flow/eco.tcl``) first ran on
the layout of the sixth whole run, rebuilt on this machine with eight
threads. It ran twice that day, and the second run is the one the flow
keeps.

First run: the flow's extraction
--------------------------------

The first run extracted the routed database with the kit's rules and the
via resistances that the database held, and read one SPEF at every corner.
Its timing of the unchanged layout against the sign-off's showed the gap:

.. list-table::
   :header-rows: 1

   * - Slack before the stage (ns)
     - Stage
     - Sign-off
   * - setup, slow
     - +1.215
     - +1.176
   * - hold, slow / typical / fast
     - +0.111 / +0.108 / +0.074
     - +0.137 / +0.117 / +0.069

The stage read setup 39 ps too well and slow-corner hold 26 ps too badly.
The database holds the via resistances of the placement estimates, a tenth
of the technology's, and the sign-off times the slow corner with 1.12 times
the extracted capacitance and the fast corner with 0.88 times. The stage
now sets the technology's via resistances before it extracts, and reads a
copy of the SPEF for each corner with that corner's capacitance
(``flow/rc_corners.tcl``, shared with the hand-off parasitics).

Second run: the sign-off's RC corners
-------------------------------------

With the corners as the sign-off times them, the stage's figures before
any change lay within 7 ps of the sign-off's for hold at every corner, and
94 ps below them for setup at slow, which the 0.1 ns setup margin covers.
Slew, capacitance and fan-out were clean, and no endpoint missed setup by
the margin. Hold had less than the 0.1 ns margin at some endpoints, the
worst an SRAM data input at fast. The stage's report, ``5_4_eco.rpt``,
lists each change and ends:

.. code-block:: text

   # 1651 nets touched, 345 wires taken up
   # before setup_slow 1.082 hold_slow 0.144 setup_typ 3.160 hold_typ 0.120 setup_fast 3.598 hold_fast 0.064 slew 0 capacitance 0 fanout 0
   # after setup_slow 1.084 hold_slow 0.318 setup_typ 3.056 hold_typ 0.219 setup_fast 3.528 hold_fast 0.130 slew 0 capacitance 0 fanout 0

It added hold buffers and resized cells, 921 cells in all, placed them with
every other cell held, took up the wires of the 345 routed nets whose pins
had changed or moved, and routed them again. The router ended with 0
violations, the antenna check found none, and the fill cells were placed
again. The stage took under half a minute.

The sign-off command then timed the layouts before and after the stage
(``signoff run --only slack,electrical`` before, and after it also
``routing``, ``antenna``, ``placement`` and ``clocks``, all passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup slack, slow (ns)
     - +1.176
     - +1.178
   * - hold slack, slow / typical / fast (ns)
     - +0.137 / +0.117 / +0.069
     - +0.311 / +0.214 / +0.127
   * - cells as placed (before: sixth whole run)
     - 32,422
     - 33,166
   * - cell area (um2)
     - 580,272
     - 585,850
   * - wire length (um)
     - 2,264,800
     - 2,265,249
   * - ``clk`` mean insertion at slow, skew (ns)
     - not run
     - 1.749, 0.145

Power, drop, DRC and LVS were not run on these partial runs; the whole
sign-off run that follows covers them.
