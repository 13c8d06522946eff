.. ------------------------------------------------------------------------------
.. r27_release_1_1_build.rst   Rebuild with the fourth clock tree and spares
.. ------------------------------------------------------------------------------

##################################################################
R27 Rebuild with the fourth clock tree, per-SRAM gates and spares
##################################################################

Run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from an empty build
folder on 9fd51c7, stopped during global routing and started again from the
clock tree stage on 4d27ca2 (section 2), and stopped again in detailed
routing and started from there on 1b4c9aa (section 4). The ECO stages ran on
the flow of e147545, which drops a now needless copy of the routing fix
from flow/eco.tcl. The patch stage (section 6) was added after the swaps
and ran on fd9128c, the views were refreshed at 87c984c, and ``make
signoff`` then reran no layout stage (section 7): every stage's content
stamp matches the flow files of fd9128c. This layout is release 1.1
(runs/release_1_1.rst).

1 Changes since R24
===================

The build holds every change of release 1.1:

* **RTL, rtl check.** Registers that always equal another, hold a constant
  or are never read are removed (R25), and the delay-line SRAMs of pairs 3
  to 6 have clock gates of their own in their wrappers, so that no SRAM
  clock pin hangs below a copied gate.
* **Clock tree.** The fourth structure of R26 (trial i): taps and nodes from
  bounded k-means groups, the skeleton fixed at free sites, clock nets that
  drive no register on M6 and M7, the trunk and node nets at double width
  and spacing, padding that never passes the latest sink, and the divider
  leg isolated from the divider's logic.
* **Clock gate test enables.** The gates' SE pins take a scan_en net of
  their own (section 2).
* **Spare cells.** 50 clusters of 17 spares and two tie cells, 950 cells,
  fixed before global placement (integration notes, section 10).

2 Clock tree stage
==================

The first start's clock tree put the 102 spare flops on clk_core as free
registers. They split its free regions into 144 and added a level of
nodes (280 roots, 64 taps), and clk_div4's 61 roots took a second level at
14 roots a tap:

=========  ===============  ==========================  ===============
Clock      First start      Spares as regions,          Trial i (R26)
                            16 roots a tap (4d27ca2)
=========  ===============  ==========================  ===============
clk_core   324.9-367.9      325.1-370.3                 307.3-350.3
clk_div4   380.1-415.9      344.8-379.7                 344.4-380.5
clk_div2   361.0            382.9                       358.0
=========  ===============  ==========================  ===============

The figures are at SS on placement parasitics, in picoseconds.

Each spare cluster's two flops now hang below a buffer of their own, which
joins the tree as a region, and a tap takes up to 16 roots. The build was
stopped in global routing and started again from the clock tree stage.

Before the build, sign-off's crossing search on the per-SRAM gate netlist
failed in shift (8 of 10): the shift constraints hold the gates' SE pins at
0 for the timer while scan_en is 1, and u_tw_req_sync.meta_q shared a
scan_en net with six gates while its second stage did not. The 170 gate SE
pins now hang on a net of their own, and the check passes 8 of 8 with
"mode shift only shifts scan chains, and was not searched".

On the clock tree database of this build, sign-off's rtl check passes 6 of
6 items (every register and every macro input paired), and equiv,
structure and crossings pass (run with ``--only rtl,equiv,structure,
crossings`` through a link, outside the repository).

The clock tree stage's report (5_1_cts.rpt) gives each clock's earliest and
latest sink stage by stage at SS on placement parasitics. The latest
clk_core sink against the specification's budget:

=================================================  ======  =====  ===========
Stage                                              Budget  R24    R27 (ps)
=================================================  ======  =====  ===========
port, with the driving cell of the constraints     21      21.1   25.8
port buffer and trunk buffer, BUFx24               80      80.2   87.8
root node to a level-1 node                        55      81.0   73.2
level-1 node to a tap                              45      62.8   60.3
tap to the region root                             40      48.1   53.7
delay buffers at the region root                   0       33.6   0
clock gate (R24 with its SRAM buffer: 76.8)        40      35.9   36.7
leaf buffer and sink                               39      40.9   32.8
total                                              320     403.6  370.3
=================================================  ======  =====  ===========

The latest sink (u_rotator.g_step[3].x_shift[8]) hangs from node 17 at
(98.0, 60.2) µm, 151 µm from the root at (179.2, 130.4) µm, whose hop takes
73 ps. The earliest clk_core sink reads 325.1 ps. clk_div4's divider leg
reaches the multiplexer at 127.2 ps and its root buffer at 152.9 ps
(budget 125 ps), and its latest sink 379.7 ps with no delay buffer on the
way.

