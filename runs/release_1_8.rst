Release 1.8: every SRAM output on its capture register
======================================================

Release 1.8 is revision 5 (``IDENT`` 0x4B500005), as in release 1.7, on a
new layout in which every SRAM data output drives the D pin of its capture
register with no cell between them. The RTL and the constraints are those
of release 1.7; only the capture placement of the flow changed. The same
layout is signed off at 7.40 ns (``signoff/kippen_pcd_135.toml``) and at
8.51 ns (``signoff/kippen_pcd.toml``).

The miss
--------

On release 1.7's layout ``make check-capture`` failed on the replica RAM:
47 of its 48 data outputs drove a buffer, and the buffer the capture
register. Timing-driven global placement had put the buffers there while
the registers still lay far from the macro. The capture placement
(``flow/capture_place.tcl``) then moved each register, and the buffer in
front of it, to the pin, so the buffers no longer served any wire. The
other seven macros had no such buffer.

The change
----------

The capture placement now removes those buffers once the registers sit
at the pins (``remove_buffers`` with their names; with no names the command
would remove every buffer, the clock tree's too, so it is not called
then). On the new layout it removed 47 buffers, all in front of the
replica RAM's registers, and moved 400 capture registers beside the eight
macros, as before. No later repair buffered those nets again.

Layout D
--------

From synthesis to GDS in about 4 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 27,093 cells, as in release 1.7 (the same netlist)
   * - after the tree and its repair (flow, 7.40 ns)
     - setup +0.193 ns, hold +0.100 ns (release 1.7: +0.248 ns)
   * - global route
     - 3 gcell edges over the adjusted capacity by 3 tracks, all with free
       tracks; 1 antenna diode
   * - detailed route
     - no violation
   * - final report (flow, 7.40 ns)
     - setup +0.19 ns, no negative slack

Sign-off runs
-------------

First whole runs at both grades, in the workspace: 29 checks passed at
each, and ``record`` failed at each on one figure, the count of excepted
endpoints (3,440 against release 1.7's 3,438; the count of timed endpoints
went from 25,094 to 25,095). Which endpoints changed was not traced. The
other figures were within their tolerances. ``make check-capture`` on the
7.40 ns run then passed at all eight macros:

.. code-block:: text

   macro                                    outputs unread worst_um macro_clk capture_clk    lead_ns  verdict
   u_ct_banks.g_bank\[0\].u_sram.u_macro       64      0     24.8     1.479     1.581      0.097  pass
   u_ct_banks.g_bank\[1\].u_sram.u_macro       64      0     27.8     1.454     1.591      0.122  pass
   u_ct_banks.g_bank\[2\].u_sram.u_macro       64      0     26.8     1.531     1.600      0.055  pass
   u_ct_banks.g_bank\[3\].u_sram.u_macro       64      0     24.0     1.456     1.579      0.108  pass
   u_replica_ram.u_ram.u_macro                 48      0     33.9     1.440     1.501      0.043  pass
   u_work_banks.u_w0.u_macro                   32     32     23.7     1.432     1.549      0.115  pass
   u_work_banks.u_w1.u_macro                   32     32     27.7     1.454     1.602      0.145  pass
   u_work_banks.u_w2.u_macro                   32     32     31.4     1.489     1.562      0.068  pass
   check_capture: PASS, 8 macros

