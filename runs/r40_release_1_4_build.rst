.. ------------------------------------------------------------------------------
.. r40_release_1_4_build.rst   Release 1.4 layout from the RTL
.. ------------------------------------------------------------------------------

######################################
R40 Release 1.4 layout from the RTL
######################################

Release 1.4 is a new layout of the RTL that holds ECO 1's twiddle request
mask as ordinary logic and the loader wait of R39, built by ``make
signoff`` from an empty build folder. The flow is release 1.2's with two
changes in the patch stage: its crossing step also delays the clk_core
clock gates whose enable comes from clk_div4 registers (6d46bd6, a18cc63),
and its hold steps work at a margin of 15 ps instead of 5 (8e2ebc8). The
own clock check measures every register pair between clk_core and the
divided clocks (78a516a, DR-46).

R40 was built twice. The first build ran on the flow of a18cc63 at 8
threads up to the patch stage's extraction; its machine was replaced before
its final stages, and its build folder was lost. Its figures (section 1)
led to the hold margin. The second build ran from an empty build folder on
the flow of 8e2ebc8 at 8 threads, and every stage up to the eco stage gave
the first build's figures to the tenth of a picosecond.

1 First build
=============

The first build ran ``make gds THREADS=8`` on a machine about half as fast
as the second one. Its stages gave the figures below. Synthesis, placement,
the clock tree stage and global routing gave the same figures again in the
second build.

=========================  ==============================================  ==========
Stage                      Result                                          Time
=========================  ==============================================  ==========
synth                      84,811 cells                                    233 s
place                      86,246 standard cells, WNS -0.9 ps at SS,       1,574 s
                           ideal clocks
cts                        97,837 cells after repair; clk_core 293.4 to    \-
                           334.3 ps, clk_div4 309.0 to 337.5 ps, clk_div2
                           331.7 to 354.8 ps at SS, placement parasitics
grt                        overflow 0; setup at SS -51.3 ps, -1.7 ps       \-
                           after repair
route                      0 violations after 25 passes                    5,544 s
eco                        hold at FF func -1.3 -> +15.0 ps (1,272 nets),  \-
                           shift -10.2 -> +15.0 ps (312 nets), setup at
                           SS +5.6 ps (93 nets); routing of every net,
                           98,278 nets, 0 violations                       5,724 s
vt                         9 cells to SLVT, setup at SS +1.1 -> +6.5 ps    \-
patch, crossing            u_cg_word's u_cell_region1, u_cell_region3      \-
                           and u_cell delayed by 2, 1 and 2 BUFx4
patch, slew                2 buffers                                       \-
patch, hold                func -19.5 -> +5.2 ps (8 buffers), shift +3.5   \-
                           -> +8.4 ps (2 buffers), margin 5 ps
patch, route               first session stopped with DRT-1231 on          2,149 s
                           u_fft.m4_out[19]/SE; with that net's wire
                           taken off as well, 27 nets routed, 0
                           violations
=========================  ==============================================  ==========

The own clock check on 6_vt.odb at SS, before the patch stage, found all
23 named crossings and read clk_core to clk_div4 at 78.0 ps in func and
73.7 ps in shift, on cur_valid_q to u_cg_word.u_cell_region3, a warning
over the 60 ps budget and within the 80 ps limit, and clk_core to clk_div2
at 42.2 and 36.4 ps. The crossing step took the clock gates' skew to about
56 ps on its own timing, and its grid SRAM figure read 43.0 ps.

The machine stopped the patch stage's recipe during the extraction of its
result. Extraction and the four corner timings were then run by hand with
the make file's settings. On that extraction setup read +6.5 ps at SS in
func and +653.4 ps in shift, and hold at FF -1.7 ps in func and +1.1 ps in
shift (+329.2 ps setup at FF, +9.1 ps hold at SS in func). The flow's
extraction equalled sign-off's hold figures at FF on R31, so a hold miss at
sign-off was likely. The hold steps had reached +5.2 and +8.4 ps on
extractions in which the new buffers' nets had no wire yet, so about 7 ps
was lost in both modes once those nets were routed. The failing path was
not read before the build folder was lost. The hold margin of the patch
stage was raised to 15 ps, that of the eco stage, for the second build.
The first build's layout was not finished and had no sign-off run.

