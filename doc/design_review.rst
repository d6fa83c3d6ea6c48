.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

==============================
Margilan-RVE design review
==============================

1. Scope
========

The plan was reviewed against the requirements alone, before design work, by
working concrete cases through it and recomputing its budgets. A second pass
over the plan added DR-13 to DR-17. DR-1 to DR-17 were fixed in the plan
before the RTL was written. DR-18 was found later by a probe of the RTL, and
the specification and the RTL were changed together. DR-19 was found on the
first routed database, and the floorplan was changed.

The release 1.2 clock structure changes the architecture, and it was
reviewed in the same way against the requirements, the release 1.0 RTL and
constraints of the clock block and the clock figures of release 1.1, by
reading and by the kit's timing tables. Its first draft kept the clock-gate
cells and the OR of each glitch-free mux and moved only the test mux and the
divider buffer. DR-20 to DR-24 come from that review, and the plan carries
their fixes.

2. Findings
===========

The table lists each failing case, its severity, the fix and the test or run
that covers it. Runs are those of the top-level testbench (``+test=NAME``)
unless another script is named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - On a down chirp the reference phase falls, so no resampling target is
       ever crossed and every down chirp is zero-filled. With the sign fixed,
       a target at bin 40 still shows at bin 216.
     - high
     - The phase unit negates the unwrapped phase and conjugates the beat on
       down chirps, so targets sit at R - V and R + V.
     - ``workload``, ``workload_slow`` (records of targets of known range and
       velocity)
   * - DR-2
     - The 20 reference bits did not fit the 16-bit FIFO macro, so
       full-scale reference values lost four bits.
     - high
     - ``u_fifo_wide`` holds reference I/Q and beat I, ``u_fifo_narrow`` holds
       beat Q and both flags, at one address.
     - ``fifo_fields``
   * - DR-3
     - In slow mode ``rst_core_n`` stopped the divider, so the divided clock
       that should release the core reset never ticked.
     - high
     - The divider and each mux input have their own release synchronizer on
       their raw clock, driven from the reset ports.
     - ``resets_slow``, four-state reset simulation
   * - DR-4
     - The outline was sized from the area before scan, giving about 62%
       after the tree and repair.
     - high
     - Utilization is defined once (cells and macros over the core less the
       keep-out, after scan, before the tree) and the outline comes from the
       first synthesis at 53%.
     - floorplan check on the first placement
   * - DR-5
     - Configuration reached the units at different chirps, so one pair could
       use two CFAR thresholds, and a write during a load could tear a value.
     - medium
     - Configuration is committed as a set with a request, acknowledge and
       busy bit, tagged per chirp and switched per pair.
     - ``config``, ``resets``
   * - DR-6
     - A reset of one domain corrupted traffic: a fabric reset changed the
       rate mid-chirp, a sample reset joined two partial chirps, a core reset
       dropped a presented record.
     - medium
     - The rate lives in the clock block, a FIFO reset discards both sides and
       the pair in progress, a presented record is held, a cut pair is closed
       by an aborted record.
     - ``resets``, ``resets_slow``
   * - DR-7
     - With one peak list the next CFAR overwrote the up list before pairing
       used it, also under stream back-pressure.
     - medium
     - Three lists in rotation, and a pair still held when the next down CFAR
       must start is dropped whole and counted.
     - ``backpressure``
   * - DR-8
     - A first-half store and a difference met on one delay-macro write port
       when a full-rate drain met the next block.
     - medium
     - Stores pass through as many registers as differences, so writes leave
       in input order, one per cycle at most.
     - ``fifo_fields`` (back-to-back full-rate frames), address-collision
       assertion in ``rve_fft``
   * - DR-9
     - The divided core clock's insertion delay had no margin once OpenSTA
       traced it through the mux enable register.
     - medium
     - ``clk_core_div2`` is a combinational generated clock on the core mux
       output, and the budget is 1.1 ns for the root chain and 1.8 ns below.
     - insertion-delay script, slow mode
   * - DR-10
     - A macro clock lead of 0.5 ns used up the 0.6 ns skew budget.
     - medium
     - Macro clock pins are balanced with the flops, any lead is at most
       0.2 ns and counts in the skew, macro inputs carry hold delay.
     - skew script over every sink, macros included
   * - DR-11
     - ``PEAKS`` alone cannot bring the design to 35,000 instances.
     - medium
     - The first synthesis counts each unit, ``PEAKS`` is set within 8 to 24,
       and the planned size is corrected rather than padded or cut.
     - cell count by unit in ``runs/``
   * - DR-12
     - Without an interlock the new input's enable could rise while the old
       one was still high, leaving a 0.5 ns runt.
     - medium
     - Each enable rises only after the other has been seen low on its own
       clock.
     - ``rate_switch``, ``rate_switch_phase``, pulse-width assertions in
       ``rve_clock_mux``, ``make rate-switch-final`` on the timed netlist
   * - DR-13
     - With pairing stalled on pair 0, a second commit could overwrite the
       set that pair 0 still uses, and with one set a commit during pair 1
       changed the set under it.
     - high
     - Two slots with use counts. A set loads only into the slot that no
       chirp in flight uses, and the acknowledge waits for the load.
     - ``config``
   * - DR-14
     - A second rate write during a switch opened both clock gates and left
       a 1 ns low time.
     - high
     - ``RATE`` refuses writes with ERROR until both muxes report the
       requested input on and the other off.
     - ``rate_switch``, ``make rate-switch-final`` on the timed netlist
   * - DR-15
     - A reset of one side of an asynchronous FIFO changed its Gray pointer to
       zero in one step, so the other side could read old entries as new
       before the discard arrived.
     - high
     - Flush request and acknowledge. The other side holds its pointer at zero
       while it sees the request, and the requester resumes only after the
       acknowledge and a zero pointer.
     - ``resets``, ``resets_slow``
   * - DR-16
     - Bins below zero wrap, so a near, fast target (range 12, Doppler 20)
       shows at up bin 248 and was paired with a gap of 216.
     - medium
     - The gap is the down bin minus the up bin modulo 256, read as signed,
       and the range is twice the up bin plus the gap, modulo 512.
     - ``workload`` (target at range bin 12, Doppler offset 20)
   * - DR-17
     - Scan capture pulses all three trees, but no mode timed the paths
       between them, so hold races between trees went unchecked.
     - medium
     - A capture timing mode (``scan_mode`` 1, ``scan_en`` 0, ``scan_clk`` on
       all trees, no asynchronous groups) is timed on the routed database.
     - capture mode in the flow's timing reports
   * - DR-18
     - Back-to-back chirps of a few samples each are zero-filled at one point
       a cycle, so their frames reached the power unit faster than the CFAR
       freed the spectrum banks (four chirps of 3 samples).
     - low
     - A chirp starts no earlier than 512 core cycles after the previous
       start. Full chirps are 717 cycles apart and never wait.
     - ``short_chirps``, ``make frame-spacing``
   * - DR-19
     - The spectrum banks faced each other across a 120 um channel at the
       east edge. The CFAR detector did not fit in the channel and was placed
       north of ``u_spectrum_pong`` and south of ``u_spectrum_ping`` as well,
       so its training sum paths detoured around a macro (fast mode setup
       -1.18 ns after routing, pins with 3.6 ns slew).
     - high
     - Both banks sit side by side on the south edge, pins up, with the power
       unit and the CFAR above them. The stream pins move to the lower half
       of the east edge.
     - floorplan check; routed timing in ``runs/``
   * - DR-20
     - The draft priced the OR at 0.19 ns, its delay into a test mux input.
       At the root, ``or2_1`` drives the root buffers (about 40 fF) and takes
       about 0.30 ns from gate B, so slow mode came to about 3.02 ns over a
       1.70 ns tree.
     - high
     - NAND gating joined by a NAND, priced at the root's load (0.30 ns for
       both cells), and the divider's inverted output on the b-side NAND
       with no buffer.
     - clock report at the clock-tree stage and after routing, with the root
       chain's stage delays in the release 1.2 run record
   * - DR-21
     - In scan mode the divider in reset holds its inverted output high, so
       gate B's latch stays opaque with its power-up value. A value of 1
       holds the OR output and every core flop high, and ``scan_clk``
       reaches none of them. A slow sample clock left high by the tester
       does the same.
     - high
     - NAND gating, which holds no state, with ``scan_mode`` forcing enable b
       low and enable a high after the enable flops, and the divider held in
       reset in scan mode.
     - four-state reset simulation, scan shift run with ``clk_smp_s`` and
       ``clk_core`` resting high, ``make clock-block``, ``make
       scan-capture-final``
   * - DR-22
     - The mode files set case analysis on both gate enables, and a constant
       pin gets no clock-gating check, so the enables' setup and hold
       against the clocks they gate were never timed. The draft also put a
       test mux between the enable flop's clock and the gate's clock.
     - medium
     - Each enable flop is clocked on the falling edge of the input that it
       gates and sits beside its NAND. Each mode stops the unselected input
       with ``set_disable_timing`` on its NAND's clock arc, so the selected
       input's gating setup and hold are timed in every mode.
     - sign-off timing in every mode, with the clock-gating checks listed in
       the release 1.2 run record
   * - DR-23
     - The draft asked only that no phase come out shorter than in release
       1.1, whose phases already missed half the faster period at every
       measuring point (run 30, slow corner: core root low 3.526 ns,
       ``adc_clk`` high 4.985 ns).
     - high
     - Both phases at both corners, at each mux output, tree root and
       ``adc_clk``, are held to half the faster input's period, and the
       chain's cells are chosen with a rise-fall budget at their loads.
       Release 1.1's phases are only a floor.
     - ``make rate-switch-final`` on the routed netlist at both corners
   * - DR-24
     - The divided clock was defined on the divider buffer that the draft
       removes. Defined on a gate pin, it would leave the b-side
       synchronizers unclocked, and the scan case analysis on the buffer and
       the source of ``adc_clk`` (the sample test mux output) would match
       nothing or the wrong clock.
     - medium
     - ``clk_core_div2_src`` and the scan case analysis on the divider's
       ``Q_N``, which drives the b-side NAND, synchronizers and enable flop,
       and ``clk_core_div2`` and the source of ``adc_clk`` on the mux output
       NANDs. A clock-tree run shows that the tree step accepts a generated
       clock on ``Q_N``.
     - constrained and clock checks of the sign-off command in every mode,
       and the first clock-tree run with no unclocked register
