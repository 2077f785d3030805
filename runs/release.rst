Releases
========

Release 1.8 with the corrected views check
------------------------------------------

Commit 7f8685a keeps release 1.8's RTL, constraints and layout and
corrects the views check: the inputs that a mode's constraints hold get no
transition at any point (``runs/release_1_8.rst``, The views check). Since
3091c7a no script that builds the layout or that the sign-off command
reads changed.

CI
~~

``bash .ci/run`` in a clean checkout of 7f8685a with an empty ``HOME``
passed 20 steps in 5,082 s (``20 passed, 0 failed``), beside ``make
release`` in another clone. No step of CI runs the views check.

make signoff
~~~~~~~~~~~~

``make signoff`` in a clean checkout of 7f8685a, with an empty build folder
and ``HOME``, built the layout from synthesis to GDS (334 s), wrote the
views of both grades, ran the whole sign-off runs at both grades and the
project's checks: all 32 steps passed, in 6,211 s (exit 0).

.. code-block:: text

   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kippen_pcd_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: views-match passed in 973 s
   signoff: views-match-135 passed in 1031 s
   signoff: views-router passed in 73 s
   signoff: views-router-135 passed in 66 s
   signoff: views-negative passed in 7 s
   signoff: views-negative-entry passed in 7 s
   signoff: views-negative-reset passed in 6 s
   32 passed, 0 failed

Each of the six views of each grade passed its 25,438 comparisons with no
failure, with OpenROAD and with the router as the timer. The negative
check of the shift slow view, with the ``reg_rst_n`` setup arc 25 ps late,
failed on that arc at 22 of its 26 points and nowhere else. The whole
runs gave the recorded figures of release 1.8 (8.51 ns: setup +1.2777 ns,
hold +0.10779 ns, 23.53 mW; 7.40 ns: setup +0.16775 ns, 26.645 mW; 3,440
excepted endpoints), and the routed DEF and database are byte for byte
those of a rebuild in the workspace.

make release
~~~~~~~~~~~~

``make release`` ran in the same clone after ``make signoff``, in 2,657 s
(exit 0), beside CI in another clone. Both grades passed their release
bars:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The extra DRC rules (``make drc-extra``) were not run on this rebuild. No
script of the layout changed since fc5120a, whose rebuild passed them, and
the whole runs match every recorded figure, but that the GDS equals that
rebuild's byte for byte was not checked.

Release 1.8
-----------

Release 1.8 was checked from clean checkouts of commit 3091c7a with empty
build folders: ``make signoff`` and then ``make release`` in one clone, CI
in another. The commits from 3091c7a to 40692a3 change documents, these
records and ``signoff/pending``, and no script of the layout or the
sign-off.

CI
~~

``bash .ci/run`` with an empty ``HOME`` passed 20 steps in 5,535 s, with
the same steps as release 1.7 (``ci: mutants-revision5 passed in 2853 s``,
``20 passed, 0 failed``). It ran beside ``make signoff``, so its times are
longer than release 1.7's.

make signoff
~~~~~~~~~~~~

``make signoff`` built the layout from synthesis to GDS (339 s), wrote the
views of both grades, ran the whole sign-off runs at both grades and the
project's checks: 29 steps passed and two failed, in 6,712 s (exit 2).

.. code-block:: text

   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kippen_pcd_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: views-match FAILED in 1125 s
   # shift_slow: 25438 comparisons at 26 points, 1 failures, FAIL
   c2.5074_d2.5074_l0.3   setup reg_rst_n rise to reg_clk rise   1.07161   1.09430   -22.7  FAIL
   signoff: views-match-135 FAILED in 1201 s
   signoff: views-router passed in 66 s
   signoff: views-router-135 passed in 78 s
   signoff: capture passed in 27 s
   signoff: capture-negative passed in 33 s
   29 passed, 2 failed

Both whole runs matched all 17 recorded figures and every goal. The capture
check passed all eight macros (the replica RAM's 48 outputs each drive
their register's D pin) and its negative check failed as it must.

The two failures are one comparison of the views check with OpenROAD's
timer, the same in both grades' views: in mode ``shift`` at slow, the
setup arc from ``reg_rst_n`` to ``reg_clk`` with 2.5 ns slews on both pins
is 22.7 ps (2.07%) below OpenROAD's timing of the block, where 2% or 20 ps
(21.9 ps here) is allowed. The router's timing of the same point gives
1.07164 ns, 0.03 ps from the view, and the router's comparisons of both
grades passed with no failure. Every other point of that arc is within
4.4 ps, except the other points at a 2.5 ns slew on ``reg_rst_n``, which
differ by 22.0 to 22.6 ps and pass on their larger values. In release
1.7 the same arc passed with 22.1 ps. The miss stands in
``signoff/pending`` under ``views-match``.

The other checks passed: the reset assertion check found no path from
``rst_n`` or through a clear into the replica RAM's pins or gate, the
late-window sweep passed on the synthesized and routed netlists, the
equivalence checker proved the synthesized, placed and routed netlists,
the LEF's 177 pins equal release 1.2's, and the current density stays at
13.8% of its limit at worst (a ``VDD`` Metal1 rail). The clock report gives
``clk`` insertion 1.676 / 1.075 / 0.735 ns and skew 0.351 / 0.226 /
0.156 ns at slow, typ and fast over 5,021 sinks.

The clone's routed DEF and database are byte for byte those of the
workspace in which the figures were recorded.

make release
~~~~~~~~~~~~

``make release`` ran in the same clone after ``make signoff``, in 2,454 s
(exit 0), before ``signoff/pending`` held the ``views-match`` row. Both
grades passed their release bars:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Commit fc5120a, which adds the ``views-match`` row to ``signoff/pending``
and changes no script, was checked again from a clean checkout with an
empty build folder, on a faster machine: ``make signoff`` ended as at
3091c7a, 29 steps passed and ``views-match`` and ``views-match-135`` failed
on the same comparison (2,796 s, exit 2); ``make release`` passed both
grades' bars again (1,034 s, exit 0, ``goals`` 5 of 5 and ``record`` 17 of
17 at 7.40 ns). The sign-off command reads no row under a key without a
colon, so its bars pass with the row standing: the block is not signed off
while the row stands, since a project check fails.

