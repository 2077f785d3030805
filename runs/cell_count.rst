Cell count by unit and the number of range units
================================================

The specification asks for about 33,000 cells as placed and lets the number
of range transform units (``RANGE_UNITS``) be 1 or 2, whichever comes nearer
to that count. The counts below come from synthesis with the hierarchy kept
(``make cell-count``), which maps a little differently from the flow's flat
synthesis.

The first synthesis of the whole RTL gave 38,980 cells, 18% over the plan's
29,850. Two units were far over their plan: the streaming Doppler engine
(10,737 cells against 5,000) and the replica multiplier (5,325 against 2,200),
which had four multipliers of its own. Both were changed, each with a review
row:

* The replica multiply runs on range unit 0's complex multiplier, which is
  idle while the multiply runs on its buffer (design review R12). The total
  fell to 34,220.
* The Doppler engine runs at half rate as a single-path delay-feedback
  pipeline (R11). A first attempt with one butterfly and a register file
  came to 10,959 cells, because the register file alone took about 4,000.
  The pipeline takes 5,835.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - First synthesis
     - Now, two units
     - Now, one unit
   * - ``u_rtu0`` (with the replica multiply now)
     - 5,716
     - 5,839
     - 5,801
   * - ``g_unit1`` (range unit 1)
     - 5,634
     - 5,601
     -
   * - ``u_mult`` / ``u_replica_ram``
     - 5,325
     - 201
     - 202
   * - ``u_doppler``
     - 10,737
     - 5,832
     - 5,850
   * - ``u_regs``
     - 3,762
     - 3,775
     - 3,231
   * - ``u_cfar``
     - 2,533
     - 2,486
     - 2,524
   * - ``u_ct_banks``
     - 1,574
     - 1,488
     - 1,490
   * - ``u_sequencer``
     - 1,153
     - 1,160
     - 1,120
   * - ``u_work_banks``
     - 1,055
     - 1,066
     - 915
   * - ``u_ct_writer``
     - 675
     - 663
     - 673
   * - ``u_cfg_port``
     - 569
     - 559
     - 569
   * - other (loader, timing bus, resets, clock gates, top)
     - 247
     - 254
     - 226
   * - total
     - 38,980
     - 28,924
     - 22,601

The flow's flat synthesis of the design with two units gives 27,216 cells
by the sign-off's count. Placement, the clock tree, hold repair and the
shared ties bring it to 32,422 cells as placed in the signed-off layout
(``signoff_whole.rst``, fourth run). One unit would give about 26,000 as
placed, 7,000 under the target against 578 under with two, and would
lengthen the line interval from 2,400 to about 4,700 cycles.
``RANGE_UNITS`` therefore stays at 2.

The register file stays above its plan of 1,600 cells because it holds the
staging window and the window of each corner-turn half, 768 flip-flops with
their read multiplexers.
