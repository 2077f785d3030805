Clock tree and repair after it
==============================

The tree is built from the ``clk`` pin on the north edge with leaf clusters
of at most eight sinks, the kit's fan-out limit, and a skew bound of 0.3 ns
on the builder, so that it balances instead of spending skew on setup. The
SRAM clock pins are sinks of the same tree as their registers. Timing
repair waits until the constraints are read again behind the tree, because
the port budgets count from the registers' mean clock arrival. Hold is
then repaired with 0.1 ns to spare.

``flow/clock_report.tcl`` measures the late arrival of the rising edge at
every register and SRAM clock pin, one corner per session, and fails above
the specification's limits of 2.7 ns of insertion delay and 0.6 ns of skew.
Skew here is the spread of those arrivals, SRAM pins included.

.. list-table:: Tree of the final run (27,220 cells from synthesis), before routing, wires estimated
   :header-rows: 1

   * - Corner
     - Clock
     - Pins
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - slow
     - clk
     - 4,957
     - 1.459
     - 1.734
     - 0.274
   * - typ
     - clk
     - 4,957
     - 0.976
     - 1.181
     - 0.205
   * - fast
     - clk
     - 4,957
     - 0.685
     - 0.876
     - 0.191
   * - slow
     - reg_clk
     - 75
     - 0.615
     - 0.620
     - 0.005

The earliest pins are SRAM clock pins, which the plan allows within the
skew limit. The builder made 1,154 buffers for ``clk`` and 14 for
``reg_clk``. The repair after the tree added 1,110 hold buffers, and left
setup at +1.183 ns and hold at +0.100 ns, with no negative slack.

The first version of the report read extracted wires that the timer never
saw, and gave 1.150 ns at slow on a routed design whose extracted tree has
1.720 ns. It now writes the
extraction as SPEF and reads it back, and fails if any clock net is left
without wires. The routed figures are in the record of the final run.

The check was also run on the placed design, before any tree, and failed
at every corner as it should:

.. code-block:: text

   slow     clk      4957     6.291    39.587    33.296    22.276  FAIL
   typ      clk      4957     5.131    28.670    23.539    16.589  FAIL
   fast     clk      4957     4.572    23.507    18.935    13.813  FAIL

Not checked here: the extraction uses the flow's single set of RC rules at
every corner. Sign-off extracts with maximum RC at slow and minimum RC at
fast.