``make drc-extra`` in the same clone ran the kit's extra DRC rules on the
routed GDS in 3,655 s: ``PASS drc 3 of 3 items passed``, with the SRAMs
as the kit's black boxes and density not checked by that run.

Release 1.7
-----------

Release 1.7 was checked from clean checkouts with empty build folders:
``make signoff`` and then ``make release`` of commit b2ded31 in one clone,
CI of commit b932aa8 in another. The commits after b2ded31 change the
chained bench (its assertions wait for the reset, which CI's four-state run
of it needed), documents and these records, and no script of the layout or
the sign-off.

CI
~~

``bash .ci/run`` with an empty ``HOME`` passed 20 steps in 3,006 s. It now
runs the bench at both grades in the background, the unit tests with the
replica reset sweep (428 offsets) and the power-up bench (64 seeds), both
chained runners, and the mutants of the drop, the discard, the strobe order
and the edge resets:

.. code-block:: text

   ci: unit passed in 118 s
   ci: chain passed in 71 s
   ci: chain-four-state passed in 178 s
   ci: late-window passed in 43 s
   45 passed, 0 failed
   ci: mutants-late-window passed in 761 s
   17 of 18 killed
   ci: mutants-revision5 passed in 1515 s
   50 of 54 killed, 0 survived or failed
   ci: function passed
   ci: function-135 passed
   20 passed, 0 failed

The survivor of the first mutant set (``next_start_1024``) and the four of
the second (``started_without_running``, ``due_same_on_discard``,
``discard_on_window_open``, ``rtu1_gate_shut_in_reset``) are listed as
unobservable with their reasons, judged by reading the RTL
(``tests/late_window/README.rst``). A first CI of commit b2ded31 was
stopped after its four-state chained run failed on the RTL's assertions
before the reset acted, which commit b932aa8 mends in the chained bench.

make signoff
~~~~~~~~~~~~

``make signoff`` built the layout from synthesis to GDS (229 s), wrote the
views of both grades, ran the whole sign-off runs at both grades and the
project's checks: 30 steps passed and one failed, the capture check's
listed miss on the replica RAM, in 3,716 s (exit 2).

.. code-block:: text

   signoff: signoff-run passed in 732 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: signoff-run-135 passed in 663 s
   SIGNOFF PASS kippen_pcd_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: placed-gate passed in 4 s
   signoff: views-match passed in 620 s
   signoff: views-match-135 passed in 637 s
   signoff: views-router passed in 34 s
   signoff: views-router-135 passed in 34 s
   signoff: late-window-netlists passed in 332 s
   signoff: capture FAILED in 24 s
   u_replica_ram.u_ram.u_macro   48   0   18.5   1.537   1.572   0.035  FAIL
   #   A_DOUT[24] drives rebuffer6269/A, not a register's D pin
   signoff: reset-assert passed in 70 s
   signoff: reset-assert-negative passed in 71 s
   30 passed, 1 failed

Both whole runs matched all 17 recorded figures and every goal. Each of the
four view comparisons (both grades, each timer) passed all six corners and
modes with 25,438 comparisons each and no failure, the largest
clock-to-output difference 11.6 ps. The reset assertion check found no path
from ``rst_n`` and none through a clear into the replica RAM's pins or gate
at the three corners, and its negative check failed as it must. The
late-window sweep passed on the synthesized and the routed netlist (44 runs
each), the equivalence checker proved the synthesized, placed and routed
netlists, the LEF's 177 pins equal release 1.2's, and the current density
stays at 11.0% of its limit at worst. The clock report gives ``clk``
insertion 1.808 / 1.154 / 0.789 ns and skew 0.400 / 0.246 / 0.165 ns at
slow, typ and fast over 5,021 sinks. The capture check passed seven macros
and failed the replica RAM on structure, as the open items give.

The clone's synthesized netlist, routed DEF, database and netlist are byte
for byte those of the workspace in which the figures were recorded. The
lock check has nothing to compare in a clone outside the project's
workspace; it passed in both recorded runs in the workspace.

make release
~~~~~~~~~~~~

``make release`` ran in the same clone after ``make signoff``, on the
layout that it built, in 1,413 s (exit 0). Both grades passed their release
bars, nothing open, every goal met and every recorded figure matched:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Extra DRC rules
~~~~~~~~~~~~~~~

``make drc-extra`` ran the kit's deck with its extra rules on the
workspace's build of the same layout (its DEF byte for byte the clean
clone's): 862 rules, no marker, in 4,852 s on 3 threads. Density was not
checked, since fill is the chip's.

Release 1.6
-----------

Release 1.6 was checked from clean checkouts of commit 0dff19a with empty
build folders: CI in one clone, ``make signoff`` and then ``make release``
in another. The commits after 0dff19a add only documents, this record and
the README's release line; they change no script.

CI
~~

``bash .ci/run`` with an empty ``HOME`` passed 23 steps in 4,867 s. It now
also writes the patched copy of revision 4, runs the sign-off's source
checks on it at both grades, its tests (``ECO_TESTS_NETLISTS=0``) and the
mutants of its new logic:

