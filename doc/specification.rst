.. ============================================================================
.. specification.rst : Margilan-RVE functional specification and plan
.. ============================================================================

==========================================
Margilan-RVE range-velocity extractor
==========================================

1. Design
=========

Margilan-RVE is the range-velocity extractor of an FMCW lidar receiver, one
instance per chip, implemented flat in IHP SG13G2 at a 140 MHz core clock.
The ADC on the west edge delivers beat and reference-interferometer samples.
The block linearizes each chirp in optical frequency, computes a 256-point
power spectrum per chirp, detects peaks with a cell-averaging CFAR, pairs the
peaks of an up chirp with those of the following down chirp and streams 64-bit
point records to the fabric on the east edge. An AHB-Lite slave on the fabric
clock holds configuration and status.

The sign-off level is ``margilan_rve``. Every other module is named
``rve_*``. The number of peaks kept per chirp (parameter ``PEAKS``, 8 to 24)
is the only sizing parameter. It is 8, because the first synthesis at 16
came out at 91,000 cells, far above the planned 35,000.

The units are listed below in data-flow order.

======================  ===========  ==============================================================
Unit                    Clock        Function
======================  ===========  ==============================================================
``rve_clocks``          all          divider, glitch-free muxes, test muxes, reset synchronizers
``rve_ingress``         sample       ADC capture, sample FIFO write side, Gray write pointer
``rve_sample_fifo``     core         sample FIFO read side, read registers at the macro pins
``rve_phase``           core         chirp framing, CORDIC angle, phase unwrap, down-chirp mapping
``rve_resampler``       core         phase-step loop, pipelined divider, linear interpolation
``rve_window``          core         Hann coefficient ROM, complex-by-real multiply
``rve_fft``             core         radix-2^2 single-path delay feedback FFT, 256 points
``rve_power``           core         squared magnitude, spectrum ping-pong banks
``rve_cfar``            core         cell-averaging CFAR, three sorted peak lists
``rve_pairing``         core         up/down peak scoring, point record assembly
``rve_point_fifo``      core/fabric  8-entry asynchronous record FIFO, stream output register
``rve_config``          core         configuration slots, status counters
``rve_ahb_regs``        fabric       AHB-Lite slave, staging and held configuration, status copies
======================  ===========  ==============================================================

2. Sample format and chirp framing
==================================

2.1 Samples
-----------

One sample is captured on every rising edge of the sample clock. Its fields
are the following, all two's complement except the flags.

==================  =====  =============================================
Field               Bits   Meaning
==================  =====  =============================================
``beat_i``          12     beat signal, in-phase
``beat_q``          12     beat signal, quadrature
``ref_i``           10     reference interferometer, in-phase
``ref_q``           10     reference interferometer, quadrature
``chirp_start``     1      first sample of a chirp
``chirp_down``      1      direction of the chirp, read on its first sample
==================  =====  =============================================

