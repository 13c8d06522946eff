.. ------------------------------------------------------------------------------
.. r05_place_scan_chains.rst   Placement with stitched scan chains
.. ------------------------------------------------------------------------------

##########################################
R05 Placement with stitched scan chains
##########################################

Run: ``make place checks signoff-early THREADS=4`` on the tree of commit
edd42fc, with the scan ports' functional budgets still at 0 ps (they became
100 ps in that commit, after this run).

1 What changed
==============

The chains are stitched after global placement and before repair, so that
repair buffers the long hops where a chain crosses a macro row. A first try
stitched an already repaired database and lost 56 ps of setup on such hops.
The tie cells that held every SI low are gone, which took 13,000 cells out of
the placed count.

2 Result
========

.. code-block:: text

   std_cells                     88061
   slvt_share                      8.0 %
   wns                            -1.7 ps
   worst_hold                    -10.1 ps
   PASS  scan_chains   13191 flops on 16 chains (885 886 885 885 886 885 885 886
                       886 885 886 885 885 582 583 516), 0 unscanned
   PASS: scan flush, 16 chains

The nine flops of the root cluster are plain flip-flops and stay off the
chains (the stitch script writes the reason and lists them in
reports/scan_chains.rpt).

3 Failures met in this run and fixed
=====================================

The first attempt of the run failed check_flow with 230 unconnected supply
pins, all on buffers that repair_timing had added after the last
global_connect. The stage now connects supplies after the repair.

``signoff run --early`` then failed its sdc check:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no
   [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)

Once stitched, the scan ports drive and are driven by timed logic in func
too, where the specification gives them no budget. They now carry a nominal
100 ps outside delay in func.sdc, and the sign-off configuration names that
budget for func (the shift budgets stay the specification's 3.0 ns). The early
run on this database then passed lock, placement, constrained, exceptions and
sdc.

4 Figures
=========

=================================  ============  ============
Figure                             R04           R05
=================================  ============  ============
WNS, clk_core, SS                  -0.7 ps       -1.7 ps
Worst hold, ideal clocks           -10.1 ps      -10.1 ps
Std cells after placement          101,163       88,061
SLVT share                         7.0%          8.0%
Scan chains                        none          16, flush passes
=================================  ============  ============

5 Rerun with the committed budgets (R06)
=========================================

``make place`` ran again on the tree of commit edd42fc, where the scan ports
carry the 100 ps functional budget (834 s at 4 threads). Placement met
timing:

.. code-block:: text

   std_cells                     88152
   slvt_share                      8.1 %
   wns                             0.2 ps
   worst_hold                    -10.0 ps

Not run: clock trees, routing, hold repair, the scan flush with delays.