.. code-block:: text

   ci: eco-source passed in 0 s
   ci: late-window passed in 42 s
   ci: mutants-late-window passed in 976 s
   ci: revision4 passed in 504 s
   ci: mutants-revision4 passed in 2315 s
   ci: eco-function passed
   SIGNOFF PARTIAL kippen_pcd_eco (not signed off): 4 passed; not applicable: lock; not run: ...
   ci: eco-function-135 passed
   SIGNOFF PARTIAL kippen_pcd_eco_135 (not signed off): 2 passed; not applicable: lock; not run: ...
   23 passed, 0 failed

The mutants of revision 4 take 39 minutes of the 81.

make signoff
~~~~~~~~~~~~

``make signoff`` built the base from synthesis to GDS (260 s) and found it
equal to ``runs/eco_base.sha256``, built revision 4 on it in metal (227 s),
wrote the views of both grades, ran the change's whole sign-off runs at both
grades and the project's checks on the change: 21 steps passed and one
failed, the known miss at 7.40 ns, in 6,273 s (exit 2).

.. code-block:: text

   signoff: base-digests passed in 34 s
   signoff: eco-layout passed in 227 s
   signoff: eco-signoff-run passed in 1097 s
   SIGNOFF PASS kippen_pcd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: eco-signoff-run-135 FAILED in 964 s
   fail setup/func/slow_1p08V_125C: -0.57386 ns (at least 0), u_sequencer.due_running$_DFFE_PP0P_/Q to u_sequencer.unit0_step[1]$_DFFE_PP0P_/D; 6 of 10943 endpoints miss, by 1.379 ns in all
   SIGNOFF FAIL kippen_pcd_eco_135 (not signed off): 29 passed; failed: slack; not applicable: lock, rebuilt, levels, faults
   signoff: eco-capture passed in 25 s
   signoff: eco-views-match passed in 933 s
   signoff: eco-views-match-135 passed in 924 s
   signoff: eco-views-router passed in 82 s
   signoff: eco-views-router-135 passed in 91 s
   signoff: eco-pins passed in 29 s
   signoff: eco-equivalence passed in 47 s
   signoff: eco-tests passed in 902 s
   21 passed, 1 failed

Each of the four view comparisons (both grades, each timer) passed all six
corners and modes with 25,412 comparisons each and no failure; the largest
clock-to-output difference was 12.1 ps. ``check_capture`` passed all eight
macros on the ECO'd layout at 7.40 ns, the LEF's 177 pins equal release
1.2's, the equivalence checker proved the routed ECO netlist against
revision 4's RTL in 13 s, and ``eco/tests.sh`` passed 14 of 14. The clock
report gives ``clk`` insertion 1.894 / 1.216 / 0.826 ns and skew
0.437 / 0.284 / 0.193 ns at slow, typ and fast over 5,011 sinks.

The ECO'd DEF and routed database of the clean checkout are byte for byte
the workspace's, and its GDS has the same digest without dates
(6218e354...). The whole run at 8.51 ns matched all 17 recorded figures and
every goal. The run at 7.40 ns matched its 17 recorded figures too, and
fails on ``slack`` alone, as recorded: revision 4 misses that grade in metal
(``runs/eco_1_6.rst``). The lock check has nothing to compare in a clone
outside the project's workspace; it passed in both whole runs in the
workspace.

make release
~~~~~~~~~~~~

``make release`` ran in the same clone after ``make signoff``, on the
layout that it built, in 1,815 s (exit 2). The change passed the release
bar at 8.51 ns, nothing open, every goal met and every recorded figure
matched. At 7.40 ns every goal and recorded figure matched too, and the bar
fails on ``slack``, the known miss:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   FAIL  slack        38 of 39 items passed, 168 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL kippen_pcd_eco_135 (not signed off): 29 passed; failed: slack; not applicable: lock, rebuilt, levels, faults

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6's two columns of the README against the clean ``make signoff``
(whole runs at 8.51 and 7.40 ns, the clock report, the spare report and
``eco/tests.sh``):

.. list-table::
   :header-rows: 1

   * - README figure
     - 8.51 ns
     - 7.40 ns
     - Clean run
   * - power
     - 23.616 mW
     - 26.746 mW
     - 23.6159 and 26.7458 mW
   * - setup at slow
     - +0.536 ns
     - -0.574 ns
     - +0.5361 and -0.5739 ns
   * - hold, fast / typ / slow
     - +0.118 / +0.199 / +0.313 ns
     - the same
     - 0.1183 / 0.1991 / 0.3134 ns in both runs
   * - ``clk`` insertion and skew
     - 1.89 / 1.22 / 0.83 and 0.44 / 0.28 / 0.19 ns
     - the same
     - 1.894 / 1.216 / 0.826 and 0.437 / 0.284 / 0.193 ns
   * - pins, cells
     - held, 77 spares taken
     - the same
     - ``frozen`` 10 of 10, 0 cells added or moved, 33,686 placed;
       ``spare_report: 77 taken by the change, 423 left``
   * - static IR drop
     - 0.047%
     - 0.053%
     - 0.0466% and 0.0531%
   * - range line / latency
     - 2,400 / 10,980
     - the same
     - 2400 and 10980 cycles in both runs
   * - DRC, LVS, antennas
     - clean
     - the same
     - ``drc``, ``lvs`` and ``antenna`` passed in both runs
   * - equivalence
     - revision 4
     - the same
     - ``equiv`` and ``rtl`` in both runs, and ``eco-equivalence``
   * - late windows
     - 40 runs pass
     - the same
     - ``late-rtl``: 40 passed, 0 failed

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

