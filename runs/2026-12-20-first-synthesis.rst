.. ============================================================================
.. 2026-12-20-first-synthesis.rst : first synthesis, cell count by unit
.. ============================================================================

=====================================
Run 1: first synthesis, count by unit
=====================================

1. Run
======

``make synth`` on the complete RTL (commit fce5f85, ``PEAKS`` = 16), then
again with ``PEAKS`` = 8 (commit bfba4d7). Yosys maps for delay at 7.143 ns
on the slow corner with the hierarchy kept, and the count is taken before
flattening (``build/margilan_rve/reports/synth_units.txt``). Cells include
flops and clock gates, and exclude the seven macros.

2. Result
=========

The count by unit is given below, against the plan's estimate at
``PEAKS`` = 16.

==================  ==========  ===========  ===========  ===========
Unit                Plan cells  PEAKS = 16   PEAKS = 8    Flops at 8
==================  ==========  ===========  ===========  ===========
``rve_fft``         13,000      33,341       33,734       3,080
``rve_cfar``        6,500       14,672       11,184       2,225
``rve_pairing``     4,000       12,830       5,833        525
``rve_resampler``   5,000       11,531       11,569       2,055
``rve_phase``       3,500       6,803        6,843        1,474
``rve_window``      1,800       4,165        4,269        225
``rve_power``       1,200       3,784        3,817        216
``rve_point_fifo``  1,300       1,565        1,518        638
``rve_ahb_regs``    2,200       1,014        1,024        358
``rve_config``      ..          652          665          351
``rve_ingress``     700         373          377          124
``rve_sample_fifo`` 600         220          224          95
``rve_clocks``      200         105          113          37
total               40,000      91,055       81,170       11,403
==================  ==========  ===========  ===========  ===========

3. Diagnosis
============

The FFT's six 16-by-16 twiddle multiply-adds take about 14,300 cells, about
2,400 each, because the kit has no full-adder cell and the partial-product
trees are built from NAND and AOI gates. The resampler's 12-stage divider
holds about 1,400 flops and the CORDIC carries the beat sample through 14
stages. The CFAR keeps a working list beside its three lists, and pairing
ranks every pair of up peaks in advance so that it picks a match in one cycle.

4. Decision
===========

``PEAKS`` is set to 8, the value within 8 to 24 nearest the planned 35,000
instances. The design is neither padded nor cut further, so the planned size
is corrected to the synthesized 81,000 cells before scan, and the outline
follows from it at 53% starting utilization (section 7 of the plan).
