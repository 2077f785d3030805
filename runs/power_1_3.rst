Power in release 1.3
====================

Kippen-PCD's power is the sign-off's figure for the testbench's ``workload``
run: the routed netlist is simulated at 117.5 MHz, its activity is annotated
pin by pin, and the power is computed at the typical corner with extracted
wires. Release 1.3 sets out to lower it. This record holds the measurements
of release 1.2 that the changes start from, and the same tables for the
layout of release 1.3 with each change's saving against its estimate.

Release 1.2 base, before any change
-----------------------------------

The figures come from two runs. The first is the whole sign-off run of
release 1.2's base (ninth run), whose DEF has the digest ``52d310d7`` in
``runs/eco_base.sha256``. Its report gives the groups, its power table gives
every instance at the typical corner, and its activity gives the rate and
duty of every pin over the 181,770 ``clk`` cycles of the workload. The
second is the monitored workload simulation of release 1.2's RTL. It plays
the same run (``+test=workload``, ``+period_ns=8.51``, seed 1) on the RTL
and testbench of release 1.2 (2998b05), with ``power/kp_power_monitor.sv``
bound into the block by ``power/kp_power_bind.sv``. The testbench and the
RTL are not changed. Its log matches the sign-off's activity run line for
line, and the monitor ends with these lines among others::

    POWER cycles clk 181771
    POWER gate u_cg_rtu0 enabled 152128
    POWER sram W0 enabled 107162 reads 98560 writes 101376 used 98560 rereads 0 by 50688 45056 2816 0 0
    POWER sram C0 enabled 7168 reads 3072 writes 4096 used 3072 rereads 1024 by 0 0 0 1024 2048

The monitor counts one rising edge more than the activity. Every count of
reads, writes, enabled cycles and open gate cycles that the activity also
gives agrees with it within one cycle, and ``scripts/power_breakdown.py``
fails when any differs by more than two.

You can make the tables again from a checkout of release 1.2 with this
release's ``power/`` and ``scripts/power_breakdown.py`` copied in:

.. code-block:: sh

   POWER_BUILD=build/power sh power/run_workload.sh
   python3 scripts/power_breakdown.py build/signoff/kippen_pcd \
       --def build/flow/results/ihp-sg13g2/kippen_pcd/base/6_final.def \
       --counts build/power/workload.log \
       --run "the whole sign-off run of release 1.2's base (ninth run)" \
       --simulation "the monitored workload simulation of release 1.2's RTL"

The tables below are that output, unchanged.

A cell with a hierarchical name belongs to its module. The anonymous cells
of synthesis and the buffers of repair are attributed forward: each cell's
outputs are followed through other anonymous cells to the named flip-flops,
macros, clock gates and output ports that they feed, and the cell goes to
the unit that owns most of them. Logic in front of a macro counts with the
macro's wrapper. Of 26,426 anonymous cells, 784 reach more than one unit,
and 369 of these reach two or more units equally, so they are shared equally
among them. They draw 0.25 mW, two thirds of it in the read-data selects of
unit 1, which feed range unit 1 and the corner-turn writer alike. A cell
that reaches only reset, scan-enable and scan-data pins is counted as reset
and scan nets. The buffers on port nets, the timing-bus stage and the reset
synchronizers are the top level. The clock tree is every buffer and gate
from the ``clk`` and ``reg_clk`` ports to the clock pins, found by tracing
the DEF, and it holds the same 997 cells that the sign-off counts as its
clock group.

.. list-table:: Power groups at the typical corner, from the whole sign-off run of release 1.2's base (ninth run)
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - internal
     - 23.076
     - 76.2%
   * - switching
     - 7.214
     - 23.8%
   * - leakage
     - 0.010
     - 0.0319%
   * - clock
     - 5.430
     - 17.9%
   * - sequential
     - 13.181
     - 43.5%
   * - combinational
     - 5.120
     - 16.9%
   * - macro
     - 6.569
     - 21.7%
   * - total
     - 30.300
     - 100.0%

The workload lasts 1,546,874.7 ns. The first three groups split the total by kind and the last four by cell class, and each set adds up to the total.

.. list-table:: Power by unit, from the whole sign-off run of release 1.2's base (ninth run)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Sequential mW
     - Clock mW
     - Combinational mW
     - Macro mW
     - Total mW
     - Share
   * - work banks, SRAM macros
     - 3
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 6.344
     - 6.344
     - 20.9%
   * - clock tree
     - 1,008
     - 0
     - 0.000
     - 5.430
     - 0.000
     - 0.000
     - 5.430
     - 17.9%
   * - range transform unit 0
     - 6,068
     - 494
     - 3.158
     - 0.000
     - 2.230
     - 0.000
     - 5.388
     - 17.8%
   * - range transform unit 1
     - 5,796
     - 459
     - 2.672
     - 0.000
     - 1.864
     - 0.000
     - 4.536
     - 15.0%
   * - corner-turn banks, wrapper registers
     - 2,278
     - 580
     - 2.863
     - 0.000
     - 0.073
     - 0.000
     - 2.936
     - 9.7%
   * - work banks, wrapper registers
     - 1,398
     - 246
     - 1.494
     - 0.000
     - 0.491
     - 0.000
     - 1.985
     - 6.6%
   * - Doppler engine
     - 6,706
     - 1,178
     - 0.919
     - 0.000
     - 0.211
     - 0.000
     - 1.130
     - 3.7%
   * - register port
     - 3,626
     - 1,040
     - 0.836
     - 0.000
     - 0.003
     - 0.000
     - 0.839
     - 2.8%
   * - sequencer
     - 492
     - 114
     - 0.503
     - 0.000
     - 0.002
     - 0.000
     - 0.505
     - 1.7%
   * - corner-turn writer
     - 996
     - 187
     - 0.070
     - 0.000
     - 0.147
     - 0.000
     - 0.218
     - 0.7%
   * - corner-turn banks, SRAM macros
     - 4
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.215
     - 0.215
     - 0.7%
   * - sample loader
     - 189
     - 42
     - 0.196
     - 0.000
     - 0.015
     - 0.000
     - 0.211
     - 0.7%
   * - spares
     - 500
     - 40
     - 0.202
     - 0.000
     - 0.000
     - 0.000
     - 0.202
     - 0.7%
   * - CFAR detector
     - 2,660
     - 562
     - 0.133
     - 0.000
     - 0.012
     - 0.000
     - 0.145
     - 0.5%
   * - replica RAM
     - 425
     - 112
     - 0.089
     - 0.000
     - 0.006
     - 0.010
     - 0.105
     - 0.3%
   * - top level and port buffers
     - 247
     - 8
     - 0.045
     - 0.000
     - 0.043
     - 0.000
     - 0.088
     - 0.3%
   * - reset and scan nets
     - 1,622
     - 0
     - 0.000
     - 0.000
     - 0.022
     - 0.000
     - 0.022
     - 0.0736%
   * - total
     - 34,016
     - 5,062
     - 13.181
     - 5.430
     - 5.120
     - 6.569
     - 30.300
     - 100.0%

