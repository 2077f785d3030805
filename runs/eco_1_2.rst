Release 1.2: spare cells and the metal-only change
==================================================

Release 1.2 keeps the frozen RTL, adds 500 spare cells and a minimum output
drive to its layout, the base, and makes revision 2 (the host-set CPI count)
on that base with metal and via layers only. Every figure below comes from
the runs named with it.

Base with spare cells: ninth whole run
--------------------------------------

``flow/spares.tcl`` placed 20 clusters of 25 cells after global placement
(``runs/spares.png``), and ``flow/port_buffers.tcl`` raised the 79 output
buffers to ``sg13g2_buf_4`` and kept them from repair. A first trial, before
that hold, ended with 71 of them at ``sg13g2_buf_1`` again, because repair
sizes a driver down to its 10 fF load. The layout was rebuilt from the
release 1.1 netlist (27,216 cells). Global route left no overflow and
detailed routing no violation. The post-route repair changed 1,169 cells
(``5_4_eco.rpt``):

.. code-block:: text

   # before setup_slow 1.156 hold_slow 0.196 setup_typ 3.349 hold_typ 0.120 setup_fast 3.706 hold_fast 0.055 ...
   # after setup_slow 1.155 hold_slow 0.324 setup_typ 3.223 hold_typ 0.211 setup_fast 3.634 hold_fast 0.133 ...

The ninth whole run, with ``--record``, passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed, 578 s
   PASS  lvs          12 of 12 items passed, 705 s
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=30.3 period_ns=8.51 setup_slack_ns=1.2143 hold_slack_ns=0.1297 ...
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth run (release 1.1)
     - Ninth run (base of 1.2)
   * - setup slack at slow (ns)
     - +1.187
     - +1.214
   * - hold slack, slow / typical / fast (ns)
     - +0.332 / +0.214 / +0.132
     - +0.313 / +0.205 / +0.130
   * - cells as placed
     - 33,193
     - 34,008 (500 spares)
   * - utilization as placed
     - 58.2%
     - 58.6%, 58.3% without spares
   * - power (mW)
     - 30.07
     - 30.30
   * - static drop (worst rail)
     - 0.079%
     - 0.040%
   * - ``clk`` latest arrival, slow (ns, clock report)
     - 1.721
     - 1.819
   * - ``clk`` skew, slow / typ / fast (ns, clock report)
     - 0.395 / 0.250 / 0.160
     - 0.352 / 0.224 / 0.151

The base as signed off, and as ``runs/eco_base.sha256`` records it:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``6_final.def``
     - ``52d310d7ee0d0a1a2ceb6b9ff90937ec740bf6c8f64000cbeb4d8b6c95383529``
   * - ``6_final.odb`` (routed database)
     - ``9a755d7ac2080e04d2bf101de14d517b93c30a335bddbbd96766d2361312c829``
   * - ``6_final.gds``, without its dates
     - ``798a806578325a316e0ee58595b2e8d57d7e0fe701665f0fede1bde445b7ea83``

