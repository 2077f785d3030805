Runs
====

Each row is a run of the layout flow that decided something. WNS and TNS
are setup at the slow corner and hold is the worst hold slack. They are
taken after the repair that follows the clock tree, on estimated wires,
except in the last row, which gives the final extraction and the hold of
the fast corner. Overflow counts gcell edges over the global route's
reserved capacity after the repair at global route. DRC is the detailed
router's count. Area is cells and macros over the core. A blank was not
measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist (cells)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - ties split again by repair
     - 32,330
     - global route
     - +1.024
     - 0
     - +0.100
     - 24
     -
     - 58%
     - Tie cells shared by place
   * - shared ties kept
     - 32,330
     - global route
     - +0.965
     - 0
     - +0.100
     - 13
     -
     - 58%
     - Tie cells shared by place; Global route congestion
   * - wiring strips
     - 32,330
     - global route
     -
     -
     -
     - 4
     -
     - 58%
     - Global route congestion
   * - wiring strips
     - 33,293
     - global route
     - +0.854
     - 0
     - +0.100
     - 1
     -
     - 58%
     - Global route congestion
   * - strips past the corners
     - 33,293
     - global route
     -
     -
     -
     - 6
     -
     - 58%
     - Global route congestion
   * - 12 um pin ring
     - 27,419
     - global route
     - +1.165
     - 0
     - +0.100
     - 0
     -
     - 58%
     - Global route congestion
   * - 12 um pin ring
     - 27,281
     - detailed route
     -
     -
     -
     - 1
     - 0
     - 58%
     - Global route congestion
   * - pin edges on the grid
     - 27,220
     - final GDS
     - +0.878
     - 0
     - +0.048 (fast)
     - 5
     - 0
     - 58.3%
     - First routed layout and GDS
   * - pin ring without the grid
     - 27,220
     - final GDS
     - +1.230
     - 0
     - +0.071 (fast)
     - 3
     - 0
     - 58.2%
     - First routed layout and GDS
   * - frozen outline, chains end on a reset flip-flop
     - 27,220
     - whole sign-off
     - +0.377 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0
     - 58.2%
     - Whole sign-off runs (second run)
   * - 20% cap and slew margins
     - 27,220
     - whole sign-off, SIGNOFF PASS
     - +0.863 (sign-off)
     - 0
     - +0.066 (sign-off)
     - 0
     - 0
     - 58.1%
     - Whole sign-off runs; ``runs/signoff.csv``
   * - ``make signoff`` in a fresh clone
     - 27,220
     - whole sign-off and own checks, SIGNOFF PASS
     - +0.863 (sign-off)
     - 0
     - +0.066 (sign-off)
     - 0
     - 0
     - 58.1%
     - Whole sign-off runs (from a clean checkout)
   * - replica busy bits in the RTL
     - 27,224
     - whole sign-off, SIGNOFF PASS
     - +1.176 (sign-off)
     - 0
     - +0.069 (sign-off)
     - 1
     - 0
     - 57.8%
     - Whole sign-off runs (fourth run); ``runs/signoff.csv``
   * - four-CPI ``replica_busy`` case (bench only)
     - 27,224
     - whole sign-off, SIGNOFF PASS
     - +1.176 (sign-off)
     - 0
     - +0.069 (sign-off)
     - 1
     - 0
     - 57.8%
     - Whole sign-off runs (fifth run)
   * - Doppler rounding tie in ``saturation`` (bench only)
     - 27,224
     - whole sign-off, SIGNOFF PASS
     - +1.176 (sign-off)
     - 0
     - +0.069 (sign-off)
     - 1
     - 0
     - 57.8%
     - Whole sign-off runs (sixth run)
   * - ``make signoff`` in a fresh clone of d26e44c
     - 27,224
     - whole sign-off and own checks, SIGNOFF PASS
     - +1.176 (sign-off)
     - 0
     - +0.069 (sign-off)
     - 1
     - 0
     - 57.8%
     - Whole sign-off runs (sixth run)
   * - post-route repair, flow's extraction
     - 27,224
     - detailed route and repair, partial sign-off
     - +1.176 (sign-off)
     - 0
     - +0.126 (sign-off)
     - 1
     - 0
     - 58.2%
     - First post-route repair (first run)
   * - post-route repair on the sign-off's RC corners
     - 27,224
     - whole sign-off, SIGNOFF PASS
     - +1.178 (sign-off)
     - 0
     - +0.127 (sign-off)
     - 1
     - 0
     - 58.2%
     - First post-route repair (second run); Whole sign-off runs (seventh
       run); ``runs/signoff.csv``
   * - ``make signoff`` and ``make release`` in fresh clones of be92168
       and of the tagged c150340
     - 27,224
     - whole sign-off, release bars and own checks, SIGNOFF PASS
     - +1.178 (sign-off)
     - 0
     - +0.127 (sign-off)
     - 1
     - 0
     - 58.2%
     - Release 1.0
   * - port buffers at their pins, trial in a variant of its own (four
       threads to global route, eight after)
     - 27,224
     - final, partial sign-off (slack, electrical, clocks, sdc, routing,
       antenna)
     - +1.187 (sign-off)
     - 0
     - +0.132 (sign-off)
     - 0
     - 0
     - 58.2%
     - Whole sign-off runs (eighth run)
   * - port buffers at their pins, eight threads
     - 27,224
     - whole sign-off, SIGNOFF PASS
     - +1.187 (sign-off)
     - 0
     - +0.132 (sign-off)
     - 0
     - 0
     - 58.2%
     - Whole sign-off runs (eighth run); Views against the sign-off's timer;
       ``runs/signoff.csv``
   * - spare cells and ``sg13g2_buf_4`` outputs, trial in a variant of its
       own; output buffers sized down again by repair
     - 27,216
     - final
     - +1.139 (router)
     - 0
     - +0.138 (router)
     - 0
     - 0
     -
     - Release 1.2 (``runs/eco_1_2.rst``)
   * - spare cells, output buffers kept from repair (base of release 1.2)
     - 27,216
     - whole sign-off, SIGNOFF PASS
     - +1.214 (sign-off)
     - 0
     - +0.130 (sign-off)
     - 0
     - 0
     - 58.6%
     - Whole sign-off runs (ninth run); ``runs/eco_1_2.rst``
   * - metal-only ECO of revision 2, first layout
     - 27,185
     - whole ECO sign-off, FAIL (one fan-out)
     - +1.214 (sign-off)
     - 0
     - +0.130 (sign-off)
     - 0
     - 0
     - 58.6%
     - ECO runs; ``runs/eco_1_2.rst``
   * - metal-only ECO with a spare buffer splitting ``cpi_accept``
     - 27,185
     - whole ECO sign-off, SIGNOFF PASS
     - +1.214 (sign-off)
     - 0
     - +0.130 (sign-off)
     - 0
     - 0
     - 58.6%
     - ECO runs; ``runs/eco_1_2.rst``; ``runs/signoff.csv``
   * - clock gating P1 to P6 on a new base (release 1.3)
     - 26,855
     - whole sign-off, SIGNOFF PASS
     - +1.072 (sign-off)
     - 0
     - +0.010 (sign-off)
     - 0
     - 0
     - 58.6%
     - Whole sign-off runs (tenth run); ``runs/power_1_3.rst``;
       ``runs/signoff.csv``
   * - revision 3 as a metal-only change on the 1.3 base (release 1.4)
     - 26,795 (patched copy)
     - whole sign-off of the ECO, SIGNOFF PASS
     - +1.072 (sign-off)
     - 0
     - +0.011 (sign-off)
     - 0
     - 0
     - 58.6%
     - ``runs/eco_1_4.rst``; ``runs/signoff_whole.rst``; ``runs/signoff.csv``
   * - revision 3 laid out at 7.40 ns, capture registers of direct loads
       at their pins (release 1.5, attempt 1)
     - 26,897
     - route, then slack, electrical and clocks at 7.40 ns
     - +0.139 (sign-off at 7.40 ns)
     - 0
     - +0.131 (sign-off)
     - 1
     - 0
     - 59%
     - ``runs/speed_1_5.rst``
   * - capture placement through the placer's buffers (release 1.5,
       attempt 2, the release's layout)
     - 26,897
     - whole sign-off at both grades, SIGNOFF PASS
     - +0.307 at 7.40 ns, +1.417 at 8.51 ns (sign-off)
     - 0
     - +0.118 (sign-off)
     - 1
     - 0
     - 59%
     - ``runs/speed_1_5.rst``; ``runs/signoff.csv``; ``runs/release.rst``
       (clean rebuild, extra DRC)
   * - revision 4 in metal, first mapping (release 1.6, attempt 1)
     - 75 patch gates on the 1.5 base
     - ECO route, then the change's whole run at 7.40 ns
     - -4.463 at 7.40 ns (sign-off), -3.295 at 8.51 ns
     - -23.018 at 7.40 ns
     - +0.118
     -
     - 0
     - 59%
     - ``runs/eco_1_6.rst``
   * - revision 4 in metal, gates placed by base register slack (release
       1.6, attempt 6, the release's layout)
     - 71 patch gates on the 1.5 base
     - whole sign-off at both grades, SIGNOFF PASS at 8.51 ns, FAIL on
       slack at 7.40 ns
     - +0.536 at 8.51 ns, -0.574 at 7.40 ns (sign-off)
     - -1.379 at 7.40 ns
     - +0.118 (sign-off)
     -
     - 0
     - 59%
     - ``runs/eco_1_6.rst``; ``runs/signoff.csv``; ``runs/release.rst``
   * - revision 5, first cut (release 1.7, layout A)
     - 27,050 synthesized
     - routed, then ``slack``, ``clocks`` and ``electrical`` at 7.40 ns
     - +0.151 after the tree; +0.162 at 7.40 ns (sign-off)
     - 0
     - +0.131 (sign-off)
     -
     - 0
     - 59%
     - ``runs/release_1_7.rst``: a clear path into the replica RAM's clock
       gate missed by 0.121 ns at slow
   * - revision 5, edge resets into the replica RAM (release 1.7, layout B)
     - 27,050 synthesized
     - whole sign-off at 7.40 ns, ``crossings`` failed
     - +0.240 after the tree; +0.246 at 7.40 ns (sign-off)
     - 0
     - +0.109 (sign-off)
     -
     - 0
     - 59%
     - ``runs/release_1_7.rst``: a scan chain ended on a reset
       synchronizer
   * - revision 5 (release 1.7, layout C)
     - 27,093 synthesized
     - whole sign-off at both grades with ``--record``, SIGNOFF PASS at
       both
     - +0.248 after the tree; +0.194 at 7.40 ns, +1.304 at 8.51 ns
       (sign-off)
     - 0
     - +0.112 (sign-off)
     -
     - 0
     - 59%
     - ``runs/release_1_7.rst``; ``runs/signoff.csv``; ``runs/release.rst``
   * - revision 5, capture buffers removed (release 1.8, layout D, the
       release's layout)
     - 27,093 synthesized
     - whole sign-off at both grades with ``--record``, SIGNOFF PASS at
       both
     - +0.193 after the tree; +0.168 at 7.40 ns, +1.278 at 8.51 ns
       (sign-off)
     - 0
     - +0.108 (sign-off)
     - 3, all with free tracks
     - 0
     - 59%
     - ``runs/release_1_8.rst``; ``runs/signoff.csv``; ``runs/release.rst``
