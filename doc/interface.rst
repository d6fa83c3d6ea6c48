.. ============================================================================
.. interface.rst : Margilan-RVE ports, registers and stream format
.. ============================================================================

=====================================
Margilan-RVE interface description
=====================================

1. Ports
========

The ports are grouped by interface and edge in the table below.

======================  ====  ======  ==========  =========================================================
Port                    Dir   Width   Clock       Description
======================  ====  ======  ==========  =========================================================
``clk_core``            in    1       ..          core clock, 140 MHz, north edge
``clk_fab``             in    1       ..          fabric clock, 80 MHz, north edge
``clk_smp_f``           in    1       ..          fast sample clock, 100 MHz, south edge by the keep-out
``clk_smp_s``           in    1       ..          slow sample clock, 50 MHz, south edge by the keep-out
``scan_clk``            in    1       ..          scan clock, 25 MHz
``rst_core_n``          in    1       async       core domain reset, active low
``rst_smp_n``           in    1       async       sample domain reset, active low
``rst_fab_n``           in    1       async       fabric domain reset, active low
``scan_mode``           in    1       static      test mode: all trees on ``scan_clk``, resets from the pins
``scan_en``             in    1       scan_clk    scan shift enable
``scan_in``             in    24      scan_clk    scan chain inputs
``scan_out``            out   24      scan_clk    scan chain outputs, low outside scan mode
``adc_clk``             out   1       ..          forwarded, muxed sample clock
``adc_beat_i``          in    12      adc_clk     beat in-phase sample
``adc_beat_q``          in    12      adc_clk     beat quadrature sample
``adc_ref_i``           in    10      adc_clk     reference in-phase sample
``adc_ref_q``           in    10      adc_clk     reference quadrature sample
``adc_chirp_start``     in    1       adc_clk     first sample of a chirp
``adc_chirp_down``      in    1       adc_clk     chirp direction (1 down)
``ahb_hsel``            in    1       clk_fab     AHB-Lite slave select
``ahb_haddr``           in    12      clk_fab     byte address
``ahb_htrans``          in    2       clk_fab     transfer type
``ahb_hwrite``          in    1       clk_fab     write
``ahb_hsize``           in    3       clk_fab     transfer size
``ahb_hburst``          in    3       clk_fab     burst type (ignored)
``ahb_hprot``           in    4       clk_fab     protection (ignored)
``ahb_hwdata``          in    32      clk_fab     write data
``ahb_hready``          in    1       clk_fab     bus ready
``ahb_hreadyout``       out   1       clk_fab     slave ready
``ahb_hresp``           out   1       clk_fab     slave response (1 ERROR)
``ahb_hrdata``          out   32      clk_fab     read data
``pt_data``             out   64      clk_fab     point record
``pt_valid``            out   1       clk_fab     record valid
``pt_ready``            in    1       clk_fab     record accepted when high with ``pt_valid``
======================  ====  ======  ==========  =========================================================

The ADC launches its outputs on ``adc_clk``. The block captures one sample on
every rising edge of the muxed sample clock.

2. Clocks and rate
==================

The core clock is ``clk_core`` in fast mode and ``clk_core`` divided by two in
slow mode. The sample clock is ``clk_smp_f`` in fast mode and ``clk_smp_s`` in
slow mode. Each pair is selected by a glitch-free mux. Writing ``RATE`` starts
a switch of both muxes. A switch takes at most 8 cycles of the slower input
clock, and no output pulse is shorter than half a period of the faster input.

``RATE`` accepts a write only when no switch is in progress. A write while
``RATE.busy`` is set gets an ERROR response and changes nothing. A write of
the rate in force starts no switch, but it sets ``RATE.busy`` for one fabric
cycle, so a ``RATE`` access whose address phase comes one or two cycles after
that write's address phase sees busy, and a write there gets an ERROR
response. A switch is measured from the end of the ``RATE`` write's data phase
to the first rising edge of ``adc_clk`` at the new rate.