3 Global route
==============

Global routing left no overflow, and setup at SS after its repair read -0.9
ps (R24: -5.8 ps). 28 gcells carry more than 80% of their M2 to M7 tracks
(R24: 35), and the worst one 117.4% (``scripts/congestion_map.tcl`` and
``scripts/congestion_image.py`` on 6_1_grt.odb, the picture below). M7, which
carried 0.16% of its capacity in R24, carries 0.60% with the clock nets
that drive no register on it.

.. image:: ../doc/figures/congestion_r27.png
   :alt: Global-route congestion of run R27

The own clock check (scripts/clock_skew.tcl) on the global-route database
with placement parasitics at SS, which judges the structure before detailed
routing, gave the table below.

=================================  ================  ================
Figure                             func (ps)         shift (ps)
=================================  ================  ================
clk_core                           324.3-369.5       324.3-369.5
clk_div4                           343.7-378.6       338.7-373.7
clk_div2                           376.5-381.7       371.1-376.3
skew clk_core / clk_div4           45.2 / 35.0       45.2 / 35.0
crossing, grid SRAMs               41.2              36.2
crossing, serializer               47.5              42.1
=================================  ================  ================

clk_core misses the specification's 350 ps on placement parasitics; R24 read
13 ps less on sign-off's parasitics than at this stage. Everything else is
within its limit.

4 Detailed routing
==================

The first start of the detailed routing stalled. From pass 12 it stayed
between 190 and 300 violations, 216 of the 239 after pass 20 being
RECTONLY markers on M4 and M5 at the clock skeleton's via stacks, where a
double-width stub met a via enclosure, and its 34th pass spent ten minutes
in one region. It was stopped at pass 34. The skeleton's rule now applies
on M6 and M7 only, where its wires run (flow/detail_route.tcl, commit
1b4c9aa), and the routing started again from the same global route.

The second start ended with no violation after 38 passes in 55.6 minutes
(R24: 39 passes), with 36,962 violations after the first pass, 466 after the
fourth and 33 after the sixth:

.. code-block:: text

   36962 9787 8921 466 60 33 33 9 7 7 7 5 5 5 5 5 4 4 2 2 ... 2 0

5 ECO
=====

The ECO's repair steps, each on the flow's own extraction of its input,
gave the figures below against R24's.

==========================  ======================  ======================
Step                        R24 (before / after)    R27 (before / after)
==========================  ======================  ======================
hold at FF, func (ps)       -2.8 / +15.0            -32.6 / +15.0
hold at FF, shift (ps)      -25.3 / +15.0           -62.9 / +15.0
setup at SS, func (ps)      -16.7 / +5.1            -27.0 / +5.0
nets routed again by step   1,592 / 340 / 144       3,070 / 928 / 60
==========================  ======================  ======================

Hold at FF started 30 ps (func) and 38 ps (shift) lower than in R24, and
the repairs closed both to +15 ps with about twice as many nets touched.
The cause was not looked into.

The ECO's routing of every net (99,236 nets) ended with no violation after
22 passes in 58.1 minutes (R24: 39 passes, 52 minutes). On the flow's
extraction after it, setup at SS read -8.2 ps (R24 -12.9 ps) and hold at
FF -1.5 ps in func (R24 -4.2 ps) and +0.8 ps in shift. The threshold-voltage
step swapped 20 cells to SLVT on the setup paths and none to RVT, which
gave the figures below (6_eco_timed_*.rpt).

================  ==============  ==============
Corner and mode   R24 (ps)        R27 (ps)
================  ==============  ==============
setup, SS func    +3.5            +2.8
setup, SS shift   \-              +535.6
hold, FF func     +6.2            -1.5
hold, FF shift    +10.6           +0.8
hold, SS func     \-              +25.5
================  ==============  ==============

The one path under zero at FF runs from u_grid.sram_wdata_q[32] (clk_div4)
to wd_in[32] of u_grid.u_sram_g1, the grid write crossing, against the
macro's 50 ps hold time. Its data path is five hold buffers (BUFx2, RVT),
one INVx4 (RVT) and a sixth hold buffer. The step swaps no hold buffer and
has no slower threshold voltage than RVT to give the inverter, so it left
the path at -1.5 ps. Fill brought the layout to 97,478 logic cells, 9,763
taps and 914,471 fillers.

