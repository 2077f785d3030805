Kippen-PCD interface
====================

This is what you see at the ports and registers of ``kippen_pcd``. The
function and arithmetic behind them are in the specification.

Ports
-----

Every input is sampled, and every output changes, on the rising edge of its
clock. Ports are driven by ``sg13g2_buf_4`` and loaded with 10 fF. Budgets count
from the mean clock arrival at the registers, and the minimum input and output
delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget (func)
     - Function
   * - ``clk``
     - in
     - 1
     - north
     -
     -
     - compute clock, 8.51 or 7.40 ns (Speed grades)
   * - ``rst_n``
     - in
     - 1
     - north
     -
     -
     - compute reset, active low, taken on ``clk`` edges
   * - ``smp_valid``
     - in
     - 1
     - west
     - ``clk``
     - input 3.8 ns
     - sample strobe, at most one every 8 cycles
   * - ``smp_i``, ``smp_q``
     - in
     - 16 each
     - west
     - ``clk``
     - input 3.8 ns
     - sample I and Q, two's complement
   * - ``rpt_valid``
     - out
     - 1
     - east
     - ``clk``
     - output 4.2 ns
     - report strobe
   * - ``rpt_data``
     - out
     - 32
     - east
     - ``clk``
     - output 4.2 ns
     - report word
   * - ``tbi_pulse``, ``tbi_cpi``
     - in
     - 1 each
     - north
     - ``clk``
     - input 3.0 ns
     - pulse and CPI strobes
   * - ``tbi_wave``
     - in
     - 2
     - north
     - ``clk``
     - input 3.0 ns
     - wave select, sampled with ``tbi_cpi``
   * - ``tbo_pulse``, ``tbo_cpi``, ``tbo_wave``
     - out
     - 1, 1, 2
     - south
     - ``clk``
     - output 3.0 ns
     - ``tbi_*`` delayed by one cycle, for the copy below
   * - ``reg_clk``
     - in
     - 1
     - north
     -
     -
     - register-port clock, 40 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - north
     -
     -
     - register-port reset, active low, asynchronous assert
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - north
     - ``reg_clk``
     - input 16 ns
     - request level and write select
   * - ``reg_addr``
     - in
     - 10
     - north
     - ``reg_clk``
     - input 16 ns
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - north
     - ``reg_clk``
     - input 16 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - ``reg_clk``
     - output 16 ns
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - north
     - ``reg_clk``
     - output 16 ns
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - south
     -
     -
     - 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     -
     -
     - 1 shifts the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - south
     -
     -
     - chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``

Speed grades
------------

The block comes in two speed grades, which differ only in the period of
``clk`` in mode ``func``. At both grades every port behaves the same in
every cycle, the budgets above hold in nanoseconds, ``reg_clk`` and scan
shift run at 40 ns, and ``IDENT`` reads the same value, so the grade cannot
be read from the block. Every cycle count in this description holds at both
grades. Only its time scales with the period:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period at slow (1.08 V, 125 C)
     - Highest sample rate (one sample every 8 cycles)
     - Range line interval (2,400 cycles)
     - Last report of a CPI after its last sample (10,980 cycles)
   * - 117.5 MHz
     - 8.51 ns
     - 14.69 MS/s
     - 20.42 us
     - 93.44 us
   * - 135 MHz
     - 7.40 ns (135.1 MHz)
     - 16.89 MS/s
     - 17.76 us
     - 81.25 us

Each time is the cycle count times the grade's period, and the sample rate
is one sample per 8 periods. The range line interval bounds the chip's
pulse interval, and Requests that meet gives the exact rule.

Timing bus
----------

``tbo_pulse``, ``tbo_cpi`` and ``tbo_wave`` repeat ``tbi_pulse``, ``tbi_cpi``
and ``tbi_wave`` one ``clk`` cycle later. The four flip-flops of this stage have
no reset, so a reset of one copy never stops the strobes to the copies below.