Every column adds up to its group in the report within 5 uW.

.. list-table:: Clock gates, from the whole sign-off run of release 1.2's base (ninth run), with the simulated count from the monitored workload simulation of release 1.2's RTL
   :header-rows: 1

   * - Gate
     - Enabled
     - Cycles (activity)
     - Cycles (simulation)
     - Flip-flops behind
     - Macros behind
     - Their mW
     - Gate and tree mW
   * - ``g_unit1.u_cg_rtu1``
     - 74.4%
     - 135,231
     - 135,232
     - 459
     - 0
     - 2.672
     - 0.753
   * - ``u_cg_cfar``
     - 4.0%
     - 7,308
     - 7,308
     - 562
     - 0
     - 0.133
     - 0.055
   * - ``u_cg_ct_writer``
     - 4.7%
     - 8,576
     - 8,576
     - 187
     - 0
     - 0.070
     - 0.020
   * - ``u_cg_doppler``
     - 9.1%
     - 16,572
     - 16,572
     - 1,178
     - 0
     - 0.919
     - 0.217
   * - ``u_cg_replica``
     - 10.4%
     - 18,944
     - 18,944
     - 112
     - 1
     - 0.099
     - 0.028
   * - ``u_cg_rtu0``
     - 83.7%
     - 152,127
     - 152,128
     - 494
     - 0
     - 3.158
     - 0.961
   * - ``u_regs.u_set0_gate``
     - 0.0011%
     - 2
     - 2
     - 274
     - 0
     - 0.001
     - 0.002
   * - ``u_regs.u_set1_gate``
     - 0.0011%
     - 2
     - 2
     - 274
     - 0
     - 0.001
     - 0.002
   * - ``u_regs.u_staged_gate``
     - 0.0374%
     - 68
     - 68
     - 268
     - 0
     - 0.001
     - 0.002
   * - none (clk)
     - 100.0%
     - 181,770
     - 
     - 1,179
     - 7
     - 12.615
     - 3.372
   * - none (reg_clk)
     - 100.0%
     - 
     - 
     - 75
     - 0
     - 0.080
     - 0.041

The share is the gate's GCLK rate over the clk rate, of 181,770 clk cycles. A flip-flop or macro is counted behind the gate that its clock pin reaches through buffers, or behind the port. The last column holds the buffers behind the gate, or on the port's side of every gate.

.. list-table:: Flip-flops on the ungated clocks by unit, from the whole sign-off run of release 1.2's base (ninth run)
   :header-rows: 1

   * - Clock
     - Unit
     - Flip-flops
     - mW
     - Leaf buffers mW
     - Q toggles per cycle
   * - clk
     - corner-turn banks, wrapper registers
     - 580
     - 2.863
     - 0.916
     - 0.010
   * - clk
     - work banks, wrapper registers
     - 246
     - 1.494
     - 0.412
     - 0.230
   * - clk
     - register port
     - 151
     - 0.755
     - 0.244
     - 0.001
   * - clk
     - sequencer
     - 114
     - 0.503
     - 0.169
     - 0.004
   * - clk
     - spares
     - 40
     - 0.202
     - 0.121
     - 0.000
   * - clk
     - sample loader
     - 42
     - 0.196
     - 0.060
     - 0.057
   * - reg_clk
     - register port
     - 73
     - 0.078
     - 0.022
     - 0.004
   * - clk
     - top level and port buffers
     - 6
     - 0.043
     - 0.010
     - 0.166
   * - reg_clk
     - top level and port buffers
     - 2
     - 0.002
     - 0.001
     - 0.000
   * - all
     - 
     - 1,254
     - 6.136
     - 1.954
     - 

