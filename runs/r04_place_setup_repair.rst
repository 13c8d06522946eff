.. ------------------------------------------------------------------------------
.. r04_place_setup_repair.rst   Placement with setup repair
.. ------------------------------------------------------------------------------

###################################
R04 Placement with setup repair
###################################

Run: ``make place THREADS=8`` at commit 2232d1a (IFFT_WIDTH 14). Only the
placement stage ran again, in 769 s. The same flow without the repair, at
4502f07, also ran from a clean clone with an empty HOME through ``.ci/run``
(THREADS 4) in 24 min 37 s, and every step passed.

1 Result
========

Setup repair closed the R03 paths. The worst clk_core paths are now the first
stage of the constant-table multipliers, at zero slack where the repair
stopped:

.. code-block:: text

   std_cells                    101163
   slvt_share                      7.0 %
   wns                            -0.7 ps
   worst_hold                    -10.1 ps
   -0.7   16  u_fft.s2_out[9]                          u_fft.u_multiplier_w16.imaginary_sum_q[20]
    0.8   16  u_fft.u_multiplier_w64.g_recode[4].sin_bits[1]  u_fft.u_multiplier_w64.real_sum_q[16]
    2.3   13  _153012_                                 u_cp.entry_ramp[62]

The table compares the three placements.

=================================  ============  ============  ============
Figure                             R02           R03           R04
=================================  ============  ============  ============
WNS, clk_core, SS                  -1,829 ps     -191.4 ps     -0.7 ps
WNS, clk_div2 / clk_div4           -1,550 ps     +184.9 ps     +184.9 ps
TNS, all paths                     -11,355 ns    -97.0 ns      -0.7 ps
Worst hold, ideal clocks           -9.9 ps       -10.1 ps      -10.1 ps
Std cells after placement          99,060        101,156       101,163
SLVT share                         7.5%          6.7%          7.0%
=================================  ============  ============  ============

2 Checks on this database
=========================

check_flow (constraints matched, check_setup clean, no unconstrained
endpoint, legal placement, both supplies connected) and check_floorplan
passed, and the floorplan check failed as it must on the broken copy. In the
clean-clone run at 4502f07, ``signoff run --early`` on the placed database
passed lock, placement taps, constrained, exceptions and sdc.

3 Open
======

The multipliers' first stage (15 to 18 cells between flops) has no margin
left for the clock tree and routing, and is the first place to look if
setup slips later. Hold was not repaired, the chains are not stitched, and
nothing beyond placement has run.