A window starts with the first sample whose ``smp_valid`` is high in a cycle
after the cycle in which ``tbi_pulse`` is high at this copy's own input. A
sample in the same cycle as that ``tbi_pulse`` is not framed. The window is
open from the cycle after that ``tbi_pulse`` up to the cycle before its last
sample, so a second ``tbi_pulse`` before the window's first sample, in that
sample's cycle or later in the window is ignored and sets
``STROBE_IGNORED``. In the cycle of the last sample the window ends, and a
``tbi_pulse`` or ``tbi_cpi`` in that cycle is taken as one that comes after
the window. Because each
copy delays the strobe by one cycle, the chip must drive ``tbi_pulse`` into
the top copy at least 4 cycles before the window's first sample and in or
after the cycle of the previous sample. With the top copy's ``tbi_pulse`` in
cycle 0 and the first sample in cycle 4, copies 1 to 4 see ``tbi_pulse`` in
cycles 0, 1, 2 and 3, and each frames the sample of cycle 4, which is after
its own strobe cycle. A previous sample in cycle 0 or earlier is framed by
none. All four copies then frame the same sample, and their reports leave in
the same cycle.

``tbi_cpi`` is high in the same cycle as the ``tbi_pulse`` of the first pulse of
a CPI, and ``tbi_wave`` is sampled in that cycle.

Reports
-------

A report is one cycle of ``rpt_valid`` with ``rpt_data`` as below. Reports are
never stalled, and the receiver must take one every cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - CPI count modulo 16
   * - 27:24
     - Doppler bin
   * - 23:17
     - range gate
   * - 16
     - pair flag (1 in complementary mode)
   * - 15:0
     - cell magnitude

The report of bin b and gate g leaves exactly 8,896 + R + 129 b + g cycles after
the CPI's last sample, with R = 22 (the CFAR window lookahead and the report
register).

Register port
-------------

The port is a four-phase level handshake on ``reg_clk``.

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until it sees ``reg_ack`` high.
2. The port performs the access in the compute domain and raises ``reg_ack``
   at the 4th to 8th rising edge of ``reg_clk`` after you raise
   ``reg_req``.
   For a read, ``reg_rdata`` is valid from that edge while ``reg_ack`` is high,
   and for a write it is 0.
3. The host lowers ``reg_req``.
4. The port lowers ``reg_ack``. The host may raise ``reg_req`` again in the
   cycle after it sees ``reg_ack`` low.

An access takes 4 to 8 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``, and
up to 57 more when it reaches the replica RAM at the start of a replica
multiply, which holds the RAM for 263 ``clk`` cycles. The bound of 57 is
set at 8.51 ns, where the multiply takes 2.24 us. At 7.40 ns it takes
1.95 us, so the wait is shorter. The handshake needs 3 ``clk`` periods to be
shorter than 2 ``reg_clk`` periods, which both speed grades meet in mode
``func``. Cycle counts in this description count rising edges of the named
clock after the edge or pin change that they start from, the last one
included.

Resets
~~~~~~

While ``reg_rst_n`` is low, ``reg_ack`` is low and ``reg_req`` is ignored. While
the compute domain is in reset, a request is held and not acknowledged, and it
is performed once that reset has ended, so a read then returns the values
after the reset. If a reset of either side catches a
transfer, the transfer is either completed whole or dropped whole. A dropped
write may still have landed. After either reset the host must start again from
step 1 with ``reg_req`` low, and it never receives an acknowledge or read data
that belongs to an earlier request. This also holds when a reset of the
register side catches an access that waits behind a replica multiply, and the
host's next request rises while that access is still waiting: the waiting
access completes unacknowledged, and the new request is then performed with
its own fields and acknowledged with its own read data. Repeating an access
has no side effect, because no register changes when it is read.

``reg_rst_n`` is asserted at once and released through a two-stage
synchronizer, so the register side stays in reset until the second rising
edge of ``reg_clk`` after the pin rises. ``rst_n`` passes the same
two-stage synchronizer on ``clk`` at both of its edges: the compute domain
enters reset at the second rising edge of ``clk`` after ``rst_n`` falls and
leaves it at the second after ``rst_n`` rises, and it keeps running up to
the first of these edges. Hold ``rst_n`` low for at least three rising
edges of a running ``clk``. The table gives what you see at the ports of one
copy when you reset one of its domains while the other copies of the column
run. Edges are counted from the moment the pin rises or falls.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - ``rpt_valid``, ``rpt_data``
     - ``rpt_valid`` falls at the second ``clk`` edge after ``rst_n`` falls.
       The reports whose slots come earlier have left, and no later report
       of that CPI leaves
     - unchanged
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - a sample taken at the first ``clk`` edge after ``rst_n`` falls is
       still framed. From the second edge on no sample is framed, also not
       at the first ``clk`` edge after the release
     - unchanged
   * - ``tbi_*``, ``tbo_*``
     - ``tbo_*`` keeps following ``tbi_*``. A ``tbi_cpi`` that the copy samples
       at the first ``clk`` edge after ``rst_n`` rises is lost, and one at the
       third edge or later is taken. At the second edge the outcome depends on
       where in the cycle ``rst_n`` rose
     - unchanged
   * - ``reg_ack``, ``reg_rdata``
     - an access that the compute domain performed before the reset can still
       be acknowledged up to the second ``reg_clk`` edge after the domain
       enters reset, at the second ``clk`` edge after ``rst_n`` falls. After
       that no acknowledge rises until ``rst_n`` rises. A request held by
       the reset is acknowledged at most 10 ``reg_clk`` cycles after ``rst_n``
       rises, with the read data after the reset
     - ``reg_ack`` stays low up to the second ``reg_clk`` edge after
       ``reg_rst_n`` rises. A request that you raise in the first cycle after
       the release is acknowledged within the usual 4 to 8 cycles, at most 9
       cycles after the release. When the reset dropped an access that still
       waits behind a replica multiply, the new request is performed after
       it, up to 57 cycles later