2 Second build
==============

The second build ran ``make gds THREADS=8``, then ``make views THREADS=8``,
``make views-refresh THREADS=8`` and ``make signoff THREADS=8
SIGNOFF_JOBS=12 OWN_JOBS=3 SIGNOFF_ARGS=--record``, one after another from
an empty build folder in the project's checkout. The flow files were those
of a18cc63 up to the eco stage; 8e2ebc8, which changes only
flow/patch.tcl's hold margin and a comment in mk/eco.mk, was committed
while the detailed routing stage ran, before the patch stage started. A
lookahead run and a CI rehearsal ran beside the layout stages up to the
eco stage.

=====================  =======================================================  ========
Stage                  Result                                                   Time (s)
=====================  =======================================================  ========
synth                  84,811 cells                                             118
floorplan, pdn                                                                  122
place                  WNS -0.9 ps at SS, ideal clocks                          974
cts                    97,837 cells; clk_core 293.4 to 334.3 ps, clk_div4       268
                       309.0 to 337.5 ps, clk_div2 331.7 to 354.8 ps at SS
hold                   func -61.3 -> +14.9 ps at FF on placement parasitics     136
grt                    overflow 0; setup at SS -51.3 -> -1.7 ps                 277
route                  0 violations after 25 passes                             2,904
eco, repairs           hold at FF func -1.3 -> +15.0 ps (1,272 nets), shift     260
                       -10.2 -> +15.0 ps (312 nets); setup at SS +5.6 ps
eco, routing           every net again, 0 violations after 23 passes            3,279
vt                     9 cells to SLVT, setup at SS +1.1 -> +6.5 ps             \-
patch, crossing        5 BUFx4 ahead of u_cg_word's three clock gates; grid     80
                       SRAM crossing 43.0 ps on the step's own timing
patch, slew            2 BUFx4, no pin over 288 ps at SS before or after        91
patch, hold func       -19.5 -> +15.0 ps at FF, 106 buffers, 202 nets           108
patch, hold shift      -25.5 -> +15.0 ps at FF, 13 buffers, 23 nets             92
patch, route           first session stopped with DRT-1231 on                   1,057
                       u_fft.m4_out[19]/SE; second, with net13149's wire
                       taken off as well, 0 violations after 6 passes
final, gds             96,644 logic cells, 9,763 taps, 923,854 fillers,         76
                       55.2% of the core
=====================  =======================================================  ========

Synthesis, placement, the clock tree, hold and global routing stages, the
first detailed routing, the eco stage and the threshold-voltage swaps
gave the first build's figures to the tenth of a picosecond, with the same
router passes (first routing 37,356, 10,011, 8,848, 510, 55, ... 1, 0).
The stages took 45 to 60% of the first build's times.

On the flow's extraction of the patch stage's result, setup at SS read
+6.5 ps in func and +653.4 ps in shift, and hold at FF -1.7 ps in func and
+1.1 ps in shift, the first build's figures again, although the hold steps
added 119 buffers at the 15 ps margin where the first build added 10 at
5 ps. Section 4 gives the cause.

The routed layout (scripts/routed_image.py on this build's 6_final.gds,
the recipe of ``make routed-image`` run by hand into
doc/figures/routed_r40.png, a generated file):

.. image:: ../doc/figures/routed_r40.png
   :alt: Routed layout of run R40

3 Crossing skew
===============

The own check clock_skew (scripts/clock_skew.tcl, 78a516a) ran in
``make signoff`` on the final database with sign-off's parasitics at SS,
TT and FF in both modes. It found all 23 named crossings at every corner,
and every pair of registers between clk_core and a divided clock passed
the 80 ps limit, every one also within the 60 ps budget. The worst pairs,
in picoseconds:

=======  =============================================================  =====  =====
Corner   Worst pair (func)                                              func   shift
=======  =============================================================  =====  =====
SS       u_grid.cur_valid_q and advance_q to u_cg_word.u_cell_region2   56.9   52.6
TT       u_grid.read_select_q to u_grid.cur_word_q                      37.4   37.2
FF       u_grid.read_select_q to u_grid.cur_word_q                      40.9   39.2
=======  =============================================================  =====  =====