``make spare-report`` on the base: 500 spares, 1.47% of the 34,008 cells,
in 20 clusters, 6,895 um2 of cells. The clock tree has 4,998 ``clk`` sinks,
40 of them spare flip-flops. ``runs/eco_base.sha256`` holds the digests of
the base's DEF, routed database and GDS (the GDS by ``scripts/gds_digest.py``,
without its dates), and ``make check-base`` fails when one of them changes
(seen with one digit of the DEF's record changed). This base is the layout
as taped out. Its layout scripts are those of commit 790bda2, which later
commits leave unchanged.

The patch
---------

The patched RTL (``eco/rtl.patch``) synthesized to 27,185 cells.
``eco/derive_patch.py`` compared it with the base's routed netlist by
262,144 random vectors and found seven registers whose next state changed:
``acc_rdata[0]`` and ``acc_rdata[1]`` (the new ``IDENT``), ``any_cpi`` and
``cpi_count[3:0]``. It built their new next states from 15 nets of the base
with 8 gates:

.. code-block:: text

   [  31.4 s] patch: 8 gates, 7 pins moved, 15 base nets used
   PASS: the patched base matches the new netlist at every register next state, clock gate, output and macro pin (5022 registers, 262144 vectors)

Five ``sg13g2_mux2_1`` select the written count and the old next state of
``cpi_count`` and ``any_cpi``, one ``sg13g2_nand2_1`` decodes the write, and
an ``sg13g2_nor2_1`` and an ``sg13g2_or2_1`` move the ident bit. With one
pin of the patch moved (``--break 9``) the check failed, as it must:
``MISMATCH register u_sequencer.cpi_count[0] (next_state, data, 23 vectors)``.

``eco/map_spares.py`` took the nearest free spares, in clusters 06, 08 and
10, up to 247 um from the logic they serve. With a DEF whose spares were
renamed it stopped: ``the base holds 0 free sg13g2_mux2_1, the patch needs
5``.

The first ECO'd layout failed the ECO's whole run on fan-out alone:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 149 s
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst _24453_/Y 9 (at most 8)

The patch had given ``cpi_accept``, which an ``sg13g2_inv_1`` drives to 8
loads, a ninth. ``eco/map_spares.py`` now counts each base net's loads
after the patch and puts a spare ``sg13g2_buf_1`` in front of the patch's
pins and the nearest existing loads when a net would pass the kit's limit
of 8. Here ``spare_10_buf_1_0`` took the new load and one existing load.

Routing and timing
------------------

``flow/metal_eco.tcl`` applied the edits on a copy of the base's routed
database and routed the touched nets:

.. code-block:: text

   metal_eco: 39 pins moved, 9 nets created, 28 nets touched
   metal_eco: 19 wires taken up
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 0 antenna violations.

``make eco-timing`` timed the result on the base's sign-off SPEF, with the
28 touched nets extracted by the router:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, func (ns)
     - Hold WNS (ns)
     - Worst through a touched net (ns)
   * - slow
     - +1.214
     - +0.314
     - setup +1.459 (``acc_rdata[1]``), hold +0.604
   * - typical
     - +3.244
     - +0.205
     -
   * - fast
     - +3.631
     - +0.130
     - hold +0.211 (``acc_wdata[0]`` into ``cpi_count[0]``)

No timing fix was needed. ``make eco-mask-diff`` compared the two GDS
files: every placed cell is the same, and the wiring differs on Metal1 to
Metal5 and Via1 to Via4, so nine masks change. The same comparison with one
inverter moved by 0.48 um reported the placed cells as different and
failed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Polygons that differ
     - Nets changed (sign-off, frozen)
   * - Metal1 / Via1
     - 40 / 42
     - 21 / 21
   * - Metal2 / Via2
     - 113 / 110
     - 28 / 27
   * - Metal3 / Via3
     - 74 / 54
     - 27 / 22
   * - Metal4 / Via4
     - 42 / 30
     - 22 / 11
   * - Metal5
     - 15
     - 11
   * - TopVia1 to TopMetal2
     - 0
     - 0

The ECO'd layout's DEF has the SHA-256
``1e150bff820975f5a843d2f186dfc33744e34ae10d78c1adce32b1645acdd3bb``, its
routed database ``0b4c97feeff521d421974436c42d11bc20e4caece936d90d3e51426aa2c709fb``
and its GDS, without dates,
``6c44d34632563ba51e75f857536da412c00dc65efd7fdf8b7a77b9ec19cfdb2b``.

Sign-off of the ECO'd layout
----------------------------

``signoff/kippen_pcd_eco.toml`` reads the patched copy's design file and the
new netlist, and freezes the base. Its first whole run with ``--record``
after the fan-out fix passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 48 s
   PASS  electrical   19 of 19 items passed, 100 s
   PASS  frozen       10 of 10 items passed, 193 s
   PASS  mutants      2 of 2 items passed, 487 s
   PASS  rtl          7 of 7 items passed, 642 s
   PASS  drc          3 of 3 items passed, 796 s
   figures: ... synth_cells=27185 ... power_mw=30.301 period_ns=8.51 setup_slack_ns=1.2143 hold_slack_ns=0.1297 ...
   SIGNOFF PASS kippen_pcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check's figures were ``cells_added=0 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=28``, with base layers, ports,
pins, pin order, outline, clock tree, TopVia1, TopMetal1, TopVia2 and
TopMetal2 unchanged. ``equiv`` proved all 5,023 next states, 70 outputs and
2,278 macro inputs equal to the new netlist, and ``rtl`` the netlist against
revision 2's RTL. Coverage on the patched bench is 99.31% of lines and
98.05% of branches, and mutants 28 of 30 (all) and 18 of 20 (control).

Tests
-----

``eco/tests.sh`` with the ECO'd routed netlist ended in ``4 passed, 0
failed`` (230 s):

* The new chained run ``realign`` on the frozen RTL ended in ``BENCH FAIL``,
  as it must, with ``copy 2: CPI_STATE reads 00000000 after COUNT 2 was
  written``, ``IDENT reads 4b500001, expected 4b500002`` and ``report
  00fa0015 ... carries CPI count 0 in CPI 2 after the re-alignment, copy 0
  count 2``.
* The model tests (17) and the whole chained list on the patched RTL (19,
  with ``realign``, ``realign_late`` and two runs that must fail) passed.
* ``realign`` on four copies of the ECO'd routed netlist passed, its
  simulation taking 149 s. It also passed on the synthesized netlist of
  revision 2.

``make eco-equivalence`` proved the ECO'd routed netlist equal to the
patched RTL: ``Verdict: EQUIVALENT (exit 0)``, in 12 s.

Not run or not covered
----------------------

* The bench does not reach a count write while the compute domain is in
  reset, nor place a write in a given cycle against ``tbi_cpi``.
* No timing fix with a spare buffer or delay cell was needed, so that path
  of the procedure was not exercised, apart from the fan-out split.
* The spare flip-flops took no part in this change.
