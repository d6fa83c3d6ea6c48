.. ============================================================================
.. integration.rst : integration notes for the chip team
.. ============================================================================

=====================================
Margilan-RVE integration notes
=====================================

1. Block
========

Margilan-RVE is one hard block, ``margilan_rve``, placed once on the chip.
Its die is 2211.84 um by 1704.78 um with a 300 um square keep-out in the
south-west corner for the sample-clock PLL. The block routes signals on
Metal1 to Metal5 and its grid on Metal5 and TopMetal1. TopMetal2 is left to
the chip.

2. Views
========

The hand-off views are built by ``make handoff`` from the signed-off
database (``build/margilan_rve/final.odb`` and its GDS) into
``build/margilan_rve/handoff/``, and ``make handoff-check`` reads every view
back. The following table lists the views.

=================================  ==============================================================
File                               Content
=================================  ==============================================================
``margilan_rve.gds``               full layout, kit cells and SRAM macros included, as ``make gds`` streams it
``margilan_rve.lef``               abstract: signal pins on Metal2 and Metal3, supply pins on TopMetal1, occupied layers blocked
``margilan_rve.v``                 routed gate-level netlist, signal ports only, without fill and decap cells
``margilan_rve_supply.v``          every cell, fill and decap included, with ``VDD`` and ``VSS`` ports and supply pins
``margilan_rve_CORNER.spef``       parasitics at the ``slow``, ``typical`` and ``fast`` corners
``margilan_rve_MODE.sdc``          constraints of the ``fast``, ``slow``, ``shift`` and ``capture`` modes as the timer reads them
``margilan_rve_MODE_CORNER.lib``   timing models of the four modes at the slow and fast corners
``margilan_rve_scan.json``         scan chain description, section 7
``pin_order.txt``                  copy of ``doc/pin_order.txt``
=================================  ==============================================================

2.1 Building the views
----------------------

The views come from one database and are built in the order below. Every
step runs in an OpenROAD session of its own and logs to
``build/margilan_rve/logs/handoff_*.log``.

1. One session writes the abstract, both netlists and the parasitics. The
   kit's extraction rules are nominal only, so the block is extracted once
   and each corner is a copy with every capacitance scaled by 1.12 (slow),
   1.00 (typical) or 0.88 (fast), the factors with which sign-off takes the
   slow corner at maximum and the fast corner at minimum RC. Resistance is
   not scaled.
2. One session a mode reads the mode's constraints from ``constraints/``
   with both corners and their parasitics loaded and writes them with
   ``write_sdc``. Every port budget that counts from the mean clock arrival
   then names its reference register, chosen at both corners as in sign-off.
   The SDC names inner pins and is meant for timing the netlist flat.
3. One session for each mode and corner writes a timing model (section 2.2).
4. ``make scan-description`` writes the scan chain description (section 7).

``HANDOFF_DATABASE`` and ``HANDOFF_GDS`` name another database and GDS.
``HANDOFF_PARASITICS=placement`` takes the placement estimate in place of
extraction, for a database that is not routed yet.

2.2 Timing models
-----------------

Each model is written by ``write_timing_model`` in a session with one mode
and one corner loaded, because with several corners loaded the fast view
takes the slow corner's clock-to-output and hides hold misses at the chip.
The constraints are the mode's own, derived at run time by
``scripts/model_sdc.tcl`` without ``set_driving_cell`` and ``set_load``.
Otherwise the tool counts the driving cell into every input arc and the
block's 20 fF into every output table, and the chip's own driver and load
would then count twice. Inputs are ideal in the model and outputs are
tables over load, so the chip times its own drivers against the model's pin
capacitances and adds its own loads.

The tool relates a generated clock on an output port to itself.
``scripts/model_forwarded_clock.py`` therefore rewrites the arcs of
``adc_clk`` as one positive-unate arc from the mode's sample clock port
(``clk_smp_f`` in fast, ``clk_smp_s`` in slow, ``scan_clk`` in shift and
capture). At the chip, ``adc_clk`` is defined as a generated clock on the
model's ``adc_clk`` pin with that port as its source, and the ADC bus is
timed against it.