The sample FIFO stores a sample as one 48-bit word at one address of both
macros. ``u_fifo_wide`` holds ``{ref_q, ref_i, beat_i}`` (bits 31:22, 21:12,
11:0) and ``u_fifo_narrow`` holds ``{2'b00, chirp_down, chirp_start, beat_q}``.

2.2 Chirps and pairs
--------------------

The phase unit frames chirps from the sample stream as follows.

* A chirp begins at a sample with ``chirp_start`` set. Its direction is the
  ``chirp_down`` bit of that sample.
* A chirp ends after its 512th sample, before the next sample with
  ``chirp_start`` set, or at a discard of the sample FIFO. A chirp ended by a
  discard is marked cut.
* Samples that belong to no chirp are dropped.
* An up chirp opens a pair. Its pair sequence number is one more than the
  previous one (8 bits, wrapping, 0 for the first pair after a core reset).
* A down chirp that starts as the next chirp after an uncut up chirp joins
  that pair. Any other down chirp is dropped whole at the phase unit.
* After a core reset or a sample FIFO discard, the phase unit waits for the
  next up chirp start.
* A chirp starts no earlier than 512 core cycles after the previous chirp's
  start, as section 2.3 describes.
* A start that is still waiting for its spacing at a sample FIFO discard
  ends the chirp before it and is dropped. It opens no chirp, and the spacing
  still counts from the previous chirp's start.

Each chirp carries an 11-bit tag through the pipeline: bit 0 down, bit 1 the
configuration slot, bit 2 cut, bits 10:3 the pair sequence number.

2.3 Short chirps and start spacing
----------------------------------

A chirp of fewer than 512 samples is one that the next start ends. It is
processed like a full chirp. The resampler fills the targets that its samples
do not reach with zero points at one point per cycle and counts them in
``ZERO_FILL`` (section 3.2), and the records of its pair are computed from the
samples it has. Such records are neither dropped nor flagged. A chirp of one
sample gives 256 zero points and no detection.

The phase unit takes a start that opens a chirp no earlier than 512 core
cycles after it took the previous such start, so that frames reach the
spectrum banks no closer than section 7 gives. A down start that finds no
open pair is dropped at once and never waits. 512 core cycles are 365.7 sample
periods at either rate, so chirps of 512 samples, 717 core cycles apart,
never wait. A start that arrives at the pins ``n`` samples after the
previous opening start waits about ``366 - n`` sample periods when the
previous start did not wait itself.

The samples behind a waiting start wait in the 256-entry sample FIFO, the two
registers of its read side and the fifteen CORDIC stages. Counted from the
waiting start, they keep the first 269 samples that arrive (one fewer or more
with the clock phases), or up to 273 when the phase unit was still working
through a backlog as the start arrived. The samples that arrive after those
are lost until the end of the wait frees room in the FIFO. A single wait
after an empty FIFO loses ``114 - n`` samples (one fewer or more with the
clock phases) when ``n`` is below 114. Samples lost at a full FIFO for any
reason are counted in ``OVERFLOW``, and nothing else marks the loss. The
phase unit frames the kept ones by the rules of section 2.2, as if the lost
ones had never arrived, so a chirp that lost samples is shorter and gives the
records of what remains, and a lost start sample neither ends nor opens a
chirp. After the wait the phase unit takes one sample per core cycle, so the
FIFO drains at 0.29 samples per core cycle, about 900 core cycles from full.
No discard, reset or register write is needed to recover. A chirp whose
samples all arrive while the FIFO has room, and whose start is taken at least
512 core cycles after the previous one, gives the records of its samples, also
while its samples still wait in the FIFO. Back-to-back chirps shorter than
366 samples wait longer at every start, so the FIFO overflows within a few
chirps and keeps overflowing until the starts are far enough apart again.

The table below lists what each case does to the counters and records.

==========================================  ==============================  ======================================
Case                                        Counters                        Records
==========================================  ==============================  ======================================
chirp shorter than 512 samples              ``ZERO_FILL`` by the targets    those of the samples it has
                                            it does not reach
start less than 512 core cycles after the   none while the FIFO has room    unchanged, later by the wait
previous one
wait longer than the FIFO's room            ``OVERFLOW`` by the samples     of the samples kept, unflagged
                                            lost
==========================================  ==============================  ======================================

3. Data path arithmetic
=======================

The arithmetic below is exact. The reference model follows it bit for bit.
All shifts of signed values are arithmetic, and ``floor`` rounds towards
minus infinity.

3.1 Reference phase
-------------------

The reference angle comes from a vectoring CORDIC on ``(x, y) = (ref_i,
ref_q)``. Angles are 16-bit two's complement values in units of 2^-16 turn.

1. Pre-rotation. If ``x < 0`` then ``x0 = -x * 32``, ``y0 = -y * 32`` and
   ``z0 = 0x8000``. Otherwise ``x0 = x * 32``, ``y0 = y * 32`` and ``z0 = 0``.
   ``x`` and ``y`` are 18-bit signed registers.
2. Fourteen iterations, ``i = 0 .. 13``. If ``y_i >= 0`` then
   ``x_{i+1} = x_i + (y_i >>> i)``, ``y_{i+1} = y_i - (x_i >>> i)`` and
   ``z_{i+1} = z_i + A_i``. Otherwise ``x_{i+1} = x_i - (y_i >>> i)``,
   ``y_{i+1} = y_i + (x_i >>> i)`` and ``z_{i+1} = z_i - A_i``.
   ``A_i = floor(atan(2^-i) * 65536 / (2 pi) + 0.5)``. ``z`` wraps modulo
   2^16.
3. The angle of the sample is ``a = z_14``.

The unwrapped phase ``u`` is 24 bits, two's complement, wrapping modulo 2^24.
For the first sample of a chirp ``u_0 = 0``. For every later sample
``u_n = u_{n-1} + sext(a_n - a_{n-1})``, where the difference is taken modulo
2^16 and read as a signed 16-bit value.

On a down chirp the optical frequency falls, so the phase unit passes
``p_n = -u_n`` (modulo 2^24) and the conjugate beat sample. On an up chirp it
passes ``p_n = u_n``. The beat sample becomes 13-bit signed:
``b_i = beat_i`` and ``b_q = beat_q`` (up) or ``b_q = -beat_q`` (down).

3.2 Resampling
--------------

The resampler interpolates the beat sample at 256 targets uniform in
reference phase. The start phase ``S`` (signed) and step ``D`` (unsigned) are
32-bit values from the chirp's configuration slot, in units of 2^-8 phase LSB.

* Target ``k`` is ``T_k = S + k * D``, computed by repeated addition modulo
  2^32 and compared as a signed 32-bit value.
* Sample ``n`` has ``P_n = p_n * 256`` (a signed 32-bit value).
* For ``n = 1 .. N-1`` in order, while ``k < 256`` and ``T_k < P_n``, point
  ``k`` is interpolated on the interval ``(n-1, n)`` and ``k`` advances.
* Targets left when the chirp ends are filled with zero and counted in
  ``ZERO_FILL``. Targets past the 256th are never formed. A chirp of fewer than
  two samples gives 256 zero points.

The fraction is ``f = 0`` if ``T_k - P_{n-1} <= 0``, else
``f = floor((T_k - P_{n-1}) * 4096 / (P_n - P_{n-1}))``, with both
differences exact (33 bits). ``f`` is then between 0 and 4095. For each of
``b_i`` and ``b_q``::

  y = b[n-1] + floor(((b[n] - b[n-1]) * f + 2048) / 4096)
  out = y * 8                                   (16-bit signed)

Point ``k`` of the chirp has index ``k``. The resampler consumes at most one
sample and emits at most one point per cycle. The compare-and-advance of
``T_k`` closes in one core cycle, and the division runs in a pipeline after
it.

3.3 Window
----------

The Hann coefficient of index ``n`` is
``w_n = floor(65535 * (1 - cos(2 pi n / 256)) / 2 + 0.5)`` (unsigned 16-bit),
evaluated exactly, so ``w_64 = w_192 = 32768`` although a double-precision
cosine gives 32767 there.
Each component becomes ``floor((x * w_n + 32768) / 65536)``.

3.4 FFT
-------

The FFT is a radix-2^2 decimation-in-frequency transform of 256 complex
16-bit points, scaled by one half in every butterfly. In array form, on
``x[0..255]`` in input order, with ``r(v) = floor((v + 1) / 2)`` applied to
each component of a sum or difference::

  for m in 0 .. 3:
    L = 256 / 4^m ; H = L / 2 ; Q = L / 4
    for each block base b in 0, L, 2L, ...:
      for n in 0 .. H-1:                                  # butterfly I
        a, c = x[b+n], x[b+n+H]
        x[b+n], x[b+n+H] = r(a + c), r(a - c)
      for h in 0, 1:                                      # butterfly II
        s = b + h*H
        for n in 0 .. Q-1:
          a, c = x[s+n], x[s+n+Q]
          if h == 1: c = -j * c                           # (re, im) -> (im, -re)
          x[s+n], x[s+n+Q] = r(a + c), r(a - c)
      if m < 3:                                           # twiddles
        for q in 0 .. 3, n in 0 .. Q-1:
          e = n * [0, 2, 1, 3][q]
          if e != 0: x[b+q*Q+n] = t(x[b+q*Q+n], e, L)

The twiddle ``t(v, e, L)`` multiplies by ``W = (c, s)`` with
``c = floor(32767 * cos(2 pi e / L) + 0.5)`` and
``s = floor(-32767 * sin(2 pi e / L) + 0.5)``::

  re' = floor((re * c - im * s + 16384) / 32768)
  im' = floor((re * s + im * c + 16384) / 32768)

All values stay within 16 bits for inputs within +-16384, which the
resampler guarantees. The transform streams out in array order, so output
``i`` is frequency bin ``bitrev8(i)``.

3.5 Power spectrum
------------------

Each output gives ``P = re^2 + im^2`` (32-bit unsigned), written at address
``bitrev8(i)`` of the spectrum bank, so the bank holds bins in natural order.
The power unit writes one bank while the CFAR reads the other.

3.6 CFAR
--------

For every bin ``k`` from 6 to 249 the training sum is
``Z_k = P[k-6] + P[k-5] + P[k-4] + P[k-3] + P[k+3] + P[k+4] + P[k+5] + P[k+6]``.
Bin ``k`` is a detection when all of the following hold.

* ``P[k] * 8 > scale * Z_k``, in full precision, with ``scale`` the 8-bit
  ``CFAR_SCALE`` of the chirp's slot.
* ``P[k] > P[k-1]`` and ``P[k] >= P[k+1]``.

The detections of a chirp are kept in a list sorted by power, strongest
first, with ties going to the lower bin. At most ``PEAKS`` are kept, and a
detection weaker than or equal to the last of a full list is discarded.

3.7 Pairing
-----------

Pairing takes the up list ``U`` and the down list ``N`` of one pair. For
``msb(v)`` the index of the highest set bit (0 for ``v <= 1``), and the
slot's ``GAP_MAX`` and ``RATIO_MAX``, each down peak ``N[j]``, strongest
first, is scored against every unused up peak ``U[i]``::

  gap   = (N[j].bin - U[i].bin) mod 256, read as signed 8-bit
  m     = |msb(U[i].power) - msb(N[j].power)|
  valid = |gap| <= GAP_MAX and m <= RATIO_MAX
  score = |gap| + m

The valid candidate with the lowest score wins, ties going to the lower
``i``. The winner is marked used and one record is emitted for the pair
``(U[i], N[j])``. A target at range bin ``R`` and Doppler offset ``V`` shows at
bin ``R - V`` on the up chirp and ``R + V`` on the down chirp, so the record
carries ``range2 = (2 * U[i].bin + gap) mod 512`` (range in half bins) and
``gap`` (twice the Doppler offset). The last record of a pair is flagged last.
A pair with no record sends one record flagged empty.

4. Configuration sets
=====================

The configuration is committed as a set of four fields.

================  =====  ==========  =============================================
Field             Bits   Default     Use
================  =====  ==========  =============================================
``START_PHASE``   32     0x00000000  resampler start phase ``S``
``PHASE_STEP``    32     0x00400000  resampler step ``D``
``CFAR_SCALE``    8      16          CFAR threshold factor
``GAP_MAX``       8      255         largest ``|gap|`` accepted in pairing
``RATIO_MAX``     4      15          largest power-exponent difference accepted
================  =====  ==========  =============================================

A commit copies the staging registers into the held set, gives it the next
3-bit set number (1 for the first commit after reset) and raises a request to
the core. The core keeps two slots. It loads a requested set into the slot
that is not current, but only when no chirp in flight uses that slot. It then
makes that slot current and acknowledges, which clears the busy bit. A chirp
takes the current slot at its up-chirp start, and its down chirp takes the
same slot, so one pair is never processed under two sets. A chirp holds its
slot until its peak list is freed. After a core reset the core loads the held
set before it accepts a chirp.

5. Resets and discards
======================

Each clock domain has its own reset port, asserted asynchronously and
released through a two-flop synchronizer on the domain's muxed clock. The
effect of each reset alone is given in the interface description.

A reset on either side of the sample FIFO or of the point FIFO is a discard
on both sides. The side in reset raises a flush request, and the other side
empties its view of the FIFO, holds its pointer at zero and acknowledges. The
requester resumes only after it has seen the acknowledge high on two
consecutive cycles with the other side's synchronized pointer at zero, so an
old pointer value never makes old entries look new. The acknowledging side
clears its pointer no later than it raises the acknowledge. For 16 of its own
cycles after a reset the requester ignores the acknowledge, which may still be
high from an earlier request. The point FIFO's read side synchronizes the
write pointer through three stages, so it sees a core reset's request no later
than the cleared pointer. For the same reason the point FIFO's write side
reads fullness from the read pointer of the cycle before, and the sample
FIFO's write side counts a loss only when that older pointer also reads full.

6. Throughput and latency
=========================

A chirp of 512 samples at 100 MHz lasts 716.8 core cycles at 140 MHz, and the
same in slow mode. The block sustains one chirp per 717 core cycles. The
latency from a pair's last sample at the pins to its last record on the
stream, with ``pt_ready`` held high, is at most 900 core cycles.

These figures hold for chirps of 512 samples that reach every target, with at
most one target in each sample interval. The resampler needs one more core
cycle for each zero point and for each further target in an interval, so
back-to-back chirps that need many such cycles delay their records and can
fill the sample FIFO.

7. Unit interfaces
==================

The core units pass chirps along the streams below. A transfer on a stream
with a ready signal happens in a cycle with valid and ready both high. The
streams without a ready signal never stall, and carry at most one beat per
cycle.

=====================  ==========  ===========================================================================
Stream                 Ready       Beats
=====================  ==========  ===========================================================================
sample FIFO to phase   yes         a sample (``out_sample``: bits 11:0 ``beat_i``, 23:12 ``beat_q``, 33:24
                                   ``ref_i``, 43:34 ``ref_q``, 44 ``chirp_start``, 45 ``chirp_down``), or one
                                   discard marker (``out_discard``) after each discard, in stream order
phase to resampler     yes         a sample (``out_phase``, ``out_beat_i``, ``out_beat_q``; ``out_first`` and
                                   ``out_tag`` on a chirp's first sample), or the end marker of the chirp
                                   (``out_end``, with ``out_cut``), which follows its last sample
resampler to window    no          256 points per chirp (``out_index`` 0 to 255), ``out_last`` and
                                   ``out_tag`` (cut included) on index 255
window to FFT          no          256 points per chirp in index order, ``out_last`` and ``out_tag`` on the last
FFT to power           no          256 points per chirp in array order, ``out_last`` and ``out_tag`` on the last
=====================  ==========  ===========================================================================

The power unit owns both spectrum banks. ``spec_ready`` is high while a
complete spectrum waits for the CFAR (the older one first), with its tag on
``spec_tag``. The CFAR reads it with ``spec_read`` and ``spec_read_addr`` and
gets ``spec_read_data`` two cycles later. ``spec_release`` returns the bank.

The resampler emits at most one point per cycle with two idle cycles between
frames, and the FFT writes each frame into its bank as one burst of 256
outputs that ends 291 cycles after the frame's last point leaves the
resampler. Frame ends at the power unit are therefore at least 258 cycles
apart, and a frame's first point is written 255 cycles before its end. The
CFAR starts two cycles after a frame end when it is idle, reads the bank for
256 cycles and releases it 261 cycles after the frame end. From one CFAR
start to the next takes at least 266 cycles. A peak list taken or released
by pairing in the cycle of a start does not hold the start, and a list
released in that cycle is free for it.

Three frame ends come closest in the sequence below, at either rate.

1. A chirp that reaches no target is cut by an up start and filled with 256
   zero points.
2. That up chirp passes more than one target per sample. Its samples, queued
   during the fill, give one point per cycle, and its down start opens 512
   cycles after its own as the last point leaves.
3. The down chirp has one sample and is ended by a stray down start, so its
   256 zero points follow at once.

The table below gives the resulting figures in core cycles.

============================================================  ==========
Figure                                                        Cycles
============================================================  ==========
closest two frame ends                                        258
closest three frame ends                                      516
frame end to bank release, CFAR idle                          261
one CFAR start to the next                                    266
bank release to the first write of the frame after next       0
============================================================  ==========

The frame before the first of the three ends more than 266 cycles earlier,
because its chirp ends no later than the first chirp opens, 512 cycles before
the first chirp is cut. The CFAR is therefore idle, and the third frame
writes its first point into the first frame's bank in the cycle of its
release. The write is allowed there, because the CFAR's last read of the
bank comes three cycles before the release.

The CFAR holds the three peak lists. Each list entry is 40 bits, the power in
bits 31:0 and the bin in bits 39:32, entry ``e`` at bits ``40e`` upward.
``list_ready`` and ``list_index`` show the oldest complete list that pairing
has not taken. ``list_take`` takes it, and ``list_release`` returns lists to
the CFAR. A list's peaks, count and tag stay valid from completion until
release. ``list_free`` pulses, with the chirp's slot, when a list is freed by
pairing or taken back by the CFAR. The CFAR counts a pair in ``DROPPED`` when
it takes back an up list. Pairing counts it when an up list is followed by
another up list (``pair_unpaired``), and frees a down list whose up list is
gone without counting it again.

The configuration handshake and the status snapshots cross between the
fabric and the core through ``rve_config`` and ``rve_ahb_regs``. The held set
is packed as ``START_PHASE`` in bits 31:0, ``PHASE_STEP`` in 63:32,
``CFAR_SCALE`` in 71:64, ``GAP_MAX`` in 79:72, ``RATIO_MAX`` in 83:80 and the
set number in 86:84. The core status is ``CHIRPS`` in bits 15:0, ``PAIRS`` in
31:16, ``DROPPED`` in 47:32, ``ABORTED`` in 63:48 and ``ZERO_FILL`` in 79:64.
The snapshot and its handshake are cleared only by the power-on reset. The
core takes a snapshot only outside a core reset and acknowledges it one cycle
later, so the fabric never copies a snapshot that a core reset is changing.
``OVERFLOW`` crosses from the sample domain as a Gray-coded count through
three stages, and the fabric holds its copy while it sees the sample side's
flush request, which a sample reset raises as it clears the count.

8. Clocks
=========

8.1 Structure
-------------

The clock block (``rve_clocks``) drives three tree roots. The core and sample
roots are the outputs of two glitch-free muxes (``u_core_mux`` and
``u_smp_mux``), and the fabric root is the output of a test mux. The inputs of
each root are the following.

==========  ===============================================  ======================================  ==============================
Root        Input a                                          Input b                                 Loads
==========  ===============================================  ======================================  ==============================
core        ``clk_core``, through ``u_core_test_mux``        ``clk_core`` divided by two             core tree
                                                             (``u_divider``)
sample      ``clk_smp_f``, through ``u_smp_test_mux``        ``clk_smp_s``                           sample tree, ``adc_clk``
fabric      ``clk_fab``, through ``u_fab_test_mux``          none                                    fabric tree
==========  ===============================================  ======================================  ==============================

Each test mux passes ``scan_clk`` in place of its functional clock while
``scan_mode`` is high. The test muxes of the glitch-free muxes sit on their
fast inputs, so the slow inputs reach the roots through the glitch-free mux
alone. ``adc_clk`` is the sample root clock through one buffer.

A glitch-free mux gates each input with a NAND cell (``u_gate_a``,
``u_gate_b``) and joins the two gated clocks with a third NAND (``u_join``)::

  clk_out = NAND(NAND(clk_a, pass_a), NAND(clk_b, pass_b))
  pass_a  = enable_a | scan_mode
  pass_b  = enable_b & ~scan_mode

The output is ``clk_a`` while only ``pass_a`` is high and ``clk_b`` while only
``pass_b`` is high. No cell on the clock path holds state, and each edge of
the output passes one rising and one falling NAND transition.

Each enable is made on the clock of its own input in three steps.

1. The input requests its gate while the rate selects it and the other
   input's enable reads low. This is the interlock.
2. The request passes a two-flop synchronizer on the input's clock
   (``u_enable_sync_a``, ``u_enable_sync_b``).
3. The enable flop (``u_enable_a``, ``u_enable_b``) takes the synchronized
   request on the falling edge of the input's clock. It is a rising-edge flop
   behind an inverter on the same clock net as its NAND, and it is placed
   beside that NAND.

An enable therefore changes only while its clock is low, so every high pulse
at the output is a whole high phase of one input. A gate opens only after the
other input's enable has fallen at that input's falling edge and the fall has
passed the synchronizer, so the output stays low between the last high phase
of the old input and the first high phase of the new one for at least half a
period of the new input.

The divider is one flop on ``clk_core`` whose inverted output drives its own
data input and input b of the core mux, with no buffer. The divided clock
changes on rising edges of ``clk_core``. The divider runs at either rate, so
that the core mux can always switch back.

The rate is held in a flop on ``clk_fab`` that drives the select of both
muxes and changes only when ``RATE`` is written (interface description,
section 2). The enables of both muxes reach the fabric through a two-flop
synchronizer, which gives the read-back of ``RATE`` and clears its busy bit
once each mux has the requested input on and the other off.

8.2 Rate switch
---------------

A switch runs as follows after the rate flop changes.

1. The old input's synchronizer takes the new rate on two rising edges of the
   old input, and its enable falls at the next falling edge. The old input's
   last high phase ends there.
2. The new input's synchronizer sees the old enable low on two rising edges
   of the new input, and its enable rises at the next falling edge.
3. The first pulse at the new rate is the new input's next high phase.

The first rising edge at the new rate therefore comes at most two and a half
periods of the old input and three periods of the new input after the rate
flop changes, plus the wire delay of the two crossings. The bounds are the
following.

=========================  ==========  ==========================================
Switch                     Bound       Limit, 8 periods of the slower input
=========================  ==========  ==========================================
core, fast to slow         60.7 ns     114.3 ns
core, slow to fast         57.1 ns     114.3 ns
sample, fast to slow       85.0 ns     160.0 ns
sample, slow to fast       80.0 ns     160.0 ns
=========================  ==========  ==========================================

8.3 Reset, scan mode and stopped clocks
---------------------------------------

The divider, both glitch-free muxes and the rate flop are reset only while
``rst_core_n`` and ``rst_fab_n`` are asserted together (the power-on reset).
The divider and each mux input have their own release synchronizer on their
own input clock, driven from the reset ports, so a reset of one domain alone
never reaches them and never stops the clock that has to release it.

The roots carry the clocks below in each state.

==================================  ==========================  ==========================  ===============
State                               Core root                   Sample root, ``adc_clk``    Fabric root
==================================  ==========================  ==========================  ===============
power-on reset asserted             low                         low                         ``clk_fab``
rate fast                           ``clk_core``                ``clk_smp_f``               ``clk_fab``
rate slow                           ``clk_core`` / 2            ``clk_smp_s``               ``clk_fab``
during a switch, between inputs     low                         low                         ``clk_fab``
``scan_mode`` high                  ``scan_clk``                ``scan_clk``                ``scan_clk``
selected input stopped              rests at the input's level  rests at the input's level  ``clk_fab``
==================================  ==========================  ==========================  ===============

In the power-on reset both enables are low, so each root rests low whatever
its inputs do, and the divider's output rests high. After the release the
rate is fast. Input a of each mux is enabled at the falling edge that follows
its release synchronizer and its enable synchronizer, so the first high phase
reaches the root within five periods of the input.

With ``scan_mode`` high, ``pass_a`` is forced high and ``pass_b`` low after
the enable flops, so each glitch-free mux passes its input a, which then
carries ``scan_clk``, whatever its enable flops hold. The divider is held in
reset, so its output rests high. Neither slow input can reach a root in scan
mode, whatever level the tester leaves it at. The synchronizers and enable
flop of input a then run on ``scan_clk`` and those of input b on their slow
input. None of them is scanned, and their state reaches only the other
input's synchronizer and the ``RATE`` read-back.

With both enables low a root rests low, whatever a stopped clock does. An
unselected input may therefore stop at either level. When the selected input
stops, its root stops at the same level, and a switch away from it does not
complete, because the old enable can fall only on its own clock. ``RATE``
then stays busy. Both sample PLL outputs and ``clk_core`` must keep running
through a switch.