``make drc-extra CONFIG=signoff/kippen_pcd_eco.toml`` ran the kit's extra
DRC rules on the ECO'd GDS of the workspace, whose digest without dates
equals the clean checkout's (6218e354...):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7909 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

No marker. Density and fill stay with the chip.

Release 1.5
-----------

Release 1.5 was checked from clean checkouts of commit b06a5e7 with empty
build folders: CI in one clone, ``make signoff`` and then ``make release``
in another. The commits after b06a5e7 add only this record, the extra DRC
result and the README's release line; they change no script.

CI
~~

``bash .ci/run`` with an empty ``HOME`` passed 18 steps in 1,598 s. It now
runs the early sign-off at both grades and checks the 135 MHz grade's
design file against ``design.json``:

.. code-block:: text

   ci: late-window passed in 44 s
   ci: mutants-late-window passed in 794 s
   ci: early passed in 40 s
   ci: early-135 passed in 38 s
   ci: design-135 passed in 0 s
   18 passed, 0 failed

make signoff
~~~~~~~~~~~~

``make signoff`` built the base at 7.40 ns from synthesis to GDS (208 s),
wrote the views of both grades, ran both whole sign-off runs and the
project's checks, and found the base equal to ``runs/eco_base.sha256``:
30 steps passed in 4,499 s.

.. code-block:: text

   signoff: signoff-run passed in 836 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: signoff-run-135 passed in 882 s
   SIGNOFF PASS kippen_pcd_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: views-match passed in 850 s
   signoff: views-match-135 passed in 909 s
   signoff: late-window-revision2 passed in 48 s
   signoff: capture passed in 19 s
   signoff: capture-negative passed in 22 s
   signoff: base-digests passed in 33 s
   30 passed, 0 failed

Both runs matched all 17 recorded figures (``record``) and every goal. The
lock check has nothing to compare in a clone outside the project's
workspace; it passed in both whole runs in the workspace. The step
``handoff-spef`` compared the hand-off SPEF with the extraction of the
135 MHz run; the extraction does not depend on the period.

make release
~~~~~~~~~~~~

