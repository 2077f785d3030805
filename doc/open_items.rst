Kippen-PCD open items
=====================

These checks were not run, or cover less than their name suggests. Each
item gives its reason and, where one exists, the figure that bounds it.

Layout and decks
----------------

* The kit's extra DRC rules are left out of the whole run
  (``[decks] extra_rules = false``), as a release of over 10,000 cells leaves
  them out. ``make drc-extra`` runs them on a routed GDS in about two hours
  (``runs/release.rst`` gives each release's result). Density rules and
  metal fill are not checked: the block holds no fill, and the chip's fill
  and density checks must cover it.
* The static drop holds the block's TopMetal2 straps at the supply. The
  chip's own drop comes on top.
* The current-density check holds a via that the drop analysis splits into
  single cuts to the limit of one cut.
* ``test_mode`` has no buffer of its own. It is held constant in both
  modes and drives a multiplexer 726 um from its pin, so its pin
  capacitance in the views includes that wire.
* The post-route repair stage times the block on the router's own
  extraction, which holds about 2% more capacitance than the sign-off's
  (``make compare-handoff-spef``). The hand-off SPEF is the sign-off's own.
  The written SDCs were compared with the project's constraints at slow
  only.
* ``make signoff`` compares that extraction with the 7.40 ns whole run's,
  not the 8.51 ns run's that its step names: its script sets one folder
  variable for both runs. The two runs' SPEF files differ only in their
  date line (clean checkout of 7f8685a).

Views
-----

* The Liberty views are compared with the routed block over 26 slew and
  load points, not over every entry of their tables. Pulse-width and
  minimum-period groups are not compared, and capacitance is compared as
  the larger and smaller of rise and fall, not edge by edge.
* The views and the sign-off both time the inputs of a gate that carry one
  signal one by one. The router, by default, times them as switching
  together, which made the early edge of one ``sg13g2_a22oi_1`` behind
  ``smp_valid`` 27.6 ps faster at slow in release 1.1. That effect is in
  neither (specification, Liberty views).

Test and equivalence
--------------------

* Equivalence and the sign-off's netlist comparisons hold ``scan_en`` and
  ``test_mode`` at 0. Scan is covered by the shift simulation of all nine
  chains only. Capture mode and ATPG coverage are not checked.
* Six of the sign-off's 50 drawn mutants survive on revision 5's RTL
  (27 of 30 and 17 of 20 caught in the whole runs). Two drop the reset of ``post_half`` and ``due_buffer`` in
  the sequencer, whose use always starts with a load, so no stale value
  reaches a port. One holds range unit 0's clock gate open. One loads unit
  0's ``inverse_q`` every cycle, but with two range units that input is
  always 0. One keeps unit 0 reading through the 8 drain cycles of each
  stage, whose read data no butterfly takes. One writes an even Doppler
  bin's magnitude into the odd slot of its word as well, which the odd bin
  writes over later in the same pass, since the bins leave the pass in
  bit-reversed order, even bins first. These six were judged unobservable
  at the ports by reading the RTL, not by proof. Seven more were set aside
  by the sign-off's rule for SRAM pins and unused reads, without proof.
* The four-state simulations run without delays.
* The specification does not fix the exact cycles in which the replica
  busy bits rise and fall. The bench run ``replica_busy`` only bounds the
  fall after a CPI's last multiply to between 2,343 and 2,410 cycles after
  the CPI's last sample. The sequencer's unit test checks every cycle
  against a model of the rule.
* A late forward start in the ``jitter`` run shows only as
  ``WINDOW_LATE``, since the last window is kept up to 64 cycles late.
* The next CPI's first strobe must come at least 340 cycles after a late
  CPI's last sample (R28), and its next three strobes may lead their
  windows by at most 48 cycles (R37). Both bounds were found by directed
  runs of ``tests/late_window`` and a probe of one plan each, not by proof.
* The strobe in the cycle of a window's last sample (R41) is placed by
  eight late-window runs and two chained runs, at lead 4 with the
  ``workload`` case. No stress run and no netlist run places one there, and
  none places one after a CPI that lost a pulse.
* The bench cannot place a last window's drop and an early ``tbi_cpi`` in
  one cycle (R40), which only the sequencer's unit test runs. Flags are
  checked with 8 cycles of slack, so the cycle in which ``CPI_EARLY`` or
  ``CPI_DROPPED`` rises is not checked at the ports.
* A one-range-unit build refuses to elaborate, since the late-window rule
  was not worked out for it (R26, ``tests/unit/run_one_unit.sh``). No
  one-unit build was simulated.
* The sign-off's bench takes twelve runs, so the bench's ``late_kept`` and
  ``late_dropped`` runs run only in the unmutated check of
  ``tests/late_window/mutants.sh`` (CI). The sign-off's
  ``framing`` run holds a kept, a dropped and a normal CPI. The new logic
  also gets mutants of its own (``tests/late_window/mutants.sh``, 17 of 18
  killed, one judged unobservable). ``framing`` alone misses a drop that keeps the
  Doppler and CFAR passes, since its dropped CPI happens to give no report.
* The interface does not specify when a replica stops being busy after a
  dropped window, and two mutants that differ only there are killed by the
  sequencer's unit test alone.
* The Doppler tie case ``doppler_ties``, built without a random draw, runs
  in CI and in the four-state bench only, because the sign-off's bench
  takes twelve runs and all are taken, so the sign-off's mutant check does
  not see it. It has no tie in the last stage's W(0) product, and its W(0)
  and W(64) ties fall at 1,023.5, where rounding half away from zero gives
  the same result as half to even. The ``saturation`` case keeps its single
  tie, which depends on the installed NumPy's noise draw.
* No saturation inside the inverse transform, the pair sum or the Doppler
  stages can be reached from the ports, because the forward transform's
  halving bounds the energy. Those paths are tested in the unit
  testbenches.

Speed grades
------------

* The kit's SRAM datasheets give a one-cycle data access and their Liberty
  views no minimum period, so no check judges the macros' own cycle time.
  At slow the 512x64 macro's read takes 6.78 ns with the derate, which
  leaves 0.62 ns before the next edge at 7.40 ns (1.73 ns at 8.51 ns), and
  the corner-turn banks are accessed in back-to-back cycles. A
  transistor-level transient of each macro at slow with back-to-back
  accesses at 7.40 ns was not run (design review, R34). Until it is, the
  135 MHz grade rests on the kit's views alone.
* The corner-turn read meets 7.40 ns by 0.21 ns at least
  (``scripts/path_classes.sh`` on release 1.8's whole run at 7.40 ns), and
  the capture registers' clock arrives 0.06 to 0.12 ns after each bank's,
  one clock gate behind it (``make check-capture``). No register is skewed
  on purpose. ``make check-capture`` fails a layout whose tree reverses
  that order (design review, R33).
* Both grades share one Liberty view per corner and mode: the arcs do not
  depend on the period, and the views of the two grades were written in
  separate runs and are equal. Only the constraints differ. The router's
  second opinion on the views (``make check-views-router``) runs in
  ``make signoff`` at both grades.
* CI runs the early sign-off (constraints and taps on the placed layout)
  at both grades, but the whole runs, the views and the capture check of
  the 135 MHz grade run only in ``make signoff``.

Chained copies and the CPI count
--------------------------------

* The chained four-copy bench runs with a sample every 8 cycles and a
  strobe lead of 4 in its reset runs. It resets copy 2 alone, and no other
  copy, and never both domains of one copy together. Its acknowledge bounds
  after a reset (10 and 9 ``reg_clk`` cycles) come from zero-delay
  simulation.
* A copy of revision 1 restarts its CPI count at 0 when its compute domain
  is reset alone, so its count differs from the other copies' until all
  four are reset together. Revision 2 lets the host set the count.
* Two rows of the interface's requests that meet for the count write are
  not reached by a bench: a write while the compute domain is in reset, and
  the write's exact cycle against ``tbi_cpi``, which the host cannot place
  from the register port. The re-alignment run with the ``tbi_cpi`` falling
  between the host's read and write (``realign_late``) runs the case that
  the procedure guards against.
* The re-alignment procedure needs the host to keep its own record of the
  window and threshold that it gave the other copies, because reads return
  the staging values.

Spare cells and resets
----------------------

* The 500 spare cells are off the scan chains, so logic that a later
  metal-only change builds on a spare flip-flop is tested in function only.
  ``reg_clk`` has no spare flip-flop. The scripts of release 1.6's
  metal-only change are in ``eco_1_6/`` and run at commit 0dff19a.
* The compute reset asserts on a ``clk`` edge (R42). The sign-off times
  neither a clear's assertion nor the clear arcs, so the project's own
  check (``make check-reset-assert``) turns them on and finds no path from
  a clear into the replica RAM's pin registers or clock gate. It does not
  time clear paths into the other registers without reset, such as the
  pin registers of the work and corner-turn RAMs, whose content a compute
  reset discards.
* The reset's own tests have limits. The replica reset sweep runs no CPI,
  so a reset during a multiply's replica reads is not swept, and its held
  request is always performed after the reset. On revision 5 its skew model
  has no register left to act on, since the replica path's registers reset
  on the edge. The top bench's check of reports in the two cycles after
  ``rst_n`` falls has not been seen to fail, because no run has a report
  there. The power-up bench forces a synchronizer output that starts low
  high for 0.7 ns, so that the two-state simulator sees a falling edge, and
  reads range unit 0's start and busy inside the design. A pending request
  left by the power-up state shows only in the four-state reset check.
* For the two ``clk`` edges before the compute reset acts, the domain runs
  on, and at power-up on whatever state it starts in. The benches hold the
  RTL's assertions over those edges, and no RAM content is kept over
  power-up. ``rst_n`` must stay low for at least three rising edges of a
  running ``clk``.

Power
-----

* Power is judged on one workload, the testbench's ``workload`` run, at
  the typical corner, as the sign-off computes it. Other traffic, such as
  CPIs with more idle time, draws less, and no other workload was measured.
* The sign-off's power engine charges an idle ``sg13g2_sdfrbpq_1`` 5.1 uW in
  the workload, where the layout tool's engine and the cell's Liberty
  tables worked by hand give 2.5 uW. It may add the clock pin's
  unconditional energy to its state-dependent energies. The goal is judged
  on the sign-off's figure, for both releases alike.
* The gate check covers the workload run in mode ``func`` only. In it, the
  expected loads of the range units' and the register port's gates are
  decoded from the same registers that their enables use, so it shows that
  each gate closes as its enable says, and the bench shows that the enable
  is correct. Capture mode is not checked (see Test and equivalence).
* Hold at fast had +0.010 ns (release 1.3) and +0.011 ns (release 1.4) on
  one work-buffer write-data pin. Release 1.5's new layout has +0.118 ns,
  on ``reg_addr[3]`` into ``u_cfg_port.hold_addr[3]``.
* The layout tool's estimate at the clock tree reads combinational power
  about twice the sign-off's, because it propagates activity through the
  logic, so it ranks ideas but does not predict the figure.