The rate register is not cleared by a fabric reset alone. It is cleared to
fast only when ``rst_core_n`` and ``rst_fab_n`` are asserted together.

3. Registers
============

The registers are 32-bit words on the AHB-Lite slave. Every access must be a
word access (``ahb_hsize`` = 2) at a word-aligned address. Any other size or
alignment gets a two-cycle ERROR response and has no effect. An address that
is not listed, and a bit that a register does not list, reads zero and ignores
writes. Reads and writes to listed registers complete with no wait state,
except a read directly after a write to the same register, which gets one
wait state and returns the new value. A read after a write that got an ERROR
response has no wait state.

The register map is the following.

=======  ===============  ====  ==========  ==========================================================
Offset   Name             Acc   Reset       Fields
=======  ===============  ====  ==========  ==========================================================
0x000    ``ID``           RO    0x52564501  block identifier
0x004    ``RATE``         RW    0x00000000  [0] slow requested, [8] busy (RO), [16] core mux on slow (RO), [17] sample mux on slow (RO)
0x010    ``START_PHASE``  RW    0x00000000  staging ``START_PHASE``
0x014    ``PHASE_STEP``   RW    0x00400000  staging ``PHASE_STEP``
0x018    ``CFAR_SCALE``   RW    0x00000010  [7:0] staging ``CFAR_SCALE``
0x01C    ``PAIR_LIMIT``   RW    0x00000FFF  [7:0] staging ``GAP_MAX``, [11:8] staging ``RATIO_MAX``
0x020    ``COMMIT``       RW    0x00000000  write [0] = 1 commits; read [0] busy, [6:4] last committed set, [10:8] set in force
0x040    ``CHIRPS``       RO    0           [15:0] chirps whose CFAR completed
0x044    ``PAIRS``        RO    0           [15:0] pairs whose records were all written
0x048    ``DROPPED``      RO    0           [15:0] pairs dropped at the pairing input
0x04C    ``ABORTED``      RO    0           [15:0] pairs dropped because a chirp was cut or the stream was reset
0x050    ``ZERO_FILL``    RO    0           [15:0] resampling targets filled with zero
0x054    ``OVERFLOW``     RO    0           [15:0] samples lost at a full sample FIFO
=======  ===============  ====  ==========  ==========================================================

A write to ``COMMIT`` with bit 0 clear has no effect. A commit while
``COMMIT.busy`` is set gets an ERROR response and changes nothing. A commit
stays busy while a chirp in flight holds the slot that it needs. When that
chirp is an up chirp waiting for its down chirp, this lasts until the next
chirp ends the pair. Writes to the staging registers are accepted at any
time and never affect the held set until the next commit. ``COMMIT[10:8]``
reads the number of the set most recently loaded by the core.

The counters wrap at 2^16 and are cleared by the reset of the domain that
counts them: ``OVERFLOW`` by the sample reset, the others by the core reset.
The fabric copies them from their domains continuously, so while the domain
runs a read returns a value at most 64 fabric cycles old. During a core reset
the core counters keep their last copied values, and they read zero within 16
fabric cycles after the core reset ends. In the same way ``OVERFLOW`` keeps
its last value during a sample reset, and it reads zero within 48 fabric
cycles after the sample reset ends. If a core reset or a stopped ``clk_core``
holds the sample FIFO's flush past that end, ``OVERFLOW`` keeps the value
until the core reset ends or ``clk_core`` runs again, and reads zero within 48
fabric cycles after that. Each counter is read whole.

``COMMIT.busy`` is also set while the core loads the held set after a core
reset. It rises a few fabric cycles after the core reset ends and clears
within 20 fabric cycles of that end. A commit taken before it rises is the set
that the core loads. Every write to ``COMMIT`` while busy gets an ERROR
response, whatever its bit 0, because the response starts before the write
data is on the bus.

4. Point records
================

