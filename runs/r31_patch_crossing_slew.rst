.. ------------------------------------------------------------------------------
.. r31_patch_crossing_slew.rst   Patch stage on R30's layout: crossing and slew steps
.. ------------------------------------------------------------------------------

#####################################################################
R31 Patch stage on R30's layout: grid crossing, slew and DRT-1231
#####################################################################

Run: ``make gds THREADS=8`` and ``make views THREADS=8`` in a clone of
9395ce5, in a copy of R30's build folder. The flow files up to the ECO stage
are those of 7c237c0, on which R30 was built from an empty folder, so every
stage up to the threshold-voltage swaps (6_vt.odb) kept its database and
content stamp, and the patch stage, fill, GDS and views ran again, in 39
minutes. The views were refreshed and committed (6c135aa), and sign-off ran
on the main checkout at 6c135aa and 16b03fd (section 4). No stage ran twice.

1 Changes since R30
===================

* **Crossing step (DR-34).** On R30 the grid SRAMs' clk_core pins read
  277.1 to 298.9 ps at SS on sign-off's parasitics and their clk_div4
  drivers 331.7 to 345.2 ps, a crossing skew of 68.1 ps against the 60 ps
  budget. The patch stage's first step now puts whole BUFx4 stages ahead of
  each grid SRAM's macro buffer while the pin stays under the drivers'
  mean less 25 ps and under clk_core's latest register (specification,
  section 11.5). In a scratch session on R30's 6_vt.odb, a BUFx2 on the
  SRAM pin itself gave 100 ps for one stage, since the pin and its wire
  load it with about 25 fF; that form was dropped before the run.
* **Slew step.** R30 failed sign-off's electrical check on five clock gate
  SE pins of one repair buffer's net, 320.0 to 323.0 ps against 320 ps.
  The step of 4061675 is back: it buffers the loads that read over 288 ps
  on the extracted wire, grouped within 40 µm, with a BUFx4 at each group's
  centroid.
* **DRT-1231 in the patch route step.** R30's patch routing stopped with
  DRT-1231 (a pin without an access point) on a pin of a net that no step
  touched. The route step now exits with code 3 on it; mk/eco.mk takes the
  pin from the log and runs the step again with that pin's net unrouted
  as well, at most four sessions in all.

2 Patch stage
=============

Each step ran on the flow's own extraction of its input (flow/eco.tcl's
extract step). The reports are reports/6_patch_<step>.rpt.

=============  ==============================================  ===========
Step           Result                                          Time
=============  ==============================================  ===========
crossing       5 BUFx4, grid crossing 68.1 -> 50.0 ps at SS    57 s
               in func on the step's own timing
slew           3 BUFx4 on net12072 (9 and 1 loads) and         65 s
               net10239 (14 loads); pins over 288 ps: 5 -> 0
hold, func     no buffer: +9.0 ps at FF, margin 5 ps           53 s
hold, shift    no buffer: +9.0 ps at FF                        56 s
route          16 nets; first session stopped after 55 s       826 s
               with DRT-1231, second 0 violations after 5
               passes in 9 min 40 s
=============  ==============================================  ===========

The crossing step's pins (arrival at SS before and after, ps):

==================  ======  ======  ======
SRAM                Before  After   Stages
==================  ======  ======  ======
u_sram_g0           279.8   301.2   1
u_sram_g1           277.1   298.1   1
u_sram_g2           281.9   301.9   1
u_sram_g3           295.2   295.2   0
u_sram_g4           279.6   301.2   1
u_sram_g5           298.9   298.9   0
u_sram_g6           279.2   300.8   1
u_sram_g7           295.4   295.4   0
==================  ======  ======  ======

The target was 312.7 ps, clk_core's latest register, since the drivers'
mean less 25 ps (312.8 ps) lay above it; a second stage would have passed
it on every pin. The step's arrivals equal those of the own clock check on
sign-off's parasitics to the tenth of a picosecond (section 5).

The first routing session stopped as in R30's attempt, on
u_fft.u_twiddle_w1024.count_q[5]/SE; the second took the wire off that
pin's net (net2328) as well and routed 16 nets with violations 114, 4, 2,
1 and 0 over its passes. check_antennas found none. On the flow's
extraction of the result, setup at SS read +4.9 ps in func and +525.8 ps
in shift, and hold at FF +7.9 ps in both modes. Fill brought the layout to
96,230 logic cells (R30: 96,222).

3 Layout
========

The routed layout (``make routed-image`` on 6_final.gds of this build):

.. image:: ../doc/figures/routed.png
   :alt: Routed layout of run R31

4 Sign-off
==========