To release ``rst_n`` in time for a CPI, let at least 3 ``clk`` edges pass
between the release and the edge at which the copy samples that CPI's
``tbi_cpi``. The copy samples the top copy's ``tbi_cpi`` n + 1 edges after it
is driven, where n counts the copies above it.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unused addresses read 0 and ignore writes, and
every access is acknowledged. Bits that a register does not name read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000 + k
     - ``REPLICA_A[k]``
     - read, write
     - none (RAM)
     - bits 23:12 I and bits 11:0 Q of H_A(k), k = 0 .. 255
   * - 0x100 + k
     - ``REPLICA_B[k]``
     - read, write
     - none (RAM)
     - bits 23:12 I and bits 11:0 Q of H_B(k)
   * - 0x200 + p
     - ``WINDOW[p]``
     - read, write
     - 0x7FFF
     - bits 15:0 window coefficient of position p, Q1.15, p = 0 .. 15
   * - 0x210
     - ``THRESHOLD``
     - read, write
     - 0x0C0
     - bits 11:0 CFAR factor T in units of 1/16
   * - 0x211
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 ``APPLY``: write 1 to commit the window and threshold at the
       next ``tbi_cpi``; reads 1 until that copy
   * - 0x212
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - bits 7:0 sticky flags, below, and bits 11:8 ``DROPPED_CPI``, the
       count of the CPI dropped last (read only)
   * - 0x213
     - ``CPI_STATE``
     - read, write bits 3:0
     - 0
     - bits 3:0 ``COUNT``, the CPI count (below). Bits 8:4 the
       ``tbi_pulse`` strobes framed in the CPI, counted as each is taken
       with a free buffer, and held after the CPI ends until the next CPI is
       taken. Bit 12 the corner-turn half that the CPI being framed fills,
       or else the half that the next CPI will fill (half 0 after a compute
       reset). Bit 13 a CPI is being framed, from the ``tbi_cpi`` that takes
       it until its 16th window completes, it ends early or it is dropped.
       Bit 14 ``REPLICA_A_BUSY`` and bit 15 ``REPLICA_B_BUSY`` (below)
   * - 0x214
     - ``IDENT``
     - read
     - 0x4B500005
     - block identifier and revision: revision 5 in release 1.7 at both
       speed grades. Release 1.6 reads 0x4B500004 and release 1.5
       0x4B500003

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - Flag
     - Set when
   * - 0
     - ``STROBE_IGNORED``
     - ``tbi_pulse`` arrives while a window is open (Timing bus)
   * - 1
     - ``OVERRUN``
     - a ``tbi_pulse`` that would be framed finds no free work buffer
   * - 2
     - ``PULSE_EXTRA``
     - a 17th ``tbi_pulse`` arrives without ``tbi_cpi``
   * - 3
     - ``CPI_EARLY``
     - a CPI ends before its 16 windows completed: ``tbi_cpi`` arrives
       before then, or one of its earlier windows is dropped
   * - 4
     - ``WAVE_RESERVED``
     - ``tbi_cpi`` arrives with ``tbi_wave`` = 3. The strobe ends the CPI
       being framed (with ``CPI_EARLY`` and ``CPI_DROPPED`` if that CPI is
       incomplete) but starts none: the count does not advance, ``APPLY``
       is not copied, no half is taken, and later ``tbi_pulse`` strobes are
       not framed and set no flag until the next valid ``tbi_cpi``
   * - 5
     - ``WINDOW_LATE``
     - a forward transform cannot start 32 cycles after its window completed
   * - 6
     - ``REPLICA_CLASH``
     - a register write to ``REPLICA_A`` or ``REPLICA_B`` completes while that
       replica's busy bit in ``CPI_STATE`` is set
   * - 7
     - ``CPI_DROPPED``
     - a CPI is dropped without reports, because one of its windows would
       start 65 or more cycles late or because a ``tbi_cpi`` came before its
       16th window completed

