Kippen-PCD specification
========================

Kippen-PCD is the pulse-compression and Doppler macro of one receive channel
of a four-channel coastal surveillance radar processor. It is hardened in IHP
SG13G2 as one flat level, ``kippen_pcd``, with eight SRAM macros and about
33,000 standard cells as placed. The compute clock ``clk`` runs at 117.5 MHz
(8.51 ns), or at 135.1 MHz (7.40 ns) in the faster speed grade. The chip stacks four copies in a column, so the timing bus enters
on the north edge and leaves on the south edge at the same offsets.

Complex samples from the digital downconverter enter on the west edge. Each
pulse fills a 256-point window, which is transformed, multiplied by the
conjugate spectrum of a replica and transformed back. This is the matched
filter of Simić (Design, implementation and performance evaluation of radar
compression filters on an FPGA platform, section 3.2), computed by
overlap-save fast convolution as in the article Designing FPGA systems for
high-resolution radar signal processing (section Stage 2). The complementary
pair follows Simić, section 4.2. The first 128 outputs
of the inverse transform are the range gates of that pulse. Sixteen range
lines fill one half of the corner-turn buffer. After the last pulse of a
coherent processing interval (CPI), the Doppler engine windows and transforms
each gate across the pulses and writes magnitudes back in place. The CFAR
detector then scans range in each Doppler bin and sends reports out of the
east edge.

The ports, the register map and the rules for requests that meet on one
resource are given in the interface description. This
document gives the function, the arithmetic and the cycle budgets that the
reference model (``model/``) and the RTL both follow bit for bit.

Normal operation
----------------

The chip strobes ``tbi_cpi`` together with ``tbi_pulse`` at the first pulse of
every CPI and samples ``tbi_wave`` with it. A CPI is 16 pulses in every mode.
For each pulse the sample loader frames 256 samples into a free work buffer.
The work buffer then passes through the following steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Cycles
   * - window load
     - sample loader
     - 256 samples, at least 2,048 at one sample every 8 cycles
   * - forward transform
     - range transform unit 0
     - at most 2,112
   * - replica multiply
     - range transform unit 0, on the same buffer
     - 263
   * - inverse transform
     - range transform unit 1
     - at most 2,112
   * - corner-turn output
     - corner-turn writer
     - at most 144
   * - Doppler, 128 gates of 32 cycles
     - Doppler engine
     - at most 4,160
   * - CFAR, 16 bins of 129 cycles
     - CFAR detector
     - 2,064

A work buffer moves from loading to unit 0 when its window is complete, from
unit 0 to unit 1 after the multiply, and back to loading after the corner-turn
output. A pulse is still in the range units up to two strobes after its own,
so every per-pulse control travels with the buffer as a tag written at
framing: the pulse index, the replica select, the pair role (store or add) and
the corner-turn half. The replica multiply and the corner-turn writer use
only the tag.

The forward transform of each window starts 32 cycles after the window
completes, or later if unit 0 is still busy. Unit 0 holds a buffer for 2,378
cycles (transform, multiply and hand-over), so with windows completing 2,400 cycles
apart, or jittering around that by a few cycles because the sample spacing
does not divide the pulse interval, unit 0 is always free at that moment. One
range line therefore leaves every 2,400 cycles with two range units. With one
unit, the same unit runs all four steps and the interval is 4,700 cycles.

The operating condition is that consecutive windows complete at least 2,380
cycles apart with two units, that is 2,400 less 20 cycles of jitter (the
2,378 cycles of unit 0 and 2 cycles of start-up). With one unit it is about
4,640 cycles, and 4,700 was simulated. A window whose forward transform
cannot start 32 cycles after it completed sets the status flag
``WINDOW_LATE`` and starts when unit 0 is free. Its lateness is its start
less those 32 cycles. Unit 0 starts a window at most every 2,380 cycles, so
lateness carried into windows that complete 2,380 cycles apart stays as it
is, and it falls only where they complete further apart.

Late last window
~~~~~~~~~~~~~~~~

The corner turn of a CPI's last pulse ends 4,659 + L cycles after the CPI's
last sample, where L is the lateness of the CPI's last window. The transforms
and the writer run fixed schedules, and unit 1 never waits for a last
window, because it holds a buffer for 2,248 cycles against unit 0's 2,380.
The Doppler pass reads the same corner-turn half from cycle 4,736, so the
writer must be done by then. A last window that starts at most 64 cycles
late ends its corner turn by cycle 4,723, 13 cycles before the Doppler pass.

One rule applies to every window. A window that would start its forward
transform 65 or more cycles late, that is 97 or more cycles after its own last sample, is not
transformed. Unit 0 hands its buffer to unit 1 within two cycles, without
a transform, and is then free. The buffer still passes unit 1 and the
writer into its CPI's half, which the next CPI on that half writes over.
Every other window is transformed as usual. What happens to the window's
CPI depends on where the window stands:

- The last window of a complete CPI. The CPI is dropped: its Doppler and
  CFAR passes do not start and none of its reports leaves.
- An earlier window of the CPI that is being framed, with no ``tbi_cpi``
  since the window completed. The CPI is dropped at once and its framing
  ends, so it ends early and sets ``CPI_EARLY`` in that cycle. While the
  window discarded at the drop (below) is open, ``tbi_pulse`` and
  ``tbi_cpi`` are ignored and set ``STROBE_IGNORED``, as in any open window.
  Once it has ended, the CPI's later ``tbi_pulse`` strobes are not framed
  and set no flag, as before the first ``tbi_cpi`` after reset, and the next
  ``tbi_cpi`` starts a new CPI in the same corner-turn half without a second
  ``CPI_EARLY``. The window that is loading at the drop, or that a
  ``tbi_pulse`` without ``tbi_cpi`` frames in the drop's own cycle, is
  discarded: when it completes, its buffer returns to free without a
  transform or a turn in the units, and it sets no flag (design review,
  R36).