Each record is 64 bits with the fields below.

=======  ==========  =================================================================
Bits     Field       Meaning
=======  ==========  =================================================================
63       last        last record of the pair
62       empty       the pair had no matching peaks; bits 49:0 are zero
61       aborted     the pair was cut by a core reset; bits 49:0 are zero
60:58    set         configuration set number of the pair
57:50    sequence    pair sequence number
49:41    range2      ``(2 * up bin + gap) mod 512``, range in half bins
40:33    gap         down bin minus up bin modulo 256, signed
32:25    up_bin      bin of the up-chirp peak
24:17    down_bin    bin of the down-chirp peak
16:12    power_exp   ``msb`` of the down peak's power
11:8     mismatch    ``m``, the power-exponent difference
7:0      score       ``|gap| + m``
=======  ==========  =================================================================

The stream follows valid/ready rules: a record is transferred on a rising
edge of ``clk_fab`` with ``pt_valid`` and ``pt_ready`` both high. Once
``pt_valid`` is high, it stays high and ``pt_data`` stays unchanged until the
record is transferred, also across a core reset.

5. Back-pressure and drops
==========================

The CFAR keeps three peak lists. Pairing holds the lists of the pair it is
working on, and the CFAR fills the third. When a chirp's CFAR must start and
no list is free, the oldest list waiting for pairing is taken back. Its pair
is dropped and counted once in ``DROPPED``, and the other list of that pair,
if it arrives, is freed without a record. An up chirp followed directly by
another up chirp is dropped the same way. A pair whose up or down chirp was
cut is dropped and counted in ``ABORTED``. A dropped pair sends no record.

6. Resets of one domain
=======================

The effect of each reset port asserted alone is given below. No port accepts
a transfer while the logic behind it is in reset, and every control output
has a defined value from the first cycle of reset. ``rst_core_n`` and
``rst_fab_n`` asserted together at any moment, however briefly, are the
power-on reset. A reset of one of them alone must therefore start at least
one fabric cycle after the other is released.

=================  =======================================================================================
Reset              Effect
=================  =======================================================================================
``rst_smp_n``      The sample FIFO is discarded on both sides. The chirp in progress at the core is cut, so
                   its pair is dropped and counted in ``ABORTED``. The core resumes at the next up-chirp
                   start after the sample side is running again. ``OVERFLOW`` is cleared.
``rst_core_n``     All core state is cleared, including counters, configuration slots and peak lists. Both
                   FIFOs are discarded. A record already presented on the stream stays presented until it
                   is transferred. Records that the point FIFO holds may still be presented for up to
                   three fabric cycles after the assertion. If the records transferred since the last
                   fabric reset leave a pair open, the fabric side then sends one record flagged last and
                   aborted with that pair's set and sequence number. After the reset the core reloads the
                   held set and waits for an up-chirp start.
``rst_fab_n``      The AHB slave and the stream output are cleared (``pt_valid`` low). The point FIFO is
                   discarded. If the core has written part of a pair, it drops the rest of that pair up to
                   and including its record flagged last, so the stream restarts at a pair boundary, and
                   that pair is counted in ``ABORTED``. A pair not yet started is sent whole. The rate
                   register, the held configuration set and the core's slots are kept. The staging
                   registers return to their reset values. A commit in progress completes.
=================  =======================================================================================

While a domain's internal reset is asserted, and so for two cycles of its
clock after the port is released, its ports take no transfer. The AHB slave
keeps ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY, reads return zero and
writes have no effect. ``pt_valid`` stays low. ADC samples are not written to
the sample FIFO. An AHB transfer in the first cycle after the internal reset
ends is taken normally. The sample FIFO and the point FIFO first complete
their flush handshake, so ADC samples are written again about 20 sample
cycles after the sample reset ends, and records flow again about 20 core
cycles after a core reset ends.

In scan mode the reset synchronizers are bypassed, so each domain reset
follows its port.