The routed layout (``scripts/routed_image.py`` on 6_final.gds):

.. image:: ../doc/figures/routed_r27.png
   :alt: Routed layout of run R27

6 Patch after the swaps
=======================

The patch stage (flow/patch.tcl) repairs hold at FF once more on the
swapped database, in func and then in shift, each step on the flow's
extraction of its input and with a margin of 5 ps, and routes again only
the nets on the cells that it adds, keeping every other wire. Its first
version (commit cba9ce5) added one buffer and closed hold; sign-off's
release run on that layout then failed only its drc check (section 8):

.. code-block:: text

   fail rule/M6.W.3: 28 of 'M6 vertical width may not be an even integer
   multiple of its minimum width' at (75.88, 114.96) ... and 25 more
   fail rule/M7.W.3: 6 of 'M7 horizontal width may not be ...' at
   (259.22, 167.79) ... and 3 more

The clock tree stage gives the nine trunk and node nets the rule
clock_skeleton at twice the width and spacing (flow/cts.tcl). 64 nm is an
even multiple of M6's and M7's 32 nm, which the deck forbids, and the LEF's
width table for M6 lists 32, 160, 288, 416 and 544 nm only. A first step of
the stage, added in fd9128c, now sets the rule's M6 and M7 width to the
layers' own 32 nm and keeps its 64 nm spacing: each wire keeps its centre
line and its ends, so its shape lies inside the one that was routed and no
spacing to a neighbour shrinks. A probe of that change on the first
version's database read setup at SS in func +2.3 ps (+2.8 ps before) and
unchanged hold on the flow's extraction. The stage then ran again from the
swapped database:

==========================  =====================================================
Step                        Result
==========================  =====================================================
rule                        M6 and M7 width 64 nm to 32 nm, spacing 64 nm, on
                            the 9 nets that carry the rule
hold at FF, func            one BUFx2 (RVT), hold21265 at (108.4, 182.8) µm, in
                            front of wd_in[32] of u_grid.u_sram_g1: -1.8 ps to
                            +10.1 ps
hold at FF, shift           nothing to repair (+10.1 ps)
routing                     2 nets; no violation after the router's first pass,
                            which checks every region with the narrowed wires
                            in place
==========================  =====================================================

The routing step took 12 min 33 s, 6 min 40 s of it in the router's first
pass and the rest in pin access and track assignment of the whole layout. On the flow's extraction of the patched layout
(reports/patch/6_eco_timed_*.rpt):

================  ==============  ==============
Corner and mode   before (ps)     after (ps)
================  ==============  ==============
setup, SS func    +2.8            +2.3
setup, SS shift   +535.6          +535.6
hold, FF func     -1.5            +10.1
hold, FF shift    +0.8            +10.1
hold, SS func     +25.5           +25.8
hold, SS shift    \-              +28.9
================  ==============  ==============

The shift figure of +0.8 ps was the same endpoint. Fill then brought the
layout to 97,479 logic cells, 9,763 taps and 914,469 fillers, 55.6% of the
core without fill. The routed picture is unchanged at its scale.

7 Sign-off and own checks
=========================

After the patch stage the views were built and refreshed (87c984c), and
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the same build folder
reran no layout stage. Its whole sign-off run (build/signoff/full) gave::

   SIGNOFF PASS ilheus_ifft: 29 passed; not applicable: frozen, antenna, levels, faults, record

with setup +2.3 ps at SS in func, hold +10.1 ps at FF in func and in
shift, drc 3 of 3 items, routing, electrical, clocks, ir and power passing.
``signoff run --release -j 7`` on the same files (build/signoff/release),
which ran beside the own checks, gave::

   SIGNOFF PASS ilheus_ifft: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks of ``make signoff`` (build/signoff/own_checks.txt):

=========================  ======  ==============================================================
Check                      Result  Detail
=========================  ======  ==============================================================
signoff_run                PASS    SIGNOFF PASS, 29 passed
floorplan                  PASS    15 items, starting utilization 51.72%, aspect ratio 1.500
scan_flush                 PASS    16 chains
fourstate                  PASS    7 outputs known at every judged edge after reset
clock_skew, SS func        OPEN    clk_core 373.7 ps against 350 ps (signoff/pending)
clock_skew, SS shift       OPEN    clk_core 373.7 ps against 350 ps (signoff/pending)
clock_skew, TT and FF      PASS    both modes
slvt_share                 PASS    9,919 of 97,479 standard cells, 10.18% (limit 32%)
uplink_stages              PASS    257 of 257 bits, 514 flops
sdc_clocks                 PASS    8 readings of 2 files
crossing_order             PASS    22 runs, no judged source changed at a shared edge
shift_hops                 PASS    13,106 register clock pins clocked, 12,959 hops and 32 chain
                                   ends timed for hold at FF
