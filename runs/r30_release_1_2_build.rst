.. ------------------------------------------------------------------------------
.. r30_release_1_2_build.rst   Rebuild with the fifth clock tree
.. ------------------------------------------------------------------------------

##################################################
R30 Rebuild with the fifth clock tree structure
##################################################

Run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from an empty build
folder, in a clone of 7c237c0, through every layout stage and the views, in
3 hours 5 minutes. Its own sign-off run was stopped as it started, since the
clone still held release 1.1's views and bench: the views were refreshed and
committed (b3d5c19), the tests of R28 had been merged, and the sign-off run
(``signoff run signoff/ilheus_ifft.toml -j 7 --out build/signoff/full
--record``, the command of make's own-signoff_run at 7 jobs), the release run
(``--release -j 7 --out build/signoff/release``) and ``make own-checks
THREADS=8`` then ran side by side on the same build from the main checkout
at b3d5c19. Every layout stage ran once, and no stage ran again.

A first start of ``make own-checks`` at THREADS=4 changed the floorplan
stage's stamp and began the floorplan stage again. It was stopped within a
minute, before it wrote its database. The stamp was set back to the content
of THREADS=8 and to a time before its database, whose hash is the one that
the pdn stage's stamp holds, and the own checks then ran at THREADS=8 with
no stage run again. The floorplan stage's log of this build was lost to that
start.

1 Changes since R27
===================

* **Clock tree (DR-32).** The fifth structure of R29 (trial t13): the root
  on the port's line as two BUFx24 on one trunk stage, taps by quarter
  around the root, nodes of at most four taps placed on the line to their
  taps, and a tap for about eight roots on clk_div4.
* **Crossings (DR-34).** clk_div2's delay behind its multiplexer is added one
  buffer at a time on measured arrivals. No sink is fed ahead of the root.
* **Spare flip-flops (DR-35).** They join ungated clk_core leaf nets after
  the tree is built, or have their clock pin tied low.
* **Skeleton rule (DR-33).** Created at the layers' own width with doubled
  spacing on M6 and M7; the patch stage has no rule step, and the detailed
  routing stage changes no rule.
* **Bench (R28, DR-36).** Merged after the layout stages had started; it
  changes no layout input.

2 Clock tree stage
==================

The clock tree stage repeated trial t13 of R29 to the last figure, since the
placement is that of R27 (the flow files up to placement changed only in a
comment): clk_core 295.8 to 338.3 ps, clk_div4 315.2 to 350.0 ps and
clk_div2 333.8 to 339.0 ps at SS on placement parasitics, with setup at
0.0 ps after the stage's repair. Of the 100 spare flip-flops, 18 joined leaf
nets and 82 have their clock pin tied low (integration notes, section 10).

3 Global route
==============

Global routing left no overflow, and setup at SS after its repair read -3.0
ps (R27: -0.9 ps). 27 gcells carry more than 80% of their M2 to M7 tracks
(R27: 28), and the worst one 124.3% (R27: 117.4%), on the picture below
(``scripts/congestion_map.tcl`` and ``scripts/congestion_image.py`` on
6_1_grt.odb). The own clock check on this database is that of R29's trial
t13 (section 4 of its record): clk_core 295.0 to 337.5 ps, crossing skews
37.6 and 31.1 ps in func.

.. image:: ../doc/figures/congestion_r30.png
   :alt: Global-route congestion of run R30

4 Detailed routing
==================

The detailed routing ran to the router's limit of 64 passes in 64.2 minutes
and left one violation, a metal spacing on M3 between VSS and net2378 at
(59.08, 207.33) µm, beside the grid SRAM u_sram_g4. The first passes read:

.. code-block:: text

   36500 9629 8963 521 57 32 32 6 6 6 6 6 6 6 6 3 3 3 2 2 2 2 3 1 ... 1

R27's first routing ended with none after 38 passes. The ECO routes every
net again (section 5).

5 ECO
=====

The ECO's repair steps, each on the flow's own extraction of its input, gave
the figures below against R27's.

==========================  ======================  ======================
Step                        R27 (before / after)    R30 (before / after)
==========================  ======================  ======================
hold at FF, func (ps)       -32.6 / +15.0           -13.5 / +15.0
hold at FF, shift (ps)      -62.9 / +15.0           -19.8 / +15.0
setup at SS, func (ps)      -27.0 / +5.0            +0.3 / +5.6
nets routed again by step   3,070 / 928 / 60        1,284 / 255 / 71
==========================  ======================  ======================

The earlier clock tree left less hold to repair at FF and setup met at SS
before the step. The ECO's routing of every net ended with no violation
after 21 passes in 49.2 minutes (R27: 22 passes, 58.1 minutes), and took
the first routing's last violation with it:

.. code-block:: text

   36719 9749 9038 541 58 28 26 26 3 3 3 2 2 2 2 2 3 2 2 2 0

On the flow's extraction after it, setup at SS read +4.8 ps in func (R27
-8.2 ps) and hold at FF +9.0 ps in both modes (R27 -1.5 and +0.8 ps). The
threshold-voltage steps swapped no cell, since every figure already met
its target, and the patch stage's hold steps added no buffer at their 5 ps
margin and routed no net. Fill brought the layout to 96,222 logic cells,
9,763 taps and 917,726 fillers, 55.5% of the core (R27: 97,478 logic
cells).