``make release`` ran in the same clone after ``make signoff``, on the
layout that it built, and passed both release bars in 1,845 s, nothing open,
every goal met and every recorded figure matched:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Both release runs note that the kit's extra DRC rules are not run on a
design of over 10,000 cells; ``make drc-extra`` runs them on their own.

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's two columns of the README against the clean ``make signoff``
(``kippen_pcd`` at 8.51 ns, ``kippen_pcd_135`` at 7.40 ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - README, 8.51 ns / 7.40 ns
     - Clean run, 8.51 ns / 7.40 ns
   * - power in the workload
     - 23.563 / 26.685 mW
     - 23.563 / 26.685 mW (``power_mw``)
   * - setup at slow
     - +1.417 / +0.307 ns
     - +1.4172 / +0.3072 ns
   * - hold, fast / typical / slow
     - +0.118 / +0.199 / +0.313 ns, both
     - +0.1182 / +0.1991 / +0.3134 ns in both runs
   * - ``clk`` insertion, slow / typ / fast
     - 1.89 / 1.21 / 0.82 ns
     - 1.888 / 1.212 / 0.823 ns (``make clock-report``)
   * - ``clk`` skew, slow / typ / fast
     - 0.44 / 0.28 / 0.19 ns
     - 0.437 / 0.284 / 0.193 ns
   * - outline and pins
     - 177 pins equal
     - ``make check-pins``: size and 177 pins equal to release 1.2's
   * - cells as placed
     - 33,686, 500 spares
     - 33,686 (``placed_cells``), 500 spares in 20 clusters
       (``make spare-report``)
   * - static IR drop, worst rail
     - 0.047% / 0.053%
     - 0.0466% / 0.0531%
   * - range line interval / report latency
     - 2,400 / 10,980 cycles
     - 2,400 / 10,980 cycles in both runs
   * - DRC, LVS, antennas
     - clean
     - ``drc``, ``lvs`` and ``antenna`` passed in both runs
   * - equivalence
     - revision 3
     - ``equiv`` and ``rtl`` passed in both runs; the equivalence tool
       proved the synthesized, placed and routed netlists EQUIVALENT
       (``make equivalence``)
   * - late last window
     - 19 runs pass, 2 known misses (R31)
     - on the RTL 16 runs in CI and the 3 port comparisons with revision
       2 in ``make signoff``, 19 in all; 16 runs on each netlist
       (``make netlist-tests``); 2 known misses each

The Liberty views of both grades passed ``make check-views``: 25,412
comparisons at each of six corners and modes, 0 failures, largest
difference 12.1 ps in mode ``func`` and 24.0 ps in mode ``shift`` (within
2% of that arc), the same for both grades. ``make signoff`` runs the router's own
comparison (``make check-views-router``) at 8.51 ns only; run afterwards in
the same clone with ``VIEW_GRADE=135``, it passed too, 0 failures at six
corners and modes, largest difference 2.4 ps. ``make check-capture`` gave
leads of 0.027 to 0.158 ns and its negative run failed on the moved
register, as it must. Every figure matches.

The kit's extra DRC rules (``make drc-extra``) ran to the end on the GDS
in the workspace, whose digest without dates equals ``runs/eco_base.sha256``
(``make check-base``), and found no marker. The SRAM macros are the kit's
and are not checked inside:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7185 s
           note: density was not checked

Release 1.4
-----------

Release 1.4 was checked from clean checkouts of commit d98a501 with empty
build folders: CI in one clone, ``make signoff`` and then ``make release``
in another. The commits after d98a501 add only this record and the
README's release line.

CI
~~

``bash .ci/run`` with an empty ``HOME`` passed 19 steps in 1,684 s. The new
steps build the patched copy, run the late-window sweep on revision 2 (its
known misses) and on revision 3 (``--strict``), the mutants of the new
logic (837 s) and the sign-off's source checks on the patched copy:

.. code-block:: text

   ci: late-window passed in 36 s
   ci: late-window-revision3 passed in 40 s
   ci: mutants-revision3 passed in 837 s
   ci: eco-function passed
   19 passed, 0 failed

make signoff
~~~~~~~~~~~~

``make signoff`` rebuilt the base from synthesis, ran its whole sign-off
run and checks, found the base equal to ``runs/eco_base.sha256``, and then
built revision 3 on it, with its whole sign-off run, views, proof and
tests: 32 steps passed in 5,474 s.

.. code-block:: text

   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: base-digests passed in 34 s
   signoff: eco-layout passed in 193 s
   signoff: eco-signoff-run passed in 805 s
   SIGNOFF PASS kippen_pcd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: eco-views-match passed in 876 s
   signoff: eco-equivalence passed in 49 s
   signoff: eco-tests passed in 805 s
   32 passed, 0 failed

Both runs matched all 17 recorded figures (``record``). The lock check has
nothing to compare in a clone outside the project's workspace; it passed
in the whole runs in the workspace, of the base and of the change. The
ECO'd DEF, routed database and GDS (without dates) equal the workspace's
byte for byte (``runs/eco_1_4.rst``).

make release
~~~~~~~~~~~~

``make release`` ran in the same clone after ``make signoff``, on the
layouts that it built, and passed both release bars in 1,762 s, nothing
open and every recorded figure matched:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's column of the README against the clean ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Clean run
   * - power in the workload
     - 23.559 mW
     - 23.559 mW (``power_mw``)
   * - setup at slow
     - +1.072 ns
     - +1.0722 ns
   * - hold, fast / typical / slow
     - +0.011 / +0.167 / +0.136 ns
     - +0.0112 / +0.1671 / +0.1363 ns
   * - ``clk`` insertion, slow / typ / fast
     - 1.97 / 1.26 / 0.85 ns
     - 1.971 / 1.255 / 0.845 ns (``make eco-clock-report``)
   * - ``clk`` skew, slow / typ / fast
     - 0.42 / 0.27 / 0.18 ns
     - 0.422 / 0.266 / 0.178 ns
   * - base cells, pins and clock tree held
     - ``frozen``
     - ``frozen`` passed; 312,730 placed cells equal, 9 masks changed
   * - cells as placed
     - 34,223, 60 spares in use
     - 34,223 (``placed_cells``)
   * - static IR drop
     - 0.036%
     - 0.0358%
   * - range line interval / report latency
     - 2,400 / 10,980 cycles
     - 2,400 / 10,980 cycles
   * - equivalence
     - revision 3 RTL, ECO'd netlist
     - EQUIVALENT in 14 s
   * - Liberty views
     - 0 failures, ``func`` 12.0 ps, ``shift`` 22.6 ps
     - 0 failures in 152,472 comparisons
   * - late last window
     - 19 runs pass, 2 known misses (R31)
     - 19 on the RTL and 16 on each netlist, 2 known misses each

Release 1.3's column repeats the base's tenth run, whose 17 recorded
figures the clean base run matched again. Every figure matches.

The kit's extra DRC rules (``make drc-extra CONFIG=signoff/kippen_pcd_eco.toml``)
ran to the end on the ECO'd GDS in the workspace, which equals the clean
rebuild by its digest, and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6017 s
           note: density was not checked

Release 1.3
-----------

Release 1.3 was checked from clean checkouts with empty build folders.
``make signoff`` and ``make release`` ran on commit b1ece9e, and CI on
commit 26e4f17. The commits between them add the late-window test and its
CI step, documents and the tools' README, and change none of the files that
the layout, the views or the sign-off read. CI also passed on b1ece9e
(684 s, 14 steps).

CI
~~

``bash .ci/run`` with an empty ``HOME`` passed 15 steps in 761 s, among
them the unit tests, the gate check and its negative run, and the
late-window test with its known miss:

.. code-block:: text

   ci: unit passed in 123 s
   ci: chain-four-state passed in 269 s
   ci: gates passed in 44 s
   ci: gates-negative passed in 42 s
   ci: late-window passed in 16 s
   ci: place passed in 90 s
   ci: function passed
   15 passed, 0 failed

A first clean CI, of abda068, failed two steps that the fold of revision 2
had left behind: the four-state chained bench had no expectation for the
re-alignment runs, and the four-state tie case took the simulator's
warning summary after ``BENCH PASS`` for a failure. Both were mended in
b1ece9e.

make signoff
~~~~~~~~~~~~

``make signoff`` rebuilt the base from synthesis (216 s), built its views
(115 s), ran the whole sign-off (844 s) and every project check, 23 steps
in 2,423 s. The rebuilt DEF, database and GDS equal ``runs/eco_base.sha256``,
and the LEF, the netlist, the scan chains, the pin-order file, the six
Liberty views and the two mode SDCs are byte for byte those of the
workspace's run.

.. code-block:: text

   signoff: signoff-run passed in 844 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: views-match passed in 886 s
   signoff: pins passed in 0 s
   signoff: pins-negative passed in 0 s
   signoff: base-digests passed in 31 s
   23 passed, 0 failed

make release
~~~~~~~~~~~~

``make release`` ran in the same clone after ``make signoff``, on the
layout that it built, and passed the release bars in 740 s, nothing open
and every recorded figure matched:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's
workspace. It passed in the whole runs in the workspace.

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Clean checkout
   * - power in the workload
     - 23.6 mW
     - 23.551 mW
   * - setup at slow
     - +1.072 ns
     - +1.0722 ns
   * - hold, fast / typical / slow
     - +0.010 / +0.166 / +0.134 ns
     - +0.0104 / +0.1657 / +0.1338 ns
   * - ``clk`` latest insertion, slow / typ / fast
     - 1.97 / 1.26 / 0.85 ns
     - 1.971 / 1.255 / 0.845 ns (clock report)
   * - ``clk`` skew, slow / typ / fast
     - 0.42 / 0.27 / 0.18 ns
     - 0.422 / 0.266 / 0.178 ns
   * - cells as placed
     - 34,223, 500 spares
     - 34,223 (spare report: 500 in 20 clusters)
   * - utilization with and without spares
     - 58.6% / 58.3%
     - 58.59% / 58.33%
   * - static IR drop
     - 0.036%
     - 0.0358%
   * - range line interval / report latency
     - 2,400 / 10,980 cycles
     - 2,400 / 10,980 cycles
   * - pins against release 1.2
     - 177 equal
     - 177 equal (``make check-pins``)
   * - Liberty views
     - 0 failures, ``func`` within 12.0 ps, ``shift`` 22.7 ps
     - 0 failures in 152,472 comparisons
   * - scan
     - 5,029 flip-flops in 9 chains
     - every chain shifts, every flip-flop in place

Every figure matches.

The kit's extra DRC rules (``make drc-extra``) ran to the end on release
1.3's GDS in the workspace, which equals the clean rebuild by its digest,
and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6248 s
           note: density was not checked

README columns of earlier releases
----------------------------------

Release 1.5's README shows release 1.4 and release 1.5 at both grades.
Release 1.3's column, as release 1.4's README gave it (tenth whole run):

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3
   * - power in the workload
     - 23.551 mW
   * - setup at slow, ``clk``
     - +1.072 ns
   * - hold, fast / typical / slow
     - +0.010 / +0.166 / +0.134 ns
   * - ``clk`` insertion, latest, slow / typ / fast
     - 1.97 / 1.26 / 0.85 ns
   * - ``clk`` skew, slow / typ / fast
     - 0.42 / 0.27 / 0.18 ns
   * - outline and pins
     - 177 pins equal to release 1.2's (``make check-pins``)
   * - cells as placed
     - 34,223, 500 of them spares
   * - static IR drop per rail
     - 0.036%
   * - range line interval / report latency
     - 2,400 / 10,980 cycles
   * - DRC, LVS, antennas
     - clean
   * - equivalence
     - revision 2 RTL
   * - Liberty views against OpenROAD
     - 0 failures, ``func`` 12.0 ps, ``shift`` 22.7 ps
   * - late last window
     - fails (R24)

Release 1.4's README showed releases 1.3 and 1.4. Release 1.2's column, as
release 1.3's README gave it (ninth whole run and its ECO's run):

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
   * - power in the workload
     - 30.3 mW
   * - setup at slow, ``clk``
     - +1.214 ns
   * - hold, fast / typical / slow
     - +0.130 / +0.205 / +0.313 ns
   * - ``clk`` insertion, latest, slow / typ / fast
     - 1.82 / 1.17 / 0.79 ns
   * - ``clk`` skew, slow / typ / fast
     - 0.35 / 0.22 / 0.15 ns
   * - outline
     - 2,074.92 x 1,299.825 um
   * - cells as placed
     - 34,008, 500 of them spares
   * - utilization as placed
     - 58.6% (58.3% without spares)
   * - static IR drop per rail
     - 0.040%
   * - range line interval / report latency
     - 2,400 / 10,980 cycles
   * - scan
     - 5,022 flip-flops in 9 chains
   * - equivalence
     - revision 1 RTL (base), revision 2 (ECO)
   * - Liberty views against OpenROAD
     - 0 failures, ``func`` within 12.0 ps, ``shift`` 22.4 ps