gate_copies                PASS    127 gate copies with their gate's sources, 11 SRAM clock pins
                                   below their RTL gate
abstract, 4 runs           PASS    1,654 of 1,654 port checks within 8 ps in each of func and
                                   shift at SS and FF
=========================  ======  ==============================================================

The own clock check on sign-off's parasitics, at each corner (ps):

===================================  ===========  ===========  ==========  ==========
Figure                               SS func      SS shift     TT func     FF func
===================================  ===========  ===========  ==========  ==========
clk_core insertion (limit 350)       373.7        373.7        306.2       271.7
clk_div4 insertion (limit 420)       359.7        354.5        277.0       236.2
clk_div2 insertion (limit 420)       360.5        354.9        270.9       222.7
skew clk_core / div2 / div4 (80)     56.4 / 8.8   56.4 / 8.8   49.3 / 8.1  46.5 / 8.2
                                     / 36.4       / 36.4       / 30.6      / 30.3
crossing, grid SRAMs (80)            32.4         37.5         43.1        48.8
crossing, serializer (80)            29.8         29.8         37.8        51.0
===================================  ===========  ===========  ==========  ==========

Against R24 on sign-off's parasitics (clk_core 390.7 ps, clk_div4 429.5 ps
func and 421.6 ps shift), clk_div4 now passes and clk_core is 17.0 ps
shorter but 23.7 ps over its limit; it stands in signoff/pending. Before
the patch stage, on the flow's own extraction of the ECO's layout, clk_core
read 373.4 ps. On the routed layout
clk_core reads 4.2 ps more than at global route with placement parasitics,
where R24 read 13 ps less: the estimate already takes the M6 and M7 wire.

Before the patch stage, sign-off's ``--only
parasitics,slack,clocks,electrical`` on the ECO's layout (out folder
build/signoff/r27_timing) had passed 35 of 36 slack items; the one miss was
the path that the patch repaired:

.. code-block:: text

   fail hold/func/FF: -0.001497 ns (at least 0), u_grid.sram_wdata_q[32]$_DFF_P_/QN
   to u_grid.u_sram_g1.g_macro.u_macro/wd_in[32]; 1 of 27532 endpoints miss

Sign-off's mutants check passed with 26 of 30 and 18 of 20 caught, as in
release 1.0. Its survivors are R15's known ones (2, 3, 4, 94 and 98) and
number 18, u_out.pair_data_q[2] inverted in rtl/ifft_out_serializer.sv,
whose proof gave no verdict within its limit in each run of this session
(the release runs and ``.ci/run`` from a clean clone of fd9128c, each with
other runs on the machine). At a766f0a, with the same RTL and bench, the
draw's mutant 18 was another one (line 113, caught), so the proof had then
set this one aside. A run with mutant 18 on (``+signoff_mutant=18``,
test=workload) passed. Read from the mutated netlist, the likely reason is
this: the mutant turns the register's hold path into a toggle. The pair register is written in the middle of a clk_div2 period,
and in the zero-delay simulation the clk_div2 registers sample it after
the clk_core registers have taken the edge that ends the period, by which
time the toggle has turned the bit back, so no port shows it. In silicon
the skid registers would take the inverted bit. No bench run was found
that shows it at the ports, and no test was added.

8 What failed or went unchecked
===============================

* clk_core insertion at SS, 373.7 ps against 350 ps on sign-off's
  parasitics, after four tree structures (signoff/pending).
* Sign-off's release run on the first patched layout failed drc on the
  clock skeleton's wire width (section 6); the rule step fixed the layout,
  but flow/cts.tcl still creates the rule at double width (DR-31), so a
  rebuild from the clock tree stage depends on the patch stage for it.
* Sign-off's drc check ran its deck on 146 of the die's 726 windows, as it
  draws them; the other windows were not checked.
* Mutant 18 survives; no bench run shows it at the ports (section 7).
* The spares were placed before global placement. A version that adds them
  after global placement, which left the placement of a trial build
  unchanged, was not used in this build.
* No ``make signoff`` from a clean clone of the release commit was run; the
  build started from an empty folder and was restarted from three stages
  on committed files.
