Release 1.5: the 135 MHz speed grade
====================================

Release 1.5 folds revision 3 into the sources and lays the block out once,
at ``clk`` 7.40 ns (135.1 MHz) at slow, 1.08 V, 125 C, with the outline and
pins of release 1.2. The same layout is signed off at 7.40 ns
(``signoff/kippen_pcd_135.toml``) and at the specification's 8.51 ns
(``signoff/kippen_pcd.toml``). The timing set-up is the same at both
grades: 250 ps and 50 ps of uncertainty, 5% derates, the port budgets in
nanoseconds, and 40 ns for ``reg_clk`` and scan shift. No RTL change was
made for timing. Every figure below names the run that gave it.

Release 1.4 at 7.40 ns
----------------------

The plan started from release 1.4's routed layout, timed at 7.40 ns on the
extraction of its own whole sign-off run, with no new layout
(``scripts/path_classes.sh build/signoff/kippen_pcd_eco 7.40 ... 6.0``,
which runs ``flow/path_classes.tcl`` in OpenROAD). It missed by 38 ps on one
endpoint and met on every other:

.. code-block:: text

   clk period 7.400 ns, mode func: setup WNS -0.038 ns, TNS -0.038 ns

   class         endpoints   worst_ns
   macro_read          400     -0.038
   macro_addr           19      5.306
   macro_enable         27      4.485
   macro_data          270      4.591
   port_in              46      2.017
   port_out             45      1.465
   crossing              0          -
   multiply            528      0.015
   doppler             843      0.083
   cfar                406      0.283
   other              3728      0.543

The endpoints counted are those below 6.0 ns of slack. The miss was
``u_work_banks.u_w2``'s read, whose capture register sat far from the macro
behind three buffers (0.305, 0.806 and 0.377 ns). The corner-turn reads,
with their registers nearer, had +0.075 to +0.156 ns. The specification's
Clocking budget at 7.40 ns sets out these classes and what the layout must
do for each.

Attempts
--------

Both attempts ran synthesis, floorplan, placement, the tree and every
repair at 7.40 ns from the committed scripts, with the period as a
variable. Each was judged on a sign-off run of ``slack``, ``electrical``
and ``clocks`` at 7.40 ns before the next was started.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - After the tree (flow)
     - Global route overflow, router DRC
     - Sign-off at 7.40 ns: setup, hold
   * - 1
     - Layout at 7.40 ns. After global placement ``flow/capture_place.tcl``
       moves every register whose D pin an SRAM data output drives to
       just outside the macro's edge at that pin: 319 registers, since
       timing-driven placement had already put buffers into the replica's
       and ``u_w0``'s data nets
     - +0.145 ns
     - 1 gcell edge, 0
     - +0.139 ns, +0.131 ns
   * - 2
     - The script follows those buffers and moves them with the register:
       399 registers
     - +0.290 ns
     - 1 gcell edge, 0
     - +0.307 ns, +0.118 ns

.. list-table:: Worst setup slack by class at 7.40 ns (ns; endpoints below 2.5 ns of slack)
   :header-rows: 1

   * - Class
     - Release 1.4 layout
     - Attempt 1
     - Attempt 2 (release 1.5)
   * - SRAM read, corner turn
     - +0.075
     - +0.139
     - +0.307
   * - SRAM read, work buffers and replica
     - -0.038
     - +0.848
     - +1.429
   * - SRAM inputs
     - +4.485
     - above 2.5
     - above 2.5 (+4.716 in the final run)
   * - butterfly multiply
     - +0.015
     - +0.196
     - +0.351
   * - Doppler, CFAR
     - +0.083, +0.283
     - +0.556, +0.685
     - +0.393, +0.610
   * - ports in, out
     - +2.017, +1.465
     - +1.803, +2.245
     - +1.978, +1.888
   * - other
     - +0.543
     - +0.477
     - +0.801

Attempt 2 is release 1.5's layout: its rebuild from the committed scripts
in the base folder gave the same DEF and GDS, byte for byte. Its global
route overflowed on one Metal3 edge, which the detailed router cleared with
no violation.

.. image:: speed_1_5_attempt1.png
   :width: 640
   :alt: attempt 1, capture registers marked

.. image:: speed_1_5_attempt2.png
   :width: 640
   :alt: attempt 2, release 1.5, capture registers marked

The red rows along each macro's pin edge are the capture registers. In
attempt 1 the replica's and ``u_w0``'s registers stayed in the channels.

The corner-turn read
--------------------

The worst path of the grade, from the final run at 7.40 ns:

.. code-block:: text

   1.562  u_ct_banks.g_bank[2].u_sram.u_macro/A_CLK
   8.329  A_DOUT[51] (6.766 ns, derated) = rd_data[51]/D, no cell between
   9.105  rd_data[51]/CLK, behind u_dout_gate (capture clock, early)
          -0.250 uncertainty, +0.106 pessimism removed, -0.325 setup
   0.307  slack (MET)

