.. ------------------------------------------------------------------------------
.. r02_place_scan_en_chain.rst   First placement of the full design
.. ------------------------------------------------------------------------------

##########################################
R02 First placement of the full design
##########################################

Run: ``make place`` at IFFT_WIDTH 14 on the RTL of commit 5ab9ec9 with the
IFFT of 4110e13, flow and constraints as first written (before 4502f07), 4
threads. Synthesis took 121 s, floorplan 10 s, power grid 168 s and placement
813 s.

1 What the run gave
===================

Synthesis counted these cells at each width, which decided IFFT_WIDTH 14.

==========  ========  ======
IFFT_WIDTH  Cells     Flops
==========  ========  ======
14          86,546    13,178
15          88,717    13,344
16          91,212    13,494
==========  ========  ======

The die is 328.05 µm by 218.70 µm (1.500:1) at 52.00% starting utilization,
55% after placement. The placed report at the slow corner read:

.. code-block:: text

   std_cells                     99060
   sequential_cells              13221
   slvt_share                      7.5 %
   wns                         -2078.2 ps
   worst_hold                     -9.9 ps
   -2078.2   61     clk_div4   scan_en   u_scheduler.position_q[3][8]$_SDFFCE_PN0P_/SE

2 Diagnosis
===========

Every failing path started at scan_en and ran through 40 to 61 cells. The flow
leaves scan_en free (DR-7) and had given it a zero input delay against
clk_core, so its 13,177 scan-enable pins were timed within one clk_core
period, and repair_design, with no fanout bound, drove them through a chain of
buffers. With scan_en held at 0 the same database met timing on every clock
but clk_core, whose worst paths (-43 to -34 ps, 24 to 27 cells) ran from the
stage-11 delay line's word counter to the 128 gather flops it selects.

3 Fix
=====

The flow variant of func.sdc bounds scan_en to one shift period (10 ns),
because it only changes between shift and capture, and keeps its hold check.
The placement stage sets a fanout bound of 24 before repair, so scan_en gets a
tree. In the RTL, one flop per lane of a rotating one-hot select replaces the
decoded count in ifft_fft_delay_sram (commit 4502f07).

4 Figures
=========

=====================================  ============  ============
Figure                                 This run      Next run
=====================================  ============  ============
WNS, all paths, SS                     -2,078 ps     see R03
WNS, clk_core without scan_en, SS      -42.8 ps      see R03
TNS, clk_core without scan_en          -2,940 ps     see R03
=====================================  ============  ============

Not run: clock trees, routing, any hold repair (worst hold -9.9 ps with ideal
clocks), and ``signoff --early`` until after the run, where it passed.
