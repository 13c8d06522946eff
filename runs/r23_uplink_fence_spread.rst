.. ------------------------------------------------------------------------------
.. r23_uplink_fence_spread.rst   The uplink fence's members spread over the fence
.. ------------------------------------------------------------------------------

#################################################
R23 The uplink fence's members spread over the fence
#################################################

Run: ``make grt`` and then ``make route`` at the default settings (8
threads, no pass limit) on commit 5866020, from the placement on; synthesis,
floorplan and power grid are R22's with equal inputs.

1 Cause
=======

R22's last routing violations lay on the uplink fence, at x 150.6 to 151.0
µm. Counted in 2 µm columns on R22's global-route database, the fence's 770
members (514 stage flops, 256 inter-stage gates) filled x 142 to 166 µm at
48 to 104% of each column's area, and x 132 to 138 µm and 168 to 178 µm
were empty. flow/place.tcl kept each member's x from the global placement,
which had put them within 24 µm while the fence is 50 µm wide, and only
clamped it into the fence; the legalizer then packed them.

2 Change
========

Before legalization, placement spreads the uplink fence's members over the
whole fence, each axis by rank, so that the solver's order is kept: a
member's x follows the running width of the members in x order, its y its
rank in y. The other fence (the divider cluster, 13 cells) is unchanged.

3 Results
=========

Placement: 770 members spread, 627 cells moved to the members they serve
(R22: 589), -0.2 ps of setup at SS with ideal clocks (R22: -0.2 ps). The
fence's columns now hold 32 to 56% of their area each:

===========  ==========================  ==========================
x (µm)       R22 (global-route database)  R23 (placement database)
===========  ==========================  ==========================
132 to 138   0.00                        0.36 to 0.56
142 to 146   0.48 to 0.60                0.34 to 0.38
146 to 156   0.78 to 1.04                0.33 to 0.39
156 to 166   0.51 to 0.81                0.35 to 0.41
168 to 178   0.00 to 0.06                0.32 to 0.39
===========  ==========================  ==========================

Clock trees at SS on placement parasitics: clk_core 383.0 to 421.9 ps
(skew 38.9 ps; R22 385.1 to 430.7 ps), clk_div2 416.7 to 437.7 ps (R22
420.2 to 434.8 ps), clk_div4 391.9 to 423.6 ps (R22 392.4 to 419.2 ps).
Hold at FF after repair: +14.1 ps in func, +15.0 ps in shift.

Global route: no overflow, -52.7 ps before and -3.0 ps after repair at SS.
The congestion map has 36 gcells over 80% of their M2 to M7 tracks (R22:
122), the worst at 133.8%; the spot on the uplink fence is gone, and the
corridor's north channel at y = 166 µm keeps two small spots.

==========  ========  ==================  ==========  ==============
Run         Overflow  Setup after repair  Over 80%    Worst gcell
==========  ========  ==================  ==========  ==============
R22         0         -1.1 ps             122         133.8%
R23         0         -3.0 ps             36          133.8%
==========  ========  ==================  ==========  ==============

4 Detailed routing
==================

The router ran without a pass limit at 8 threads and stopped at its own
limit after 55 minutes, with 2 violations and no antenna violation; 641,434
µm of wire and 1,010,043 vias. The counts that it printed after each pass
were:

::

   R23:  38868 10453 9417 532 59 36 36 5 4 4 4 3 3 3 3 3 7 3 3 3 3 3 3
         4 4 3 3 3 3 3 3 3 3 3 3 3 3 3 3 3 2 2 2 2 3 2 2 2 2 5 2 2 2
   R22:  40412 11277 10634 1033 448 312 292 252 246 211 107 74 50 50 35
         35 34 34 33 33 31 31 28 25 25 26 26 21 21 19 19 19 (stopped)

After pass 5 its 36 violations were spread over the die, all M3 wires
against VDD or VSS rail stacks, none on the uplink fence. The last 2 are M3
spacing between a VSS rail stack and a scan-enable buffer's net: net1836 at
(91.26, 119.90) µm and net1958 at (48.10, 12.39) µm. The ECO stage routes
again from this database.
