.. ============================================================================
.. 2026-12-21-south-floorplan.rst : repair stage and the spectrum banks moved
.. ============================================================================

=========================================================
Runs 8 to 10: repair on the routed database, new floorplan
=========================================================

1. Runs
=======

Run 8 tried the repair stage on the routed database of run 6. Run 9 placed
and routed the design again with the spectrum banks on the south edge
(floorplan of commit 59a04f2, clock and routing stages of commit 24c2c9f,
repair stage of commit b44ed7d, 8 threads) and ran the whole sign-off on
it. Run 10 is a second repair round on run 9's database (commit 8eb8642).
All ran in scratch build folders while other runs shared the machine.

2. Run 8: repair on the old floorplan
=====================================

Read with the extraction scaled as sign-off scales it, the routed trial
gave -1.90 ns, sign-off's figure. Sizing and pin swaps took it to -1.25 ns;
the resizer could not buffer with a SPEF loaded (``RSZ-0075
makeBufferedNet failed``), and adding placement estimates on top stopped it
(``EST-0104 inconsistent parasitics state``). The first attempt stopped in
detailed routing::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1930.08, 791.49) end=(1930.56, 804.3), layer Metal2 on net net1192

because extraction in the same session had rewritten the wires. Extraction
moved to a session of its own (``flow/extract.tcl``). The second attempt
routed 513 nets to zero violations and then stopped on a command that
OpenROAD read from its standard input after the routing; every session now
reads an empty one. The floorplan change made the old database moot, so
run 8 was not taken further.

3. Run 9: spectrum banks on the south edge
==========================================

With both banks side by side on the south edge, global routing had no
overflow and 5.72 m of wire (6.02 m before), and detailed routing ended
with no violation after one antenna pass. The repair stage moved 32 cells
out of the macro side strips, lengthened 264 pins, split 24 clock nets,
moved 104 leaf clock buffers, resized 6 cells and added 21 hold buffers.

The table gives sign-off's timing before and after the floorplan change
(fast mode, slow corner for setup, fast corner for hold).

=============================  ===========  ===========
Figure                         Run 6        Run 9
=============================  ===========  ===========
Setup WNS (ns)                 -1.898       -0.051
Setup TNS (ns)                 -36.4        -0.058
Endpoints missing setup        68           2
Hold WNS (ns)                  +0.009       -0.020
Pins over slew                 109          0
Pins over capacitance          2            9
Clock buffers over fanout 8    16           0
Clock pins over 150 ps         21           2
IR drop VDD / VSS (%)          0.20 / 0.20  0.16 / 0.15
=============================  ===========  ===========

The two setup misses are in the twiddle unit of FFT stage 0; the hold
misses are scan data inputs (``SCD``) of the phase unit, fed from the
sample FIFO's output register, in fast, slow and shift. The nine capacitance
misses are ``u_spectrum_ping`` data outputs driving long wires up to the
CFAR (90 fF against the SRAM's 64 fF). The two slow clock pins belong to a
leaf cluster of ``u_phase`` that took one flop across ``u_fifo_wide``.

The clock report found the sample tree at 3.08 ns: the tree builder had
moved the sample test mux across ``u_fifo_wide`` from the OR gate of the
glitch-free mux, whose output detoured about 900 um (0.19 pF, 0.81 ns in the
mux). The sample and fabric port buffers had also been moved off their pins
by the leaf-buffer rule.

4. Run 10: second repair round
==============================

The second round ran on fresh extraction with wider margins (setup 0.10 ns,
hold 0.08 ns). It buffered the nine overloaded drivers, moved the sample
and core test muxes and their first buffers back beside their OR gates, put
the sample port buffer back beside its pin, resized 2 cells and added 269
hold buffers. Its starting figures, read by the repair stage from the
scaled extraction, equalled sign-off's figures of run 9 (setup -0.051 ns,
TNS -0.058 ns; hold -0.020 ns, TNS -0.107 ns).

The table gives sign-off's worst slack of run 10 by mode and corner.

=========  ================  ================  ================  ================
Mode       Setup slow (ns)   Setup fast (ns)   Hold slow (ns)    Hold fast (ns)
=========  ================  ================  ================  ================
fast       +0.045            +4.235            +0.179            -0.017
slow       +0.612            +4.327            +0.179            -0.017
shift      +0.214            +4.425            +0.179            -0.017
capture    +0.214            +4.425            +0.179            -0.017
=========  ================  ================  ================  ================

DRC found no marker (the well and pin-area markers of run 6 are gone), LVS
is clean, IR drop is 0.16% on VDD and 0.15% on VSS, and power is 109.8 mW
at the workload. The sign-off run took 86 minutes, most of it in DRC.

Setup is met in every mode. One hold path misses by 17 ps at the fast
corner in every mode: ``u_ingress.u_read_sync.q[8]_reg/Q`` to the scan data
input of ``u_ingress.write_gray[0]_reg``, a chain hop that the round's hold
repair judged met on estimated parasitics. One ``u_spectrum_ping`` output
is 0.16 fF over its 64 fF limit, and the divider's clock pin and one gate's
clock pin reach 189 ps of slew at typical, because the core port buffer on
the north edge drives the 800 um wire to the root chain alone. The clock
stage now adds a second buffer beside the chain (commit 72e661b, tried at
the tree stage only). The clock report gives a sample insertion of 2.11 ns,
down from 3.08 ns, and a fabric insertion of 2.00 ns.