``write_timing_model`` leaves ``set_timing_derate`` out, so every arc holds
the block's delays at its corner without on-chip variation. The chip
applies its own 5% derate to the model's delay arcs, which puts the output
timing within a few picoseconds of the flat block's. The setup and hold arcs
of the inputs carry no derate, so with derates at both levels they read
optimistic by 5% of the block's own path from the pin and of the capture
clock's latency. The chip must keep that margin at the block's inputs, or
time them flat with the netlist, SPEF and SDC. The figure is given in
section 2.3.

Ports timed only by latency-free bounds (the resets, and ``scan_in`` in
the functional modes) have no budget of their own, and their model arcs
count the capture clock's latency that those bounds leave out. The chip
times them from the SDC.

The model constraints differ from the mode files in two ways, and the
hand-off SDC keeps the mode files as they are. ``adc_clk`` is a
combinational generated clock there, because otherwise the timer also
traces its late latency through the sample mux's falling-edge enable flop
into the gate NAND, which puts about 1.9 ns on the late latency at the slow
corner although no clock edge takes that path while the mux is settled.
The arcs from the clock block's non-clock inputs (``scan_mode`` at the test
muxes, the mux enables) to its clock outputs are disabled, because the
timer takes a clock pin's late slew from those arcs too, and the late clock
would then run up to 60 ps behind the early one in the model. In the SDC,
the same late latency makes ADC-bus setup about 1.8 ns pessimistic, which
errs on the safe side.

2.3 Read-back checks
--------------------

Every view is read back by a check, and every check has a target that
shows it failing on one bad view. The checks are listed below.

==========================  ============================================================  ================================================
Target                      Check                                                         Bad view in the ``-fault`` target
==========================  ============================================================  ================================================
``handoff-check-layout``    GDS top cell alone, every master of the supply netlist        GDS without the single-port SRAM master
                            present, not empty and placed as often as the netlist has     LEF with ``pt_valid`` moved 10 um
                            it; LEF size equal to the GDS extent; LEF pins, GDS pin
                            labels and the pin order name the same pins on the same
                            layers at the same places
``handoff-check-netlist``   both netlists read and link without a warning, ports equal    netlist without one inverter
                            to the pin order, instance count equal to the database's
                            cells with a signal pin (every cell in the supply netlist);
                            in the supply netlist every cell on ``VDD`` and ``VSS`` and
                            every signal connection kept
``handoff-check-spef``      each corner reads without a warning and leaves no loaded      fast SPEF left unscaled
                            driver unannotated; net count equal, total capacitance
                            1.12, 1.00 and 0.88 of the typical one within 0.01%
``handoff-check-sdc``       each mode reads on the netlist without a warning, defines     fast SDC naming a missing pin
                            ``adc_clk`` and sets port delays
``handoff-check-models``    each model in a top of its own against the flat block in      fast model at the slow corner written from the
                            the same mode and corner (below)                              mode's SDC with its driving cell and load
``scan-description``        every chain traced from its ``scan_in`` to its ``scan_out``   database with two scan inputs of chain 0 swapped
                            against the chain report (section 7)
==========================  ============================================================  ================================================

``make handoff-fault`` runs every fault target. The model check
(``scripts/check_model.tcl``) times the flat block with its parasitics and
the model's constraints, the block's 20 fF loads put back, and records the
worst setup and hold slack through every port. It then writes the same
constraints for a top that holds only the model: clocks on ports, the
generated ``adc_clk`` from its master's port, port delays with their
reference register's clock arrival added in, and the loads. OpenSTA times
that top, and every port with a budget of its own must give the flat
block's setup and hold slack within 30 ps, with derates off at both levels.
The same comparison with 5% derates at both levels gives the input margin
of section 2.2 and is reported without a judgement.

