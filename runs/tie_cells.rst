Tie cells shared by place
=========================

The placed design had one tie cell for almost every constant pin. The
floorplan step gives each constant load its own tie, and placement repair
merged only part of them again. Most of the single ties held SRAM inputs
(the BIST data, address and enable pins and the delay selects) and the
RESET_B pins of flip-flops without a reset.

.. list-table:: Tie cells at detailed placement, first netlist
   :header-rows: 1

   * - Tie
     - Cells
     - Of them with one load
   * - low
     - 1,346
     - 1,341
   * - high
     - 714
     - 176

``flow/ties.tcl`` now runs before the repair of placement. It orders the
loads of each polarity along 20 um row bands, cuts the list into groups of
at most eight pins within 60 um of the group's first pin, gives each group
the free tie nearest its centre and deletes the ties left without loads.
Pin places are used, not cell centres: the first version took each SRAM's
centre for all its pins and grouped pins up to 900 um apart.

The repair step then gave every SRAM input a tie of its own again (about
1,240 cells), so the shared nets are now kept from later repairs
(dont_touch). Each drives at most eight pins, far below the tie cell's
capacitance limit.

.. list-table:: Same netlist (32,330 cells from synthesis), before and after
   :header-rows: 1

   * - Step
     - Ties before
     - Ties after
     - Cells after repair and detailed placement
   * - no sharing step
     - 5,429
     - 2,060
     - 37,228
   * - sharing, repair splits SRAM ties again
     - 5,420
     - 2,146
     - 37,314
   * - sharing, shared nets kept
     - 5,420
     - 996
     - 36,092

On the netlist after the Doppler engine shrank (27,419 cells from
synthesis) the step reports 1,363 low pins on 1,363 cells, now on 182, and
3,660 high pins on 3,660 cells, now on 746: 4,095 cells fewer.

Not checked: the router's antenna repair cannot add cells on a net kept
from repairs. The antenna check of the routed design covers these nets.
