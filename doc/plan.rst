.. ============================================================================
.. plan.rst : Margilan-RVE clocking, floorplan and budgets
.. ============================================================================

==========================================
Margilan-RVE implementation plan
==========================================

1. Design
=========

Margilan-RVE is implemented flat as the sign-off level ``margilan_rve`` in
IHP SG13G2, with seven SRAM macros and about 35,000 placed instances at
``PEAKS`` = 16. The functional specification is in the functional
specification (sections 1 to 8), and the ports and registers in the
interface description. This plan gives the clock structure, the timing modes,
the floorplan, the power grid, the test structure and the budgets that the
constraints and the flow are written against.

2. Clocks
=========

2.1 Clock structure
-------------------

The core and sample trees each have one root at the output NAND
(``u_join``) of their glitch-free mux, and the fabric tree has its root at
its test mux. The clock block's structure and behaviour are given in the
functional specification, section 8. The clocks below are the names that
the constraints use. No other name times a register.

======================  ==================================================  ==========  ===========================================
Clock                   Source                                              Period      Relation
======================  ==================================================  ==========  ===========================================
``clk_core``            port, north edge                                    7.143 ns    asynchronous to all but its own divider
``clk_core_div2_src``   divider output ``u_divider.u_cell/Q_N``             14.286 ns   clocks input b of the core mux
``clk_core_div2``       core mux output ``u_core_mux.u_join``, slow mode    14.286 ns   exclusive with ``clk_core`` behind the mux
``clk_smp_f``           port, south edge by the keep-out                    10.0 ns     asynchronous to core and fabric
``clk_smp_s``           port, south edge by the keep-out                    20.0 ns     exclusive with ``clk_smp_f`` behind the mux
``clk_fab``             port, north edge                                    12.5 ns     asynchronous
``scan_clk``            port, north edge                                    40.0 ns     every register in shift mode
``adc_clk``             output port ``adc_clk``                             as master   forwarded muxed sample clock
======================  ==================================================  ==========  ===========================================

``clk_core_div2_src`` is a divide-by-2 generated clock of the ``clk_core``
port, defined on the inverted output of the divider flop. That pin drives
the core mux's b-side gate, its release and enable synchronizers and its
enable flop with no buffer, so every register on input b has a clock. The
clock exists in the functional modes only. In shift and capture the divider
is held in reset and its output carries a case analysis of 1.

``clk_core_div2`` is a combinational generated clock on the core mux output
with ``clk_core_div2_src`` as its master, defined in slow mode only. It
gives the slow core tree the name that the sign-off limits use, and its
latency is traced along the clock path alone. ``adc_clk`` is generated on
its output port with the sample mux output as its source and the mode's
sample clock as its master (``clk_smp_f``, ``clk_smp_s``, or ``scan_clk``
in shift and capture).

The rate is held in a flop, so no mode sets a case analysis on the mux
enables. Each mode instead stops the unselected input of both glitch-free
muxes with ``set_disable_timing`` on the clock arc (A to Y) of that input's
gate NAND, and the clock-gating setup and hold of the selected input's
enable against its own clock are timed in every mode.

2.2 Timing modes
----------------

The three sign-off modes are timed on one routed database with one clock
tree. A fourth mode times scan capture.

=========  ======================================  ===================  ===============================================
Mode       Case analysis                           Gate arcs stopped    Clocks on the registers
=========  ======================================  ===================  ===============================================
fast       ``scan_mode`` 0, ``scan_en`` 0          ``u_gate_b``         ``clk_core``, ``clk_smp_f``, ``clk_fab``
slow       ``scan_mode`` 0, ``scan_en`` 0          ``u_gate_a``         ``clk_core_div2``, ``clk_smp_s``, ``clk_fab``
shift      ``scan_mode`` 1, ``scan_en`` 1,         ``u_gate_b``         ``scan_clk`` on all three trees
           divider output 1
capture    ``scan_mode`` 1, ``scan_en`` 0,         ``u_gate_b``         ``scan_clk`` on all three trees, no
           divider output 1                                             asynchronous groups
=========  ======================================  ===================  ===============================================

The capture mode exists because a capture pulse clocks all three trees at
once, so paths between trees (Gray pointers into synchronizers, for example)
are real hold paths in test even though they are asynchronous in function.

3. Budgets
==========

3.1 Period
----------

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. On-chip
variation is 5% early and late on cells and nets. At the slow corner a scan
flop adds about 0.18 ns to a path, so the unit-level logic budget with ideal
clocks is about 5.5 ns of the 7.143 ns core period.