.. list-table:: Largest ungated registers, from the whole sign-off run of release 1.2's base (ninth run)
   :header-rows: 1

   * - Clock
     - Register
     - Flip-flops
     - mW
     - Leaf buffers mW
     - Q toggles per cycle
   * - clk
     - ``u_ct_banks.g_bank[2].u_sram.wr_data_q``
     - 64
     - 0.327
     - 0.103
     - 0.012
   * - clk
     - ``u_ct_banks.g_bank[3].u_sram.wr_data_q``
     - 64
     - 0.327
     - 0.107
     - 0.012
   * - clk
     - ``u_ct_banks.g_bank[0].u_sram.wr_data_q``
     - 64
     - 0.326
     - 0.122
     - 0.010
   * - clk
     - ``u_ct_banks.g_bank[1].u_sram.wr_data_q``
     - 64
     - 0.325
     - 0.093
     - 0.010
   * - clk
     - ``u_ct_banks.g_bank[0].u_sram.rd_data``
     - 64
     - 0.312
     - 0.107
     - 0.003
   * - clk
     - ``u_ct_banks.g_bank[1].u_sram.rd_data``
     - 64
     - 0.311
     - 0.088
     - 0.003
   * - clk
     - ``u_ct_banks.g_bank[3].u_sram.rd_data``
     - 64
     - 0.299
     - 0.102
     - 0.004
   * - clk
     - ``u_ct_banks.g_bank[2].u_sram.rd_data``
     - 64
     - 0.293
     - 0.092
     - 0.004
   * - clk
     - ``u_work_banks.u_w0.rd_data``
     - 32
     - 0.218
     - 0.069
     - 0.264
   * - clk
     - ``u_work_banks.u_w2.rd_data``
     - 32
     - 0.208
     - 0.044
     - 0.252
   * - clk
     - ``u_work_banks.u_w0.wr_data_q``
     - 32
     - 0.203
     - 0.060
     - 0.274
   * - clk
     - ``u_work_banks.u_w1.wr_data_q``
     - 32
     - 0.200
     - 0.055
     - 0.261

The toggle rate is the mean over the register's bits of Q transitions per cycle of its own clock. The power is the flip-flops' own, clock pin included. The leaf buffers' power is shared out equally among the loads of each buffer that drives the register.

.. list-table:: SRAM accesses, from the activity of the whole sign-off run of release 1.2's base (ninth run)
   :header-rows: 1

   * - SRAM
     - Kind
     - Cycles enabled
     - Read cycles
     - Write cycles
     - Macro mW
   * - W0
     - two-port
     - 107,162 (simulation)
     - 98,559
     - 101,375
     - 2.244
   * - W1
     - two-port
     - 102,291 (simulation)
     - 94,079
     - 96,767
     - 2.052
   * - W2
     - two-port
     - 102,291 (simulation)
     - 94,079
     - 96,767
     - 2.049
   * - R
     - single-port
     - 16,896
     - 16,384
     - 512
     - 0.010
   * - C0
     - single-port
     - 7,168
     - 3,072
     - 4,096
     - 0.058
   * - C1
     - single-port
     - 7,168
     - 3,072
     - 4,096
     - 0.058
   * - C2
     - single-port
     - 6,400
     - 2,816
     - 3,584
     - 0.050
   * - C3
     - single-port
     - 6,400
     - 2,816
     - 3,584
     - 0.050

Cycles are the duty of the macro's enables times 181,770 clk cycles. A two-port macro reads on port A and writes on port B, and the cycles in which either port is enabled come from the simulation.

.. list-table:: SRAM read data used, from the monitored workload simulation of release 1.2's RTL
   :header-rows: 1

   * - SRAM
     - Cycles enabled
     - Reads
     - Reads used
     - Used by
     - Re-reads
     - Read bits used
   * - W0
     - 107,162
     - 98,560
     - 98,560
     - unit 0 50,688, unit 1 45,056, corner-turn writer 2,816
     - 0
     - 100.0%
   * - W1
     - 102,291
     - 94,080
     - 94,080
     - unit 0 48,384, unit 1 43,008, corner-turn writer 2,688
     - 0
     - 100.0%
   * - W2
     - 102,291
     - 94,080
     - 94,080
     - unit 0 48,384, unit 1 43,008, corner-turn writer 2,688
     - 0
     - 100.0%
   * - R
     - 16,896
     - 16,384
     - 16,384
     - multiply 16,384
     - 16,128
     - 50.0%
   * - C0
     - 7,168
     - 3,072
     - 3,072
     - Doppler engine 1,024, CFAR 2,048
     - 1,024
     - 50.0%
   * - C1
     - 7,168
     - 3,072
     - 3,072
     - Doppler engine 1,024, CFAR 2,048
     - 1,024
     - 50.0%
   * - C2
     - 6,400
     - 2,816
     - 2,816
     - corner-turn writer 512, Doppler engine 768, CFAR 1,536
     - 768
     - 50.0%
   * - C3
     - 6,400
     - 2,816
     - 2,816
     - corner-turn writer 512, Doppler engine 768, CFAR 1,536
     - 768
     - 50.0%

A read is used when the consumer's register loads its data two edges after the macro read, with the consumer's clock gate open. A re-read fetches a word that was read before and not written since. The bits used are those that the consumer keeps of the word.

.. list-table:: Clock tree cells by type, from the whole sign-off run of release 1.2's base (ninth run)
   :header-rows: 1

   * - Clock
     - Cell
     - Count
     - mW
   * - clk
     - ``sg13g2_buf_4``
     - 529
     - 2.264
   * - clk
     - ``sg13g2_buf_8``
     - 303
     - 1.738
   * - clk
     - ``sg13g2_buf_16``
     - 36
     - 0.838
   * - clk
     - ``sg13g2_buf_2``
     - 67
     - 0.405
   * - clk
     - ``sg13g2_buf_1``
     - 36
     - 0.119
   * - clk
     - ``sg13g2_slgcp_1``
     - 9
     - 0.024
   * - reg_clk
     - ``sg13g2_buf_4``
     - 13
     - 0.023
   * - reg_clk
     - ``sg13g2_buf_16``
     - 2
     - 0.010
   * - reg_clk
     - ``sg13g2_buf_8``
     - 2
     - 0.008
   * - all
     - 
     - 997
     - 5.430

