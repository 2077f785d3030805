Kippen-PCD design review
========================

The architecture plan was reviewed before design work against the
requirements, by working concrete cases through it. Each fault below was shown
with a failing case, and the plan was changed as the fix column says. Rows
R16 to R19 were found later by reading the plan, after the design was built.
R21 is the power plan of release 1.3, and R22 to R25 came from one review
of that plan by a fresh reader, with the requirements, the specification
and the power record of release 1.2. R26 to R30 came from one fresh review
of the revision 3 plan against the revision 2 RTL,
R31 from the late-window sweep of revision 3, and R32 to R35 from one
fresh review of the plan for the 135 MHz grade (specification, Clocking
budget at 7.40 ns), with the first layouts at 7.40 ns. R36 to R40 came from
one fresh review of the revision 4 plan (specification, Late last window)
against its RTL, by cases worked cycle by cycle and simulated. R41 to R44
were found in releases 1.5 and 1.6 after layout, by cases worked against the
interface description and the integration notes, and are mended in
revision 5 on a new base (release 1.7).
Where the design already handled such a case, the fix column says so and the
case got a directed test. The last column names the bench run (``+test=NAME``
of the top-level testbench) or the flow run that covers the fault. The status of each run is in the README's
results table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At the minimum pulse interval the next CPI's ``tbi_cpi`` arrives 352
       cycles after the CPI's last sample, while its Doppler pass runs from
       about 4,700 to 6,800 and its CFAR to 8,900. With one parameter set loaded
       at ``tbi_cpi``, the CPI is windowed and thresholded with the next CPI's
       values and its reports carry the next CPI's count. At intervals from
       about 6,700 to 10,900 the switch lands inside a pass.
     - serious
     - Wave select, CPI count, window and threshold are copied at ``tbi_cpi``
       into the parameter set of the corner-turn half that the CPI fills. The
       Doppler engine, the CFAR detector and the report formatter read the set
       of the half that they process.
     - ``workload`` (values change at every CPI), ``pri8000``
   * - R2
     - Pulse n is multiplied about 4,200 cycles and written to the corner turn
       about 6,600 cycles after its strobe. A replica select, slot or half
       taken from the live pulse counter uses the wrong code in pair mode,
       stores line n as n+2 and puts the last two pulses of a CPI into the wrong
       half.
     - serious
     - The loader tags each work buffer at framing with pulse index, replica
       select, pair role and half, and the multiplier and the corner-turn
       writer use only the tag.
     - ``pair`` (pair CPIs followed by a single-replica CPI)
   * - R3
     - With a plain level handshake, a register-port reset while the compute
       side waits for the replica RAM lets the next request take the old
       write's acknowledge and return stale data. An acknowledge already in
       the synchronizer when the compute reset asserts completes the transfer
       with cleared read data.
     - serious
     - Four-phase handshake that survives a reset of either side, with holding
       registers that have no reset, the request raised only while the
       synchronized acknowledge is low, the acknowledge withheld if the
       request fell, and status cleared by writing 1.
     - ``resets``, ``port_reset``
   * - R4
     - Each copy delays the timing bus by one cycle. A strobe that reaches the
       top copy 2 cycles before a sample makes the upper copies frame that
       sample and the lower ones the next, which breaks alignment by count.
     - serious
     - The loader frames the first valid sample after the strobe, and the
       chip drives ``tbi_pulse`` into the top copy at least 4 cycles before the
       window's first sample and in or after the cycle of the previous
       sample.
     - ``framing``, chained four-copy bench
   * - R5
     - A timing-bus stage on the compute reset holds ``tbo_*`` at 0 while one
       copy is reset, so the copies below it lose every strobe.
     - minor
     - The four timing-bus flip-flops have no reset.
     - ``resets``
   * - R6
     - With a sample every 9 cycles and a pulse interval of 2,400, windows
       complete 2,394 or 2,403 cycles apart, so range unit 0 can still be busy
       at the CPI's last sample and that CPI's reports move by a few cycles.
     - minor
     - The last pulse's forward transform starts 32 cycles after the CPI's
       last sample, and unit 0 holds a buffer for 2,378 cycles. An
       early window sets ``WINDOW_LATE``.
     - ``jitter``
   * - R7
     - In forward stage 1 with a = 32,767 and b = -32,768, (a - b) / 2 rounds
       to 32,768 and wraps to -32,768 in 16 bits.
     - minor
     - Every stage saturates its halved outputs, in the RTL and in the model.
     - ``saturation``
   * - R8
     - A window load through the handshake takes hundreds of cycles, so a
       ``tbi_cpi`` inside it copies a mix of old and new values. A replica load
       takes several pulse intervals, and in pair mode both replicas are in
       use.
     - minor
     - An ``APPLY`` bit: only the first ``tbi_cpi`` after it copies the new
       window and threshold. The host reloads only a replica that the current
       wave select does not use.
     - ``regs``
   * - R9
     - With an even read-to-write latency in the pair add, the write of gate g
       meets the read of gate g+4 on the single port, and the B pulse takes
       272 cycles.
     - minor
     - The read-to-write latency is odd. It is 5 cycles, because the writer's
       port registers its outputs and the read data arrives 3 cycles after the
       read. An assertion in each single-port wrapper checks that no macro sees
       a read and a write in one cycle.
     - the wrapper assertion in every run, ``pair``
   * - R10
     - The plan's allowance for trees and repair leaves out hold buffers on
       about 640 SRAM input nets and ties for 1,150 BIST and delay pins, so the
       placed count is about 35,000, not 33,000.
     - minor
     - The plan counts about 29,850 cells after synthesis and about 35,000
       placed, and sets ``RANGE_UNITS`` from the count of the first synthesis.
     - first synthesis and placement, recorded in runs/
   * - R11
     - At the first unit synthesis the streaming Doppler engine (16 cycles a
       gate, four butterflies) took about 10,500 cells against a plan of
       5,000, which puts the block near 40,000 cells as placed against the
       specification's 33,000.
     - minor
     - The Doppler engine runs at half rate, 32 cycles a gate, as a
       single-path delay-feedback pipeline with one window multiplier and two
       shift-and-add twiddle units (5,722 cells). An engine with one
       butterfly and a register file was tried first and saved nothing,
       because the register file took about 4,000 cells. The CFAR pass moves
       from 6,832 to 8,896 cycles after the CPI's last sample, and the last
       report slot from about 8,900 to 10,980, within 12,000.
     - ``workload`` (``report_latency_cycles``), ``jitter``
   * - R12
     - At the first synthesis the replica multiplier had four multipliers of
       its own (about 5,300 cells against a plan of 2,200), although range
       unit 0's multiplier is idle while the multiply runs on its buffer.
     - minor
     - Range unit 0 runs the replica multiply on its own complex multiplier,
       reading the replica RAM through ``kp_replica_ram``, which keeps the
       RAM, the host port and the rule that a multiply is never delayed. The
       multiply still takes 263 cycles, and the design saves about 4,800
       cells.
     - every bit-exact run, ``regs`` (host access during processing)
   * - R13
     - The second review worked the replica multiply on unit 0's transform
       multiplier with x = (0, 1000) and H = (0, -2048). Negating the 12-bit
       factor to form conj(H) wraps -2048 back to -2048 and gives re = +1000
       against -1000. Conjugating x and the result instead is one step off at
       x = (32767, -32768), H = (2047, 2047).
     - serious
     - The multiplier has a conjugate mode that changes the signs of the cross
       terms before rounding, and never negates the replica. The
       specification states it.
     - ``saturation`` (32 replica parts of -2048), unit test of ``kp_rtu``
       (replica parts of -2048 with small and full-scale inputs)
   * - R14
     - A register access that reaches the replica RAM in the first cycle of a
       replica multiply waits 263 ``clk`` cycles, 56 ``reg_clk`` cycles, where
       the interface said about 10.
     - minor
     - The interface gives up to 57 ``reg_clk`` cycles more.
     - ``regs`` (replica words read throughout the processing), the unit test
       of ``kp_replica_ram``
   * - R15
     - Unit 0 holds a buffer for 2,378 cycles, so windows 2,368 cycles apart,
       which the stated operating condition allowed, start late, and the
       specification and the interface defined ``WINDOW_LATE`` differently.
       With one range unit, windows 2,400 apart overrun.
     - minor
     - The operating condition is 2,380 cycles with two units and about 4,640
       with one, ``WINDOW_LATE`` has one definition, and a late last window
       of up to 56 cycles moves no report.
     - ``jitter``, ``framing`` (windows 2,104 apart set ``WINDOW_LATE``)
   * - R16
     - Samples 9 cycles apart and a 2,400-cycle interval make windows complete
       2,403, 2,403 and 2,394 cycles apart. With unit 0 held 2,400 cycles a
       pulse, as the plan had it, a CPI whose last window completes 2,394
       cycles after the one before finds unit 0 busy at the fixed start 32
       cycles after its last sample, so the multiply is cut short or the
       report latency moves.
     - serious
     - None needed in the design: unit 0 holds a buffer for 2,378 cycles, and
       the last window may start up to 56 cycles late without moving a report
       (R15). The bench now shows that the jitter run reaches this case.
     - ``jitter`` (a CPI that ends with a 2,394-cycle interval), unit test of
       the sequencer (starts at exactly 32 cycles)
   * - R17
     - A register-port reset drops the request of a replica write that waits
       behind a replica multiply, and the host's next request rises while the
       write still waits. A compute side that starts on the request's edge
       hangs, one that recaptures the fields alters the waiting write, and one
       that tests only the present level acknowledges the new read with the
       old write's data.
     - serious
     - None needed in the design: the compute side captures fields only when
       idle, starts on the request level once armed, and an armed port
       withholds the acknowledge of the access in progress. The specification
       now describes this.
     - ``port_reset``, unit test of ``kp_cfg_port`` (reset during a delayed
       access)
   * - R18
     - The plan let the host reload a replica that the current wave select
       no longer uses. The next CPI's ``tbi_cpi`` switches the wave select
       about 350 cycles after the last sample, but the last window of the old
       CPI is multiplied until about 2,410 cycles after it, so a host that
       follows the rule can filter that pulse with a mix of two replicas
       without any flag.
     - serious
     - Busy bits for replica A and B in ``CPI_STATE``, set while the CPI
       being framed or any window before the end of its multiply selects the
       replica, a rule to reload only a replica whose bit is clear, and a
       sticky flag ``REPLICA_CLASH`` for a write to a busy replica.
     - ``replica_busy``, unit tests of the sequencer and the register file
   * - R19
     - The plan framed the first sample after the registered strobe. With
       the top copy's ``tbi_pulse`` 4 cycles ahead of the sample, the bottom
       copy's registered strobe falls in the sample's own cycle, so that copy
       frames the next sample and its reports leave 8 cycles late.
     - serious
     - None needed in the design: a window starts with the first sample in a
       cycle after the copy's own ``tbi_pulse`` input, which the interface
       description now states in port cycles for all four copies.
     - chained four-copy bench (strobe lead 4, and 3 as the case that must
       fail)
   * - R20
     - A copy whose compute domain is reset alone rejoins the column in the
       same report slots, but its CPI count restarts at 0. Its reports then
       carry a count in bits 31:28 that differs from the other three
       copies' until all four are reset together, and the track processor,
       which combines the four channels' reports of one CPI by count, must
       reset the whole column to recover one channel.
     - serious
     - Revision 2: writing ``CPI_STATE`` bits 3:0 sets the count of the next
       CPI, and the integration notes give the host's re-alignment
       procedure. ``IDENT`` reads 0x4B500002. Made after tape-out as a
       metal-only change on the base layout's spare cells.
     - chained four-copy bench ``realign`` and ``realign_late``, with two runs
       that must fail, on the RTL, the synthesized netlist and the ECO'd
       routed netlist, and failing on release 1.1's RTL; bench run ``regs``
   * - R21
     - Release 1.2 drew 30.3 mW in the workload, above the 25.7 mW that
       release 1.3 must reach. 1,179 flip-flops were clocked in every cycle
       and drew 6.1 mW, most of them holding a value that was needed in few
       cycles: the corner-turn wrapper registers (568, 2.81 mW, loaded in 2
       to 4% of cycles), the work-buffer wrappers (246, 1.49 mW), the
       register port and the sample loader. The range units' multipliers
       loaded a product in every cycle that the butterflies take in every
       other one (power record, release 1.2 base).
     - serious
     - Clock gates P1 to P6 of the specification's power section, each on
       an enable that the RTL already had, so that the gated groups' leaf
       buffers stop too.
     - whole sign-off run of release 1.3 (power goal 25.7 mW), every bench
       run on the RTL, the synthesized and the routed netlist, unit tests,
       gate check
   * - R22
     - 26 of the 34 new gates only remove loads that nothing reads (the
       SRAM wrappers, the multipliers' slices and sums, the sample
       registers), so a gate that never closes passes every bench run. With
       all 26 enables tied to 1, the 14 bench runs all pass and match
       revision 2 at every port in every cycle, while about 4.9 mW is lost.
     - serious
     - A gate check on the workload run counts each new gate's clock edges
       against the loads that its group must make, derived from the
       function's own signals, and fails on any difference.
     - ``power/check_gates.sh`` in CI, and its negative run with the gates
       forced open, which must fail
   * - R23
     - Gating leaves clock nets of 8 to 10 loads: the ``reg_clk`` root keeps
       8 registers and two gates, each corner-turn address gate drives 9
       registers and each work-buffer read-address gate 8. The tree builder
       can leave a net of ten registers or fewer without a tree, which would
       break the fan-out limit of 8 and the clock slew limit, and an
       unbalanced ``reg_clk`` root could spread its arrivals by 0.4 to
       0.6 ns.
     - moderate
     - None needed: the tree builder gave each of these nets a tree. The
       layout's clock report and the sign-off's clock, fan-out and slew
       checks show them within their limits.
     - whole sign-off run of release 1.3 (clocks, electrical), ``make
       clock-report``
   * - R24
     - Outside the operating condition, a CPI whose last two windows
       complete 2,300 cycles apart or less starts its last forward
       transform 80 or more cycles late. The corner-turn writer then writes the last
       pulse on the half that the Doppler pass has begun to read, so one
       single-port bank gets a read and a write in one cycle, the stored
       data are corrupted and that CPI's reports are wrong. The
       specification said only that the reports may move. Found by random
       stress of revision 2, in which it is the same.
     - serious
     - Fixed in revision 3 (release 1.4): a last window that would start 65
       or more cycles late is not transformed, and its CPI is dropped
       without reports and flagged (``CPI_DROPPED``, ``DROPPED_CPI``).
       Release 1.5 folds it into ``rtl/``. Still present on the release
       1.3 layout.
     - ``tests/late_window`` with ``--strict`` on revision 3's RTL (CI) and
       on the synthesized and routed netlists (``make netlist-tests``): the
       keep and drop bounds (64 and 65 cycles late), 2,200 and 2,048-cycle
       gaps, several late windows and three random seeds pass with no
       collision. On revision 2 the same runs are known misses (from 80
       cycles late on, 16 collisions at 2,200)
   * - R25
     - The reset check's four-state bench still expected revision 1's
       ``IDENT`` after revision 2 was folded into the sources, so CI's reset
       check and the netlists' reset check failed on the release 1.3 RTL
       whatever the gates did.
     - moderate
     - The bench expects 0x4B500002.
     - CI ``reset-check``, ``make signoff`` ``reset-check``
   * - R26
     - A fresh review of the revision 3 plan found that with one range unit
       the rule can drop the wrong window: earlier windows of a CPI can
       start in the same range of cycles, and a buffer sent to unit 1's
       waiting state would never leave it.
     - serious
     - The rule is built for two range units only (a constant in
       ``kp_sequencer``), and the drop passes the buffer through unit 0's
       usual release. Revision 3 keeps revision 2's behaviour in a one-unit
       build. Revisions 4 and 5 stop a one-unit build at elaboration with
       a message that names this row.
     - ``tests/unit/run_one_unit.sh`` (CI): the linter and the synthesis
       front end must both stop on one unit with the message and pass on
       two. It fails on revision 3
   * - R27
     - The same review found that a drop could leave a buffer's due bit set,
       so that a later window started early, and that a drop decided on the
       post-CPI count alone would drop every later window once the count
       stops.
     - serious
     - The drop takes the window through unit 0's normal start, which
       clears the due bit, and the decode includes the post-CPI timeline's
       running bit.
     - ``tests/late_window --strict``: every run checks the next CPI's
       window starts, reports, slots and ``STATUS`` after a drop. Which of
       the three buffers each drop took is not recorded
   * - R28
     - The same review found that a CPI could also be lost through
       ``OVERRUN`` and ``CPI_EARLY`` without any count for the host, and
       that after a CPI with a very late last window the next CPI's first
       strobe can find no free buffer up to about 337 cycles after the last
       sample.
     - serious
     - An early ``tbi_cpi`` now sets ``CPI_DROPPED`` with the aborted CPI's
       count too. The interface gives the 340-cycle rule for the next
       CPI's first strobe. The buffer itself cannot be freed sooner.
     - ``tests/late_window --strict`` runs ``overrun`` and
       ``all_shortest``; the bench's ``framing`` run checks an early drop's
       count
   * - R29
     - The same review found that ``DROPPED_CPI`` must come from the
       dropped CPI's parameter set, since the next ``tbi_cpi`` or a count
       write can come before the drop, and that the host needs the latest
       cycle of a drop and a procedure to read and clear it.
     - serious
     - ``DROPPED_CPI`` is loaded one cycle after the drop from the parameter
       set of the CPI's half. The interface (Dropped CPIs) gives the latest
       cycle and the procedure.
     - the bench's ``framing`` run (a count write before the drop) and
       ``late_dropped``; ``tests/late_window`` checks ``DROPPED_CPI`` in
       every run
   * - R30
     - The same review found the plan's counts wrong: unit 0 starts a window
       every 2,380 cycles, not 2,378, so lateness does not fall between
       windows 2,380 cycles apart, and in revision 2 the writer and the
       Doppler pass share a half from 79 cycles late on, one cycle before
       the first bank collision.
     - moderate
     - The specification gives 2,380, derives the corner turn's end as
       4,659 + L and keeps a CPI up to 64 cycles late, which ends its corner
       turn 13 cycles before the Doppler pass.
     - ``tests/late_window`` ``keep64`` and ``several_keep``
   * - R31
     - The late-window sweep of revision 3 found that a CPI that has lost a
       pulse to ``OVERRUN`` still transforms its framed windows however
       late they are, and passes that lateness on to the next CPI. A next
       CPI inside the operating condition then keeps the lateness (342
       cycles in ``carry_drop``) and is dropped, or loses its first pulse
       to ``OVERRUN`` (``carry_overrun``).
     - serious
     - Open in revision 3, as in revision 2. Revision 4 drops every window
       that would start 65 or more cycles late, with its CPI where it could
       still report, so no CPI inherits more than 64 cycles. One timer,
       restarted by each completed window, measures the wait.
     - ``tests/late_window --strict --all`` on revision 4's RTL and its
       synthesized and routed netlists: ``carry_drop`` and
       ``carry_overrun`` keep the next CPI. Both stay known misses of
       revision 3
   * - R32
     - The constraints give the scan ports of the ``clk`` domain a quarter of
       the period in mode ``func``: 2.13 ns at 8.51 ns but 1.85 ns at
       7.40 ns, against the sign-off settings' floor of 2.0 ns. The 135 MHz
       grade's ``sdc`` check would fail on 16 ports whatever the layout.
     - serious
     - The settings ask a share of the period (at least a fifth), the rule
       that the constraints follow at both grades.
     - ``signoff run signoff/kippen_pcd_135.toml --only sdc``, and the whole
       runs of both grades
   * - R33
     - The corner-turn read leaves 0.06 ns at 7.40 ns if the capture
       registers are clocked with ``A_CLK``. The first layouts closed it
       with 0.14 to 0.16 ns of capture-clock lateness that the tree builder
       gave by chance, and nothing checked the registers' places or clocks
       after global placement.
     - serious
     - A check on the routed layout holds every SRAM data output to one
       load, a register's D pin within 40 um, clocked no earlier than the
       macro at slow with the derates. No register is skewed on purpose,
       so a new tree that breaks the order fails the check rather than
       passing by chance.
     - ``make check-capture`` and ``check-capture-negative`` (in
       ``make signoff``)
   * - R34
     - The kit's SRAM views give a one-cycle data access and no cycle time.
       At slow the 512x64 macro reads in 6.78 ns, which leaves 0.6 ns
       before the next edge at 7.40 ns against 1.7 ns at 8.51 ns, and the
       corner-turn banks are accessed in back-to-back cycles. No sign-off
       check judges the macros' own cycle time.
     - serious
     - Open. A transistor-level transient of each macro at slow with
       back-to-back accesses at 7.40 ns is needed and was not run.
     - none yet (open items)
   * - R35
     - The metal-only procedure still pointed at release 1.3's base
       digests, so ``make check-base`` would fail on the new base, and its
       configuration signs a change off at 8.51 ns only.
     - serious
     - Release 1.6 recorded the 1.5 base's digests and signed its change
       off at both grades. Revision 4 missed 7.40 ns in metal by 0.574 ns
       at slow (``runs/eco_1_6.rst``). Revision 5 is laid out anew (R44).
     - release 1.6's ``make signoff`` (tag ``v1.6``)
   * - R36
     - The fresh review of the revision 4 plan found that when a CPI is
       dropped at an earlier window, the window that is already loading is
       still transformed, and its buffer stays busy so long that the next
       CPI's first strobe, 356 cycles after that window's last sample,
       finds no free buffer and loses its pulse (gaps 2,500, 2,048 and
       2,200 before the CPI's last three windows).
     - serious
     - The window that is loading at the drop, or framed in its cycle, is
       discarded: its buffer returns to free when it completes, with no
       turn in the range units and no flag.
     - ``tests/late_window`` ``leftover`` and ``leftover_bound``, and the
       sequencer's unit test
   * - R37
     - The same review found that the 340-cycle rule bounds only the next
       CPI's first strobe. After a last window dropped 427 cycles after the
       CPI's last sample, a second strobe leading its window's first sample
       by 339 cycles found no free buffer, which the interface allowed.
     - moderate
     - The interface bounds the lead of the next CPI's second to fourth
       strobes after a late or dropped CPI at 48 cycles at the top copy,
       which a continuous sample stream always meets.
     - ``tests/late_window`` ``lead_after_late``
   * - R38
     - The same review found the interface description, the review table
       and the patches still describing revision 3 while the specification
       described revision 4.
     - moderate
     - The interface description gives revision 4's flags, drops and
       ``IDENT``, and the bench and tests hold revision 4, now in ``tb/``
       and ``tests/``.
     - ``tests/late_window`` and the bench's runs, written from the
       interface description
   * - R39
     - The same review found that the specification's reason why unit 1
       never waits no longer holds, since a dropped window's buffer still
       passes unit 1. A transformed window after a drop waited up to 400
       cycles there in the review's runs.
     - minor
     - The specification bounds that wait and shows that it is gone before
       a kept CPI's fifth window, so a kept CPI's last corner turn still
       ends before the Doppler pass.
     - ``tests/late_window`` on the RTL checks the corner-turn end of
       every kept CPI's last window
   * - R40
     - The same review found that a last window's drop and an early
       ``tbi_cpi`` can fall in one cycle, which needs a next CPI sooner than
       the 340-cycle rule allows, and that ``DROPPED_CPI`` then names only
       one of the two CPIs.
     - minor
     - The specification states that the early CPI's count is taken.
     - the sequencer's unit test
   * - R41
     - The top copy of a column got ``tbi_pulse`` with ``tbi_cpi`` in the
       cycle of the 16th window's last sample, which the arrival rule
       allows. The strobe counted as one inside an open window: the copy set
       ``STROBE_IGNORED`` and lost CPI n+1, while the copies below took it
       one to three cycles later. A plain ``tbi_pulse`` there lost one pulse.
     - serious
     - A window ends in the cycle of its last sample, ahead of a strobe in
       that cycle. The load pointer, the free-buffer test, the new CPI's
       half, ``CPI_EARLY``, ``PULSE_EXTRA``, the drop and the discard all
       see that order, and a window's CPI is judged from its completion
       cycle.
     - ``tests/late_window`` runs ``*_at_last``, ``tests/chain``
       ``cpi_at_last`` and ``pulse_at_last``
   * - R42
     - A compute reset whose clear reached ``host_addr`` and ``host_wdata``
       0.3 ns before the replica RAM's launch edge and ``host_req`` 0.2 ns
       after it wrote 0 into ``REPLICA_A[0]`` with no flag. The RAM's pin
       registers have no reset, and no timing check covers a clear's
       assertion.
     - serious
     - ``rst_n`` asserts on a ``clk`` edge through its synchronizer, and
       the registers that drive the replica RAM's pin registers and clock
       gate reset on that edge alone, with the gates held open in reset.
     - ``tests/unit`` ``tb_replica_reset``, and the reset assertion check on
       the routed layout
   * - R43
     - A write of ``WINDOW[3]`` was acknowledged with ``reg_rdata``
       0x00007FFF, the register's old value.
     - minor
     - A write of a local register returns read data 0.
     - the bench's port monitor in every run, and ``tb_regs`` and
       ``tb_cfg_port``
   * - R44
     - Release 1.5, the 135 MHz part, is revision 3, so a CPI inside the
       operating condition after an overrun CPI was dropped (R31). Revision
       4 missed 7.40 ns in metal.
     - serious
     - Revision 5 holds revision 4's rule and is laid out anew, signed off
       at both grades.
     - ``tests/late_window`` ``carry_overrun`` and ``carry_drop``, and the
       sign-off at 7.40 ns
