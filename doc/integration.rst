Kippen-PCD integration notes
============================

The chip places four copies of ``kippen_pcd`` in a column, one for each
receive channel. This note gives what you need to place, connect, time,
power and test the copies. Ports, registers and the handshake are in the
interface description.

Release 1.8 is revision 5 of the RTL, laid out anew, once, for two speed
grades: 117.5 MHz (``clk`` 8.51 ns) and 135 MHz (7.40 ns). It keeps the
outline, every pin's layer, place and shape, and the pin-order file of
releases 1.2 to 1.7 (``make check-pins`` compares them), so it drops into
their place in the column.

The measured figures below come from release 1.8's two whole sign-off
runs with ``--record`` and from the project's own checks on its layout
(``runs/release_1_8.rst``), unless they name release 1.3. Time and test
the chip with release 1.8's own views and chain file.

Views
-----

The views are built for one speed grade at a time from the same routed
database. Take the set of the grade that your chip runs:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` in mode ``func``
     - Build
     - Folder
     - Check
     - Sign-off configuration
   * - 117.5 MHz
     - 8.51 ns
     - ``make views VIEW_GRADE=117`` (the default)
     - ``build/views``
     - ``make check-views VIEW_GRADE=117``
     - ``signoff/kippen_pcd.toml``
   * - 135 MHz
     - 7.40 ns
     - ``make views VIEW_GRADE=135``
     - ``build/views_135``
     - ``make check-views VIEW_GRADE=135``
     - ``signoff/kippen_pcd_135.toml``

The LEF, GDS, netlist, SPEF, chain file and pin-order file are the same in
both folders, because both grades are one layout. The Liberty views and the
two SDC files are written at the grade's ``clk`` period, so keep to the
files of one folder. Mode ``shift`` runs at 40 ns in both. ``make
check-views`` compares every arc of the grade's Liberty views with
OpenROAD's timing of the routed block, within 2% or 20 ps. ``make signoff``
builds and checks both sets. Replace every view of an earlier release with
these, because the timing changed with the new layout.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Check
   * - ``kippen_pcd.gds``
     - layout, with the SRAM macros merged in
     - sign-off DRC and LVS
   * - ``kippen_pcd.lef``
     - abstract with the signal pins, the TopMetal2 supply pins and
       obstructions
     - every port and both supplies have a pin shape
   * - ``kippen_pcd_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``,
       ``_fast_1p32V_m40C``
     - timing models of mode ``func``, each written in a session of its own
       corner on the hand-off SPEF of that corner
     - every arc over the chip's slews and loads, against OpenROAD on the
       same SPEF, and at 117.5 MHz again against the router's timer
       (specification, Liberty views)
   * - ``kippen_pcd_shift_slow_1p08V_125C.lib`` and the same two corners
     - timing models of mode ``shift``, valid with ``test_mode`` and
       ``scan_en`` at 1
     - as for mode ``func``
   * - ``kippen_pcd.v``
     - the scan-inserted netlist
     - scan shift through every chain, reset check, equivalence
   * - ``kippen_pcd_slow_1p08V_125C.spef`` and the same two corners
     - the sign-off's own extraction at each RC corner, unchanged (slow and
       fast scale the capacitance by 1.12 and 0.88 in the ``*C_UNIT``
       line)
     - equal to the whole sign-off run's SPEF but for the date line
   * - ``kippen_pcd_func.sdc``, ``kippen_pcd_shift.sdc``
     - the constraints of each mode, written by the timer, standing alone,
       with the grade's ``clk`` period in mode ``func``
     - read back with the same worst slacks as the project's constraints
   * - ``kippen_pcd.chains``
     - the scan chains: ports, clock, edge, length and flip-flops in shift
       order
     - the scan shift simulation reads it and fails where it disagrees
   * - ``kippen_pcd.pins``
     - the pin-order file: each pin's edge, layer and order
     - present among the views

The Liberty views and the SPEF are the ones to time the copies with, in
OpenROAD or any timer that reads SPEF with its ``*C_UNIT`` scale: the SPEF
is the sign-off's own extraction. Release 1.8's views are within 11.7 ps
of OpenROAD's timing of the routed block on it in both modes, at most 58%
of an arc's limit (``make signoff`` in a clean checkout of 7f8685a). They
carry the clock insertion delay in their arcs. Each port that switches has
its own buffer within 36 um of its pin, so the pin capacitance of an input
is that buffer's input and a short stub, and an output's transition is
set by its buffer and your load. Every output is driven by ``sg13g2_buf_4``, the
block's minimum output drive. At the views' 300 fF it rises in about
0.49 ns at slow, a fifth of the kit's 2.51 ns limit, and the views give
its clock-to-output at your load. ``test_mode``, held constant, drives a
multiplexer 726 um away without a buffer.

Placement and routing over the block
------------------------------------

The outline is 2,074.92 um by 1,299.825 um (2,697,033 um2). Every signal pin
lies on Metal2 (north and south edges) or Metal3 (west and east edges).
Signals route on Metal1 to Metal5 inside the block, and the grid adds
Metal5 stripes over the macros and TopMetal1 stripes over the whole core.
The abstract therefore blocks Metal1 to TopMetal1 over the whole outline.

On TopMetal2 the block holds only its supply pins: 51 straps, 5 um wide,
running east to west, VDD and VSS alternating every 25 um. You may route
chip signals over the block on TopMetal2 in the 20 um gaps between the
straps, parallel to them, and nowhere else.

The block holds no metal fill and no fill for Activ or GatPoly beyond its
filler cells. The chip's fill must cover the block's area, and the density
rules are checked at the chip. The kit's DRC, with its extra rules, found
no marker in the GDS of releases 1.3, 1.4, 1.5 and 1.7.

Stacking the copies
-------------------

The timing-bus inputs (``tbi_*``) on the north edge and outputs (``tbo_*``)
on the south edge sit at the same x offsets on Metal2, so copies placed
directly above each other connect with straight wires. Each copy delays the
bus by one ``clk`` cycle, and its four flip-flops have no reset, so a reset
of one copy never stops the strobes to the copies below it.

A window starts with the first sample whose ``smp_valid`` is high in a cycle
after the cycle in which ``tbi_pulse`` is high at that copy's input. Drive
``tbi_pulse`` into the top copy at least 4 cycles before the window's first
sample and in or after the cycle of the previous sample. The bottom copy
then sees the strobe at least one cycle before the sample. A strobe in the
cycle of the previous window's last sample is taken after that window by
every copy. All four copies then frame the same sample, and their reports
leave in the same cycle,
exactly 8,896 + 22 + 129 b + g cycles after the CPI's last sample for bin b
and gate g.

If you reset one copy alone, it rejoins the column at the next CPI it
takes, in the same report slots, but its CPI count restarts at 0 and its
window and threshold return to their reset values. The interface
description (Resets) gives the exact rule. The host re-aligns that copy
through its register port, after its ``rst_n`` has been released:

#. Write the copy's ``WINDOW`` words and ``THRESHOLD`` with the values that
   the other copies use for the next CPI, and write 1 to ``APPLY``. Reads
   return the staging values, not the committed ones, so the host keeps
   its own record of what it gave the other copies.
#. Read ``CPI_STATE`` of another copy. Its ``COUNT`` c is the count of the
   CPI being framed.
#. Write c + 1 to ``CPI_STATE`` of the reset copy.
#. Read the other copy's ``CPI_STATE`` again. If ``COUNT`` has changed, a
   ``tbi_cpi`` came between the read and the write: write the new
   ``COUNT`` + 1 to the reset copy again.

The copy then reports exactly as the other copies do from the next CPI
that starts after the last write. Step 4 is safe because a read and the
following write take far longer than the column's strobe skew of at most
3 cycles.

A copy drops a CPI that it cannot keep whole, so that a report never leaves
wrong: a CPI with a window that would start its forward transform 65 or
more cycles late, because the windows came closer together than the
operating condition allows, and a CPI cut short by an early ``tbi_cpi``. All four copies drop the same CPI.
Read ``STATUS`` of each copy at least 500 cycles after each CPI's last
sample. If ``CPI_DROPPED`` (bit 7) is set, treat the CPI whose count
``DROPPED_CPI`` (bits 11:8) gives as missing on that channel, write 1 to
bit 7 and read ``STATUS`` again. The next CPI needs nothing: it reports in
its usual slots, provided that its first ``tbi_pulse`` comes at least 340
cycles after the dropped CPI's last sample. The interface description
(Dropped CPIs) gives the exact rule.

Clocks and timing
-----------------

Every port budget counts from the mean arrival of the clock at the block's
registers. The specification holds the ``clk`` insertion delay to at most
2.7 ns and its skew to at most 0.6 ns at every corner, and neither depends
on the grade. Release 1.8's insertion delays, on its routed block with
extracted parasitics (``make clock-report``), are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean insertion (ns)
     - ``clk`` latest (ns)
     - ``clk`` skew (ns)
     - ``reg_clk`` mean insertion (ns)
   * - slow
     - 1.620
     - 1.676
     - 0.351
     - 0.850
   * - typical
     - 1.043
     - 1.075
     - 0.226
     - 0.542
   * - fast
     - 0.709
     - 0.735
     - 0.156
     - 0.356

Release 1.8's ``clk`` tree has 5,021 sinks and 43 clock gates, and the
figures are the same at both grades. Balance the chip's tree to them; the
Liberty views carry them in their arcs.

The four copies are identical, so each has the same insertion delays. Balance
the chip's tree so that the ``clk`` pins of the four copies see the same
arrival at every corner. The timing bus then passes from one copy's
registers to the next copy's registers within one cycle, with the 3.0 ns
output and 3.0 ns input budgets of the specification on either side of the
wire between them. Any skew that the chip leaves between two adjacent
copies' ``clk`` pins comes straight off the setup or the hold of that path,
so time these connections with the Liberty views.

All four copies of a column run at one speed grade. The timing bus is
forwarded from copy to copy on ``clk``, so the copies share one ``clk``
period, and their port budgets and the arrival rule above must hold at
that period. Time the whole column with the views and SDC of that grade.

``reg_clk`` is asynchronous to ``clk``, and the chip must not time paths
between them. The register port needs 3 ``clk`` periods to be shorter than
2 ``reg_clk`` periods (80 ns), which both grades meet: 3 periods are
25.53 ns at 8.51 ns and 22.20 ns at 7.40 ns. In mode ``shift`` both clocks
run at 40 ns at either grade.

Power
-----

Strap the chip's grid to every TopMetal2 strap of the block. The sign-off
holds the block to at most 25.7 mW at 117.5 MHz and 28.5 mW at 135 MHz in
the sustained workload, and power grows with the clock rate, so plan the
chip's grid for the grade that it runs. Release 1.8 takes 23.530 mW at
117.5 MHz and 26.645 mW at 135 MHz. Release 1.3 took 23.6 mW at
117.5 MHz (3.7 mW of it in the clock tree, 6.5 mW in the SRAMs), against
30.3 mW for release 1.2. That figure is the sign-off's: the testbench's ``workload`` run (four CPIs of 16 pulses
at a pulse interval of 2,400 cycles, with 586 register accesses) on the routed
netlist at 117.5 MHz, its activity annotated pin by pin, at the typical
corner (1.2 V, 25 C) with extracted wires. Power scales with the CPI rate
and the share of cycles in which the range units run. With its straps held
at the supply, release 1.3's own static drop was at most 0.036% (0.43 mV).
That is under 2% of the specification's 3% per rail (36 mV at 1.2 V), so
the chip's grid could drop up to 35.5 mV, 2.96%, on the way to the block's
straps. Every segment of its grid lay within the kit's DC current density
(worst at 8.7% of its limit, ``make check-em``). Release 1.8's own static
drop is at most 0.042% at 117.5 MHz and 0.048% (0.57 mV) at 135 MHz, and
at 135 MHz, the higher load, its worst segment (a ``VDD`` Metal1 rail)
carries 13.8% of its limit. ``make signoff`` checks the current density
on the 135 MHz run.
The block has no power ring and no pad.

The outline, pins, pin-order file, port budgets and scan ports are those
of release 1.2, and the scan chains keep their ports and clocks. Revision 5
changes three things at the pins: ``rst_n`` acts two ``clk`` edges after it
falls, a strobe in the cycle of a window's last sample is taken, and a
write is acknowledged with read data 0.
The new views must replace the old ones, because a new layout moves
insertion, clock-to-output and the scan chains' lengths.

Resets and the register port
----------------------------

``reg_rst_n`` is asserted asynchronously and released through a synchronizer
inside the block. ``rst_n`` is taken on ``clk`` edges at both of its edges:
the compute domain enters reset at the second ``clk`` edge after it falls,
so hold it low for at least three edges of a running ``clk``. ``test_mode``
bypasses both synchronizers and must be 0 in operation. What each reset does at the ports, alone or while
the other copies run, is in the interface description (Resets).

Scan and test
-------------

Every flip-flop of the block is on one of nine scan chains, in shift order
as ``kippen_pcd.chains`` gives them. Release 1.8's chains have the
lengths below, at both grades (the chain file of either views folder).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
   * - 0 and 1
     - ``clk``, rising edge
     - 622 each
   * - 2 to 7
     - ``clk``, rising edge
     - 621 each
   * - 8
     - ``reg_clk``, rising edge
     - 75

``test_mode`` at 1 takes the reset synchronizers out of the path, so that
``rst_n`` and ``reg_rst_n`` reach the asynchronous clears directly. The
registers that feed the replica RAM reset on a ``clk`` edge instead. ``scan_en`` at 1
selects the scan inputs of the flip-flops and holds every clock gate open.
Shift at 25 MHz (40 ns) on both clocks. The sign-off times mode ``shift``
at that rate at all three corners.

Apply a pattern in this order:

#. Set ``test_mode`` to 1 and keep it there for the whole test.
#. Pull ``rst_n`` and ``reg_rst_n`` low and release them, then keep both
   high while you shift and capture.
#. Set ``scan_en`` to 1 and give as many pulses of ``clk`` as its longest
   chain has flip-flops, and as many of ``reg_clk`` as chain 8 has (622
   and 75 in release 1.8).
#. Set ``scan_en`` to 0 and give the capture pulse.
#. Set ``scan_en`` to 1 and shift the result out while the next pattern
   shifts in.

The SRAM macros are not on the chains, and their BIST ports are tied off in
the block. The scan shift simulation shifts through all nine chains of the
routed netlist. Capture and fault coverage were not checked: no ATPG was
run on the block.

Changes after freeze
--------------------

The database is frozen once the release is tagged. A timing fix on the
routed block is made by the post-route repair stage (``make eco``, see the
specification, Post-route repair), which changes only the cells and nets it
must and routes them again. A change of function after tape-out is made on
the spare cells of the base layout with metal and via layers only
(specification, Spare cells; ``runs/spares.png`` shows the clusters). The
RTL and the scripts of the base stay as they are, so that make rebuilds the
base, and the change is a patch that make applies to a copy of the sources.
Release 1.6 made revision 4 this way on release 1.5's base, with nine
masks changed (Metal1 to Metal5 and Via1 to Via4), and met 117.5 MHz but
not 135 MHz (``runs/eco_1_6.rst``). Its scripts, which derive the patch,
map it onto the spares, rewire and route the touched nets, and sign the
result off with a ``[frozen]`` table of the base, are in ``eco_1_6/``,
outside the build. They run in a checkout of commit 0dff19a and serve as
the pattern of a later change on this base.

Either kind of change needs the views and this note rebuilt, and the chip
timed again with the new views.