Dropped CPIs
~~~~~~~~~~~~

The block never sends a report of a CPI that it cannot keep whole, and
never starts a window more than 64 cycles late. A window whose forward
transform would start 65 or more cycles late, that is 97 or more cycles
after its own last sample, is not transformed, and its CPI is dropped
(specification, Late last window). A CPI is also dropped when a ``tbi_cpi``
arrives before its 16th window has completed (``CPI_EARLY``). In each case
``CPI_DROPPED`` is set and ``DROPPED_CPI`` takes the count that the CPI's
reports would carry in bits 31:28, in the same cycle. The other CPIs report
in their usual slots.

When an earlier window of the CPI being framed is dropped, the CPI's framing
ends at once and ``CPI_EARLY`` is set with ``CPI_DROPPED``. The window that
is loading at that moment is discarded and sets no flag. While it is still
open, ``tbi_pulse`` and ``tbi_cpi`` are ignored and set ``STROBE_IGNORED``,
as in any open window. After it, the CPI's remaining ``tbi_pulse`` strobes
are not framed and set no flag, and the next ``tbi_cpi`` starts a new CPI
in the same corner-turn half without a second ``CPI_EARLY``. A late window of a CPI that a ``tbi_cpi`` has
already ended is dropped without a second flag.

.. list-table::
   :header-rows: 1

   * - Case
     - Latest cycle at which ``CPI_DROPPED`` is set
   * - late window, the last or an earlier one
     - about 430 cycles after that window's last sample
   * - early ``tbi_cpi``
     - 3 cycles after the ``tbi_cpi`` at the copy's input

To find the missing CPIs, read ``STATUS`` at least 500 cycles after each
CPI's last sample, before the next CPI's reports start. If bit 7 is set,
the CPI whose count ``DROPPED_CPI`` gives sends no report on this copy.
Write 1 to bit 7, then read ``STATUS`` again: a drop that came between the
read and the write sets the bit again. ``DROPPED_CPI`` holds the count of
the last drop until the next one or a reset of the compute domain, so two
drops between reads leave only the later count, and its reset value 0 is
also a valid count: bit 7 tells them apart. The four copies of a column see
the same samples and strobes, so they drop the same CPIs. After a CPI whose
last window was late, send the next CPI's first ``tbi_pulse`` at least 340
cycles after that CPI's last sample, or the pulse may find no free work
buffer (``OVERRUN``) and the next CPI is dropped as well. After such a CPI, or one that was dropped, drive each of the
next CPI's second, third and fourth ``tbi_pulse`` at most 48 cycles before
its window's first sample at the top copy. A continuous sample stream
always does, since the strobe then falls between two samples. A next CPI
whose windows complete at least 2,380 cycles apart,
counted from the last window framed before it, is kept after any late,
overrun or dropped CPI, and its reports leave in their usual slots counted
from its own last sample. A reset of the compute domain clears both
fields, and a reset of the register-port domain alone keeps them.

Window, threshold and ``APPLY``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to ``WINDOW`` and ``THRESHOLD`` go to staging registers, and reads
return the staging values. Writing 1 to
``APPLY`` marks them for use. At the next ``tbi_cpi`` the staging values are
copied into the committed set and ``APPLY`` clears, and at every ``tbi_cpi`` the
committed set is copied into the parameter set of the corner-turn half that
the new CPI fills. A CPI therefore never uses a half-written window. Writing 0
to ``APPLY`` has no effect.

CPI count
~~~~~~~~~

Every report carries the count of its CPI modulo 16 in bits 31:28. The first
CPI after a compute reset has count 0, and each later CPI has the count of
the one before plus 1. ``COUNT`` reads the count of the CPI taken last.

Writing ``CPI_STATE`` sets the count of the next CPI to ``reg_wdata[3:0]``,
and the CPIs after it count up from there. The other bits of the write are
ignored. ``COUNT`` reads the written value until that CPI is taken. The write
changes nothing in the CPI being framed, or in the reports of earlier CPIs
that have still to leave, because each CPI's count is copied at its
``tbi_cpi`` with its other parameters.