- A window of a CPI that a later ``tbi_cpi`` has already ended
  (``CPI_EARLY`` or ``WAVE_RESERVED``). The window is dropped, and
  ``CPI_DROPPED`` is not set again.

In the first two cases ``STATUS`` sets ``CPI_DROPPED`` and holds the CPI's
count in ``DROPPED_CPI`` (interface description, Register map). A late
window sets ``WINDOW_LATE`` as before. If a last window's drop and an early
``tbi_cpi`` fall in one cycle, which needs a next CPI sooner than the
340-cycle rule below allows, ``DROPPED_CPI`` takes the early CPI's count
(design review, R40).

The lateness that a CPI passes to the next one is that of the last window
transformed before the next CPI's first. When a window starts, nothing
tells whether it will be that window, because a later ``OVERRUN`` or an
early ``tbi_cpi`` can still end its CPI (design review, R31). The rule
therefore bounds every window, and so bounds what any CPI inherits. A next
CPI inside the operating condition, whose first window completes at least
2,380 cycles after the last window framed before it, starts that window at
most 64 cycles late, keeps at most that lateness in its later windows and
is kept, whatever the CPI before it did. Note that a CPI with one window 65
or more cycles late is dropped even where its later windows would have
caught up, as the first window of CPI 1 in the late-window run
``first_late`` does. Such a CPI is outside the operating condition.

The rule relies on these bounds. Windows complete at least 2,048 cycles
apart, and no window waits for unit 0 longer than about 430 cycles, because
the window before it started at most 64 cycles late and unit 0 holds a
buffer for 2,380 cycles. One timer, restarted by each completed window,
therefore measures the lateness of every waiting window, and a drop comes
at most about 430 cycles after the dropped window's last sample. A dropped
window's buffer still passes unit 1, so the window after it can wait there
for up to about 470 cycles. Unit 0 starts the windows of a kept CPI at
least 2,380 cycles apart, and unit 1 takes 2,248 and its hand-over, so such
a wait falls by about 130 cycles a window and is gone before a kept CPI's
fifth window. A kept
CPI's last window therefore never waits in unit 1 (design review, R39). The
first
window of the next CPI completes at least 2,048 cycles after the last sample
of the CPI before, so it is never taken for that CPI's last window. A window
ends in the cycle of its last sample, and a ``tbi_cpi`` in that cycle is
taken after it, as the copies below the top one take it one to three cycles
later. A window's CPI is therefore known from whether a ``tbi_cpi`` came in
or after its completion cycle.

The first strobe of the next CPI must come at least 340 cycles after the
last sample of a CPI whose last window was late, or it can find no free
buffer (design review, R28). The interface description gives that rule,
and a bound on how early the next three strobes may lead their windows
(design review, R37). Without the discard of the loading window, a CPI
dropped at an earlier window would also hold a buffer past that rule.

Without the rule, from 80 cycles late on, the writer and the Doppler pass
take one bank in one cycle and the CPI's reports are wrong (design review,
R24). The rule needs two range units. A one-unit build stops at elaboration
with a message that names the reason, because earlier windows of a CPI can
start in the same range of cycles as its last one there, and a lateness
bound for one unit was not worked out (design review, R26).

Post-CPI timeline
~~~~~~~~~~~~~~~~~

All times below count from the CPI's last sample, the cycle in which
``smp_valid`` is high for the 256th sample of the CPI's 16th window. Nothing on
this timeline waits for the register port or for data.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 32
     - forward transform of the last pulse starts
   * - 4,659
     - corner-turn output of the last pulse ends (4,659 + L for a last
       window L cycles late, at most 4,723, see Late last window)
   * - 4,736
     - Doppler pass starts on the CPI's corner-turn half
   * - 8,896
     - CFAR pass starts on the same half
   * - 8,896 + R + 129 b + g
     - report slot of Doppler bin b and range gate g

R is the fixed pipeline delay of the CFAR and the report register, given in
the interface description. The last slot (bin 15, gate 127) falls 10,980
cycles after the CPI's last sample, against the required 12,000. Every report
of a CPI therefore leaves at the same cycle count after that CPI's last sample,
and the track processor can align the four channels by count.

The next CPI fills the other corner-turn half while the Doppler engine and
the CFAR detector work on this one. At ``tbi_cpi`` the wave select, the CPI
count and the committed window and threshold are copied into the parameter set
of the half that the new CPI will fill. The Doppler engine, the CFAR detector
and the report formatter read only the set of the half that they process.

Arithmetic
----------

All data values are two's complement. ``rne(x / 2^n)`` divides by a power of
two and rounds to the nearest integer, with ties to the even integer.
``sat16(x)`` clamps to -32,768 .. 32,767. A complex value is written (re, im),
with I as the real part.

Samples and work buffers
~~~~~~~~~~~~~~~~~~~~~~~~

A work-buffer word holds one complex sample, I in bits 31:16 and Q in bits
15:0. The loader writes sample n of a window (n = 0 .. 255, in arrival order)
to address n.

Twiddle factors
~~~~~~~~~~~~~~~

For k = 0 .. 127 and angle 2 pi k / 256::

    c(k) = clamp(round_half_even(2048 cos(2 pi k / 256)), -2047, 2047)
    s(k) = clamp(round_half_even(2048 sin(2 pi k / 256)), -2047, 2047)

The clamp is symmetric, so that negating a twiddle never overflows 12 bits.
The forward factor is W(k) = (c(k), -s(k)) and the inverse factor is
V(k) = (c(k), s(k)). A 16-point transform uses k = 16 m and an 8-point
transform k = 32 m.

Complex product with rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a 16-bit complex value d and a 12-bit complex factor f::

    cmul(d, f) = ( sat16(rne((d.re f.re - d.im f.im) / 2^11)),
                   sat16(rne((d.re f.im + d.im f.re) / 2^11)) )

