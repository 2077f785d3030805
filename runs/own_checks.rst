Gate after global placement and the floorplan check
===================================================

``flow/check_placed.tcl`` runs in the router on the database after global
placement and scan stitching, once in each mode. On its first run it
failed on the real design: the eight scan input buffers and eight scan
output buffers (and the ninth pair on ``reg_clk``) that the stitch places
beside the scan ports had their VDD and VSS pins on no net, 36 pins in
all. The stitch created them after the supplies had been connected.
``flow/scan_stitch.tcl`` now connects the supplies after it adds cells,
and the gate passes in both modes:

.. code-block:: text

   check_placed: 69020 supply pins checked
   check_placed: grid of VDD reaches every macro (16288 parts with unplaced cells left to the placement check)
   check_placed: pass in mode shift

The gate judges only the macros against the grid: after global placement
the cells are not yet on their rails, so each stands apart from it.

It was then given a copy of the constraints with one more false path, to a
pin that does not exist, and failed with two findings (the pin was not
found, and the exception therefore did nothing) and exit code 1.

``flow/check_layout.py`` reads the DEF and ``flow/config.mk``. On the DEF
after global placement of the final run it passed 55 checks, among them:

.. code-block:: text

   ok    core 2066.4 x 1285.2 um, width over height 1.608 (about 1.6)
   ok    chain 0: scan_in[0] through 619 flip-flops to scan_out[0]
   ok    chain 8 shifts on reg_clk (reg_clk planned)

A copy of that DEF with C2 turned to R180 and ``tbo_pulse`` moved 5 um east
failed with exactly those two findings:

.. code-block:: text

   FAIL  u_ct_banks.g_bank\[2\].u_sram.u_macro FIXED S
   FAIL  tbo_pulse at the x offset and layer of tbi_pulse (1066.760 um, Metal2)
   check_layout: FAIL, 2 checks failed

The keep-out check asks for a hard blockage that covers each macro and at
least the halo of ``MACRO_PLACE_HALO`` round it. The utilization check holds
the setting to 53% and the placed design to between 53% and 65%, since the
scan swap, ties, buffers and the tree come on top of the start.
