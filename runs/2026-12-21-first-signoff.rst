.. ============================================================================
.. 2026-12-21-first-signoff.rst : first whole sign-off run on a routed database
.. ============================================================================

==============================================
Run 6: first whole sign-off on the routed trial
==============================================

1. Run
======

The routed trial of commit df34f6b (placement of commit a4e813c, spectrum
banks on the east edge) was streamed to GDS, and ``signoff run
signoff/margilan_rve.toml -j 8`` ran every check on it in all four modes
(commit 24c2c9f, 8 cores, 108 minutes, most of it in DRC while two back-end
runs shared the machine). The supply feed points were the chip's TopMetal2
crossings, 340 for VDD and 311 for VSS.

2. Results
==========

Each check is listed below with its verdict. A check marked open failed
only under a row of ``signoff/pending``. The rows for checks that now pass
were removed after this run.

============  =======  ===========================================================
Check         Verdict  Items and figures
============  =======  ===========================================================
lock          pass     2 of 2
design        pass     14 of 14
size          pass     2 of 2
bench         pass     18 of 18
coverage      pass     6 of 6
mutants       pass     2 of 2, control survivors 90, 93 and 109
equiv         pass     synthesized against final netlist
gatesim       pass     all eleven runs on the final netlist
structure     pass
placement     pass
macros        pass
grid          pass
routing       pass     router's checker and the wire trace
antenna       pass
lvs           pass     the kit's SRAMs as black boxes
ir            pass     0.20% on VDD, 0.20% on VSS, against 2%
power         pass
parasitics    pass
corners       pass
sdc           pass     every mode
constrained   pass     every mode
exceptions    pass     every mode
crossings     open     4 flush requests unlisted; reset ports unlisted in capture;
                       mux enable synchronizers gated by logic
electrical    open     109 pins over slew (3.61 ns worst), 2 over capacitance,
                       16 clock buffers with a fanout of 16
clocks        open     21 clock pins with 257 ps of slew at typical (limit 150)
slack         open     fast mode, slow corner: -1.898 ns, 68 endpoints, TNS -36.4 ns;
                       hold met in every mode and corner
rtl           open     817 of 12,051 registers differ from the RTL
drc           open     NW.b1 300, NBL.d 93, NBL.c 21 along macro side edges;
                       M3.d 8 on east pins (108 minutes)
============  =======  ===========================================================

3. Diagnosis and fixes
======================

The setup miss and 105 of the slew misses are one cause. The CFAR detector
was placed north of ``u_spectrum_pong``, south of ``u_spectrum_ping`` and in
the channel between them, and its training sum nets detoured around a
macro, for example::

  u_cfar.u_detector.training_carry[7]_reg/Q   fanout 3   0.157 pF   slew 0.99 ns
  _071193_/Y (sg13g2_o21ai_1)                 fanout 2   0.156 pF   slew 2.39 ns
  slack (VIOLATED)                                                   -1.177 (nominal RC)

At the routed stage the flow read nominal extraction and saw -1.177 ns,
while sign-off scales wire capacitance by 1.12 at the slow corner and saw
-1.898 ns. The fixes were the floorplan of DR-19 (both banks side by side on
the south edge) and a repair stage on the routed database that reads the
extraction scaled as sign-off scales it. Read that way, the routed trial
gives -1.90 ns, the figure of sign-off.

The 16 fanout misses are gated subtrees whose first buffer drives 16
sinks, and the 21 slow clock pins sit behind a leaf buffer that
legalization had pushed 270 um away, across ``u_fifo_wide``. The repair
stage splits such nets into groups of at most eight and moves such leaf
buffers next to their sinks (34 splits and 156 moves on this database).

The well markers sit along the macros' side edges, where rows were cut only
1 um from the SRAMs, whose wells come close to their sides. The 8 M3.d
markers are east-edge pins of 0.6 by 0.2 um (0.12 um2, against 0.144). The
floorplan now keeps cells 4 um from a macro's sides and draws pins 0.8 um
long; on a database placed before that, the repair stage blocks the side
strips, moves their cells out and lengthens the pins (commit b44ed7d).

The crossing findings were configuration: the flush requests, the capture
mode's reset entry and the mux selects under ``gated_by`` were added to the
sign-off configuration (commit fa69bc4).

The rtl check found 56 registers of the RTL and 33 of the netlist without a
partner. Synthesis merged equal registers (the top bit of each binary and
Gray count) and named some flattened arrays differently, and the fan-out of
those registers then differs from matching start states. A trial that
listed the merged registers under ``[[retimed]]`` still had 832 registers
differ, so that was not kept. Equivalence from the synthesized to the final
netlist passes, and the testbench passes on both netlists. Synthesis that
keeps every flop's name and merges no equal registers is the next step; it
changes the netlist, so it waits for the next layout.
