.. ============================================================================
.. 2026-12-21-handoff-trial.rst : hand-off views and read-back on trial databases
.. ============================================================================

=====================================================
Hand-off trial: views and read-back before the final
=====================================================

1. Runs
=======

``make handoff``, ``make handoff-check`` and ``make handoff-fault`` were
run at two threads on three trial databases, because the final database did
not exist yet. Each trial database got ``global_connect`` and its GDS was
streamed from its DEF with the layer properties, LEF files and kit GDS that
``make gds`` uses. Trials A and B took ``HANDOFF_PARASITICS=placement``,
and trial C was extracted.

=====  ==================================================================  ===========  ===========  ==========
Trial  Database                                                            Handoff      Check        Fault
=====  ==================================================================  ===========  ===========  ==========
A      placed database of commit f40cc6b (no clock tree, not legalized)    8 min 23 s   7 min 28 s   not run
B      clock-tree database of commit 24cfbfe                               6 min 56 s   5 min 14 s   1 min 24 s
C      routed database of commit 24cfbfe, before its repair rounds         11 min 24 s  9 min 0 s    2 min 36 s
=====  ==================================================================  ===========  ===========  ==========

The check times include the runs that failed on the faults below.

2. Findings
===========

2.1 Stale pin order
-------------------

The layout check failed on trial A with 160 pins on the east edge up to
180 um away from ``doc/pin_order.txt``::

  FAIL: pt_data[5]: LEF centre 187.740 um along the east edge, pin order 63.420

The file predated the fixed outline. It was generated again by
``scripts/pin_order.tcl`` from the placed database, and the check passed.

2.2 Port loads in the model tables
----------------------------------

With the constraints less ``set_driving_cell`` only, every output of the
fast model at the slow corner read about 0.1 ns late against the flat
block, because ``write_timing_model`` keeps the SDC's 20 fF in each output
table, and the top adds its own load. ``scripts/model_sdc.tcl`` now drops
``set_load`` as well, and the model check puts the block's load back on both
sides.

======================  ===========  ==========
Fast mode, slow corner  Before       After
======================  ===========  ==========
outputs, setup          -0.131 ns    -0.000 ns
outputs, hold           +0.115 ns    +0.001 ns
ADC bus (``adc_clk``)   -0.097 ns    -0.000 ns
======================  ===========  ==========

These figures are trial A's.

2.3 Derates and the forwarded clock
-----------------------------------

Two models written in one session, with and without
``set_timing_derate``, were identical, so the models hold the block's
delays at their corner without on-chip variation. The model check therefore
judges them with derates off at both levels and reports the comparison with
derates for the chip's input margin. The forwarded ``adc_clk`` came out
related to itself (``related_pin : "adc_clk"``, rising and falling edge
arcs), and its arcs are now rewritten as one arc from the sample clock port.

2.4 Faults of the trial databases
---------------------------------

On trial A, which is not legalized, 204 port buffers stood partly outside
the die, so the GDS extent (2213.600 x 1708.550 um) exceeded the LEF size,
and 11,086 tie cells and buffers had no supply connection before
``global_connect``. The checks failed on both, as they should, and trials B
and C have neither.

Trial B's and C's clock buffers carry backslashes in their names
(``clkbuf_u_cfar_g_list\_0\__u_peaks_gate_u_cell_top_1231``), from clock
gate names whose escaped brackets were mapped to underscores with the
backslash kept. ``read_spef`` stops at the first of them::

  [ERROR STA-1670] margilan_rve_slow.spef line 1120853, syntax error

The trial copies B and C had the 854 buffers and their nets renamed
without the backslash. The flow's own repair stage on the routed database
stopped with the same error (``route_rc_slow.spef`` line 93204), and the
names will stop every SPEF read of that flow, sign-off's included, until
its clock tree maps the backslash too.

On trial C the netlist held the 151,251 fill cells, which ``write_verilog``
writes, and the netlist check failed::

  FAIL: margilan_rve.v has 248332 instances, the database 97081

The netlist now leaves out every master without a signal pin, the netlist
with supply pins keeps them, and both checks passed.

2.5 Model agreement
-------------------

On trial A, without a clock tree, the clock roots switched with slews of
about 63 ns, and hold at the scan outputs read up to 53 ps optimistic in the
model. The tolerance of 30 ps was set on trials B and C, whose worst figures
are 27.2 ps and 23.1 ps, both hold at a scan output at the slow corner.
Trial C's figures are in section 2.3 of the integration notes.