The repair rounds on the routed database stop at 0.1 ns of setup margin.
The trim stage then sizes up the logic cells of fast-mode paths with less
than 0.5 ns of slack at the slow corner, on extracted parasitics, and keeps
every register at its size, because a faster clock-to-output would take
hold slack from the scan paths that fast mode does not time.

Nets of high fanout are built as trees at placement. The four reset nets
(11,185 sinks on the core reset) and ``scan_en`` (12,324 sinks) are cut
into clusters of at most 8 by the same bisection as the clock trees, each
behind a buffer sized for 0.2 ns of slew at the slow corner, with repeaters
beyond 400 um. The buffers that placement repair adds on other nets are
stepped up in size until their output slew is under 0.2 ns, because the
repair inserts them at the smallest size and later steps only resize cells
on failing paths.

3.2 SRAM paths
--------------

At the slow corner the macros' clock-to-output is 5.25 to 5.43 ns for the
loads here, or up to 5.70 ns with the 5% derate. Of the 7.143 ns period this
leaves about 1.1 ns for the wire, the capture flop's setup, the 0.21 ns
uncertainty and clock skew. Each read port is therefore captured in flops
with no logic in between, placed within about 30 um of the pins. Address and
data hold at the macro inputs is up to 1.03 ns at the slow corner, so the
write and address paths carry hold delay cells. The macro clock pins are
balanced with the flops, and any lead of a macro clock is at most 0.2 ns and
counts in the skew figure.

3.3 Clock tree
--------------

The insertion delay is measured from the clock port through the divider and
the muxes to every sink, macros included. The targets are 3.0 ns for the
core tree and 2.7 ns for the sample and fabric trees, with at most 0.6 ns of
skew in every domain and mode, and at most 150 ps of clock slew at typical
on every clock pin.

Each tree is built by ``flow/clock_tree.tcl`` rather than by the tree
builder. The sinks below each driver are cut by recursive bisection into
clusters of at most 8, the kit's fanout limit, and each cluster gets a
buffer at its centre, sized for its estimated load. The buffers are
clustered again until the driver can take them. A clock gate whose sinks
lie on both sides of a macro is first cloned, one copy for each side on the
same clock and enable nets, and each copy is placed among its own sinks. A
gate that drives its subtree directly enters the level that matches the
height of that subtree. A gate that drives it through a top buffer joins
the tree one level higher, with the gate and its top buffer counted as one
level, because the pair (0.22 and 0.20 ns at the slow corner in run 30) is
later than one buffer. The macro clock pins are sinks of the leaf level
beside the flops. No clock wire runs longer than the repeater distance.
Delay buffers are then added ahead of subtrees whose sinks all arrive
early, level by level from the root, until the spread is within 0.3 ns,
and delay buffers that the spread no longer needs are taken out.

A cluster never straddles a macro. Signals cross a macro only on Metal5,
which runs east-west, so sinks above and below a macro are cut apart along
it before the count split, and a net that must still pass one is estimated
with its route around the nearer end that lies off the core's edge.
Repeaters on a long branch are laid along an L whose north-south leg
crosses no macro, or else around the nearer passable end, and clock wires
are routed on Metal3 to Metal5, since Metal2 has four times the resistance
of Metal4.
Drivers are sized on 1.15 times the estimated load, the largest ratio of
extracted to estimated load on 99% of the clock nets of the first release,
once the nets that detour around a macro are left out. A group over 0.40 pF
is split at its own level, and a clock gate drives its subtree directly
only below 20 fF.

The repair rounds on the routed database mend a clock edge still over
0.20 ns of slew at the slow corner at its own level, with a larger driver
or with a copy of the driver on the same input net, and never add a cell
in series. A driver fed by a clock gate gets no copy, because the copy
doubles the weak gate's load and delays its whole subtree. The skew below
the tree roots is written at the clock-tree stage and at global route,
where the goal is 0.45 ns to leave room for routing and repair, and at the
start of each repair round, which fails when the round before it let a
domain's skew grow by more than 10 ps.

The clock-control cells of each domain (divider, glitch-free mux with its
synchronizers and enable flops, and test mux) are placed as one group at
the point that makes the longest route from the clock port to a flop
shortest. For the core tree that route is 3,045 um, so the insertion delay
is bound by the wire and the cells along it rather than by the number of
sinks. Each mux input drives its gate NAND and its enable flop's inverter
directly, and its release and enable synchronizers sit behind one buffer of
their own, so the gate's clock net stays light.

The core root chain runs from the ``clk_core`` pin through the port wire,
the port inverter pair and one repeater to the mux group. In fast mode it
continues through the test mux's two NOR cells into the gate NAND of input
a, and in slow mode through the divider, whose clock pin sits on the same
wire, into the gate NAND of input b. Both end in the join NAND, which is the
tree root. The budget of each stage at the slow corner, routed and
extracted, is given below beside the figures of the release 1.1 chain (run
30). The limit is 3.0 ns in both modes.

