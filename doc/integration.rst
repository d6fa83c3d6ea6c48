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

The hand-off views are built by ``make handoff`` from the final database
into ``build/margilan_rve/handoff/``. The following table lists them.

==================  ==========================================================
View                Content
==================  ==========================================================
GDS                 full layout of the block, kit cells and SRAM macros included
LEF                 abstract with pins on Metal2 and Metal3 and the supply pins on TopMetal1
Liberty             timing models of the ``fast``, ``slow`` and ``shift`` modes at the slow and fast corners, one mode and corner a session
netlist             routed gate-level Verilog
SPEF                parasitics at the slow and fast corners
SDC                 each mode's constraints as read by the timing tool, from ``constraints/``
pin order           ``doc/pin_order.txt``, by edge and coordinate
==================  ==========================================================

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

5. Resets
=========

Each domain has its own asynchronous, active-low reset. The block
synchronizes the release internally. At power-on all three resets must be
asserted together for at least four cycles of the slowest running clock,
because that clears the rate register and the held configuration, which
survive a fabric reset alone. In scan mode the resets go straight from the
pins to the flops.

6. Power
========

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, with pins on its
TopMetal1 straps (2.2 um wide, 75.6 um pitch, running north to south). The
chip feeds the block where its TopMetal2 rails cross these straps. The static
IR drop of 2% of the supply is shared between the chip grid and the block,
and the block's own share is measured with feed points at those crossings,
assuming chip TopMetal2 rails running east to west, one VDD and VSS pair every 150 um (VDD at 37.5 um plus multiples of 150 um from the south edge, VSS at 112.5 um), as scripts/power_sources.tcl writes them.
