.. ------------------------------------------------------------------------------
.. r03_place_fanout_bound.rst   Placement with the scan_en bound
.. ------------------------------------------------------------------------------

########################################
R03 Placement with the scan_en bound
########################################

Run: ``make place THREADS=8`` at commit 4502f07 (IFFT_WIDTH 14, 86,445 cells
at synthesis).

1 What the run gave
===================

The scan_en paths left the worst list, and every clock but clk_core met
timing. clk_core missed by 191 ps:

.. code-block:: text

   std_cells                    101156
   wns_clk_core                 -191.4 ps
   wns_clk_div2                  184.9 ps
   wns_clk_div4                  264.7 ps
   -191.4  18  u_fft.u_multiplier_w64.g_rows[5].u_x_sin.negative  u_fft.u_multiplier_w64.imaginary_sum_q[15]
   -185.0  12  out_advance                                        cp_sample[15]
   -168.5  27  cp_cmd[2]                                          u_rotator.saved_q[3][30]

2 Diagnosis
===========

The fanout bound of 24 applies to every net, not only scan_en, so
repair_design also put buffer trees on the wide enables and selects of the
data path (out_advance, the Booth rows' sign flags, the rotator's carrier
select). The stage ran no setup repair, so nothing sized or restructured
those trees for timing. The three path groups above are the ones that lost
most: the first stage of the W64 and W16 multipliers (17 to 19 cells), the CP
reader's output register behind out_advance, and the rotator's saved-phase
loop through the eight-way carrier select.

3 Fix
=====

The placement stage now runs repair_timing for setup after legalization, then
legalizes again. The scan_en bound stays.

4 Figures
=========

=================================  ============  ============
Figure                             R02           R03
=================================  ============  ============
WNS, all paths, SS                 -2,078 ps     -191.4 ps
WNS, clk_core, SS                  -1,829 ps     -191.4 ps
TNS, all paths                     -11,355 ns    -97.0 ns
Worst hold, ideal clocks           -9.9 ps       -10.1 ps
Std cells after placement          99,060        101,156
SLVT share                         7.5%          6.7%
=================================  ============  ============

Not run: clock trees, routing, hold repair.
