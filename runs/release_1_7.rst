Release 1.7: revision 5 on a new base
=====================================

Release 1.7 folds revision 4 into the sources, mends three faults of
releases 1.5 and 1.6 as revision 5 (design review, R41 to R44), and lays the
block out anew at ``clk`` 7.40 ns with the outline and pins of release 1.2.
The same layout is signed off at 7.40 ns (``signoff/kippen_pcd_135.toml``)
and at 8.51 ns (``signoff/kippen_pcd.toml``). Each layout ran from
synthesis to GDS in 3 to 4 minutes on 8 threads, and each was judged on a
sign-off run at 7.40 ns before the next.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Sources
     - After the tree (flow)
     - Sign-off at 7.40 ns
     - Outcome
   * - A
     - strobe order, reset taken on ``clk`` edges, write data 0
     - +0.151 ns
     - ``slack``, ``clocks``, ``electrical`` passed: setup +0.162 ns,
       hold +0.131 ns
     - the own reset check failed, below
   * - B
     - and the registers that feed the replica RAM reset on the edge alone
     - +0.240 ns
     - whole run: setup +0.246 ns, hold +0.109 ns, 26.413 mW; ``crossings``
       failed, below
     - stitching mended
   * - C
     - and the stitching, the window's CPI judged in its completion cycle,
       ``IDENT`` 0x4B500005
     - +0.248 ns
     - whole run: every check passed but ``record``, setup +0.194 ns,
       hold +0.112 ns, 26.677 mW
     - the release's layout

The detailed router ended with no violation in every layout, and the
global route's overflow was cleared by its own reroute passes.

Layout A: a clear path into the replica RAM's clock gate
---------------------------------------------------------

With the compute reset taken on ``clk`` edges, every clear of the domain
starts just after an edge. The clears must then settle before the next
edge at the replica RAM's pin registers and clock gate, which have no
reset. The sign-off times no clear arc, so the project's check
(``scripts/check_reset_assert.sh``) turns them on in OpenROAD. At slow one
path missed:

.. code-block:: text

   u_rst_sync.stage2$_DFF_P_/Q            2.094
   ... reset tree, 9 stages               4.689
   u_rtu0.busy$_DFF_PP0_/Q (clear)        5.291
   _23506_/Y (sg13g2_a22oi_1)             6.821
   _23508_/Y (sg13g2_nand2_1)             7.948
   u_cg_replica.u_cell/GATE               7.954   required 7.833   slack -0.121

The reset tree alone took 2.6 ns, and the weak a22oi drove 131 fF. The
layout tool has no command that turns the clear arcs on, so its repair
never saw the path. The fix went into the RTL instead: the registers that
drive the replica RAM's pin registers and clock gate (the host request
registers, the wait and acknowledge, range unit 0's busy and replica read
registers, and unit 0's start and step) reset on the ``clk`` edge alone,
through their data inputs, and the clock gates of the range units and the
replica RAM stay open in reset so that the edge reaches them. Their reset
is then an ordinary data path that the sign-off times, and no clear reaches
the replica RAM at all.

Layout B: a scan chain ending on a reset synchronizer
-----------------------------------------------------

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
         fail reset/reg_rst_n: reg_rst_n to u_reg_rst_sync.stage1: stage 1 of 2
         (u_reg_rst_sync.stage1) must feed one flip-flop of its own clock and
         nothing else, and feeds scan_out[8], u_reg_rst_sync.stage2

The stitcher kept chains off the first stages of the handshake's
synchronizers only, found by a flip-flop of the other clock at their data
input. It now also keeps them off every stage of both reset synchronizers,
found by a reset pin at the data input or the clear. Layout C passed
``crossings`` with 7 of 7 items.

Between B and C a late-window run written for the strobe order
(``late_cpi_at_last``) failed: a ``tbi_cpi`` in the completion cycle of a
window that was later dropped was taken for that window's CPI, because the
sequencer marked the window's CPI one cycle after the completion. It now
marks it in the completion cycle, and the run passes.

Own checks on layout C
----------------------

A first clean checkout's ``make signoff`` (commit 4c29ed4) signed both
grades off and failed six of the project's own checks, on three causes:

- ``placed-gate``: the placed design's timer named
  ``u_rst_sync.stage1$_DFF_P_/D`` an unconstrained endpoint in both modes.
  The first stage now samples ``rst_n``, which the constraints bound by
  ``set_max_delay`` alone, as for every asynchronous input. The gate now
  counts an endpoint that such a bound times as timed. With the bound taken
  out of a copy of the constraints it still fails on that pin, as it must.
- ``views-match`` and ``views-router``, at both grades: in mode ``shift``
  the views' setup arcs from ``rst_n`` exceeded the check's own timing by
  0.33 to 0.42 ns at fast (52 failures per corner). ``rst_n`` now reaches
  the enables of the range-unit and replica clock gates, whose clock comes
  early in the tree, and the check had left those paths out (156 of them,
  "path_delay to a pin without a clock"). It now times them against the
  gates' own clock pins, and mode ``shift`` matches within the limit
  (22.1 ps at slow, 15.5 ps at fast, on the workspace's copy).
- ``capture``: 47 of the replica RAM's 48 data outputs drive a buffer that
  timing-driven global placement inserted, and the capture placement moved
  to the pin with its register. The check stays failed and is listed in
  the open items: the sign-off's setup and hold pass at both grades with
  the buffers, and removing them would have needed a new layout and the
  whole sign-off again.

Release runs
------------

The two whole runs with ``--record`` on layout C, in the workspace, both
ended in SIGNOFF PASS, and wrote the figures that ``runs/signoff.csv``
holds:

.. list-table::
   :header-rows: 1

   * - Figure
     - 8.51 ns
     - 7.40 ns
   * - setup at slow
     - +1.304 ns
     - +0.194 ns
   * - hold, worst corner
     - +0.112 ns
     - +0.112 ns
   * - power in the workload
     - 23.556 mW
     - 26.677 mW
   * - static drop, worst rail
     - 0.036%
     - 0.041%
   * - synthesized cells (size check, buffers and ties aside)
     - 27,093 (26,114 of at most 49,500)
     - the same
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - the same

Clean checkouts then repeated them (``runs/release.rst``): ``make
signoff`` rebuilt the same layout byte for byte and matched all 17 recorded
figures at each grade, and ``make release`` passed both bars.