Setup by path class on the 7.40 ns run (``scripts/path_classes.sh``): the
corner-turn reads have 0.213 ns at least (bank 1), the range units'
multiplies 0.168 ns (the worst path, from unit 0's twiddle ROM), the
Doppler lane sums 0.458 ns, and no other class comes within 0.5 ns.

The whole runs with ``--record`` on the same layout then ended in
SIGNOFF PASS at both grades and wrote the figures that
``runs/signoff.csv`` holds:

.. list-table::
   :header-rows: 1

   * - Figure
     - 8.51 ns
     - 7.40 ns
     - release 1.7 (8.51 / 7.40 ns)
   * - setup at slow
     - +1.278 ns
     - +0.168 ns
     - +1.304 / +0.194 ns
   * - hold, worst corner
     - +0.108 ns
     - +0.108 ns
     - +0.112 ns
   * - power in the workload
     - 23.530 mW
     - 26.645 mW
     - 23.556 / 26.677 mW
   * - static drop, worst rail
     - 0.042%
     - 0.048%
     - 0.036% / 0.041%
   * - cell area
     - 596,656 um2
     - the same
     - 598,783 um2
   * - wire length
     - 2.342 m
     - the same
     - 2.351 m
   * - synthesized cells (size check, buffers and ties aside)
     - 27,093 (26,114 of at most 49,500)
     - the same
     - the same
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - the same
     - the same

The views check
---------------

``make signoff`` in clean checkouts of 3091c7a and fc5120a (``runs/release.rst``)
failed ``views-match`` and ``views-match-135`` on one comparison each, the
same in both grades' views: mode ``shift``, slow, the setup arc from
``reg_rst_n`` rise to ``reg_clk`` rise at 2.5074 ns on both pins, 1.07161
ns in the view and 1.09430 ns in OpenROAD's timing, 22.7 ps where 21.9 ps
is allowed. The other points with a 2.5074 ns data slew differ by 22.0 to
22.6 ps and pass on their larger values; release 1.7's layout passed the
same point with 22.1 ps.

The reference files of the check (``from_inputs.tsv`` at that point) give
the data path to ``u_cfg_port.req_level`` as 1.8318 ns in OpenROAD and
1.8094 ns in the router. Timing the same routed DEF, view constraints and
slow parasitics in OpenROAD with a 2.5074 ns slew on ``reg_rst_n`` alone
gives 1.8094 ns, as the router does; with that slew on every input, as the
check sets it, the reset bypass multiplexer ``_42720_`` (``sg13g2_mux2_1``,
select ``test_mode``, held at 1 in shift) has an output slew of 0.109 ns
in place of 0.078 ns, and the inverter after it takes 0.195 ns in place of
0.175 ns. OpenROAD thus carries the slew of the held select input to the
output; the router does not. These timings were run by hand on the
clone of fc5120a and are not a make target. The row ``views-match`` in
``signoff/pending`` stood for the miss until the check was corrected.

A held input has no edge, so its transition is no part of the macro's
timing. Commit 26f8760 gives the inputs that a mode's constraints hold
(``set_case_analysis``: ``test_mode`` and ``scan_en`` in both modes) a 0 ns
transition at every point of the check's reference, found from the
constraints' case values in the timer, and leaves every other input, the
points, the limits and the comparisons as they were; the one-arc report
of both timers drives its ports the same way. On release 1.8's layout,
rebuilt from the sources, ``make check-views`` and ``make
check-views-router`` then passed at both grades, each view with its
25,438 comparisons and no failure, in the workspace and again in the
clean checkout of 7f8685a, with the same figures at both grades:

.. list-table::
   :header-rows: 1

   * - Timer
     - largest setup or hold difference
     - largest difference
     - worst against its limit
   * - OpenROAD
     - 1.9 ps (slow, ``reg_wdata[22]`` hold)
     - 11.7 ps (typ, ``scan_out[6]`` rise transition)
     - 58%
   * - router
     - 1.4 ps
     - 7.8 ps
     - 29%

The failing point now reads 1.07187 ns in OpenROAD against the view's
1.07161 ns (0.3 ps). Commit 7f8685a adds ``make
check-views-negative-reset``: the shift slow view with its ``reg_rst_n``
setup arc 25 ps late fails at 22 of 26 points, on that arc alone, so the
corrected reference still finds a miss of the arc that passes through the
reset bypass multiplexer. The check of that negative was seen to fail with
the arc left in place and with another arc moved. ``make signoff`` and
``make release`` in a clean checkout of 7f8685a passed every step
(``runs/release.rst``).
