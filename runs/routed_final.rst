First routed layout and GDS
===========================

The netlist after the Doppler engine shrank and the replica multiply moved
onto range unit 0 has 27,220 cells and 5,021 registers from synthesis. It
was taken to GDS twice with eight threads, in about three minutes of
layout time each: once with the macro pin edges on the global route grid,
and once without, which is the floorplan of ``flow/floorplan.tcl`` now
(``FLOW_VARIANT=nogrid``, with a run-time copy of the floorplan script
that leaves out the alignment). The figures below are from the second.
A third run with the committed scripts in the default variant gave the
same layout, figure for figure, and is the one in ``build/flow``.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Result
   * - floorplan
     - die 2,074.9 x 1,299.8 um, core 2,066.4 x 1,285.2 um (1.608 to 1)
   * - tie sharing
     - 4,915 tie loads on 4,915 cells, now on 908; 4,007 cells fewer
   * - placement
     - 30,643 cells after repair
   * - clock tree
     - 1,168 buffers, 1,110 hold buffers; setup +1.183 ns, hold +0.100 ns
   * - global route
     - 3 gcell edges one track over the 30% reserve, all with free tracks
   * - detailed route
     - 0 violations, 2,351,415 um of wire on Metal2 to Metal5
   * - antennas
     - repaired with 7 diodes; the routed check finds none
   * - final
     - 33,104 cells with the macros, 58.2% of the core, no decap cells

.. list-table:: Timing on the final extraction, one corner per session
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +1.230
     - 0.000
     - +0.129
   * - func
     - typ
     - +3.114
     - 0.000
     - +0.116
   * - func
     - fast
     - +3.476
     - 0.000
     - +0.071
   * - shift
     - slow
     - +22.299
     - 0.000
     - +0.129
   * - shift
     - fast
     - +23.154
     - 0.000
     - +0.071

.. list-table:: Clock tree on the final extraction
   :header-rows: 1

   * - Corner
     - clk insertion (ns)
     - clk skew (ns)
     - reg_clk insertion (ns)
     - reg_clk skew (ns)
   * - slow
     - 1.617
     - 0.339
     - 0.558
     - 0.006
   * - typ
     - 1.033
     - 0.204
     - 0.355
     - 0.004
   * - fast
     - 0.701
     - 0.143
     - 0.238
     - 0.003

Every figure meets its limit, and the tree meets the plan of 2.2 ns and
0.4 ns at slow. The same script run in OpenROAD on the final DEF, with its
own extraction and timer, read 1.644 ns and 0.309 ns for ``clk`` at slow. The flow's final report gives no slew, capacitance, fanout,
setup or hold violation. ``flow/check_layout.py`` passes on the final DEF
(33,577 routed signal nets, all on Metal1 to Metal5, and the nine chains
with 4,946 flip-flops on ``clk`` and 75 on ``reg_clk``). The scan enable
reaches its 5,030 pins through a buffer tree of 957 cells with a fan-out
of at most eight.

The run with the aligned pin edges reached setup +0.878 ns and fast hold
+0.048 ns, with 1.720 ns of insertion delay and 0.378 ns of skew at slow,
and five overflowing edges. The sign-off command's placement, macros,
grid, antenna and routing checks passed on that run's DEF and GDS. Its
DRC check did not finish: the run was given 40 minutes, in which four of
the six groups of the kit's extra rules ended with no marker, and the main
rules had only started. The GDS is therefore not yet shown DRC-clean by
the kit's deck; the router's own check finds no violation.

Not met: the global route ends with three gcell edges one track over the
reserve (see the global route record). Not run: the sign-off command's
timing checks, power, IR drop and LVS, and any sign-off check on the
second run's layout. The extraction for these tables uses the flow's one
set of RC rules at every corner, so the fast hold figure is an estimate
until sign-off reads it with minimum RC.