Release 1.3's column also gave 5,029 flip-flops in 9 chains, utilization
58.6% (58.3% without spares) and views within 86% of an arc's limit.

Release 1.2
-----------

Release 1.2 was checked from a clean checkout of commit c67b7f3, whose
design, constraints, flow, ECO, view scripts and sign-off files the tagged
release holds unchanged, in fresh folders with empty build folders. The
tagged commit, 2998b05 (``v1.2``), changes only ``README.rst`` and this
record from there.

Two earlier clean checkouts failed and were mended:

* Commit fe0c6eb passed CI (433 s) and the base's whole sign-off run, but
  ``make signoff`` failed ``scan-shift`` and its two negative tests. The
  shift check counted the 40 spare flip-flops, which stay off the chains,
  against the chain description (``5062 scan flip-flops, the description
  5022``). The run was stopped there and the count mended (25e4e6b).
* Commit 25e4e6b passed CI (380 s) and 29 of the 30 steps of ``make
  signoff``, both whole sign-off runs among them, and failed
  ``eco-equivalence`` alone. In a clone, make passes the patched copy's
  folder as an absolute path, and the equivalence rules put the project's
  root in front of each listed file. ``eco/source.sh`` now lists the files
  from the project's root (c67b7f3), and ``make eco-equivalence`` then
  passed in that clone.

CI
~~

``bash .ci/run`` with an empty ``HOME`` passed in 471 s. It now runs the
ECO's tests on the RTL and the sign-off's source checks on the patched
copy:

