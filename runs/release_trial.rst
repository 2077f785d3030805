Trial of the release bars
=========================

``signoff run signoff/kippen_pcd.toml --release`` ran once on the layout of
the seventh whole run, with the sources of commit 70c8aa5, its own output
folder and eight threads. It passed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   PASS  drc          3 of 3 items passed, 759 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   figures: ... setup_slack_ns=1.1781 hold_slack_ns=0.12707 ...
   SIGNOFF PASS kippen_pcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

No check failed. Against the seventh whole run on the same layout, each
check had the same items and outcome, with these differences:

.. list-table::
   :header-rows: 1

   * - Bar
     - Whole run
     - Release run
   * - open items
     - may stand in ``signoff/pending`` (verdict SIGNOFF OPEN)
     - none may be open; the list is empty
   * - recorded figures (``record``)
     - written by ``--record``, not compared
     - 17 of 17 within 2% of ``runs/signoff.csv``
   * - the kit's extra DRC rules
     - left out by ``extra_rules = false``
     - left out for a release of over 10,000 cells
   * - faults marked for release, extra benches
     - not run
     - none are configured, so neither changes the outcome

For release 1.0 this leaves nothing to add beyond what a whole run
checks, provided ``signoff/pending`` stays empty and ``runs/signoff.csv``
holds the figures of the layout that is released. The extra DRC rules,
which neither run reads, are run by ``make drc-extra``. The run took about
13 minutes.