The first sign-off run (``signoff run signoff/ilheus_ifft.toml -j 7 --out
build/signoff/full --record`` at 6c135aa) gave SIGNOFF FAIL with 28 checks
passed. Its one failure was the pending row itself:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1332 s
         fail pending/slew/*: nothing fails under the pending row ilheus_ifft:electrical:slew/*: remove the row

The row was removed (16b03fd). Setup at SS read +4.9 ps in func and hold
at FF +7.9 ps in func and in shift, on u_grid.u_sram_g4.enable to the
SRAM's ce_in, a path whose capture clock the crossing step delayed.
Mutants read 29 of 30 and 19 of 20 (survivors 3 and 94), drc 3 of 3 items
with no marker, routing 6 of 6, IR drop 2.61%, power 182.3 mW.

The whole run then ran again at 16b03fd (``signoff run
signoff/ilheus_ifft.toml -j 7 --out build/signoff/whole --record``) and
ended in 50 minutes with:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1792 s
   PASS  slack        36 of 36 items passed, 1793 s
   SIGNOFF PASS ilheus_ifft: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures, and the record it wrote to runs/signoff.csv, equal the first
run's.

The release run (``signoff run signoff/ilheus_ifft.toml --release -j 7
--out build/signoff/release`` at 16b03fd) gave SIGNOFF PASS with 30 checks
passed, its record check 17 of 17 items.

5 Own checks
============

``make own-checks THREADS=8`` at 16b03fd, on the first sign-off run's
parasitics, passed every check:

=========================  ======  ==============================================================
Check                      Result  Detail
=========================  ======  ==============================================================
floorplan                  PASS    15 items
scan_flush                 PASS    16 chains
fourstate                  PASS    7 outputs known at every judged edge after reset
clock_skew, 6 runs         PASS    SS, TT and FF in func and shift
slvt_share                 PASS    9,817 of 96,230 standard cells, 10.20% (limit 32%)
uplink_stages              PASS    257 of 257 bits, 514 flops
sdc_clocks                 PASS    8 readings of 2 files
crossing_order             PASS    24 runs, no judged source changed at a shared edge
shift_hops                 PASS    13,024 register clock pins clocked, 82 spare flip-flops tied,
                                   12,959 hops and 32 chain ends timed for hold at FF
gate_copies                PASS    127 gate copies with their gate's sources, 11 macro inputs
                                   below their RTL gate
abstract, 4 runs           PASS    1,654 of 1,654 port checks within 8 ps in each run
=========================  ======  ==============================================================

The own clock check on sign-off's parasitics gave the figures below, in
picoseconds.

=======================================  ===========  ===========  ===========
Figure                                   SS           TT           FF
=======================================  ===========  ===========  ===========
clk_core                                 273.5-312.7  223.5-254.8  194.8-225.3
clk_div4, func                           319.6-356.5  248.4-273.9  210.2-233.3
clk_div2, func                           307.4-316.2  228.6-236.8  186.0-194.3
skew clk_core / clk_div2 / clk_div4      39.1 / 8.8   31.2 / 8.2   30.5 / 8.2
                                         / 36.9       / 25.5       / 23.1
crossing, grid SRAMs, func / shift       50.0 / 44.9  30.3 / 29.9  20.0 / 21.2
crossing, serializer, func / shift       34.7 / 29.2  20.8 / 21.4  33.6 / 32.5
=======================================  ===========  ===========  ===========

Every crossing is within the 60 ps of the budget in both modes at SS, TT
and FF (DR-34). clk_core's figures are R30's: the delayed SRAM pins stay
under its latest register.

6 Empty-folder build (R32)
==========================

``make gds THREADS=8`` and ``make views THREADS=8`` ran from an empty build
folder in a clean clone of 9395ce5, beside the sign-off runs and paused for
20 minutes while the own checks ran. Every database, the final DEF and the
GDS equal R31's byte for byte (md5 of 1_synth.v, 2_floorplan.odb to
6_final.odb, 6_final.def and 6_final.gds), so R30's stages repeat exactly
at 8 threads. The patch extraction differs only in its date line, and the
LEF, Liberty abstracts and pin table equal the committed ones of 6c135aa.
The route step's first session stopped with DRT-1231 on the same pin as in
R31, and the second routed clean. The stages took 154 minutes of tool
time, the detailed routing 45.7 minutes and the ECO's routing 63.1 minutes
of it.

The clone was then brought to 051df7c, whose flow files are the same,
and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in the same
folder. No stage ran again, and in 66 minutes its sign-off run and every
own check passed:

.. code-block:: text

   signoff_run   PASS   SIGNOFF PASS ilheus_ifft: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check was not applicable there, since that clone had no lock
beside it, and its record left runs/signoff.csv unchanged.