Forward transform (decimation in frequency)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Natural order in, bit-reversed order out, in place::

    for stage s = 0 .. 7:
        h = 128 >> s
        for each base j = 0, 2h, 4h, .. < 256 and i = 0 .. h-1:
            a = x[j+i];  b = x[j+i+h]
            x[j+i]   = sat16(rne((a + b) / 2))             (each part)
            d        = sat16(rne((a - b) / 2))             (each part)
            x[j+i+h] = cmul(d, W(i << s))

After the last stage, address n holds frequency bin bitrev8(n).

Replica multiply
~~~~~~~~~~~~~~~~

The replica RAM is not shadowed, so the sequencer reports which replica is
still needed. Replica A is busy while the CPI being framed has wave select A
or pair, or while a work buffer whose tag selects A is loading, waits for
unit 0, or is in unit 0 before the end of its multiply; replica B likewise.
The two busy bits read live in the CPI state register. The host reloads a
replica only while its bit is 0 and starts no CPI that selects it until the
reload is done. The bits are needed because the last window of a CPI is
multiplied up to 2,410 cycles after the CPI's last sample, while the next
CPI's ``tbi_cpi``, and with it the new wave select, can come about 350 cycles
after that sample.

The replica RAM holds the spectra of replica A and replica B as 12-bit I and
Q, H_A(k) and H_B(k) for bins k = 0 .. 255, as the host wrote them. The
multiply applies the conjugate, at every work-buffer address n::

    k = bitrev8(n)
    x[n] = ( sat16(rne((x.re H.re + x.im H.im) / 2^11)),
             sat16(rne((x.im H.re - x.re H.im) / 2^11)) )

H is H_A or H_B as the buffer's tag selects. Range unit 0 runs the multiply
on its transform multiplier in a conjugate mode that changes the signs of the
cross terms before rounding, so a replica part of -2048 stays exact and the
result equals the formula above for every input.

Inverse transform (decimation in time)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit-reversed order in, natural order out, in place::

    for stage s = 0 .. 7:
        h = 1 << s
        for each base j = 0, 2h, 4h, .. < 256 and i = 0 .. h-1:
            a = x[j+i]
            t = cmul(x[j+i+h], V(i << (7 - s)))
            x[j+i]   = sat16(rne((a + t) / 2))             (each part)
            x[j+i+h] = sat16(rne((a - t) / 2))             (each part)

Range gate g (g = 0 .. 127) of the pulse is x[g] after the last stage. Every
stage halves its outputs and saturates them, because (32,767 + 32,768) / 2
rounds to 32,768. Both transforms together scale the result by 1/256, and the
host scales the replica spectrum to suit its waveform.

Corner turn and pair sums
~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner-turn half holds 128 gates by 16 pulse positions in two macros.
Gate g of position p lives in macro g[0] of the half, at word address
{g[6:1], p[3:1]}, in bits 31:0 for p[0] = 0 and bits 63:32 for p[0] = 1.

The wave select of the CPI sets the replica and the position of each pulse.

.. list-table::
   :header-rows: 1

   * - ``tbi_wave``
     - Replica of pulse n
     - Position
     - Doppler points
   * - 0
     - A
     - n, stored
     - 16
   * - 1
     - B
     - n, stored
     - 16
   * - 2 (complementary pair)
     - A for even n, B for odd n
     - n / 2 (rounded down), stored for even n, added for odd n
     - 8
   * - 3
     - reserved: ``WAVE_RESERVED`` is set, the CPI being framed ends (with
       ``CPI_EARLY`` and ``CPI_DROPPED`` if it is incomplete) and none
       starts. The count does not advance, ``APPLY`` is not copied, no half
       is taken, and later ``tbi_pulse`` strobes are not framed and set no
       flag until the next valid ``tbi_cpi``
     -
     -

A pair add reads the stored A result of the gate and writes
sat16(A + B) for each part. The pair flag of a report is 1 in mode 2.

Doppler engine
~~~~~~~~~~~~~~

For each gate, the engine reads the N positions (N = 16, or 8 in pair mode),
multiplies each by its window coefficient w(p) (16-bit, Q1.15, from the
parameter set of the half), and transforms them::

    y(p) = ( sat16(rne(x(p).re w(p) / 2^15)), sat16(rne(x(p).im w(p) / 2^15)) )

The transform is the forward decimation-in-frequency algorithm above with N
points: log2 N stages, h = N/2 >> s, and factor W((i << s) * 256 / N). Position
n then holds bin bitrev(n) over log2 N bits. The magnitude of each bin is::

    m = max(|re|, |im|) + rne(min(|re|, |im|) / 2)

with \|-32,768\| = 32,768, so m is at most 49,152 and fits 16 unsigned bits.
Bin b is written back to position b of the gate as the 32-bit slot value m
(bits 31:16 zero).

CFAR detector
~~~~~~~~~~~~~

For each Doppler bin b = 0 .. N-1 the detector scans gates g = 0 .. 127 of
the magnitudes m(g). The guard cells are g-2 .. g+2. The leading reference
sum L(g) = m(g-10) + .. + m(g-3) exists for g >= 10 and the lagging sum
G(g) = m(g+3) + .. + m(g+10) for g <= 117. The noise sum is::

    S(g) = max(L(g), G(g))   where both exist
    S(g) = L(g) or G(g)      where only one exists (the range edges)

Gate g is a detection when 128 m(g) > T S(g), with T the 12-bit unsigned
threshold of the half's parameter set in units of 1/16. This is m(g) greater
than T/16 times the mean of the chosen side.

Report format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``rpt_data``
     - Field
   * - 31:28
     - CPI count modulo 16, counted from 0 after reset
   * - 27:24
     - Doppler bin b
   * - 23:17
     - range gate g
   * - 16
     - pair flag
   * - 15:0
     - cell magnitude m(g)

