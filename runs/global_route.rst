Global route congestion beside the middle macros
================================================

The first global route with shared ties (netlist of 32,330 cells, core
2,122 x 1,323 um) ended 13 gcell edges over the capacity that the global
route may use, by 13 tracks, after the repair that follows it. Its first
routes had 33 edges over by 36 tracks. The router found free tracks in
every one of them, so only the 30% reserve for detailed routing was short.
The tightest area was at (1281.6, 676.8) um, at 93% of what detailed
routing can fill.

The congestion map of that route (``runs/congestion_first_global_route.png``, drawn by
``flow/congestion_map.py`` from the route guides) shows a vertical band in
the spine beside C1 and C2 and a narrower one beside W1 and W2. The nets
there are the bank read and write data of the corner turn and the Doppler
engine's word buses. The middle macros block Metal1 to Metal4 and stand
back to back, so every wire between channels C and D, and between A and
B, runs through the spine along their edges, where placement had packed
Doppler and transform logic up to the halo.

.. list-table:: Guide use of the first route, over the reserved capacity
   :header-rows: 1

   * - Layer
     - Mean use
     - Gcells over 90%
   * - Metal2
     - 23.4%
     - 438
   * - Metal3
     - 29.0%
     - 1,171
   * - Metal4
     - 26.7%
     - 1,554
   * - Metal5
     - 17.0%
     - 236

Lower reserves on Metal4 and Metal5 were tried on the same placement, at
global route only. At 0.15 the overflow fell to 13 edges and at 0.1 to one
edge, but the tightest area then asked 103% and 109% of what detailed
routing can fill, so the reserve stayed at 0.3 on every layer.

Three floorplan changes followed, each judged at global route:

1. A soft placement blockage of 40 um along the spine side of W1, W2, C1
   and C2 (``flow/floorplan.tcl``), which keeps that strip for the wires.
2. A ring of 12 um, not 5, on each macro's pin edge, so that wires leaving
   the pins can turn before the first row. Extending the strips 40 um past
   the macro corners was tried as well, and made the channel D mouth worse
   (15 edges at the first route), so it was dropped.
3. The pin edges of W1, W2, C1 and C2 on lines of the router's 7.2 um
   grid, so that no gcell along those pins is cut by the macro. On the
   same netlist this left 5 edges after the repair against 3 without it,
   so it was dropped again.

.. list-table:: Overflow over the reserved capacity (edges, tracks)
   :header-rows: 1

   * - Netlist (cells from synthesis)
     - Floorplan
     - First routes
     - After repair
   * - 32,330
     - as committed
     - 33, 36
     - 13, 13
   * - 32,330
     - strips
     - 6, 6
     - 4, 4
   * - 33,293
     - strips
     - 2, 2
     - 1, 1
   * - 33,293
     - strips past the corners
     - 15, 15
     - 6, 6
   * - 27,419
     - strips, 12 um pin ring
     - 2, 2
     - 0, 0
   * - 27,281
     - strips, 12 um pin ring
     - 1, 1
     - 1, 1
   * - 27,220
     - strips, pin ring, pin edges on the grid
     - 3, 3
     - 5, 5
   * - 27,220
     - strips, 12 um pin ring
     - 3, 3
     - 3, 3

The netlist changed between most of these runs, and the count of zero to
five edges moves with each new placement. What is left lies at the corners
of W2, C1 and C2, where the wires of the strips turn into the channels.
Every such edge is one track over the reserve with free tracks, and
detailed routing finished with no violation each time. The target of no
overflow is therefore not met at the last netlist (three edges, one track
each). A global route run again with 60 iterations on a repaired placement
still left two edges.