The routed layout (``make routed-image`` on 6_final.gds):

.. image:: ../doc/figures/routed.png
   :alt: Routed layout of run R30

6 Sign-off
==========

The sign-off run gave SIGNOFF FAIL with 28 checks passed and one failed,
electrical, which flags five clock gate SE pins at SS and FF in both modes:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 1378 s
         fail slew/func/SS: 5 pins over; worst u_fft.u_cg_pair6.u_cell_region5/SE 0.323 ns (at most 0.32),
              u_cp.u_cg_next.u_cell_region2/SE 0.3228 ns (at most 0.32)
   SIGNOFF FAIL ilheus_ifft (not signed off): 28 passed; failed: electrical; not applicable: frozen,
   antenna, levels, faults, record

All five pins hang on net12072, which a repair buffer of the clock tree
stage (wire12073, BUFx16f at (173.5, 96.9) µm) drives to 25 clock gate SE
pins, from the middle band down to y = 14 µm between the SRAMs O4 and D11.
The flow's own extraction of the final layout reads the same slews (323.0
ps at the worst pin). The stage's repair_design judged the net on placement
parasitics, and no later stage checks slew. Every other check passed,
drc with no marker (3 of 3 items), so the skeleton's rule of the clock tree
stage is legal (DR-33). Mutants read 29 of 30 and 19 of 20, with survivors
3 and 94 (R28).

A patch step was then written to buffer such loads on the extracted wire
(4061675). On this layout it added three BUFx4, took the flow's count of
slew violations from 5 to 0, and its routing of the touched nets stopped
after 82 seconds with DRT-1231 on u_fft.u_twiddle_w1024.count_q[5]/SE, a
pin of a net that the step had not touched. The step was reverted
(1e050d2) and the layout left as built, so the patch stage's log of R30 is
that of the stopped attempt. The slew stands in signoff/pending.

In a scratch session on the stopped attempt's input (6_8_patch_hold_shift.odb
of 4061675), the wire of the reported pin's net (net2328, 14 pins) was
destroyed as well and the six unrouted nets routed again: the router ended
with no violation after five passes (108, 6, 2, 1, 0), and the flow's
extraction of the result read no pin over 288 ps at SS in func. That
session is no part of the flow, and its layout was not finished or given
to sign-off.

7 Own checks
============

Every own check passed, the sign-off run row aside. shift_hops first failed
on the 82 spare flip-flops whose clock pin is tied low, which it took for
registers without a clock. It now counts them apart (4061675) and passed
on this layout in both corners when run again alone with the make recipe's
settings, and its self-test with the gates' SE held at 1 still fails on
9,653 registers without a clock.

=========================  ======  ==============================================================
Check                      Result  Detail
=========================  ======  ==============================================================
signoff_run                FAIL    SIGNOFF FAIL, 28 passed, electrical failed
floorplan                  PASS    15 items
scan_flush                 PASS    16 chains
fourstate                  PASS    7 outputs known at every judged edge after reset
clock_skew, 6 runs         PASS    SS, TT and FF in func and shift
slvt_share                 PASS    9,812 of 96,222 standard cells, 10.20% (limit 32%)
uplink_stages              PASS    257 of 257 bits, 514 flops
sdc_clocks                 PASS    8 readings of 2 files
crossing_order             PASS    24 runs, no judged source changed at a shared edge
shift_hops                 PASS    13,024 register clock pins clocked, 82 spare flip-flops tied,
                                   12,959 hops and 32 chain ends timed for hold