The first build read 78.0 ps at SS in func on 6_vt.odb, before the patch
stage, on cur_valid_q to u_cg_word.u_cell_region3. Other SS pairs in func:
u_grid.slot0_q to u_fft.cmd_q 45.8 ps, u_grid.sram_ce_q to
u_sram_g3.enable 45.6 ps, adv_next to feed_ready 41.1 ps, core_rst to the
clk_div2 reset synchronizer 42.2 ps, u_out.arrive to u_out.skid_q 34.7 ps.

The same check failed at SS in both modes on clk_core's own skew: 267.3 to
349.6 ps, 82.3 ps against 80 ps, with the latest pins u_grid.cur_word_q
behind u_grid.u_cg_word (cur_word_q[2] at 349.6 ps, 0.4 ps under the
insertion limit of 350 ps). The crossing step (repair_gate_crossing in
flow/patch.tcl) bounds each delayed gate's own clock pin by clk_core's
latest register (its target is the smaller of the drivers' latest arrival
less the lead and that register's arrival), but the registers behind the
gate come an ICG and a leaf buffer later: u_cell_region1's clock pin was
taken from 233.0 to 267.9 ps on the step's timing, and the cur_word_q
registers behind it then lie above every other clk_core register. The
bound has to apply to the gated registers. At TT (67.0 ps) and FF (58.2
ps) clk_core's skew passes.

``make check-clocks-selftest``'s commands, run by hand on this build's
5_cts.odb at 2 threads with the make file's settings, planted 12 BUFx4
ahead of u_grid.cur_word_q[0]'s clock pin (320.7 -> 583.8 ps); the check
passed the tree at loose limits and failed the planted copy on that
register alone:

.. code-block:: text

   FAIL  clk_core/clk_div4 crossing u_grid.read_select_q -> u_grid.cur_word_q: u_grid.read_select_q[0][4]$_SDFF_PN0_ -> u_grid.cur_word_q[0]$_DFF_P_ at 255.6 ps, 8 of 896 pairs over 150 ps
   PASS: clock_skew passed the tree at loose limits and rejected the delay chain at u_grid.cur_word_q[0]$_DFF_P_

4 Sign-off
==========

The sign-off run (own-signoff_run of ``make signoff``: ``signoff run
signoff/ilheus_ifft.toml -j 12 --out build/signoff/full --record``) took 58
minutes and gave SIGNOFF FAIL with 27 checks passed, failing slack and
clocks:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 2470 s
         fail hold/func/FF: -0.001689 ns (at least 0), u_grid.wr_addr[6]$_DFF_P_/QN to u_grid.cur_word_q[28]$_DFF_P_/SI; 1 of 27533 endpoints miss, by 0.001689 ns in all
   FAIL  clocks       32 of 34 items passed, 3284 s
         fail slew/func/TT: 60.839 ps (at most 60), u_clock_reset.u_div2_rst_sync.meta_q$_DFF_P_/CLK; 1 of 13010 pins over
         fail slew/shift/TT: 60.839 ps (at most 60), u_clock_reset.u_div2_rst_sync.meta_q$_DFF_P_/CLK; 1 of 13010 pins over
   SIGNOFF FAIL ilheus_ifft (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, levels, faults, record

The hold miss is a scan hop from a clk_div4 register to a clk_core
register's scan input, which sign-off's func mode times at FF (scan_en held
at 0 does not take the SI pin's hold check away). Its capture clock
passes the two crossing buffers ahead of u_grid.u_cg_word.u_cell_region1,
patch_gate_crossing_022425 (38.3 ps) and _122426 (16.0 ps), behind
clkbuf_clk_core_tap_9. The path already held two hold buffers of earlier
stages and got none from the patch stage, whose hold steps read it above
their 15 ps margin on an extraction in which those buffers' nets had no
wire. Among them is the tap net that feeds patch_gate_crossing_022425,
clknet_clk_core_tap_9, whose driver (59.1, 183.6 µm) also feeds six other
buffers of clk_core's tree, from (10.3, 110.4) to (110.3, 216.5) µm: the
crossing step took its wire off, so every hold step judged a part of
clk_core's tree without wire. The same path reads +1.1 ps in shift at FF. The first build's
flow figures were the same (-1.7 and +1.1 ps). The path read at least
+15 ps on the hold step's extraction and -1.7 ps routed, so the unrouted
nets on its capture clock made at least 16.7 ps of difference, more than
the raised margin covers; the 15 ps margin of 8e2ebc8 added 119 buffers
elsewhere and did not reach this path.

The slew miss is one clk_div2 register's clock pin, 0.8 ps over the 60 ps
clock slew limit at TT, with SS and FF within their limits. The register,
u_clock_reset.u_div2_rst_sync.meta_q at (71.1, 89.6) µm, hangs on leaf
net clknet_leaf_2_clknet_u_div2_mux, whose BUFx12 at (58.3, 23.8) µm
drives 24 other registers of u_out between y = 3 and 50 µm; the reset
synchronizer lies about 66 µm above its leaf buffer.

Every other check passed: bench 17 of 17 (987.2 Msps on the workload,
982.9 Msps mixed), mutants 29 of 30 and 19 of 20 with survivors 3 and 94,
coverage 98.7% of lines and 98.1% of branches, equiv, rtl, gatesim 24 of
24, drc 3 of 3 (0 markers outside the rules that stock blocks break), lvs,
electrical 13 of 13, ir 2.61% (18.3 mV on VDD), power 181.9 mW on the
workload at TT, rebuilt 6 of 6 against the refreshed views, and routing 6
of 6. Setup read +6.5 ps at SS in func (u_fft.u_delay11.count_q[1] to
u_fft.s11_out[15]) and +653.4 ps in shift. Hold read +9.2 ps at SS and
+15.4 ps at TT in func, and +15.0, +16.2 and +1.1 ps at SS, TT and FF in
shift. Synthesis in sign-off gave 84,789 cells (77,936 without buffers and
ties). The run wrote its figures to runs/signoff.csv with hold at
-0.0017 ns.

The misses stand in signoff/pending, so that a run of this layout reads
SIGNOFF OPEN. They are to be repaired on the routed database by a scripted
stage after the patch stage (section 8).

5 Own checks
============

``make signoff`` ran the own checks at OWN_JOBS=3 beside and after the
sign-off run:

=========================  ======  ==============================================================
Check                      Result  Detail
=========================  ======  ==============================================================
signoff_run                FAIL    SIGNOFF FAIL, 27 passed, slack and clocks failed
floorplan                  PASS    15 items
scan_flush                 PASS    16 chains
fourstate                  PASS    7 outputs known at every judged edge after reset
clock_skew, SS func        FAIL    clk_core skew 82.3 ps (limit 80); crossings pass, worst 56.9 ps
clock_skew, SS shift       FAIL    clk_core skew 82.3 ps (limit 80); crossings pass, worst 52.6 ps
clock_skew, TT and FF      PASS    both modes; crossings at most 40.9 ps
slvt_share                 PASS    9,295 of 96,644 standard cells, 9.62% (limit 32%)
uplink_stages              PASS    257 of 257 bits, 514 flops
sdc_clocks                 PASS    8 readings of 2 files
crossing_order             PASS    24 runs, no judged source changed at a shared edge
shift_hops                 PASS    13,032 register clock pins clocked, 78 spare flip-flops tied,
                                   12,963 hops and 32 chain ends timed for hold
gate_copies                PASS    121 gate copies, 11 SRAM clock pins below their RTL gate
abstract, 4 runs           PASS    1,654 of 1,654 port checks within 8 ps in each run
=========================  ======  ==============================================================

Clock arrivals of the own check on sign-off's parasitics, in picoseconds:

======================================  ===========  ===========  ===========
Figure                                  SS           TT           FF
======================================  ===========  ===========  ===========
clk_core                                267.3-349.6  215.8-282.8  188.9-247.1
clk_div4, func                          298.9-331.8  229.4-254.2  191.9-214.0
clk_div2, func                          306.0-327.0  228.7-248.0  187.1-205.9
skew clk_core / clk_div2 / clk_div4     82.3 / 21.0  67.0 / 19.3  58.2 / 18.8
                                        / 32.9       / 24.7       / 22.1
worst crossing pair, func / shift       56.9 / 52.6  37.4 / 37.2  40.9 / 39.2
======================================  ===========  ===========  ===========

Of the 100 spare flip-flops, 22 joined ungated clk_core leaf nets and 78
have their clock pin tied low (R31: 18 and 82).

6 Lookahead test at IFFT_WIDTH 16
=================================

``make lookahead-width16 THREADS=4`` (7b676db) writes the eleven lookahead
cases at IFFT_WIDTH 16 with tests/cases/lookahead/gen_lookahead.py into
copies of the RTL and bench whose top takes IFFT_WIDTH 16 as its default,
checks that every case's expected output differs from the width 14 one,
and runs the lookahead run on release 1.3's loader and on the mended one.
It took 1 min 48 s:

.. code-block:: text

   build/lookahead16/release_1_3: IFFT_WIDTH 16, 11 cases in build/lookahead16/release_1_3/tests/cases/lookahead
   build/lookahead16/mended: IFFT_WIDTH 16, 11 cases in build/lookahead16/mended/tests/cases/lookahead
   ERROR at 20401.330 ns: lookahead/entry1_slots2: STATUS 030 once the packets were taken, expected symbol_lost 1 and packet_dropped 0
   PASS: the lookahead test rejects release 1.3's loader
   PASS: release 1.3 drops the packet in all 9 entry cases and passes the 2 drop cases
   PASS  bench        6 of 6 items passed, 47 s
   PASS: the lookahead test passes on the mended loader

7 Against release 1.2
=====================

The figures come from the two runs' sign-off reports, but for the clock
arrivals, which come from the own clock check on sign-off's parasitics,
and R31's setup in shift, which comes from the flow's extraction (R31
record, section 2).

========================================  ==================  ==================
Figure                                    R31 (release 1.2)   R40
========================================  ==================  ==================
setup slack, SS func / shift (ps)         +4.9 / +525.8       +6.5 / +653.4
hold slack, FF func / shift (ps)          +7.9 / +7.9         -1.7 / +1.1
clk_core at SS (ps)                       273.2 to 312.7      267.3 to 349.6
clk_core skew at SS (ps)                  39.4                82.3
crossing skew at SS, func (ps)            50.0 grid, 34.7     56.9, every pair
                                          serializer, the     measured
                                          others not
                                          measured
clock slew at TT                          passes              60.8 ps at one
                                                              pin (limit 60)
cells at synthesis (flow / sign-off)      85,580 / 85,558     84,811 / 84,789
placed logic cells                        96,230              96,644
utilization                               55.5%               55.2%
wire length (µm)                          642,262             629,048
power on the workload (mW)                182.3               181.9
static IR drop                            2.61%               2.61%
SLVT share                                10.20%              9.62%
spare flip-flops on leaf nets / tied      18 / 82             22 / 78
========================================  ==================  ==================

8 Not checked
=============

* Release 1.4 is not signed off. The hold miss at FF in func, the clock
  slew at TT and clk_core's skew at SS stand in signoff/pending. The
  mends read from this record are: the crossing step bounds the gated
  registers, not the gate's pin, by clk_core's latest register; the hold
  steps judge a routed extraction, or the crossing step's nets are routed
  before them; the far reset synchronizer on clk_div2 gets a leaf of its
  own or a buffer near it. Each changes the patch stage or adds a scripted
  stage on the routed database, and is followed by a new sign-off run and
  the release run. None of it was written or run here.
* ``signoff run --release`` was not run on this layout.
* The views were refreshed from this build (the four timing libraries
  changed; the LEF and the pin order are as before), and the rebuilt check
  passed 6 of 6 against them.
* The integration notes' figures were not regenerated from this build.
* The build ran in the project's checkout, not in a clean clone, with the
  build inputs of the commits named in section 2.
* The failing hold path, the two nets named above and the crossing
  step's target were read; other paths through the delayed gates and the
  clk_div2 net's extracted wire were not.
