.. ------------------------------------------------------------------------------
.. r29_cts_fifth_structure.rst   Fifth clock tree structure, stage trials
.. ------------------------------------------------------------------------------

#############################################
R29 Fifth clock tree structure, stage trials
#############################################

Run: flow/cts.tcl alone, at 8 threads, on a copy of R27's placement
(4_place.odb of 9fd51c7's flow, which the commits since leave unchanged),
once for each change below. Trial t13 was then taken through both hold
stages and global routing (flow/hold.tcl, flow/route.tcl), and the own
clock check (scripts/clock_skew.tcl) read its global-route database with
placement parasitics at SS in both modes. Every figure is at SS on
placement parasitics, from the stage's report (5_1_cts.rpt) and log. The
structure of t13 is commit 7c237c0.

1 Cause
=======

R27 read clk_core 325.1 to 370.3 ps at this stage and 373.7 ps on sign-off's
parasitics. Its root stood at the centroid of its taps, (179.2, 130.4) µm,
20 µm north of the port's line, and its latest sink, 40 µm from the root,
was reached through a node 151 µm away at (98.0, 60.2) µm. The trunk had
two BUFx24 stages over 198 µm (88 ps), and the 100 spare flip-flops joined
as 50 regions of their own, 214 region roots against 164 without them.

2 Trials
========

The table below gives each trial's change and its result. Each keeps the
changes before it unless the table says otherwise. The crossing columns
give the middle of the divided registers' arrivals against the middle of
their clk_core partners.

=====  =====================================================  ===========  ===========  ========  ===========  ===========
Trial  Change                                                 clk_core     clk_div4     clk_div2  Grid         Serializer
=====  =====================================================  ===========  ===========  ========  ===========  ===========
R27    reference                                              325.1-370.3  344.8-379.7  382.9     364.1/347.4  \-
t1     root on the port's line, taps by quarter (16), a node  310.1-348.4  344.7-384.3  361.0     370.0/325.9  357.9/333.5
       a quarter at its taps' centroid, spares on leaf nets
       after the tree, rule at the layers' width
t3     taps BUFx24 (not kept)                                 307.2-350.9  343.6-385.3  361.0     374.3/327.9  357.9/335.9
t4     nodes of at most four taps                             306.5-348.7  344.7-384.3  361.0     370.0/328.2  357.9/333.3
t5     clk_div4 a tap for about eight roots                   306.5-348.7  322.3-362.2  361.0     349.9/328.3  357.9/333.3
t6     trunk pitch 180 µm, one stage to the root              298.4-340.4  322.3-362.2  339.0     349.9/319.8  335.8/316.3
t7     leaf buffers BUFx16f, on t5 (not kept)                 316.6-354.6  326.5-364.2  349.1     347.3/332.7  345.2/330.2
t8     two root buffers, west and east                        300.9-335.4  315.4-349.7  339.0     335.2/317.9  335.8/321.2
t9     a quarter of two taps or fewer on the root, taps       296.7-339.2  315.4-349.7  339.0     335.1/307.9  335.8/315.1
       rounded up
t10    twenty taps in all                                     294.7-336.3  315.2-350.0  339.0     335.0/313.4  335.8/314.8
t11    SRAM buffers left out of the root's balance (not       307.8-351.4  315.2-350.0  361.0     335.0/329.4  357.9/326.5
       kept); its root at 184.7 µm took two trunk stages
t12    trunk stages rounded, nodes balanced, clk_div2 delay   302.3-344.4  315.2-350.0  339.0     335.0/320.2  335.8/320.9
       one buffer at a time
t13    node where root hop squared plus tap hop squared is    295.8-338.3  315.2-350.0  339.0     335.0/314.8  335.8/318.7
       least
=====  =====================================================  ===========  ===========  ========  ===========  ===========