gate_copies                PASS    127 gate copies, 11 SRAM clock pins below their RTL gate
abstract, 4 runs           PASS    1,654 of 1,654 port checks within 8 ps in each run
=========================  ======  ==============================================================

The own clock check on sign-off's parasitics gave the figures below, in
picoseconds.

=======================================  ===========  ===========  ===========
Figure                                   SS           TT           FF
=======================================  ===========  ===========  ===========
clk_core                                 273.2-312.7  223.5-254.8  194.8-225.3
clk_div4, func                           319.6-356.5  248.4-273.9  210.2-233.3
clk_div2, func                           307.4-316.2  228.6-236.8  186.1-194.3
skew clk_core / clk_div2 / clk_div4      39.4 / 8.8   31.2 / 8.2   30.5 / 8.2
                                         / 36.9       / 25.5       / 23.1
crossing, grid SRAMs, func / shift       68.1 / 63.0  43.1 / 42.7  30.3 / 31.4
crossing, serializer, func / shift       34.7 / 29.2  20.8 / 21.4  33.6 / 32.5
=======================================  ===========  ===========  ===========

clk_core's latest register reads 312.7 ps at SS against the specification's
350 ps (R27: 373.7 ps), 25.6 ps less than the clock tree stage's estimate,
where R27 read 3.4 ps more. clk_div4 read 6.5 ps more than at that stage,
so the grid crossing, with clk_core's SRAM clock pins the earlier side
(285.9 ps mean against 337.8 ps for their clk_div4 drivers), reads 68.1 ps
at SS in func and 63.0 ps in shift. That is within the 80 ps limit and over
the 60 ps of the specification's budget (DR-34). Why the clk_core tree read
so much faster on sign-off's parasitics than on the stage's estimate was not
looked into.

8 Against R27
=============

The figures come from the two runs' sign-off reports, but for the router
passes, which come from the flow's logs, and the insertion and crossing
skews, which come from the own clock check on sign-off's parasitics.

========================================  ==================  ==================
Figure                                    R27 (release 1.1)   R30
========================================  ==================  ==================
setup slack, SS func / shift (ps)         +2.3 / +535.6       +4.8 / +525.8
hold slack, FF func / shift (ps)          +10.1 / +10.1       +9.0 / +9.0
hold slack, SS func / shift (ps)          +25.8 / +31.3       +9.1 / +14.5
clk_core latest register, SS (ps)         373.7               312.7
clk_div4 latest register, SS func (ps)    359.7               356.5
clk_div2 latest register, SS func (ps)    360.5               316.2
clk_core skew, SS (ps)                    56.4                39.4
grid crossing skew, SS func / shift (ps)  32.4 / 37.5         68.1 / 63.0
serializer crossing, SS func / shift      29.8 / 29.8         34.7 / 29.2
(ps)
sign-off clock_skew_ns (ps)               303.5               245.7
router passes, first routing              38                  64, 1 left
router passes, ECO's routing of every     22 (58.1 min)       21 (49.2 min)
net
cells added by the patch stage            1                   0
electrical                                13 of 13            9 of 13 (5 SE pins)
drc                                       3 of 3 after the    3 of 3
                                          patch's rule step
power on the workload (mW)                183.1               182.3
of which clock tree (mW)                  9.42                8.75
static IR drop                            2.61%               2.61%
cells at synthesis (sign-off)             85,558              85,558
placed logic cells                        97,479              96,222
placed cell area (µm²), utilization       13,604.9, 55.6%     13,507.9, 55.5%
wire length (µm), vias                    645,790, 1,005,208  642,262, 997,419
wire on M6 / M7 (µm)                      85,921 / 5,536      84,913 / 5,299
mutants, all / control                    26 of 30 / 18 of    29 of 30 / 19 of
                                          20                  20
========================================  ==================  ==================
