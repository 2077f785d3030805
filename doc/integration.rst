Kippen-PCD integration notes
============================

The chip places four copies of ``kippen_pcd`` in a column, one for each
receive channel. This note gives what you need to place, connect, time,
power and test the copies. Ports, registers and the handshake are in the
interface description.

The figures below come from the release 1.1 runs from a clean checkout
(Release 1.1, in the runs): the whole sign-off run and the release run of
``make signoff`` and ``make release``, and the project's own checks in the
same ``make signoff``. They equal the eighth whole sign-off run's on the
same layout.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/views``, and ``make signoff`` checks each of them.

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
       same SPEF, and again against the router's timer (specification,
       Liberty views)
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
     - the constraints of each mode, written by the timer, standing alone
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
is the sign-off's own extraction, and the views pass within
7.9 ps in mode ``func`` and 22.8 ps (1.7%) in mode ``shift`` of OpenROAD's timing of the routed block on it. They
carry the clock insertion delay in their arcs. Each port that switches has
its own buffer within 36 um of its pin, so the pin capacitance of an input
is that buffer's input and a short stub, and an output's transition is
set by its buffer and your load. The output buffers are sized for the
specification's 10 fF (72 ``sg13g2_buf_1`` and 7 ``sg13g2_buf_2``); at the
views' 300 fF a ``sg13g2_buf_1`` output rises in 1.88 ns at slow, within the
kit's 2.5 ns limit, and its clock-to-output grows by about 1.3 ns, as the
views give. ``test_mode``, held constant, drives a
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
no marker in the block's release GDS.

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
then sees the strobe at least one cycle before the sample. All four copies
then frame the same sample, and their reports leave in the same cycle,
exactly 8,896 + 22 + 129 b + g cycles after the CPI's last sample for bin b
and gate g.

If you reset one copy alone, it rejoins the column at the next CPI it
takes, in the same report slots, but its CPI count restarts at 0. The
interface description (Resets) gives the exact rule. Reset all four copies
together when the CPI counts must agree.

Clocks and timing
-----------------

Every port budget counts from the mean arrival of the clock at the block's
registers. The block's insertion delays, on the routed block with extracted
parasitics, are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean insertion (ns)
     - ``clk`` latest (ns)
     - ``clk`` skew (ns)
     - ``reg_clk`` mean insertion (ns)
   * - slow
     - 1.656
     - 1.721
     - 0.395
     - 0.614
   * - typical
     - 1.058
     - 1.106
     - 0.250
     - 0.385
   * - fast
     - 0.716
     - 0.740
     - 0.160
     - 0.260

The mean insertion comes from the sign-off run, the latest arrival and the
skew from the clock report of ``make signoff``, whose extraction differs
slightly.

The four copies are identical, so each has these insertion delays. Balance
the chip's tree so that the ``clk`` pins of the four copies see the same
arrival at every corner. The timing bus then passes from one copy's
registers to the next copy's registers within one cycle, with the 3.0 ns
output and 3.0 ns input budgets of the specification on either side of the
wire between them. Any skew that the chip leaves between two adjacent
copies' ``clk`` pins comes straight off the setup or the hold of that path,
so time these connections with the Liberty views.

``reg_clk`` is asynchronous to ``clk``, and the chip must not time paths
between them. The register port needs 3 ``clk`` periods to be shorter than
2 ``reg_clk`` periods. In mode ``shift`` both clocks run at 40 ns.

Power
-----

Strap the chip's grid to every TopMetal2 strap of the block. In the
sustained workload the block takes 30.1 mW (5.4 mW of it in the clock
tree). With its straps held at the supply, its own static drop is at most
0.079% (0.95 mV). That is under 3% of the specification's 3% per rail
(36 mV at 1.2 V), so the chip's grid may drop up to 35.0 mV, 2.92%, on the
way to the block's straps. Every segment of the block's grid lies within
the kit's DC current density (worst at 12.3% of its limit, ``make
check-em``). The block has no power ring and no pad.

Resets and the register port
----------------------------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
synchronizers inside the block. ``test_mode`` bypasses both synchronizers and
must be 0 in operation. What each reset does at the ports, alone or while
the other copies run, is in the interface description (Resets).

Scan and test
-------------

Every flip-flop of the block is on one of nine scan chains, in shift order
as ``kippen_pcd.chains`` gives them:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
   * - 0 to 2
     - ``clk``, rising edge
     - 619 each
   * - 3 to 7
     - ``clk``, rising edge
     - 618 each
   * - 8
     - ``reg_clk``, rising edge
     - 75

``test_mode`` at 1 takes the reset synchronizers out of the path, so that
``rst_n`` and ``reg_rst_n`` reach the flip-flops directly. ``scan_en`` at 1
selects the scan inputs of the flip-flops and holds every clock gate open.
Shift at 25 MHz (40 ns) on both clocks. The sign-off times mode ``shift``
at that rate at all three corners.

Apply a pattern in this order:

#. Set ``test_mode`` to 1 and keep it there for the whole test.
#. Pull ``rst_n`` and ``reg_rst_n`` low and release them, then keep both
   high while you shift and capture.
#. Set ``scan_en`` to 1 and give 619 pulses of ``clk`` and 75 of
   ``reg_clk``. Chains 3 to 7 take 618 and shift one bit further.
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
must and routes them again. A change of function is made as an ECO on the
frozen database: the RTL and the scripts stay as they are, the change is a
patch that make applies to a copy, and it gets its own sign-off
configuration with the same limits and a list of what it may change.
Either change needs the views and this note rebuilt, and the chip timed
again with the new views.