=================================  =========  =========  ==============================================
Stage                              Fast mode  Slow mode  Release 1.1, run 30
=================================  =========  =========  ==============================================
chain from the pin to the mux      0.52 ns    0.52 ns    0.522 ns
fast-input test mux                0.22 ns    ..         0.274 ns, test mux after the OR
divider, clock to ``Q_N``          ..         0.38 ns    0.349 ns, and 0.168 ns for the divider buffer
gate and join NAND cells           0.30 ns    0.30 ns    0.179 ns clock gate, 0.191 ns OR
root                               1.04 ns    1.20 ns    1.241 ns fast, 1.717 ns slow
tree below the root                1.70 ns    1.70 ns    1.803 ns
total                              2.74 ns    2.90 ns    3.044 ns fast, 3.519 ns slow
=================================  =========  =========  ==============================================

The cell figures come from the kit's slow-corner timing tables at the loads
that the cells drive. The divider (``sg13g2_dfrbp_2``) takes 0.35 ns at
20 fF, and the two NAND cells about 0.07 ns into one NAND input and 0.15 ns
into the root buffer, the rest of their 0.30 ns being wire. The measured
stages of release 1.2 are in its run record. In shift and capture the core
root is reached through the ``scan_clk`` port's chain, the test mux's scan
NOR and the same NAND cells, and the tree below it is the same.

No phase of a steady or switching clock may be shorter than half the faster
input's period (interface description, section 2), that is 3.571 ns on the
core and 5.0 ns on the sample clock. This holds at both corners at each
glitch-free mux output, at each tree root and at ``adc_clk``. The two
steady phases add up to the period, so the rule needs matched rise and fall
delays along each path. A NAND cell falls slower than it rises, and a NOR
cell rises slower than it falls, by amounts that grow with the load. The
fast clock passes two NOR cells and two NAND cells, one of each pair
inverting the edge, so each pair's difference is that of its second cell
less that of its first. The cells are chosen so that the NOR pair's
difference cancels the NAND pair's at both corners, as the kit's tables
give them at their loads below.

=================================  ====================  ==================  ==================
Cell (slow corner, 50 ps in)       Load                  Rise less fall      Fast corner
=================================  ====================  ==================  ==================
``sg13g2_nor2_1``, first NOR       6 fF                  +0.051 ns           +0.018 ns
``sg13g2_nor2_2``, second NOR      22 fF                 +0.072 ns           +0.028 ns
``sg13g2_nand2_2``, gate NAND      6 fF                  -0.023 ns           -0.011 ns
``sg13g2_nand2_1``, core join      18 fF                 -0.054 ns           -0.024 ns
``sg13g2_nand2_2``, sample join    18 fF                 -0.036 ns           -0.016 ns
inverter pairs (8x, 16x)           up to 40 fF           under 0.002 ns      under 0.001 ns
=================================  ====================  ==================  ==================

The phases of release 1.1 (run 30) are a floor that no change may go below,
not a limit.

The sample tree's root is the one buffer behind the sample join NAND. At
16x drive its input load slows the NAND's fall, and the root then falls
later than it rises, which shortened its low phase to 4.980 ns in run 41.
The trim stage (``flow/eco_trim.tcl``), the last step on the routed
database, makes that root an ``sg13g2_buf_8``. The smaller root also
shortens the high phase at ``adc_clk``, so the forwarded clock's buffer goes
to ``sg13g2_buf_16`` and the ``adc_clk`` port buffer to ``sg13g2_buf_2``,
which rises about as fast as it falls at the port load where the 4x cell
rose 28 ps later. The three cells were chosen with ``make duty-cycle`` and
trial swaps on run 43's routed database, one swap at a time and then
together, at both corners.

3.4 Latency and throughput
--------------------------

A chirp of 512 samples spans 716.8 core cycles in either mode, so the block
must sustain one chirp per 717 core cycles. The resampler is the busiest unit
at about 512 cycles for a chirp that reaches every target. The budget from a
down chirp's last sample at the pins to its pair's last record, with
``pt_ready`` held high, is given below.

=========================================================  ============
Step                                                       Core cycles
=========================================================  ============
capture, FIFO write, pointer synchronization, read         8
phase unit and resampler to the FFT input                  40
FFT drain of the last frame (255 slots and pipeline)       295
CFAR over 256 bins                                         275
pairing of ``PEAKS`` down peaks and record output          40
record FIFO and 16 records at 80 MHz                       35
total                                                      693
=========================================================  ============

The limit is 900 core cycles.

4. Floorplan
============

4.1 Outline
-----------