The next CPI is the first ``tbi_cpi`` that the copy takes after the write has
been performed. The copy takes a ``tbi_cpi`` in the cycle after it is high at
the copy's own input, and copies the CPI's parameters in the cycle after
that. A write that the compute domain performs up to the cycle in which the
CPI is taken sets the count of that CPI. ``COUNT`` reads 0 both before the first CPI following a compute
reset and after it has been taken. Bits 8:4 tell the two apart: they read 0
only until a window of that CPI is framed.

Replica RAM
~~~~~~~~~~~

The replica RAM is not shadowed. A replica is busy while the CPI being framed
selects it (``tbi_wave`` A or pair for replica A, B or pair for replica B), and
while any framed window that selects it has not ended its replica multiply.
``CPI_STATE`` bit 14 (``REPLICA_A_BUSY``) and bit 15 (``REPLICA_B_BUSY``) show
this live. The last window of a CPI ends its multiply at most
32 + 2,378 = 2,410 cycles after the CPI's last sample, later only if it was
late (``WINDOW_LATE``), so a replica can stay busy for about 2,400 cycles
after the next CPI's ``tbi_cpi`` has switched the wave select away from it.

To reload a replica, the host waits until its busy bit reads 0, writes the
words, and sends no ``tbi_cpi`` that selects that replica until the last write
has been acknowledged. A write that completes while the replica is busy still
lands, and sets ``REPLICA_CLASH``: the CPIs that use the replica at that time
may be filtered with a mix of old and new words. Writing ``REPLICA_A[k]``
leaves ``REPLICA_B[k]`` unchanged, and the other way round.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register access to the replica RAM during a replica multiply
     - the multiply keeps the RAM, and the access waits until the multiply
       ends (at most 264 ``clk`` cycles); the multiply is never delayed
   * - write to ``WINDOW`` or ``THRESHOLD`` in the cycle of a ``tbi_cpi`` copy
     - the copy takes the values from before the write (the committed set, or
       the staging values if ``APPLY`` was set). The write lands in staging and
       needs a new ``APPLY``
   * - write of 1 to ``APPLY`` in the cycle of a ``tbi_cpi`` copy
     - if ``APPLY`` was clear, the copy uses the committed set and ``APPLY`` is
       set for the next ``tbi_cpi``. If it was set, the copy uses the staging
       values and ``APPLY`` stays set
   * - write to ``CPI_STATE`` performed in the cycle of a ``tbi_cpi`` at this
       copy's input or in the cycle after it, when that CPI is taken
     - that CPI carries the written count, and the next one the count plus 1
   * - write to ``CPI_STATE`` performed two or more cycles after a
       ``tbi_cpi`` at this copy's input (the cycle of its copy or later)
     - the CPI just taken keeps its count, and the next CPI carries the
       written count
   * - write to ``CPI_STATE`` while the compute domain is in reset
     - the write is held, performed after the reset, and sets the count of
       the first CPI after the reset
   * - write to ``CPI_STATE`` while a CPI is being framed
     - that CPI and its reports keep their count, and the next CPI carries
       the written count
   * - a status flag set and cleared in the same cycle
     - the flag stays set
   * - ``tbi_pulse`` while a window is open
     - ignored, ``STROBE_IGNORED`` is set, framing continues
   * - ``tbi_pulse`` and ``tbi_cpi`` while any window is open
     - both are ignored and ``STROBE_IGNORED`` is set (neither
       ``WAVE_RESERVED`` nor ``CPI_EARLY``), so the new CPI starts at the
       next ``tbi_cpi``, and a pending ``APPLY`` waits for the next
       ``tbi_cpi`` that is taken
   * - ``tbi_pulse``, with or without ``tbi_cpi``, in the cycle of a window's
       last sample
     - the window ends first, and the strobe is then taken as one after the
       window: a ``tbi_cpi`` after a CPI's 16th window starts the next CPI in
       the other half, one after an earlier window ends that CPI early, and a
       plain ``tbi_pulse`` frames the next window or, after the 16th, sets
       ``PULSE_EXTRA``
   * - a window that completes less than 2,380 cycles after the previous one
       (two range units)
     - its forward transform cannot start 32 cycles after it completed, so
       ``WINDOW_LATE`` is set and the transform starts when unit 0 is free.
       If it would start 65 or more cycles late, the window and its CPI are
       dropped (Dropped CPIs)
