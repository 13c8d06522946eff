.. ------------------------------------------------------------------------------
.. r41_release_1_4_patch.rst   Release 1.4 with the mended patch stage
.. ------------------------------------------------------------------------------

################################################
R41 Release 1.4 with the mended patch stage
################################################

R41 builds release 1.4's RTL (0658680) again from an empty build folder
with three changes to the patch stage, each taken from R40's record:

* The clock gate crossing step bounds the registers behind each delayed
  gate, not the gate's own clock pin: they may reach clk_core's earliest
  register clock pin (the divider cluster left out, as the own check
  leaves it out) plus the 80 ps skew limit, and the 350 ps insertion
  limit, each less 15 ps, and the room is divided by 1.6, the ratio of
  R40's routed delay to the step's own reading (3ec7eff, 8020ad6).
* A clock_slew step at TT buffers every register clock pin over 54 ps
  (60 ps less 10%) on the extracted wire, with a BUFx12 halfway between
  its leaf buffer and the pin (3ec7eff).
* A route_first step routes the nets of the crossing, slew and clock_slew
  steps before the hold steps, so that these read an extraction in which
  only their own buffers' nets lack wire (3ec7eff).

The build ran ``make eco THREADS=8``, then ``make gds THREADS=8``, ``make
views THREADS=8``, ``make views-refresh THREADS=8`` and ``make signoff
THREADS=8 SIGNOFF_JOBS=12 OWN_JOBS=3 SIGNOFF_ARGS=--record``, in the
project's checkout. ``make eco`` ran on the flow of 35ffa4b (the stages up
to the eco stage are those of 8e2ebc8); the patch stage ran on 8020ad6.
Two earlier sessions of the patch stage were stopped and are described in
section 2. A CI rehearsal (``.ci/run`` from a clean clone of 3ec7eff with an
empty HOME) ran beside the layout stages and passed in 38 min 41 s.

1 Stages
========

=====================  =======================================================  ========
Stage                  Result                                                   Time (s)
=====================  =======================================================  ========
synth                  84,811 cells                                             100
floorplan, pdn                                                                  100
place                  WNS -0.9 ps at SS, ideal clocks                          823
cts                    as R40                                                   222
hold                   as R40                                                   119
grt                    overflow 0; setup at SS -1.7 ps after repair             244
route                  0 violations after 25 passes (37,356, 10,011, 8,848,     3,066
                       ... 1, 0), as R40
eco, repairs           hold at FF func -1.3 -> +15.0 ps, shift -10.2 -> +15.0   284
                       ps; setup at SS +5.6 ps, as R40
eco, routing           every net again, 0 violations                            3,267
vt                     setup at SS +6.5 ps, hold at FF +9.1 ps, as R40          \-
patch, crossing        grid SRAMs: no buffer (crossing 43.0 ps on the step's    69
                       timing); one BUFx4 ahead of each of u_cg_word's
                       u_cell_region1 (233.0 -> 245.8 ps), u_cell_region3
                       (230.6 -> 252.2 ps) and u_cell (232.2 -> 245.3 ps)
patch, slew            2 BUFx4                                                  74
patch, clock_slew      u_clock_reset.u_div2_rst_sync.meta_q/CLK 60.8 ps at TT   79
                       on the flow's extraction: one BUFx12 at (59.4, 56.7)
                       µm between its leaf buffer (58.3, 23.8) and the
                       register (71.1, 89.6)
patch, route_first     first session stopped with DRT-1231 on                   1,030
                       u_fft.m4_out[19]/SE (as in R40); second, with
                       net13149's wire taken off as well, 12 nets routed, 0
                       violations
patch, hold func       -10.8 -> +15.0 ps at FF, 91 buffers                      89
patch, hold shift      -25.5 -> +15.0 ps at FF, 20 buffers                      86
patch, route           205 nets routed, 0 violations after 6 passes             1,097
=====================  =======================================================  ========

On the flow's extraction of the patch stage's result, setup at SS read
+6.5 ps in func and +653.4 ps in shift, and hold at FF +14.5 ps in func and
+15.0 ps in shift (R40: -1.7 and +1.1 ps); hold at SS read +9.2 ps in func
and +15.0 ps in shift.

The routed layout (scripts/routed_image.py on this build's 6_final.gds,
the recipe of ``make routed-image`` run by hand into
doc/figures/routed_r41.png, a generated file):

.. image:: ../doc/figures/routed_r41.png
   :alt: Routed layout of run R41

2 Stopped patch sessions
========================

The patch stage was started three times on the same 6_vt.odb. The first
session ran on 3ec7eff, whose crossing step bounded the registers behind
each gate by clk_core's latest register outside the gates (305.5 ps on
the flow's extraction at SS) and halved the room: the rooms read 14.2,
24.6 and 9.2 ps, no gate was delayed, and the gates' crossings stayed at
74.8 to 77.9 ps at SS on the flow's extraction (source 308.5 ps, gate
clock pins 230.6 to 233.7 ps). It was stopped during route_first. The
second session bounded by clk_core's earliest register plus the skew limit
and read 47.0 ps as the earliest, a pin of the divider cluster at
clk_core's root, which the own check leaves out; it was stopped during its
slew step. The third session (8020ad6) leaves the cluster out, read the
earliest register at 267.3 ps and the bound at 332.3 ps, and gave the
figures of section 1: rooms of 41.1, 51.4 and 36.0 ps, and one BUFx4 ahead
of each of the three gates.

