Kippen-PCD integration notes
============================

The chip places four copies of ``kippen_pcd`` in a column, one for each
receive channel. This note gives what you need to place, connect, time and
power the copies. Ports, registers and the handshake are in the interface
description.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``kippen_pcd.gds``
     - layout, with the SRAM macros merged in
   * - ``kippen_pcd.lef``
     - abstract with pins, TopMetal2 supply pins and obstructions
   * - ``kippen_pcd_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``,
       ``_fast_1p32V_m40C``
     - timing models of mode ``func``, each written from the routed block
       in a session of its own corner
   * - ``kippen_pcd.v``
     - the scan-inserted netlist
   * - ``kippen_pcd.spef``
     - parasitics of the routed block
   * - ``kippen_pcd.sdc``
     - the block's constraints as the layout used them
   * - ``kippen_pcd.pins``
     - the pin-order file, which gives each pin's edge, layer and order

The outline is 2,074.92 um by 1,299.825 um. Every signal pin lies on Metal2
(north and south edges) or Metal3 (west and east edges). Signals route on
Metal1 to Metal5 inside the block, so the chip may route over it on
TopMetal1 and TopMetal2 only where the block's grid leaves room.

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
sample and in or after the cycle of the previous sample. The bottom copy then
sees the strobe at least one cycle before the sample. All four copies then frame the same sample, and their
reports leave in the same cycle, exactly 8,896 + 22 + 129 b + g cycles
after the CPI's last sample for bin b and gate g.

Clocks and timing
-----------------

Every port budget counts from the mean arrival of the clock at the block's
registers. Balance the chip's tree to these insertion delays, measured on
the routed block with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean insertion (ns)
     - ``clk`` skew (ns)
     - ``reg_clk`` mean insertion (ns)
   * - slow
     - 1.455
     - 0.302
     - 0.521
   * - typical
     - 0.931
     - 0.194
     - 0.333
   * - fast
     - 0.628
     - 0.129
     - 0.223

The Liberty models carry these latencies in their arcs. ``reg_clk`` is
asynchronous to ``clk``, and the chip must not time paths between them.
In mode ``shift`` both clocks run at 40 ns with ``test_mode`` and ``scan_en``
at 1.

Power
-----

The supply pins are TopMetal2 straps 5 um wide at a 50 um pitch over the
whole core. Strap the chip's grid to every one of them. The block's own
static drop, with its straps held at the supply, is 0.040% (0.48 mV) at
30.5 mW in the sustained workload, so almost all of the 3% budget is left
for the chip's grid. The block has no power ring and no pad.

Resets and the register port
----------------------------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
synchronizers inside the block. ``test_mode`` bypasses both synchronizers and
must be 0 in operation. The register port needs 3 ``clk`` periods to be
shorter than 2 ``reg_clk`` periods.