.. list-table:: Clock tree cells by level from the port, from the whole sign-off run of release 1.2's base (ninth run)
   :header-rows: 1

   * - Clock
     - Level
     - Count
     - mW
   * - clk
     - 1
     - 1
     - 0.025
   * - clk
     - 2
     - 1
     - 0.055
   * - clk
     - 3
     - 3
     - 0.078
   * - clk
     - 4
     - 9
     - 0.087
   * - clk
     - 5
     - 10
     - 0.094
   * - clk
     - 6
     - 11
     - 0.126
   * - clk
     - 7
     - 17
     - 0.275
   * - clk
     - 8
     - 36
     - 0.461
   * - clk
     - 9
     - 156
     - 0.849
   * - clk
     - 10
     - 665
     - 3.299
   * - clk
     - 11
     - 71
     - 0.040
   * - reg_clk
     - 1
     - 1
     - 0.004
   * - reg_clk
     - 2
     - 1
     - 0.003
   * - reg_clk
     - 3
     - 2
     - 0.010
   * - reg_clk
     - 4
     - 13
     - 0.023

.. list-table:: Clock tree depth and wire, from the whole sign-off run of release 1.2's base (ninth run)
   :header-rows: 1

   * - Clock
     - Sink pins
     - Fewest cells to a sink
     - Most cells to a sink
     - Nets
     - Wire um
   * - clk
     - 4,998
     - 9
     - 11
     - 981
     - 126,446
   * - reg_clk
     - 75
     - 4
     - 4
     - 18
     - 1,943

A level counts the buffers and gates from the port to the cell, that cell included. A two-port macro has two clock pins. The wire is the routed length of every net from the port to the sinks. These are exactly the nets that the layout marks as clock nets.

.. list-table:: Largest consumers that do no useful work
   :header-rows: 1

   * - Consumer
     - mW
     - Why
     - From
   * - corner-turn banks, wrapper registers, flip-flops on clk (580)
     - 3.779
     - clocked every cycle, Q toggles 0.010 per cycle, macros enabled in 3.7% of cycles
     - the whole sign-off run of release 1.2's base (ninth run)
   * - work banks, wrapper registers, flip-flops on clk (246)
     - 1.906
     - clocked every cycle, Q toggles 0.230 per cycle, macros enabled in 57.2% of cycles
     - the whole sign-off run of release 1.2's base (ninth run)
   * - register port, flip-flops on clk (151)
     - 0.999
     - clocked every cycle, Q toggles 0.001 per cycle
     - the whole sign-off run of release 1.2's base (ninth run)
   * - sequencer, flip-flops on clk (114)
     - 0.671
     - clocked every cycle, Q toggles 0.004 per cycle
     - the whole sign-off run of release 1.2's base (ninth run)
   * - spares, flip-flops on clk (40)
     - 0.323
     - clocked every cycle, Q toggles 0.000 per cycle
     - the whole sign-off run of release 1.2's base (ninth run)
   * - sample loader, flip-flops on clk (42)
     - 0.257
     - clocked every cycle, Q toggles 0.057 per cycle
     - the whole sign-off run of release 1.2's base (ninth run)
   * - register port, flip-flops on reg_clk (73)
     - 0.100
     - clocked every cycle, Q toggles 0.004 per cycle
     - the whole sign-off run of release 1.2's base (ninth run)
   * - top level and port buffers, flip-flops on clk (6)
     - 0.053
     - clocked every cycle, Q toggles 0.166 per cycle
     - the whole sign-off run of release 1.2's base (ninth run)
   * - SRAM R, re-reads
     - 0.009
     - 16,128 of 16,384 reads fetch an unchanged word again
     - the monitored workload simulation of release 1.2's RTL
   * - SRAM C1, re-reads
     - 0.008
     - 1,024 of 3,072 reads fetch an unchanged word again
     - the monitored workload simulation of release 1.2's RTL
   * - SRAM C0, re-reads
     - 0.008
     - 1,024 of 3,072 reads fetch an unchanged word again
     - the monitored workload simulation of release 1.2's RTL
   * - SRAM C2, re-reads
     - 0.006
     - 768 of 2,816 reads fetch an unchanged word again
     - the monitored workload simulation of release 1.2's RTL

A register group's figure is the flip-flops' own power and their share of the leaf buffers, of which a gate or an enable saves the part spent in the cycles that load nothing new. An SRAM's figure is its macro power times the share of its enabled cycles spent on those reads, an estimate.

Findings
~~~~~~~~

The 1,254 flip-flops on the ungated clocks draw 6.14 mW, and their share of
the leaf buffers 1.95 mW more. The corner-turn banks are the largest group.
Their 580 flip-flops (568 in the four wrappers and 12 that track the read
sources) are clocked in every cycle, their outputs toggle 0.010 times a
cycle, and their macros are enabled in 3.7% of cycles. The
work-buffer wrappers follow at 1.49 mW, with macros enabled in 57% of
cycles. The register port, the sequencer, the spare flip-flops and the
sample loader hold almost all of the rest, each with outputs that toggle in
under 6% of cycles. The clock tree on the port side of every gate draws 3.37
mW of the tree's 5.43 mW.

Every SRAM read is loaded by its consumer in the workload, so no read is
wasted outright. The waste lies in width and repetition. The CFAR keeps 16
of the 64 bits that it reads and reads each word twice, once for each bin of
the word. The multiply keeps 24 of the 48 bits of a replica word and reads
the unchanged replica again for every pulse. Because the corner-turn macros
are enabled in under 4% of cycles and the replica RAM in 9%, each of these
costs under 0.01 mW. The work buffers' 6.34 mW is the writes of the sample
loader and the reads and writes of the transforms and the corner-turn
writer.

Limits of these figures
~~~~~~~~~~~~~~~~~~~~~~~

- Every figure is at the typical corner, as the sign-off computes power. The
  SRAM figures rest on the macros' typical Liberty models and are estimates.
- A read counts as used when the consumer's register loads at the second
  edge after the macro read, with the consumer's gate open. The range units
  load their read register in every cycle of their gated clock, so for the
  work buffers and the replica RAM the count shows only that the unit was
  running. That each of those reads enters a butterfly or a product follows
  from the RTL and was not measured. A probe with the consumer taken one
  edge late gave 0 used reads on the corner-turn macros and 22 fewer on W0
  (21 on W1 and W2), while the range units' counts stayed the same.