.. code-block:: text

   ci: chain-four-state passed in 158 s
   ci: eco-tests passed in 102 s
   ci: place passed in 81 s
   ci: early passed in 37 s
   ci: function passed
   ci: eco-function passed
   13 passed, 0 failed

make signoff
~~~~~~~~~~~~

``make signoff`` rebuilt the base from synthesis (263 s), built its views
(173 s), ran its whole sign-off (938 s) and its own checks, then built the
ECO on it and signed that off. The rebuilt base equals
``runs/eco_base.sha256``, and the base's DEF, the ECO's DEF, routed
database and netlist, and every Liberty view checked, are byte for byte
those of the workspace's runs in ``runs/eco_1_2.rst``.

.. code-block:: text

   signoff: layout passed in 263 s
   signoff: signoff-run passed in 938 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: scan-shift passed in 3 s
   signoff: views-match passed in 780 s
   signoff: eco-base passed in 27 s
   signoff: eco-masks passed in 53 s
   signoff: eco-signoff-run passed in 717 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: eco-views-match passed in 664 s
   signoff: eco-equivalence passed in 33 s
   signoff: eco-tests passed in 284 s
   30 passed, 0 failed

It took 4,585 s in all. 22 files were compared with the workspace's, all
equal: the Liberty views, LEF, netlists and scan chains of both layouts, both
DEFs and both routed databases.

make release
~~~~~~~~~~~~

``make release`` ran in a second clean checkout of c67b7f3, beside the
other, and built both layouts itself. Both passed the release bars
(2,149 s in all):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 190 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's
workspace. It passed in both whole runs in the workspace.

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Clean checkout, base
     - Clean checkout, ECO
   * - setup slack at slow (ns)
     - +1.214
     - +1.2143
     - +1.2143
   * - hold slack at fast (ns)
     - +0.130
     - +0.1297
     - +0.1297
   * - power (mW)
     - 30.3
     - 30.3
     - 30.301
   * - synthesized cells
     - 27,216 / 27,185
     - 27,216
     - 27,185
   * - nets rerouted by the ECO
     - 28
     -
     - 28
   * - masks changed
     - Metal1 to Metal5, Via1 to Via4
     -
     - the same 9
   * - range line / report latency (cycles)
     - 2,400 / 10,980
     - 2,400 / 10,980
     - 2,400 / 10,980

Extra DRC rules
~~~~~~~~~~~~~~~

``make drc-extra CONFIG=signoff/kippen_pcd_eco.toml`` ran the kit's extra
DRC rules to the end on the ECO'd GDS in the workspace, on three cores:
``PASS  drc  3 of 3 items passed, 6108 s``, with density not checked. The
base's GDS, which differs from it only in nine wiring layers, was not run
with the extra rules.

Release 1.1
-----------

Release 1.1 was checked from a clean checkout of commit db47a2c, whose
design, constraints, flow, view scripts and sign-off files the tagged
release holds unchanged, in a fresh folder with an empty build folder, on
eight threads (``make signoff`` runs the view checks on four threads, three
at a time). The tagged commit changes only
documents and run records from there.

CI
~~

``bash .ci/run`` with an empty ``HOME`` passed in 399 s:

.. code-block:: text

   ci: chain passed in 40 s
   ci: chain-four-state passed in 189 s
   ci: doppler-ties passed in 10 s
   ci: place passed in 80 s
   ci: equivalence passed in 22 s
   ci: early passed in 38 s
   ci: function passed
   11 passed, 0 failed

make signoff
~~~~~~~~~~~~