``rpt_valid`` is high for one cycle with each report. Reports of one CPI leave
in bin order, and within a bin in gate order.

Error cases
-----------

Every error case sets a sticky flag in the status register (see Register
map in the interface description) and has the outcome below. Only a late
last window stops the post-CPI timeline of a CPI that has already completed.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Flag
   * - ``tbi_pulse`` while a window is open (a short window), up to the
       cycle before its last sample
     - the strobe is ignored and framing continues
     - ``STROBE_IGNORED``
   * - a ``tbi_pulse`` that would be framed with no free work buffer
     - the pulse is not framed and does not count
     - ``OVERRUN``
   * - a 17th ``tbi_pulse`` without ``tbi_cpi``
     - the pulse is not framed
     - ``PULSE_EXTRA``
   * - ``tbi_pulse`` before the first ``tbi_cpi`` after reset, or after the
       CPI being framed was dropped and the discarded window has ended
     - the pulse is not framed
     - none
   * - ``tbi_cpi`` before 16 windows of the CPI completed, or the drop of an
       earlier window of the CPI
     - the incomplete CPI is dropped without reports, ``CPI_DROPPED`` is set
       with its count, and the new CPI refills the same half
     - ``CPI_EARLY``
   * - ``tbi_wave`` = 3
     - the CPI being framed ends and none starts (Corner turn and pair sums)
     - ``WAVE_RESERVED``
   * - a forward transform that cannot start 32 cycles after its window
       completed
     - it starts when unit 0 is free. A window that would start 65 or more
       cycles late is not transformed and its CPI is dropped without
       reports (Late last window)
     - ``WINDOW_LATE``, and ``CPI_DROPPED`` for a dropped CPI
   * - a register write to a replica while that replica is busy
     - the write lands, and the CPIs that use the replica at that time may be
       filtered with a mix of old and new words
     - ``REPLICA_CLASH``

Resets
------

``rst_n`` resets the compute domain and ``reg_rst_n`` the register-port
domain. ``reg_rst_n`` is asserted asynchronously and released through a
two-stage synchronizer on ``reg_clk``. ``rst_n`` passes a two-stage
synchronizer on ``clk`` at both of its edges, so the compute domain enters
reset at the second rising edge of ``clk`` after the pin falls and leaves
it at the second after the pin rises. Every clear of that domain then
starts just after a ``clk`` edge, and the registers that drive the replica
RAM's pin registers and clock gate, which have no reset, reset on that edge
alone, so a reset in the middle of a replica write never writes a wrong
word. ``rst_n`` must stay low for at least three rising edges of a running
``clk``. ``test_mode`` bypasses both synchronizers.

A reset of the compute domain alone stops all processing and returns every
register of that domain to its reset value, including the window, threshold
and status registers (``CPI_DROPPED`` and ``DROPPED_CPI`` too). Pulses and CPIs in flight are lost, a CPI whose reports
are leaving loses the rest of them, and no report leaves until a new CPI has
completed. The replica RAM keeps its content. The
timing-bus stage has no reset, so ``tbo_*`` keeps following ``tbi_*``. While
the compute domain is in reset, a register request is held and not
acknowledged, and no sample is framed.

A reset of the register-port domain alone clears ``reg_ack`` and the request
state on that side, and the port ignores ``reg_req`` until the reset has ended.
The compute domain keeps running, and the status register keeps its flags. A transfer caught by either reset completes
whole or is dropped whole: a dropped write may still have landed, and the host
never receives an acknowledge or read data that belongs to another request.

When you reset the compute domain of one copy while the others run, that copy
rejoins the column at the first ``tbi_cpi`` that it takes after the reset. The
interface description (section Resets) gives the edge from which a
``tbi_cpi`` is taken. The copy frames no pulse before it, and the CPI that
this ``tbi_cpi`` starts is the first one that it reports. Every copy sees the
same samples and strobes, so these reports leave in the same slots as those
of the other copies. Two things still differ. The CPI count of the copy
restarts at 0 with that CPI, and its reports keep that offset from the other
copies' counts until all copies are reset together. That CPI also runs on the
reset values of the window and threshold, unless you write the window, the
threshold and ``APPLY`` again after the reset. The replica RAM needs no
reload. A reset of the register-port domain alone never takes a copy out of
the column, and only the transfer that it catches must be repeated. The
reference model applies the same rules.

The compute side of the handshake works on levels, not edges. It captures the
request fields and starts an access only while it is idle, has seen the
synchronized request low since its last access started (the port is armed),
and sees it high now. Seeing the request low during an access arms the port
again and withholds that access's acknowledge. An access that waits behind a
replica multiply when a reset of the register side drops the request
therefore ends unacknowledged, and the next request, which may already be
high by then, starts once the port is idle, with the fields that the register
side captured for it. The register side raises a request only while the
synchronized acknowledge is low and the compute side reports ready, and holds
the fields from that edge until the access is acknowledged or withdrawn.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk``
     - 8.51 ns, or 7.40 ns in the 135 MHz grade
     - 40 ns
     - all data processing and the register file
   * - ``reg_clk``
     - 40 ns
     - 40 ns
     - the register-port interface

The two clocks are asynchronous. The only crossings are the register-port
handshake, whose request and acknowledge levels each pass a two-stage
synchronizer while the request fields and read data are held stable, and the
compute-reset status level into ``reg_clk``.

In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both
are 1. Every flip-flop is on a scan chain: eight chains in the ``clk`` domain
and one in the ``reg_clk`` domain, so no chain crosses a clock. Clock gates
(``sg13g2_slgcp_1``, test enable on ``scan_en``) sit at every unit that idles,
at the window and threshold registers, and at each group of registers that
loads in few cycles (Power).

Speed grades
~~~~~~~~~~~~