The checks ran on the final database of run 44, the release run of
release 1.3 (the run record of that release gives the details; earlier
trials are in the hand-off trial's record). At three threads, beside the
sign-off run, ``make handoff`` and ``make handoff-check`` took 18 min
together. Every check passed. The GDS held 938,761 instances of 79 cells,
the supply netlist 245,730 instances (95,847 with a signal pin, as in the
netlist), with 264 signal pins alike in LEF, GDS and pin order. Each SPEF
held 95,342 nets (617.0 pF typical). The scan description held 24 chains of
12,229 flops, with 23 flops left out.

The model check gave the worst differences below, as the model's slack less
the flat block's, over 394 port checks in the functional modes and 493 in
the scan modes. The check holds every port within 30 ps without derates.
With 5% derates at both levels the inputs read optimistic by up to 0.28 ns
at the slow corner and 0.11 ns at the fast corner, which is the margin of
section 2.2 on this database.

=======  ======  ===================  ===================  =======================
Mode     Corner  Setup, no derate     Hold, no derate      Input setup, 5% derates
=======  ======  ===================  ===================  =======================
fast     slow    +0.5 ps              +1.6 ps              +241 ps
fast     fast    +0.6 ps              -0.6 ps              +96 ps
slow     slow    +0.6 ps              +1.6 ps              +241 ps
slow     fast    +0.6 ps              -0.6 ps              +96 ps
shift    slow    +0.8 ps              +14.9 ps             +280 ps
shift    fast    +0.7 ps              +2.9 ps              +106 ps
capture  slow    +0.8 ps              +14.8 ps             +234 ps
capture  fast    +0.7 ps              +2.9 ps              +94 ps
=======  ======  ===================  ===================  =======================

In shift and capture the resets also reach the raw-clock release
synchronizers under a latency-free bound, and there the model read 0.22 ns
(slow corner) and 0.11 ns (fast corner) optimistic without derates, which is why those three
ports are reported and not judged (section 2.2).

3. Pins
=======

The pins are grouped by edge as below. The exact order and positions are in
``doc/pin_order.txt``, generated from the placed database.

=======  =====  ===========================================================
Edge     Pins   Interfaces
=======  =====  ===========================================================
west     47     ADC bus and the forwarded ``adc_clk``
north    56     core and fabric clocks, resets, scan
east     159    point stream on the lower half, AHB-Lite slave on the upper half
south    2      ``clk_smp_f`` and ``clk_smp_s``, just east of the keep-out
=======  =====  ===========================================================

Inputs are timed as driven by ``sg13g2_buf_2`` and outputs as loaded with
20 fF.

4. Clocks and modes
===================

The chip supplies ``clk_core`` (140 MHz), ``clk_smp_f`` (100 MHz) and
``clk_smp_s`` (50 MHz) from the sample PLL, ``clk_fab`` (80 MHz) and
``scan_clk`` (25 MHz). The block divides ``clk_core`` itself for slow mode.
Both PLL outputs must keep running through a rate change, because each
glitch-free mux switches off the old input on that input's own clock. The
timing modes are ``fast``, ``slow``, ``shift`` and ``capture``, described in
the implementation plan, section 2.2.

Software changes the rate by writing ``RATE`` bit 0 and then polling
``RATE`` until the busy bit (bit 8) is clear and bits 16 and 17 show both
muxes on the requested input. A write while the busy bit is set gets an
ERROR response and changes nothing, so software must not write ``RATE``
again before the switch is done. On the timed netlist of the release
database (run 44) each switch ended within 59.8 ns at the core mux and
81.9 ns at the sample mux at the slow corner (the limits are 8 cycles of the slower
clock, 114.3 ns at the core mux and 160 ns at the sample mux).

5. Resets
=========

Each domain has its own asynchronous, active-low reset. The block
synchronizes the release internally. At power-on all three resets must be
asserted together for at least four cycles of the slowest running clock,
because that clears the rate register, the held configuration and the core's
status snapshot, which survive a fabric or core reset alone. Any overlap of
``rst_core_n`` and ``rst_fab_n`` is a power-on reset, so a reset of one of
them alone must start at least one fabric cycle after the other is released.
In scan mode the resets go straight from the pins to the flops.

6. Power
========

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, with pins on its
TopMetal1 straps (2.2 um wide, 75.6 um pitch, running north to south). The
chip feeds the block where its TopMetal2 rails cross these straps. The static
IR drop of 2% of the supply is shared between the chip grid and the block,
and the block's own share is measured with feed points at those crossings,
assuming chip TopMetal2 rails running east to west, one VDD and VSS pair
every 150 um (VDD at 37.5 um plus multiples of 150 um from the south edge,
VSS at 112.5 um), as ``scripts/power_sources.tcl`` writes them. TopMetal2
belongs to the chip, and the block draws nothing on it. The drop measured
so is 0.11% on VDD (1.35 mV) and 0.10% on VSS (1.23 mV) on the release
database (run 44).

The table below gives the block's power at the workload in each functional
mode, from ``make power-modes`` on the release database (run 44) at the typical
corner with extracted parasitics. Slow mode halves the power, which is what
the sensor head's thermal budget asks of it.

============================================  ==============  =============
Figure                                        Fast mode       Slow mode
============================================  ==============  =============
core and sample tree clocks (MHz)             139.7 and 99.8  70.6 and 50.4
total power (mW)                              83.61           40.64
clock tree cells and clock gates (mW, share)  20.53 (24.6%)   10.57 (26.0%)
registers (mW, share)                         41.40 (49.5%)   20.19 (49.7%)
combinational logic (mW, share)               10.77 (12.9%)   4.69 (11.5%)
SRAM macros (mW, share)                       10.91 (13.0%)   5.19 (12.8%)
flops behind a clock gate                     68.3%           68.3%
flops behind an open gate, time-weighted      16.1%           14.9%
flops behind a closed gate, time-weighted     52.2%           53.4%
leakage, typical corner (mW)                  0.022           0.022
leakage, slow corner (mW)                     0.078           0.079
============================================  ==============  =============

7. Scan test
============

The block has 24 scan chains, each in one clock domain and shifted on
``scan_clk`` (25 MHz, rising edge). ``make scan-description`` traces every
chain in the database, from its ``scan_in`` port through the scan data
input of each flop to its ``scan_out`` gate, checks each flop's scan enable
against ``scan_en`` and the chain against ``build/margilan_rve/reports/scan_chains.txt``,
and writes ``margilan_rve_scan.json``. It writes nothing when a chain forks,
loops, changes domain or differs from the report, or when a flop is left
out of scan for no known reason. The file holds the fields below.

======================  ==================================================================
Field                   Content
======================  ==================================================================
``chains``              for each chain its ports, length, domain, functional clocks, tree
                        root and flops in order from ``scan_in``, and the links that invert
``excluded``            every flop left out of scan, with its clock and the reason
``test_modes``          the port values in setup, shift and capture
``shift_clock``         port, period and active edge
======================  ==================================================================

The port values in test are the following. Setup comes once, before the
first load. In capture the tester drives the resets and the data ports, and
each ``scan_clk`` pulse clocks all three trees.

=======================================================  =====  =====  =======
Port                                                     Setup  Shift  Capture
=======================================================  =====  =====  =======
``scan_mode``                                            1      1      1
``scan_en``                                              1      1      0
``clk_core``, ``clk_smp_f``, ``clk_smp_s``, ``clk_fab``  0      0      0
``rst_core_n``, ``rst_smp_n``, ``rst_fab_n``             0      1      driven
=======================================================  =====  =====  =======

The flops left out of scan are the release and enable synchronizers and the
two gate enable flops of each glitch-free clock mux, the divider and its
release synchronizer (23 flops). In scan mode the fast side of each mux runs
on ``scan_clk`` through its test mux, the slow side of the sample mux on
``clk_smp_s`` and that of the core mux on the divider, which is held in
reset. ``scan_mode`` forces each mux's fast enable high and its slow enable
low after these flops, so no value that they hold can stop ``scan_clk`` on
its way to the trees, whether the functional clocks run, rest low or rest
high. The setup reset still gives them known values, which the four mux
status flops (``u_clocks.u_status_sync.sync_stage1``) on the fabric chain
capture.

The SRAM wrappers hold every macro idle in scan mode, so a macro's read
data keeps whatever the last functional read left there, and no pattern
can set it. The 160 flops that take that data with no logic in between are
therefore unknown after every capture, and ATPG must treat them so. They
are listed in the following table. The sample FIFO's capture register
(``u_sample_fifo.capture_wide`` and ``capture_narrow``, 46 flops) takes its
macros' read data in the same way, but behind a clock gate, so it is
unknown only in patterns that open that gate.

=========================  =====  ===================================
Register                   Flops  Macro
=========================  =====  ===================================
``u_fft.u_stage0.stored``  32     ``u_fft.u_delay128.u_macro``
``u_fft.u_stage1.stored``  32     ``u_fft.u_delay64.u_macro``
``u_fft.u_stage2.stored``  32     ``u_fft.u_delay32.u_macro``
``u_power.captured``       64     ``u_power.u_spectrum_ping.u_macro``
                                  and ``u_spectrum_pong.u_macro``
=========================  =====  ===================================