``make signoff`` rebuilt the layout from synthesis in 256 s, built the views
in 133 s (with the sign-off's extraction), ran the whole sign-off in 910 s,
and then the project's own checks, 2,387 s in all. The rebuilt DEF and
final netlist, and every Liberty view, the LEF, the scan chains and the
func SDC, are byte for byte those of the eighth whole run and its views.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: handoff-spef passed in 13 s
   signoff: handoff-spef-negative passed in 2 s
   signoff: views-match passed in 942 s
   signoff: views-router passed in 47 s
   signoff: views-negative passed in 5 s
   signoff: views-negative-entry passed in 6 s
   signoff: current-density passed in 16 s
   signoff: equivalence passed in 34 s
   19 passed, 0 failed

The lock check has nothing to compare in a clone outside the project's
workspace, so it is not applicable there. It passed in the eighth whole
run in the workspace.

make release
~~~~~~~~~~~~

``make release`` (the sign-off's release bars) then ran on the same layout
in 836 s:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Clean checkout
   * - setup slack at slow (ns)
     - +1.187
     - +1.18725
   * - hold slack, fast / typical / slow (ns)
     - +0.132 / +0.214 / +0.332
     - +0.132009 / +0.213593 / +0.332058
   * - cells from synthesis / as placed
     - 27,216 / 33,193
     - 27,216 / 33,193
   * - die area (um2)
     - 2,697,033
     - 2,697,032.889
   * - power (mW)
     - 30.1
     - 30.0745
   * - static drop
     - 0.079% (0.95 mV)
     - 0.079% (0.948 mV)
   * - coverage, lines / branches
     - 99.3% / 98.0%
     - 99.31% / 98.05%
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 93.3% / 85.0%
   * - range line, report latency (cycles)
     - 2,400 / 10,980
     - 2,400 / 10,980
   * - clk latest insertion, slow / typ / fast (ns)
     - 1.72 / 1.11 / 0.74
     - 1.721 / 1.106 / 0.740
   * - clk skew, slow / typ / fast (ns)
     - 0.40 / 0.25 / 0.16
     - 0.395 / 0.250 / 0.160
   * - Liberty views against OpenROAD, largest difference, func
     - 7.3 / 7.9 / 7.8 ps
     - 7.3 / 7.9 / 7.8 ps, 0 failures in 152,472 comparisons
   * - Liberty views against the router's timer
     - within 3.1 ps
     - 3.1 / 2.9 / 1.9 ps, 0 failures
   * - grid current density, worst share of the limit
     - 12.3%
     - 12.341% (Metal1)

The tagged commit
~~~~~~~~~~~~~~~~~

The same three runs from a clean checkout of the tagged commit 779a92f,
whose recorded figures (``runs/signoff.csv``) are the eighth run's, gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``bash .ci/run``, empty ``HOME``
     - 11 passed, 0 failed, 401 s
   * - ``make signoff``
     - SIGNOFF PASS, 29 passed, record 17 of 17; 19 passed, 0 failed;
       2,299 s
   * - ``make release``
     - SIGNOFF PASS, 29 passed, record 17 of 17; 846 s

The DEF, the final netlist and every hand-off view but the SPEF and GDS,
whose headers carry dates, are byte for byte those of the eighth run.

Extra DRC rules
~~~~~~~~~~~~~~~

``make drc-extra`` ran the kit's extra rules on release 1.1's GDS in the
workspace (the eighth run's layout), with every time-out raised fourfold,
on three cores. It passed after 6,799 s, with no marker in the main deck
(front end, back end, wells) or in any of the six extra groups:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6799 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: density was not checked

Density was not checked.

Release 1.0
-----------

Release 1.0 was checked from clean checkouts of commit be92168, whose
design, constraints, flow and sign-off files the tagged release holds
unchanged, and then of the tagged commit c150340 itself. Each run started
from an empty build folder on eight threads.

Clean checkout: CI
~~~~~~~~~~~~~~~~~~

``bash .ci/run`` with an empty ``HOME`` passed in 331 s:

.. code-block:: text

   ci: chain passed in 46 s
   ci: chain-four-state passed in 138 s
   ci: doppler-ties passed in 6 s
   ci: place passed in 68 s
   ci: equivalence passed in 21 s
   ci: early passed in 33 s
   ci: function passed
   11 passed, 0 failed

Clean checkout: make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilt the layout from synthesis in 210 s, built the views
in 28 s, ran the whole sign-off in 721 s and then the project's own checks.
The rebuilt DEF and final netlist are byte for byte those of the seventh
whole run. It took 1,147 s in all:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_range_line_cycles=2400 bench_report_latency_cycles=10980 synth_cells=27216 die_area_um2=2.697e+06 core_area_um2=2.6557e+06 cell_area_um2=5.8585e+05 wire_length_um=2.2652e+06 power_mw=30.021 period_ns=8.51 setup_slack_ns=1.1781 hold_slack_ns=0.12707 ...
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ...
   signoff: views-match passed in 79 s
   signoff: equivalence passed in 28 s
   17 passed, 0 failed

The lock check has nothing to compare in a clone outside the project's
workspace, so it is not applicable there. It passed in the seventh whole
run and the release trial in the workspace.

Clean checkout: make release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` (the sign-off's release bars) then ran on the same layout
in 739 s:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the README's table that these runs measure was compared
with the runs' reports. All agree:

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Clean checkout
   * - setup slack at slow (ns)
     - +1.178
     - +1.1781
   * - hold slack, fast / typical / slow (ns)
     - +0.127 / +0.214 / +0.311
     - +0.12707 / +0.213915 / +0.31117
   * - ``clk`` latest arrival, slow / typical / fast (ns)
     - 1.82 / 1.17 / 0.79
     - 1.822 / 1.167 / 0.785
   * - ``clk`` skew, slow / typical / fast (ns)
     - 0.33 / 0.22 / 0.14
     - 0.334 / 0.217 / 0.143
   * - cells as placed, from synthesis
     - 33,166, 27,216
     - 33,166, 27,216
   * - die area (um2)
     - 2,697,033
     - 2.697e+06
   * - power (mW)
     - 30.0
     - 30.021
   * - Liberty views, worst arc slow / typical / fast (ps)
     - 10.4 / 9.2 / 8.5
     - 10.4 / 9.2 / 8.5
   * - utilization as placed
     - 58.2%
     - 58.21%
   * - static drop per rail
     - 0.038%
     - 0.0379%
   * - grid current density, worst share of the limit
     - 8.8%
     - 8.781%
   * - mutants caught, all / control
     - 45 of 50 (five survive)
     - 28 of 30, 17 of 20
   * - range line, report latency (cycles)
     - 2,400, 10,980
     - 2,400, 10,980

The tagged commit
~~~~~~~~~~~~~~~~~

The same three runs from a clean checkout of the tagged commit c150340 gave
the same verdicts and figures. Its DEF and final netlist equal those of
be92168 byte for byte, and its GDS differs only in the dates that the GDS
header holds:

.. code-block:: text

   ci rc 0 in 313 s                  11 passed, 0 failed
   make signoff rc 0 in 1299 s       PASS  record       17 of 17 items passed, 0 s
                                     SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
                                     17 passed, 0 failed
   make release rc 0 in 800 s        PASS  record       17 of 17 items passed, 0 s
                                     SIGNOFF PASS kippen_pcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Extra DRC rules
~~~~~~~~~~~~~~~

``make drc-extra`` ran the kit's extra rules to the end on the release GDS
(built in the workspace, equal to the tagged commit's apart from the header
dates), on three cores. It passed after 6,438 s with no marker in the main
decks (front end, back end, wells) or in any of the six extra groups.
Density was not checked.