Utilization is the area of the standard cells and macros over the core area
less the keep-out, measured on the placed netlist after scan insertion and
before clock tree synthesis. The synthesis at ``PEAKS`` = 8, pipelined for
140 MHz, gave 1.39 mm2 of cells with scan flops and 0.54 mm2 of macros at
RTL freeze. At 53% this needs 3.65 mm2 of core outside the keep-out, so with
the 0.09 mm2 keep-out and an aspect ratio of 1.3 the outline is the
following. The outline is fixed from then on (``flow/settings.tcl``): the
synthesis that keeps every register gives 1.41 mm2 of cells, and 53.42% on
the same outline (floorplan check, run 13).

==========================  ==========================
Item                        Value
==========================  ==========================
die                         2211.84 um by 1704.78 um
core                        one row (3.78 um) and nine sites (4.32 um) inside the die
keep-out                    300 um by 300 um, south-west corner
utilization at placement    52.92% at RTL freeze, 53.42% since run 13
==========================  ==========================

The keep-out carries a hard placement blockage and an obstruction on every
routing and cut layer, so it holds no cell, wire or grid.

4.2 Macros
----------

The macros are horizontal strips with their pins on one long edge, and they
block Metal1 to Metal4 over their whole area. Each faces its logic, and the
floorplan script places each one from the outline's edges by the rules
below.

===================  ===========  ==============================================
Macro                Orientation  Place
===================  ===========  ==============================================
``u_fifo_narrow``    MX           west edge, 20 um above the keep-out
``u_fifo_wide``      R0           west edge, 120 um above ``u_fifo_narrow``
``u_delay128``       R0           north edge, west corner
``u_delay64``        R0           north edge, 80 um east of ``u_delay128``
``u_delay32``        MX           south edge, 260 um east of the keep-out
``u_spectrum_pong``  MX           south edge, east corner
``u_spectrum_ping``  MX           south edge, 10 um west of ``u_spectrum_pong``
===================  ===========  ==============================================

A gap of less than 60 um between a macro and the keep-out, another macro or
the core edge gets a hard placement blockage, because logic there could be
reached only across a macro.

The spectrum banks sit side by side on the south edge with their pins up, so
the power unit and the CFAR lie in one piece above them. In the first
arrangement the two banks faced each other across a 120 um channel at the
east edge. The CFAR detector did not fit in the channel and was placed on
both sides of ``u_spectrum_pong``, and its routed paths detoured around the
macro (see DR-19).

4.3 Pins
--------

The ADC pins sit on the west edge across the ingress channel between the two
FIFO macros. The sample clocks enter on the south edge just east of the
keep-out. The core clock, reset and scan pins sit in the north-edge gap
between ``u_delay128`` and ``u_delay64``, and ``clk_fab`` at the east end of
the north edge. The stream pins sit on the lower half of the east edge above
the spectrum banks, and the AHB pins on the upper half. Signal pins are on Metal2 (north and south)
and Metal3 (east and west).

5. Power grid
=============

The grid has Metal1 rails under every row, TopMetal1 straps running north to
south, and Metal5 straps running east to west over each macro, where they
cross the macro's Metal4 supply pins. Signals route on Metal1 to Metal5.
TopMetal2 belongs to the chip, which feeds the block where its TopMetal2
rails cross the block's TopMetal1 straps.

=====================  ==========  ==========  ==========
Layer                  Width       Pitch       Direction
=====================  ==========  ==========  ==========
Metal1 rails           0.44 um     3.78 um     east-west
Metal5 macro straps    2.0 um      20.0 um     east-west
TopMetal1 straps       2.2 um      75.6 um     north-south
=====================  ==========  ==========  ==========

6. Test
=======

Every flop is scanned except the clock block's flops that are clocked from
no tree root: the release synchronizers, enable synchronizers and enable flops of
both glitch-free muxes, the divider and its release synchronizer. In scan
mode the mux flops of input a run on ``scan_clk`` and those of input b on
the divider's output, which rests high, or on ``clk_smp_s``. The divider is
held in reset (functional specification, section 8.3). Chains stay inside
one clock domain, so shift needs no lockup latch, and are stitched by
location. The 24 chains split as follows.

=========  ======  ==============
Domain     Chains  Flops a chain
=========  ======  ==============
core       22      518 to 519
fabric     1       469
sample     1       126
=========  ======  ==============

No chain ends on a synchronizer's first stage, and every scan output is
gated low outside scan mode. Register groups of more than eight bits with one
load enable are clocked through ``rve_clock_gate``, whose test enable is on
``scan_en``. The gate also stays open while its registers are in reset, so
they reset on a clock edge even where the reset net starts low in
simulation. The macros are disabled in scan mode.