3 Sign-off and own checks
=========================

The sign-off run (own-signoff_run of ``make signoff``: ``signoff run
signoff/ilheus_ifft.toml -j 12 --out build/signoff/full --record``), with
signoff/pending empty, gave:

.. code-block:: text

   SIGNOFF PASS ilheus_ifft: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup read +6.5 ps at SS in func and +653.4 ps in shift; hold +9.2 ps at
SS, +18.1 ps at TT and +12.6 ps at FF in func, and +15.0, +18.9 and +12.6
ps in shift. Clocks passed 34 of 34 items, electrical 13 of 13, slack 36
of 36. Bench 17 of 17 (987.2 Msps on the workload, 982.9 Msps mixed),
mutants 29 of 30 and 19 of 20 with survivors 3 and 94, coverage 98.7% of
lines and 98.1% of branches, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24,
drc 3 of 3 (0 markers outside the 17 rules that stock blocks break), lvs
7 of 7, ir 2.61% (18.3 mV), power 181.9 mW on the workload at TT, rebuilt
6 of 6 against the refreshed views. Synthesis in sign-off gave 84,789
cells; wire length 628,921 µm. The run wrote its figures to
runs/signoff.csv.

The release run, ``signoff run signoff/ilheus_ifft.toml --release -j 6
--out build/signoff/release``, ran beside it on the same build folder from
18:39 to 20:09 UTC and gave, with the record 17 of 17:

.. code-block:: text

   SIGNOFF PASS ilheus_ifft: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check of ``make signoff`` passed (build/signoff/own_checks.txt):
signoff_run, floorplan (15 items), scan_flush (16 chains), fourstate,
clock_skew at SS, TT and FF in both modes, slvt_share (9,294 of 96,635
standard cells, 9.62%), uplink_stages (257 of 257 bits), sdc_clocks,
crossing_order (24 runs), shift_hops (13,032 register clock pins, 78 spare
flip-flops tied), gate_copies (121 copies) and the four abstract runs
(1,654 of 1,654 port checks within 8 ps each).

Clock arrivals of the own check on sign-off's parasitics, in picoseconds:

======================================  ===========  ===========  ===========
Figure                                  SS           TT           FF
======================================  ===========  ===========  ===========
clk_core                                267.3-327.5  215.8-265.8  188.9-232.9
clk_div4, func                          298.9-331.8  229.4-254.2  191.9-214.0
clk_div2, func                          306.0-346.8  228.7-261.4  187.0-215.7
skew clk_core / clk_div2 / clk_div4     60.2 / 40.7  50.0 / 32.6  44.0 / 28.7
                                        / 32.9       / 24.7       / 22.1
worst crossing pair, func / shift       62.0 / 56.2  34.0 / 34.2  26.7 / 25.0
======================================  ===========  ===========  ===========

All 23 named crossings were found at every corner. Every pair passed the
80 ps limit. One pair is over the 60 ps budget: core_rst (clk_core, 284.8
ps) to u_clock_reset.u_div2_rst_sync.meta_q (clk_div2, 346.8 ps), 62.0 ps
at SS in func (56.2 in shift), since the clock_slew step's BUFx12 now
drives that synchronizer's clock pin; its clk_div2 skew rose from 21.0 to
40.7 ps at SS. The grid's worst pairs are u_grid.cur_valid_q and
advance_q to u_cg_word.u_cell_region2, 56.9 ps at SS in func, a gate that
the step did not delay (its crossing read within the 60 ps budget on the
step's timing).

4 Against R40
=============

========================================  ==================  ==================
Figure                                    R40                 R41
========================================  ==================  ==================
sign-off verdict                          SIGNOFF FAIL (27)   SIGNOFF PASS (29)
setup slack, SS func / shift (ps)         +6.5 / +653.4       +6.5 / +653.4
hold slack, FF func / shift (ps)          -1.7 / +1.1         +12.6 / +12.6
hold slack, SS func (ps)                  +9.2                +9.2
clock slew at TT                          60.8 ps at one pin  passes
clk_core at SS (ps)                       267.3 to 349.6      267.3 to 327.5
clk_core skew at SS (ps)                  82.3                60.2
worst crossing pair at SS, func (ps)      56.9                62.0
patch buffers (crossing, slew, clock      5, 2, -, 119        3, 2, 1, 111
slew, hold)
standard cells (slvt_share)               96,644              96,635
power on the workload (mW)                181.9               181.9
static IR drop                            2.61%               2.61%
========================================  ==================  ==================

5 Not checked
=============

* The build ran in the project's checkout, not in a clean clone; the
  stages up to the eco stage ran on 35ffa4b's files, which equal
  8020ad6's for those stages.
* The release run ran beside the ``make signoff`` run on the same build
  folder, with its own output folder.
* ``make check-clocks-selftest`` was not run on this build; its last run
  is R40's.
* The ratio of 1.6 between the routed delay of a crossing buffer and the
  step's own reading rests on R40's one gate; R41's routed delays of the
  three new buffers were not read.