The figures are in picoseconds. Trial t2 stopped in setup repair with
STA-0564, because flow/cts.tcl was edited while OpenROAD still read it;
every later trial ran on a copy of the flow taken at its start.

The root on the port's line and the taps by quarter took 22 ps off clk_core
(t1). The one-stage trunk took another 8 ps (t6, 68 ps from the port to
the root against 86 ps for two stages), and the two root buffers 5 ps
(t8). A tap for about eight roots brought clk_div4's latest sink 22 ps
earlier (t5), and with it the grid drivers closer to their SRAMs. BUFx24
taps and BUFx16f leaves were slower and were not kept. t12's nodes placed
as far out as the path rule allows put one node 176 µm from the root, and
its branch became the latest (344.4 ps). t13 places each node where the
longest of root hop squared plus tap hop squared is least.

The latest sink of t13 against the budget of the specification's section
11.5 follows.

=================================================  ======  =====  =====
Stage                                              Budget  R27    t13
=================================================  ======  =====  =====
port, with the driving cell of the constraints     26      25.8   25.8
trunk to the root buffers, BUFx24                  72      87.8   72.4
root buffer to a node, BUFx24                      68      73.2   68.9
node to a tap, BUFx16f                             58      60.3   59.0
tap to the region root                             40      53.7   39.7
clock gate, ICGx4                                  38      36.7   37.2
leaf buffer and sink                               38      32.8   35.3
total                                              340     370.3  338.3
=================================================  ======  =====  =====

.. code-block:: text

   clk_core latest (5_1_cts.rpt, t13)
   clkbuf_clk_core_trunk_0/A                 2.5  113.7     25.8
   clkbuf_clk_core_node_26/A               182.1  109.3     98.2
   clkbuf_clk_core_node_24/A               110.6   58.6    167.1
   clkbuf_clk_core_tap_16/A                 49.0   23.2    226.1
   u_rotator.u_cg_pipe.u_cell_region1/CLK   52.3   32.1    265.8
   clkbuf_leaf_415/A                        49.2   40.2    303.0
   u_rotator.y_times_5[8]$_DFF_P_/CLK       46.2   38.1    338.3

t13's latest sink stands in the south-west corner. The latest sinks below
the 15 taps of t8's tree database (after padding) lay between 323.9 and
335.4 ps, so no single branch limits that tree by more than a few
picoseconds.

3 Spare flip-flops
==================

Of the 100 spare flip-flops, 18 found an ungated clk_core leaf net within
30 µm that drives fewer than 18 sinks, at most 26.9 µm away, and 82 have
their clock pin tied low on the tie net of their D pin. Ungated leaves are
few: 28 free regions of clk_core against 43 clock gates with 127 copies, and
most spares stand within 10 µm of a gated leaf only. On t1's tree database
sign-off's structure, rtl and crossings checks passed (6, 6 and 8 items),
and its early run (placement, constrained, exceptions, sdc) passed, all
through a link outside the repository, so the tied clock pins need no entry
in the configuration. The clocks, timing and electrical checks need a routed
layout and were not run on the trial.

4 Global route
==============

Trial t13 through both hold stages and global routing left no overflow, and
setup at SS read -38.1 ps after routing and -3.0 ps after the stage's
repair (R27: -0.9 ps). The own clock check gave the table below.

=================================  ================  ================
Figure                             func (ps)         shift (ps)
=================================  ================  ================
clk_core                           295.0-337.5       295.0-337.5
clk_div4                           314.2-348.9       309.2-343.9
clk_div2                           332.5-337.7       327.2-332.4
skew clk_core / clk_div4           42.5 / 34.7       42.5 / 34.7
crossing, grid SRAMs               37.6              32.6
crossing, serializer               31.1              31.0
=================================  ================  ================

R27 read clk_core 324.3 to 369.5 ps at this stage and 373.7 ps on sign-off's
parasitics. Detailed routing, the ECO and sign-off were not run on the
trial. The full build of this structure is R30.