- The bits used per read are the widths that each consumer keeps, read from
  the RTL, not measured.
- The Q toggle rate shows how often a register's value changes, not how
  often it loads. A register that reloads an equal value counts as idle.
- The leaf buffers' power is shared out equally among the loads of each
  buffer, an allocation rather than a measurement.
- The cross-check between the monitor and the activity was seen to fail once
  on a bad input: with the C0 read count in the log changed to 3,000 the
  script stopped with ``C0: 3000 reads in the simulation against 3072 in
  the activity``, and with the W1 line removed it stopped on incomplete
  counts.

Release 1.3, after the changes
------------------------------

Release 1.3's layout was built from synthesis to GDS on the RTL of commit
1d46f4d (changes P1 to P6 of the specification's power section), with the
flow's settings unchanged, and signed off in the whole sign-off run of
release 1.3 with ``--record`` (tenth run, SIGNOFF PASS). It draws
**23.551 mW** in the workload, 6.749 mW or 22.3% below release 1.2 and
2.15 mW under the 25.7 mW goal. Two earlier whole runs of the same layout,
without ``--record``, gave the same figure and failed only the comparison
with release 1.2's recorded 30.3 mW.

.. list-table:: Groups before and after, in mW
   :header-rows: 1

   * - Group
     - Release 1.2 (ninth run)
     - Release 1.3 (tenth run)
     - Change
   * - internal
     - 23.076
     - 17.488
     - -5.588
   * - switching
     - 7.214
     - 6.053
     - -1.161
   * - leakage
     - 0.010
     - 0.010
     - 0.000
   * - clock
     - 5.430
     - 3.694
     - -1.736
   * - sequential
     - 13.181
     - 8.507
     - -4.674
   * - combinational
     - 5.120
     - 4.891
     - -0.229
   * - macro
     - 6.569
     - 6.459
     - -0.110
   * - total
     - 30.300
     - 23.551
     - -6.749

.. list-table:: Each change's saving against its estimate, in mW, from the units' rows of the two runs
   :header-rows: 1

   * - Change
     - Unit rows
     - Estimate
     - Before
     - After
     - Saved
   * - P1 corner-turn wrappers
     - corner-turn banks, wrapper registers
     - 2.60
     - 2.936
     - 0.283
     - 2.653
   * - P2 work-buffer wrappers
     - work banks, wrapper registers
     - 0.50
     - 1.985
     - 1.755
     - 0.230
   * - P3 and P4 range units
     - range transform units 0 and 1
     - 1.05
     - 9.924
     - 8.293
     - 1.631
   * - P5 register port
     - register port
     - 0.35
     - 0.839
     - 0.437
     - 0.402
   * - P6 sample loader
     - sample loader
     - 0.13
     - 0.211
     - 0.193
     - 0.018
   * - P7 clock tree
     - clock tree
     - 0.90
     - 5.430
     - 3.708
     - 1.722
   * - none (side effect of P1)
     - corner-turn banks, SRAM macros
     - 0
     - 0.215
     - 0.099
     - 0.116
   * - none
     - every other unit
     - 0
     - 8.760
     - 8.783
     - -0.023 (Doppler +0.023, top level and reset nets +0.019, corner-turn
       writer -0.023, the rest within 0.004)

The total of the last column is 6.749 mW, against 5.5 mW estimated.

- P1 saved what was estimated. The corner-turn macros also draw 0.12 mW
  less, because their address and data pins now change only with an
  access.
- P2 saved less than half its estimate. The read and write gates are open
  in 52 to 56% of cycles, so they save less than half of the wrappers'
  clock power (0.35 mW of sequential power), and the wrappers' logic reads
  0.12 mW more.
- P3 and P4 saved more than estimated: the multipliers' registers draw
  6.5 uW each when clocked, not the 4.8 uW of the estimate, and their sums'
  adders toggle half as often.
- P6 saved a seventh of its estimate. The sample registers now take the
  ``smp_i`` and ``smp_q`` pins straight on their D inputs, which change
  in a quarter of the workload's cycles, eight times as often as the held
  value that they saw before through the enable's multiplexer. The D pins' own energy takes back most
  of the clock power saved.
- P7 saved twice its estimate, since the tree's buffers behind the gates
  stop with them and the estimate counted only the leaf share.
- The clock tree holds 1,036 cells against 1,008 (43 gates against 9), the
  ``clk`` tree 141,226 um of wire against 126,446, and ``clk`` reaches its
  sinks through 9 to 12 cells against 9 to 11.

The gate check (``power/check_gates.sh``, in CI) shows each of the 34 new
gates open in exactly the cycles in which its registers load: the
corner-turn wrappers' gates in 1.5 to 3.9% of cycles, the work-buffer
wrappers' in 52 to 56%, the range units' in half the cycles of their unit's
clock, the register port's in 0.3% of ``clk`` and 1.5% of ``reg_clk``
cycles, and the sample gate in 12.5%.

The tables below are the output of ``scripts/power_breakdown.py`` on the
tenth run, unchanged:

.. code-block:: sh

   POWER_BUILD=build/power sh power/run_workload.sh
   python3 scripts/power_breakdown.py build/signoff/kippen_pcd \
       --def build/flow/results/ihp-sg13g2/kippen_pcd/base/6_final.def \
       --counts build/power/workload.log \
       --run "the whole sign-off run of release 1.3 (tenth run, recorded)" \
       --simulation "the monitored workload simulation of release 1.3's RTL"

The monitor counts the gates of release 1.2 only, so the clock gate table
says "not monitored" for the 34 new ones, whose counts the gate check gives.

.. list-table:: Power groups at the typical corner, from the whole sign-off run of release 1.3 (tenth run, recorded)
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - internal
     - 17.488
     - 74.3%
   * - switching
     - 6.053
     - 25.7%
   * - leakage
     - 0.010
     - 0.0410%
   * - clock
     - 3.694
     - 15.7%
   * - sequential
     - 8.507
     - 36.1%
   * - combinational
     - 4.891
     - 20.8%
   * - macro
     - 6.459
     - 27.4%
   * - total
     - 23.551
     - 100.0%

The workload lasts 1,546,874.7 ns. The first three groups split the total by kind and the last four by cell class, and each set adds up to the total.

.. list-table:: Power by unit, from the whole sign-off run of release 1.3 (tenth run, recorded)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Sequential mW
     - Clock mW
     - Combinational mW
     - Macro mW
     - Total mW
     - Share
   * - work banks, SRAM macros
     - 3
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 6.348
     - 6.348
     - 27.0%
   * - range transform unit 0
     - 5,975
     - 494
     - 2.600
     - 0.000
     - 2.083
     - 0.000
     - 4.683
     - 19.9%
   * - clock tree
     - 1,036
     - 0
     - 0.000
     - 3.694
     - 0.014
     - 0.000
     - 3.708
     - 15.7%
   * - range transform unit 1
     - 5,781
     - 459
     - 1.983
     - 0.000
     - 1.627
     - 0.000
     - 3.610
     - 15.3%
   * - work banks, wrapper registers
     - 1,455
     - 249
     - 1.147
     - 0.000
     - 0.608
     - 0.000
     - 1.755
     - 7.5%
   * - Doppler engine
     - 6,748
     - 1,178
     - 0.924
     - 0.000
     - 0.230
     - 0.000
     - 1.153
     - 4.9%
   * - sequencer
     - 526
     - 114
     - 0.500
     - 0.000
     - 0.003
     - 0.000
     - 0.503
     - 2.1%
   * - register port
     - 3,575
     - 1,040
     - 0.435
     - 0.000
     - 0.002
     - 0.000
     - 0.437
     - 1.9%
   * - corner-turn banks, wrapper registers
     - 2,396
     - 584
     - 0.233
     - 0.000
     - 0.050
     - 0.000
     - 0.283
     - 1.2%
   * - spares
     - 500
     - 40
     - 0.202
     - 0.000
     - 0.000
     - 0.000
     - 0.202
     - 0.9%
   * - corner-turn writer
     - 1,033
     - 187
     - 0.068
     - 0.000
     - 0.127
     - 0.000
     - 0.195
     - 0.8%
   * - sample loader
     - 125
     - 42
     - 0.152
     - 0.000
     - 0.041
     - 0.000
     - 0.193
     - 0.8%
   * - CFAR detector
     - 2,686
     - 562
     - 0.133
     - 0.000
     - 0.011
     - 0.000
     - 0.144
     - 0.6%
   * - replica RAM
     - 425
     - 112
     - 0.087
     - 0.000
     - 0.008
     - 0.012
     - 0.107
     - 0.5%
   * - corner-turn banks, SRAM macros
     - 4
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.099
     - 0.099
     - 0.4%
   * - top level and port buffers
     - 266
     - 8
     - 0.041
     - 0.000
     - 0.055
     - 0.000
     - 0.097
     - 0.4%
   * - reset and scan nets
     - 1,693
     - 0
     - 0.000
     - 0.000
     - 0.032
     - 0.000
     - 0.032
     - 0.1%
   * - cells with no load
     - 4
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0000%
   * - total
     - 34,231
     - 5,069
     - 8.507
     - 3.694
     - 4.891
     - 6.459
     - 23.551
     - 100.0%

Every column adds up to its group in the report within 5 uW.

.. list-table:: Clock gates, from the whole sign-off run of release 1.3 (tenth run, recorded), with the simulated count from the monitored workload simulation of release 1.3's RTL
   :header-rows: 1

   * - Gate
     - Enabled
     - Cycles (activity)
     - Cycles (simulation)
     - Flip-flops behind
     - Macros behind
     - Their mW
     - Gate and tree mW
   * - ``g_unit1.u_cg_rtu1``
     - 74.4%
     - 135,231
     - 135,232
     - 160
     - 0
     - 0.912
     - 0.285
   * - ``g_unit1.u_rtu1.u_cmul.u_slice_gate``
     - 37.2%
     - 67,584
     - not monitored
     - 177
     - 0
     - 0.649
     - 0.166
   * - ``g_unit1.u_rtu1.u_cmul.u_sum_gate``
     - 37.2%
     - 67,648
     - not monitored
     - 58
     - 0
     - 0.176
     - 0.064
   * - ``g_unit1.u_rtu1.u_sum_gate``
     - 37.2%
     - 67,648
     - not monitored
     - 32
     - 0
     - 0.118
     - 0.033
   * - ``g_unit1.u_rtu1.u_top_gate``
     - 37.2%
     - 67,647
     - not monitored
     - 32
     - 0
     - 0.128
     - 0.033
   * - ``u_cfg_port.u_access_gate``
     - 0.3%
     - 586
     - not monitored
     - 35
     - 0
     - 0.002
     - 0.002
   * - ``u_cfg_port.u_hold_gate``
     - 0.3%
     - 586
     - not monitored
     - 35
     - 0
     - 0.001
     - 0.001
   * - ``u_cfg_port.u_rdata_gate``
     - 0.3%
     - 586
     - not monitored
     - 32
     - 0
     - 0.001
     - 0.001
   * - ``u_cfg_port.u_respond_gate``
     - 0.3%
     - 586
     - not monitored
     - 32
     - 0
     - 0.002
     - 0.002
   * - ``u_cg_cfar``
     - 4.0%
     - 7,308
     - 7,308
     - 562
     - 0
     - 0.133
     - 0.042
   * - ``u_cg_ct_writer``
     - 4.7%
     - 8,576
     - 8,576
     - 187
     - 0
     - 0.068
     - 0.019
   * - ``u_cg_doppler``
     - 9.1%
     - 16,572
     - 16,572
     - 1,178
     - 0
     - 0.924
     - 0.213
   * - ``u_cg_replica``
     - 10.4%
     - 18,944
     - 18,944
     - 112
     - 1
     - 0.099
     - 0.027
   * - ``u_cg_rtu0``
     - 83.7%
     - 152,127
     - 152,128
     - 195
     - 0
     - 1.275
     - 0.448
   * - ``u_ct_banks.g_bank[0].u_sram.u_addr_gate``
     - 3.9%
     - 7,168
     - not monitored
     - 9
     - 0
     - 0.003
     - 0.003
   * - ``u_ct_banks.g_bank[0].u_sram.u_din_gate``
     - 2.3%
     - 4,096
     - not monitored
     - 66
     - 0
     - 0.012
     - 0.006
   * - ``u_ct_banks.g_bank[0].u_sram.u_dout_gate``
     - 1.7%
     - 3,072
     - not monitored
     - 64
     - 0
     - 0.008
     - 0.004
   * - ``u_ct_banks.g_bank[1].u_sram.u_addr_gate``
     - 3.9%
     - 7,168
     - not monitored
     - 9
     - 0
     - 0.004
     - 0.003
   * - ``u_ct_banks.g_bank[1].u_sram.u_din_gate``
     - 2.3%
     - 4,096
     - not monitored
     - 66
     - 0
     - 0.012
     - 0.006
   * - ``u_ct_banks.g_bank[1].u_sram.u_dout_gate``
     - 1.7%
     - 3,072
     - not monitored
     - 64
     - 0
     - 0.008
     - 0.004
   * - ``u_ct_banks.g_bank[2].u_sram.u_addr_gate``
     - 3.5%
     - 6,400
     - not monitored
     - 9
     - 0
     - 0.003
     - 0.002
   * - ``u_ct_banks.g_bank[2].u_sram.u_din_gate``
     - 2.0%
     - 3,584
     - not monitored
     - 66
     - 0
     - 0.012
     - 0.005
   * - ``u_ct_banks.g_bank[2].u_sram.u_dout_gate``
     - 1.5%
     - 2,816
     - not monitored
     - 64
     - 0
     - 0.007
     - 0.004
   * - ``u_ct_banks.g_bank[3].u_sram.u_addr_gate``
     - 3.5%
     - 6,400
     - not monitored
     - 9
     - 0
     - 0.003
     - 0.002
   * - ``u_ct_banks.g_bank[3].u_sram.u_din_gate``
     - 2.0%
     - 3,584
     - not monitored
     - 66
     - 0
     - 0.013
     - 0.006
   * - ``u_ct_banks.g_bank[3].u_sram.u_dout_gate``
     - 1.5%
     - 2,816
     - not monitored
     - 64
     - 0
     - 0.008
     - 0.004
   * - ``u_loader.u_sample_gate``
     - 12.5%
     - 22,712
     - not monitored
     - 32
     - 0
     - 0.108
     - 0.010
   * - ``u_regs.u_set0_gate``
     - 0.0011%
     - 2
     - 2
     - 274
     - 0
     - 0.001
     - 0.002
   * - ``u_regs.u_set1_gate``
     - 0.0011%
     - 2
     - 2
     - 274
     - 0
     - 0.001
     - 0.002
   * - ``u_regs.u_staged_gate``
     - 0.0374%
     - 68
     - 68
     - 268
     - 0
     - 0.001
     - 0.002
   * - ``u_rtu0.u_cmul.u_slice_gate``
     - 46.5%
     - 84,478
     - not monitored
     - 177
     - 0
     - 0.809
     - 0.172
   * - ``u_rtu0.u_cmul.u_sum_gate``
     - 46.5%
     - 84,543
     - not monitored
     - 58
     - 0
     - 0.229
     - 0.085
   * - ``u_rtu0.u_sum_gate``
     - 41.9%
     - 76,096
     - not monitored
     - 32
     - 0
     - 0.134
     - 0.033
   * - ``u_rtu0.u_top_gate``
     - 41.8%
     - 76,032
     - not monitored
     - 32
     - 0
     - 0.152
     - 0.035
   * - ``u_work_banks.u_w0.u_dout_gate``
     - 54.2%
     - 98,559
     - not monitored
     - 32
     - 0
     - 0.148
     - 0.043
   * - ``u_work_banks.u_w0.u_rd_gate``
     - 54.2%
     - 98,559
     - not monitored
     - 8
     - 0
     - 0.029
     - 0.008
   * - ``u_work_banks.u_w0.u_wr_gate``
     - 55.8%
     - 101,375
     - not monitored
     - 40
     - 0
     - 0.177
     - 0.057
   * - ``u_work_banks.u_w1.u_dout_gate``
     - 51.8%
     - 94,080
     - not monitored
     - 32
     - 0
     - 0.142
     - 0.046
   * - ``u_work_banks.u_w1.u_rd_gate``
     - 51.8%
     - 94,080
     - not monitored
     - 8
     - 0
     - 0.025
     - 0.009
   * - ``u_work_banks.u_w1.u_wr_gate``
     - 53.2%
     - 96,767
     - not monitored
     - 40
     - 0
     - 0.173
     - 0.044
   * - ``u_work_banks.u_w2.u_dout_gate``
     - 51.8%
     - 94,080
     - not monitored
     - 32
     - 0
     - 0.142
     - 0.049
   * - ``u_work_banks.u_w2.u_rd_gate``
     - 51.8%
     - 94,080
     - not monitored
     - 8
     - 0
     - 0.037
     - 0.008
   * - ``u_work_banks.u_w2.u_wr_gate``
     - 53.2%
     - 96,767
     - not monitored
     - 40
     - 0
     - 0.236
     - 0.047
   * - none (clk)
     - 100.0%
     - 181,770
     - 
     - 291
     - 7
     - 7.833
     - 1.778
   * - none (reg_clk)
     - 100.0%
     - 
     - 
     - 8
     - 0
     - 0.009
     - 0.014

The share is the gate's GCLK rate over the clk rate, of 181,770 clk cycles. A flip-flop or macro is counted behind the gate that its clock pin reaches through buffers, or behind the port. The last column holds the buffers behind the gate, or on the port's side of every gate.

.. list-table:: Clock tree cells by type, from the whole sign-off run of release 1.3 (tenth run, recorded)
   :header-rows: 1

   * - Clock
     - Cell
     - Count
     - mW
   * - clk
     - ``sg13g2_buf_8``
     - 237
     - 1.667
   * - clk
     - ``sg13g2_buf_4``
     - 549
     - 1.177
   * - clk
     - ``sg13g2_buf_16``
     - 32
     - 0.622
   * - clk
     - ``sg13g2_slgcp_1``
     - 41
     - 0.134
   * - clk
     - ``sg13g2_buf_2``
     - 47
     - 0.042
   * - clk
     - ``sg13g2_buf_1``
     - 79
     - 0.038
   * - reg_clk
     - ``sg13g2_buf_16``
     - 3
     - 0.009
   * - reg_clk
     - ``sg13g2_buf_8``
     - 12
     - 0.004
   * - reg_clk
     - ``sg13g2_buf_1``
     - 1
     - 0.001
   * - reg_clk
     - ``sg13g2_slgcp_1``
     - 2
     - 0.001
   * - all
     - 
     - 1,003
     - 3.694

.. list-table:: Clock tree depth and wire, from the whole sign-off run of release 1.3 (tenth run, recorded)
   :header-rows: 1

   * - Clock
     - Sink pins
     - Fewest cells to a sink
     - Most cells to a sink
     - Nets
     - Wire um
   * - clk
     - 5,005
     - 9
     - 12
     - 986
     - 141,226
   * - reg_clk
     - 75
     - 3
     - 3
     - 19
     - 1,980

A level counts the buffers and gates from the port to the cell, that cell included. A two-port macro has two clock pins. The wire is the routed length of every net from the port to the sinks. These are exactly the nets that the layout marks as clock nets.

.. list-table:: Largest consumers that do no useful work
   :header-rows: 1

   * - Consumer
     - mW
     - Why
     - From
   * - sequencer, flip-flops on clk (114)
     - 0.662
     - clocked every cycle, Q toggles 0.004 per cycle
     - the whole sign-off run of release 1.3 (tenth run, recorded)
   * - register port, flip-flops on clk (84)
     - 0.562
     - clocked every cycle, Q toggles 0.002 per cycle
     - the whole sign-off run of release 1.3 (tenth run, recorded)
   * - spares, flip-flops on clk (40)
     - 0.354
     - clocked every cycle, Q toggles 0.000 per cycle
     - the whole sign-off run of release 1.3 (tenth run, recorded)
   * - corner-turn banks, wrapper registers, flip-flops on clk (28)
     - 0.212
     - clocked every cycle, Q toggles 0.034 per cycle, macros enabled in 3.7% of cycles
     - the whole sign-off run of release 1.3 (tenth run, recorded)
   * - work banks, wrapper registers, flip-flops on clk (9)
     - 0.065
     - clocked every cycle, Q toggles 0.024 per cycle, macros enabled in 57.2% of cycles
     - the whole sign-off run of release 1.3 (tenth run, recorded)
   * - sample loader, flip-flops on clk (10)
     - 0.060
     - clocked every cycle, Q toggles 0.043 per cycle
     - the whole sign-off run of release 1.3 (tenth run, recorded)
   * - top level and port buffers, flip-flops on clk (6)
     - 0.049
     - clocked every cycle, Q toggles 0.166 per cycle
     - the whole sign-off run of release 1.3 (tenth run, recorded)
   * - register port, flip-flops on reg_clk (6)
     - 0.013
     - clocked every cycle, Q toggles 0.020 per cycle
     - the whole sign-off run of release 1.3 (tenth run, recorded)
   * - SRAM R, re-reads
     - 0.012
     - 16,128 of 16,384 reads fetch an unchanged word again
     - the monitored workload simulation of release 1.3's RTL
   * - top level and port buffers, flip-flops on reg_clk (2)
     - 0.005
     - clocked every cycle, Q toggles 0.000 per cycle
     - the whole sign-off run of release 1.3 (tenth run, recorded)
   * - SRAM C1, re-reads
     - 0.004
     - 1,024 of 3,072 reads fetch an unchanged word again
     - the monitored workload simulation of release 1.3's RTL
   * - SRAM C0, re-reads
     - 0.004
     - 1,024 of 3,072 reads fetch an unchanged word again
     - the monitored workload simulation of release 1.3's RTL

A register group's figure is the flip-flops' own power and their share of the leaf buffers, of which a gate or an enable saves the part spent in the cycles that load nothing new. An SRAM's figure is its macro power times the share of its enabled cycles spent on those reads, an estimate.

What stays
~~~~~~~~~~

- The work buffers' 6.35 mW is work: every read is used (release 1.2's
  table above, unchanged in this release).
- The largest consumers left that do no useful work are the sequencer
  (0.66 mW with its leaf buffers), the ungated registers of the register
  file on ``clk`` (0.56 mW) and the 40 spare flip-flops (0.35 mW), which the
  specification's power section leaves for the reasons it gives.
- The sign-off's power engine charges an idle ``sg13g2_sdfrbpq_1`` 5.1 uW
  in this workload, where the layout tool's engine and the cell's Liberty
  tables worked by hand give 2.5 uW. It may count the clock pin's
  unconditional energy on top of its state-dependent energies. Both
  releases are judged by the sign-off's figure, as the goal asks.
