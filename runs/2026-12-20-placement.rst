.. ============================================================================
.. 2026-12-20-placement.rst : placement timing before and after pipelining
.. ============================================================================

==========================================
Runs 2 and 3: placement at 140 MHz
==========================================

1. Runs
=======

``make place`` (synthesis, floorplan, global placement, scan stitching and
repair) at ``PEAKS`` = 8, then static timing with placement parasitics at the
slow corner, 5% OCV and 3% setup uncertainty, ideal clocks. Run 2 is commit
dbb64f0, run 3 is commit a4e813c.

2. Cause
========

Run 2 missed by 5.81 ns in fast mode. The worst path went from
``u_pairing.load_down_reg`` through the list select, which drives hundreds
of loads and became a chain of buffers under the kit's fanout limit of 8,
into the highest-set-bit encoder of ``down_msb``::

  u_pairing.load_down_reg/Q (sg13g2_sdfrbpq_1)        0.313
  fanout5512/X (sg13g2_buf_1)          5 loads        0.903
  ...
  u_pairing.down_msb[10]_reg/D                       11.162   slack -4.63

The failing endpoints by unit were the following.

==================  ==========  =========
Unit                Endpoints   WNS (ns)
==================  ==========  =========
``u_pairing``       254         -5.81
``u_fft`` twiddles  207         -2.03
``u_cfar``          18          -0.95
``u_resampler``     24          -0.73
``u_power``         37          -0.54
==================  ==========  =========

3. Fix
======

Pairing reads its lists four entries a cycle through lanes whose selects are
registered a cycle ahead, and encodes the power exponent a cycle after the
read. The twiddle, window and power multipliers take their coefficients as
registered Booth digits, and each twiddle product has its own operand copy.
The CFAR registers ``spec_ready``, and the resampler has one more fraction
stage. This costs 772 flops and 8 cycles of pair latency (625 to 633 of
900). The testbench passes unchanged.

4. Result
=========

The placed timing per mode is given below.

======  ================  ================
Mode    Run 2 WNS (ns)    Run 3 WNS (ns)
======  ================  ================
fast    -5.81             -0.00
slow    +0.50             +0.21
shift   +3.44             +3.73
======  ================  ================

Run 3 has 12 reset recovery endpoints at 0.00 ns, which the clock tree stage
must keep. Hold was not judged at this stage, because the clocks are ideal.