``make check-capture`` on the final 7.40 ns run holds each data output to
one register within 40 um of its pin, clocked no earlier than the macro
(earliest capture arrival against the latest ``A_CLK`` arrival at slow,
with the derates). Its negative run moves one register 200 um and fails,
as it must:

.. code-block:: text

   macro                                    outputs worst_um macro_clk capture_clk  lead_ns
   u_ct_banks.g_bank[0].u_sram.u_macro           64     22.5     1.552       1.712    0.155
   u_ct_banks.g_bank[1].u_sram.u_macro           64     24.8     1.552       1.720    0.158
   u_ct_banks.g_bank[2].u_sram.u_macro           64     25.3     1.562       1.718    0.142
   u_ct_banks.g_bank[3].u_sram.u_macro           64     24.5     1.564       1.714    0.140
   u_replica_ram.u_ram.u_macro                   48     34.5     1.644       1.682    0.027
   u_work_banks.u_w0.u_macro                     32     33.0     1.580       1.666    0.082
   u_work_banks.u_w1.u_macro                     32     24.4     1.663       1.761    0.093
   u_work_banks.u_w2.u_macro                     32     26.0     1.629       1.740    0.102
   check_capture: PASS, 8 macros

The paths out of the capture registers keep their slack at 7.40 ns
(``scripts/path_classes.sh`` on the final run): +1.593 ns from the
corner-turn banks' registers (bank 0, into ``u_cfar``), +1.521 ns from the
work buffers' (``u_w2``, into ``u_ct_writer``) and +2.857 ns from the
replica's.

No register was skewed on purpose, so no register's clock was moved by
useful skew. The capture registers' clock comes one clock gate
(``u_dout_gate``) after the macro's, 0.14 to 0.16 ns later on the corner
turn. With the capture clock equal to ``A_CLK`` the read would meet by
about 0.06 ns (design review, R33).

Sign-off
--------

Both whole runs with ``--record`` (rows ``kippen_pcd`` and
``kippen_pcd_135`` in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 135 MHz grade (7.40 ns)
     - 117.5 MHz grade (8.51 ns)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup at slow
     - +0.307 ns
     - +1.417 ns
   * - hold at fast
     - +0.118 ns, ``reg_addr[3]`` into ``u_cfg_port.hold_addr[3]``
     - +0.118 ns, the same path
   * - power in the workload (goal)
     - 26.685 mW (28.5)
     - 23.563 mW (25.7)
   * - static IR drop, VDD / VSS
     - 0.045% / 0.053%
     - 0.040% / 0.047%
   * - mutants, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The figures that do not depend on the period are the same in both runs:
26,889 cells after synthesis, cell area 593,673 um2, 2.30 m of wire, range
line 2,400 cycles, latency 10,980 cycles, DRC, LVS and antennas clean, and
``equiv`` and ``rtl`` proved against revision 3's RTL in mode ``func``.

The layout has 33,686 cells as placed (filler cells aside), 500 of them
spares in 20 clusters (``runs/spares_1_5.txt``), against release 1.4's
34,223, and 593,673 um2 of cell area against 595,849: repair at 7.40 ns
left the block 537 cells and 2,176 um2 smaller than release 1.4, not
larger. It holds 43 clock gates, and nine scan chains of 620 flip-flops on
``clk`` and 75 on ``reg_clk``.

``make clock-report`` on the routed layout, with extracted wires:

.. code-block:: text

   corner   clock    pins    min_ns    max_ns   skew_ns   mean_ns  verdict
   slow     clk      5011     1.451     1.888     0.437     1.751  pass
   typ      clk      5011     0.928     1.212     0.284     1.125  pass
   fast     clk      5011     0.631     0.823     0.193     0.762  pass

The Liberty views of both grades were written from this layout, each
corner in a session of its own. Their arcs do not depend on the period,
and the two sets are equal; the grade's SDC files differ in ``clk``'s
period. The clean checkout's ``make signoff`` of commit b06a5e7 compared
both sets with OpenROAD (``make check-views`` at each grade): 25,412
comparisons at each of the six corners and modes, 0 failures, largest
difference 12.1 ps in mode ``func`` and 24.0 ps in mode ``shift``, within
2% of that arc (``runs/release.rst``, Release 1.5).

Not checked
-----------

* The SRAMs' own cycle time at slow. The kit gives none, and the 512x64
  read leaves 0.62 ns before the next edge at 7.40 ns (design review, R34).
* Density and fill: the block holds none, and the chip's fill must cover it.
  The kit's extra DRC rules found no marker (``make drc-extra``, 7,185 s,
  ``runs/release.rst``).