One layout serves two speed grades. They differ only in the period of
``clk`` in mode ``func``, so every port behaves the same in every cycle and
only the times in the interface description scale with the period.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` at slow (1.08 V, 125 C)
     - Range line interval (2,400 cycles)
     - Report latency (10,980 cycles)
     - Power goal
   * - 117.5 MHz
     - 8.51 ns
     - 20.42 us
     - 93.44 us
     - 25.7 mW
   * - 135 MHz
     - 7.40 ns
     - 17.76 us
     - 81.25 us
     - 28.5 mW

The 135 MHz grade's power goal is release 1.4's 23.559 mW scaled by the
clock (8.51 / 7.40) plus 5%. Everything else in the timing set-up is the
same at both grades: 250 ps of setup and 50 ps of hold uncertainty, 5%
derates on cells and nets, the port budgets in nanoseconds of the
interface description, and 40 ns for ``reg_clk`` and for scan shift. The
layout is built at 7.40 ns and signed off at both periods, each with its
own sign-off configuration, views and constraints.

Clocking budget at 7.40 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget starts from release 1.4's routed layout timed at 7.40 ns on its
sign-off extraction, with no new layout (Release 1.5: the 135 MHz speed
grade, in the runs). It missed by 38 ps on one path and met everywhere else. Its
setup paths fall into the classes below, each with the time that the
slow corner gives it and what the layout must do for it. Figures are at
slow with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Class
     - Where the time goes
     - What the layout must do
     - Release 1.4 at 7.40 ns
   * - SRAM read, 512x64 (corner turn, four macros)
     - ``A_DOUT`` 6.78 ns after ``A_CLK``, capture setup 0.32 ns and
       uncertainty 0.25 ns leave 0.05 ns for the wire and for the capture
       clock arriving before ``A_CLK``
     - each capture register (``rd_data``) at its data pin, with no cell
       between them, and its clock, one clock gate (``u_dout_gate``)
       behind the macro's, no earlier than ``A_CLK``
     - +0.075 to +0.156 ns
   * - SRAM read, 256x32 and 256x48 (work buffers, replica)
     - ``A_DOUT`` 5.3 to 5.6 ns, which leaves about 1.2 ns
     - the capture register near its pin. Release 1.4's ``u_w2`` register
       sat far away behind three buffers (1.49 ns) and missed
     - -0.038 ns (``u_work_banks.u_w2``), others +0.67 ns or more
   * - SRAM inputs (address, ``MEN``, ``WEN``, ``REN``, data, mask)
     - every input comes from a register of its wrapper, one cell away,
       against 0.3 to 0.6 ns of setup
     - the wrapper's registers in the macro's channel
     - +4.49 ns or more
   * - Butterfly multiply (``u_cmul`` of each range unit)
     - a control register of the range unit (``inverse_q``,
       ``multiply_q``) selects the operands of the 16 x 7-bit slice
       products (``rr_low_q`` and the like, 22 bits), and ``conj_q``
       steers the 29-bit sums
     - the control registers' fan-out buffered and the product's cells
       sized by repair at 7.40 ns
     - +0.015 ns
   * - Doppler and CFAR read-modify-write
     - the lane sum (``lane_a_first`` into ``lane_sum``) and the CFAR
       threshold product (``post_threshold`` into ``part_low``)
     - sizing by repair at 7.40 ns
     - +0.083 and +0.283 ns
   * - Ports
     - ``smp_*`` 3.8 ns and ``tbi_*`` 3.0 ns in, ``rpt_*`` 4.2 ns and
       ``tbo_*`` 3.0 ns out, which leaves 3.35 ns or more inside
     - the port buffers at their pins, as at 8.51 ns
     - +2.02 ns in, +1.47 ns out
   * - Crossings and reset release
     - bounds of one ``clk`` period (7.40 ns) on the request level, the
       request fields and ``rst_n``, and of one ``reg_clk`` period the
       other way
     - nothing beyond the synchronizers' placement
     - none within 6 ns of its bound

The corner-turn read sets the grade. Its capture registers are placed by
script from their macro's data pins, found by query (``flow/capture_place.tcl``),
and detailed placement legalizes them there. The capture registers of all
eight macros are placed so. No register is skewed on purpose: the capture
registers' clock comes one clock gate after the macro's, and the paths out
of them have the slack that such a later clock takes: +1.52 ns or more at
7.40 ns on the built layout, whose figures the runs give (Release 1.5: the
135 MHz speed grade). ``make check-capture`` fails a layout whose capture
clock comes before the macro's. No RTL change is needed
for the grade. The butterfly path from the first read to the registered
second result stays at 8 cycles of the 10 allowed, and a transform at
2,112 of the 2,128 cycles allowed.

Power
-----

Power is the sign-off's figure on the testbench's workload run: the routed
netlist simulated at 117.5 MHz, its activity annotated pin by pin, at the
typical corner with extracted wires. Release 1.2 drew 30.3 mW. The target
is 25.7 mW or less, 15% lower, with every other target held and the pins
unchanged.

Release 1.2's power was measured by group, by unit, by clock gate and by
SRAM before any change (runs, Power in release 1.3). Sequential cells drew
13.2 mW, the clock tree 5.4 mW, the three work buffers 6.3 mW and the
remaining logic 5.1 mW. A scan flip-flop that is clocked draws about
4.9 uW at the typical corner whether or not its data change. 1,179 of the
5,062 flip-flops (spares included) were clocked in every cycle and drew
6.1 mW, and the 953 of the range units were clocked in 74 to 84% of cycles.
Most of these held a value that was needed only in a few cycles.

Each change below gates a group of registers by an enable that the RTL
already has, so that the group's leaf buffers stop with it. The estimate
counts 4.8 uW for each flip-flop and cycle saved, and the clock tree in
proportion to its sinks.

.. list-table::
   :header-rows: 1

   * - Change
     - Row that calls for it (release 1.2)
     - Estimate
   * - P1. Corner-turn SRAM wrappers: the address loads only with an access,
       write data and masks only with a write, and the read data only in the
       cycle after a read
     - Corner-turn bank registers: 568 flip-flops clocked in every cycle,
       2.81 mW, loaded in 2 to 4% of cycles
     - 2.6 mW
   * - P2. Work-buffer wrappers: the same for each port
     - Work-buffer registers: 246 flip-flops clocked in every cycle,
       1.49 mW, loaded in about half the cycles
     - 0.5 mW
   * - P3. Complex multipliers of both range units: the slice products load
       in odd counts and the sums in even counts, except in the replica
       multiply
     - Range units: 953 flip-flops, 9.9 mW with their logic, clocked in 74
       to 84% of cycles, of which the multipliers' 470 load a product that
       the butterflies take only in every other cycle
     - 0.8 mW
   * - P4. Butterfly holding registers ``top_q`` and ``top_sum_q`` on their
       own enables
     - The same rows: 128 flip-flops that load in half the counts
     - 0.25 mW
   * - P5. Register port: the request fields and read data on each side
       load only with their handshake step
     - Register port: 151 flip-flops clocked in every ``clk`` cycle
       (0.76 mW) and 73 in every ``reg_clk`` cycle, with data that change in
       0.1% of cycles. 150 of them are request fields and read data
     - 0.35 mW
   * - P6. Sample loader: the sample registers load only with ``smp_valid``
     - Sample loader: 42 flip-flops clocked in every cycle, 0.20 mW, with
       a sample in 12.5% of cycles
     - 0.13 mW
   * - P7. Clock tree: the leaf buffers behind P1 to P6 stop with their gates
     - Clock tree: 988 buffers, 5.4 mW for 4,998 sinks
     - 0.9 mW

Together the estimates come to 5.5 mW, or about 24.8 mW for the block.

These were considered and left:

- The SRAMs' enables already follow their accesses, and the macros draw no
  clock power while disabled (their Liberty gives 0 for that state). Every
  work-buffer read is taken by a butterfly or by the corner-turn writer, so
  the 6.3 mW of the work buffers is work. A gate on an SRAM's clock pin would save only the pin's
  wire and would move the macro's clock away from its registers.
- The sequencer's 114 flip-flops (0.5 mW) change rarely, but in many small
  groups with enables of their own.
- The Doppler engine and the CFAR detector are gated as whole units and
  run in 9% and 4% of cycles.
- The 40 spare flip-flops (0.2 mW) stay on ``clk``, so that a later change
  needs no clock cell.

Every new gate is a ``kp_clock_gate`` with its test enable on ``scan_en``,
so every flip-flop shifts in mode ``shift``. The gate's latch holds the
enable while the clock is high, so a glitch on the enable cannot pass.
Registers behind a new gate keep their asynchronous reset where they had
one, and a reset needs no clock. Each gated register loads exactly when
the ungated one would have loaded a value that anything reads, so the
function is the same, cycle for cycle, at every port.

Release 1.3's layout draws 23.6 mW in the workload, 6.7 mW less than
release 1.2, against the 5.5 mW estimated. The corner-turn wrappers, the
range units and the clock tree saved as much as estimated or more. The
work-buffer wrappers and the sample registers saved less, because their
gates are open in half the cycles and the sample registers' D inputs now
follow the port (runs, Power in release 1.3). The gate check on the
workload run shows each gate open in exactly the cycles that its registers
load.

Sizes and budgets
-----------------

Transform time
~~~~~~~~~~~~~~

A butterfly reads two words and writes two words, and each two-port work
buffer gives one read and one write a cycle, so a stage takes 256 cycles. The
path from the first read of a butterfly to the registered write of its second
result is at most 8 cycles (the requirement allows 10), and the pipeline
drains between stages, so a transform takes at most 8 x (256 + 8) = 2,112
cycles, within the required 2,128.

Line interval and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

Unit 0 holds a buffer for 2,378 cycles (2,112 for the transform, 263 for the
multiply and 3 for the hand-over), and unit 1 for 2,248 (transform and
corner-turn output). One range line therefore leaves every 2,400 cycles at
most, and the 22 spare cycles absorb the window jitter. The last pulse of a
CPI leaves unit 0 by cycle 32 + 2,378 = 2,410 and the corner turn by
2,410 + 2,248 = 4,658, and its last write is registered in cycle 4,659, so
the Doppler pass starts at 4,736. It ends by
4,736 + 4,160 = 8,896, the CFAR pass starts at 8,896 and its last slot falls
at 8,896 + 15 x 129 + 127 + R = 10,958 + R cycles. With R = 22 that is 10,980,
which leaves 1,020 cycles of the required 12,000.

The Doppler engine reads a gate's words on odd cycles of its 32-cycle
schedule and writes the magnitudes on even cycles, and consecutive gates
alternate macros, so no macro sees a read and a write in one cycle. An
assertion in the engine and in each single-port wrapper checks it.

The Doppler engine is a radix-2 single-path delay-feedback pipeline that
takes one 16-bit part a cycle, so a gate takes 32 cycles (4,142 cycles a
pass). A full-rate pipeline at 16 cycles a gate took about 10,500 cells
against a plan of 5,000, and the design must come near 33,000 cells as
placed. At half rate the window multiply needs one multiplier, and the
twiddles of the first two stages (W(16), W(32), W(48) and their mirrors)
become two shift-and-add units. The longer pass costs about 2,060 cycles of
latency, which the budget above absorbs.

Size
~~~~

``RANGE_UNITS`` in ``kp_pkg`` sets the number of range transform units (1 or
2). Two units are built. With two units the block has 27,216 cells after
synthesis and 32,422 as placed, against about 26,000 as placed with one, so
two units lie nearer the target of 33,000, and only two units meet the line
interval of 2,400 cycles.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Role
   * - W0, W1, W2
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - work buffers
   * - R
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - replica spectra, A in bits 47:24 and B in bits 23:0
   * - C0, C1 (half 0), C2, C3 (half 1)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - corner turn

Each macro sits behind a wrapper that ties its BIST pins inactive and A_DLY and
B_DLY high. Read access at the slow corner is 5.3 ns for the work buffers and
the replica RAM and 6.4 ns for the corner-turn macros, so every read-data
output goes straight into a register, and muxing starts in the next cycle.
Data and bit-mask hold at the slow corner is about 1 ns, so each bit mask is
driven by one register per written field.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is tall, sized so that
the macros and the synthesized cells fill 53% of the core. It was fixed at
RTL freeze from the area measured then: 27,220 cells and the eight macros
took 1,415,014 um2 after synthesis, so the core is 2,066.4 um by 1,285.2 um
(whole sites and rows) and the die 2,074.92 um by 1,299.825 um
(2.697 mm2).

Every macro keeps the orientation R0 or MX, so its supply pins stay upright
on Metal4 and its signal pins lie on a long edge that faces a channel.
Metal1 to Metal4 are blocked over a macro and Metal5 runs horizontally, so no
signal can cross a macro from north to south. All traffic therefore runs in
horizontal channels that open onto a central spine.

.. list-table::
   :header-rows: 1

   * - Column
     - North to south
     - Channel contents
   * - west
     - W0 (R0, flush north), channel A, W1 (MX), W2 (R0), channel B, R (MX,
       flush south)
     - A: sample loader at the west edge, W0 and W1 bank muxes. B: W2 bank
       muxes, replica RAM port
   * - spine
     -
     - range units, corner-turn writer, sequencer, register port and
       register file at the north edge, timing-bus stage, Doppler engine and
       CFAR detector
   * - east
     - C0 (R0, flush north), channel C, C1 (MX), C2 (R0), channel D, C3
       (MX, flush south)
     - C: half 0 bank muxes, report pins at the east edge. D: half 1 bank
       muxes

The channels of a column share the height that its macros leave free,
apart from a 10 um gap where two macros stand back to back. Samples enter
channel A from the west edge, reports leave channel C at the east edge, and
the register port, the compute clock and reset and the timing-bus inputs sit
on the north edge over the spine. The timing-bus outputs and the test ports
sit on the south edge. The timing-bus pins use Metal2 and the same x offsets
on both edges, so that stacked copies abut with straight connections.

Soft placement blockages, 40 um wide, keep the placer from packing the
channel mouths next to the spine, where the bank-mux traffic turns into the
spine.

Each port that switches has a buffer of its own, placed at its pin before
timing repair, so that the port net is a short stub and the wire to the
logic lies inside the block behind the buffer. The chip then sees a pin
capacitance of a few femtofarads and an output transition set by the
buffer and its load, not by a wire across the block. Global placement alone
had left these buffers beside their logic, up to 648 um from their pins.

Every output is driven by ``sg13g2_buf_4`` at least. Into the views'
largest load of 300 fF it rises in about 0.49 ns at the slow corner, a fifth
of the kit's 2.51 ns transition limit, where ``sg13g2_buf_1`` rises in
1.88 ns. The output buffers are kept from repair, which would otherwise size
them down to the specification's 10 fF load.

Spare cells
~~~~~~~~~~~

The layout holds 500 spare cells, about 1.5% of the cells as placed, so that
a later change of function needs new metal and via masks only. They stand
in 20 clusters of 25 cells, each cluster with its own tie cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each cluster
     - Serves
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 3 each
     - logic
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``
     - 1 each
     - logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``
     - 2 each
     - logic, and a select in front of a register's input
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - repeaters and fan-out
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - new state
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - the cluster's ties

The clusters are placed after global placement, where the logic lies. The
core is cut into tiles of 250 um. Each tile that holds at least 2% of the
logic cells gets one cluster, so that the spine and each of channels A to D
get spares, and any further clusters go one at a time to the tile with the
most cells per cluster. A cluster is centred on the logic cell nearest the
centroid of its tile's cells, and detailed placement legalizes it. With
this core the 20 tiles over 2% take one cluster each. Each cluster then
has its nearest neighbour 156 to 255 um away, apart from the one in channel
C, 478 um from the next.

Every spare input is tied, to the cluster's ``sg13g2_tielo``, and the
flip-flops' ``RESET_B`` to its ``sg13g2_tiehi``. Outputs are left open.
Spare names begin with ``spare_`` and give the cluster, the cell and an
index (``spare_10_mux2_1_0``). Spares and their tie nets are kept from
repair, apart from the flip-flops.

The spare flip-flops are clocked by ``clk`` from the start, so the tree
builder gives them leaves as it gives any register, and a change that uses
one needs no new clock buffer and leaves the tree as it is. They cannot be
kept from repair, because the tree builder stops at a register that it may
not touch. They stay off the scan chains, so that a change which uses one
leaves the chains, their lengths and the test patterns as they were. A
spare flip-flop that a change takes is then outside scan, and its logic is
tested in function only. ``reg_clk`` has no spare flip-flop, because its 75
registers of the register port change only with the handshake itself.

Power grid
~~~~~~~~~~

The grid has Metal1 rails under the rows, Metal5 stripes over each macro
across its Metal4 supply pins (VDDARRAY! joins VDD), TopMetal1 stripes over
the whole core and TopMetal2 straps, which are the block's supply pins and to
which the chip straps. Static drop must stay within 3% on each rail (36 mV at
1.2 V), and every segment within the kit's DC current density.

Clock tree
~~~~~~~~~~

The ``clk`` pin is on the north edge over the spine. The tree runs down the
spine and out through the channels to leaf clusters of at most 8 sinks,
because the kit's fan-out limit of 8 binds the tree too. SRAM clock pins are
balanced with their registers. The insertion delay must stay within 2.7 ns
and the skew within 0.6 ns at every corner, so that the four copies and the
timing bus stay aligned. The plan keeps them under 2.2 ns and 0.4 ns at the
slow corner. ``reg_clk`` clocks 75 registers of the register port, near
the north edge.

Post-route repair
~~~~~~~~~~~~~~~~~

A stage between detailed routing and the final reports repairs the routed
block on extracted wires (``make eco``). It times the block at slow,
typical and fast on the sign-off's RC corners with 5% on-chip variation,
repairs slew, capacitance and fan-out, and then setup and hold to 0.1 ns at
every corner. New and resized cells are placed with every other cell held,
only the nets whose pins changed or moved are routed again, and antennas
and fill follow. The stage lists each change, or states that it made none.

Use this stage for small, local misses that only extracted wires show, such
as hold at an SRAM input or a slew on a net that routed longer than its
estimate. A miss whose cause lies earlier is mended where it arises, and
the flow is run again from that stage:

- a path that misses setup by more than a few percent of the period, or
  many endpoints behind one register or macro pin, point to the RTL's
  pipelining, synthesis or placement;
- skew or insertion delay over its limit is mended in the clock tree;
- congestion, detours and overflow are mended in the floorplan or the
  global route's settings;
- a change of function is never made here. It is a functional ECO on the
  frozen database, with its own sign-off configuration.

On this block the stage changes a few percent of the cells (921 of 33,166
in its first run on the sign-off's corners, recorded as First post-route
repair in the runs). If
it needs far more, or the router leaves violations after it, the cause lies
earlier.

Liberty views
~~~~~~~~~~~~~

The router writes one Liberty view for each corner and mode from the routed
block, each in a session of its own corner, on the sign-off's own
extraction of that corner: a run of the sign-off's parasitics check alone
writes the SPEF of each RC corner, and the hand-off SPEF is that file,
unchanged. The views of mode ``shift`` are valid only while ``scan_en`` and
``test_mode`` are held at 1, and their file and library names carry
``shift``. ``make check-views`` has OpenROAD, the sign-off's timer, time the
routed block at the same corner and mode on the same SPEF, and compares
every delay, transition, setup and hold arc of the view with it, and each
input's capacitance with the port's own net. Each point gives every input
one transition, except the inputs that the mode's constraints hold
(``test_mode`` and ``scan_en``), which have no edge and get none. An arc
passes within 2% or 20 ps, whichever is larger, and a capacitance within
2% or 0.01 fF. The
router's timer repeats the comparison (``make check-views-router``) as a
second opinion, to the same limits.

The check sets each point's slews and load after the design has been
timed. OpenROAD then drops the extracted wires of every port net whose
load changed and times it with its pin capacitance alone, until the SPEF
is read again. Release 1.0's check, run with OpenROAD, therefore timed each
output without its wire at every load but the constraints' own, and read
118 ps less delay than the view at 300 fF on ``reg_rdata[10]`` at slow: a
fault of the reference, not of the view. The check now times the points in
order of their load and reads the SPEF again at each new load, with either
timer. The record of these measurements is Views against the sign-off's
timer, in the runs.

The router, by default, times the inputs of a gate that carry one signal
as switching together, which hastens the gate's early edge; the sign-off's
timer times them one by one. Behind ``smp_valid``, which reaches one
``sg13g2_a22oi_1`` at input B2 directly and at input A1 through an inverter,
that took 27.6 ps off the gate's early delay from B2 at slow, and the view asked 21 to 30 ps more hold of ``smp_valid`` than the
sign-off's timer. The views are to agree with the timing that signed the
block off, so the router writes and checks them with such inputs timed one
by one. The faster edge that joint switching gives is then in neither the
sign-off nor the views.

Each arc is compared over the slews and loads that the chip can present at
the ports:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Points
     - Reason
   * - clock and data slew
     - 0.01, 0.12, 0.45, 1.0 and 2.5074 ns
     - 0.01 ns is about what the kit's strongest buffer (``sg13g2_buf_16``)
       gives into a port at the fast corner, and 2.5074 ns is the kit's slew
       limit, which the views give as ``max_transition``
   * - output load
     - 1, 10, 50, 140 and 300 fF
     - 1 fF is the kit's smallest characterized load, about one input pin,
       10 fF is the load of the constraints, and 300 fF is the kit's load
       limit, which the views give as ``max_capacitance``

The middle points fall between the views' own table indices, so that the
check covers the interpolation as well as the indices. Every clock slew is
crossed with every data slew, and each data slew is paired with the load in
the same place of its row, which gives 25 points. One more point drives each
input from ``sg13g2_buf_4`` and loads each output with 10 fF, as the
constraints do.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. The
outline above joins the limits as a goal. Every later RTL change needs a
reason from a report, a review or a failing test, and a change of the
architecture gets a row in the design review.

Each such change is a revision, which ``IDENT`` names. A revision changes
only what its row below gives, so elsewhere it equals the one before in
every cycle at every port, ``IDENT`` aside.

.. list-table::
   :header-rows: 1

   * - Revision, ``IDENT``
     - Change
     - Releases
   * - 2, 0x4B500002
     - writing ``CPI_STATE`` sets the count of the next CPI (design review,
       R20)
     - 1.2 in metal, 1.3
   * - 3, 0x4B500003
     - a CPI whose last window would start 65 or more cycles late is dropped
       (R24)
     - 1.4 in metal, 1.5
   * - 4, 0x4B500004
     - every window that would start 65 or more cycles late is dropped, with
       its CPI where that CPI could still report (R31, R36 to R40)
     - 1.6 in metal, 117.5 MHz only
   * - 5, 0x4B500005
     - a strobe in the cycle of a window's last sample is taken after that
       window, the compute reset asserts on a ``clk`` edge, and a write is
       acknowledged with read data 0 (R41 to R43)
     - 1.7, both grades
