.. ------------------------------------------------------------------------------
.. release_1_1.rst   Release 1.1 of the block
.. ------------------------------------------------------------------------------

########################
Release 1.1 of the block
########################

Release 1.1 is the layout of run R27 (runs/r27_release_1_1_build.rst),
built by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in one build
folder, which started empty, on the RTL of 2990947 and f2c824b and the
flow of fd9128c. Sign-off's whole run on it and its release run give
SIGNOFF PASS. The own clock check still misses clk_core's insertion limit
at SS, which stands in signoff/pending (section 4).

1 Build
=======

The stages ran on the files that the commits below hold, and each stage's
content stamp matches the flow files of fd9128c:

=====================================  ============================================
Stages                                 Commit of their files
=====================================  ============================================
synthesis to placement                 9fd51c7 (no flow file changed up to e147545)
clock tree stage to global route       4d27ca2
detailed routing                       1b4c9aa
ECO, routing of every net again,       e147545
threshold-voltage swaps
patch (rule, hold at FF, routing of    fd9128c
the touched nets), fill, GDS
views                                  87c984c (make views, make views-refresh)
=====================================  ============================================

The views were refreshed from this build and committed before the sign-off
runs, so that sign-off's rebuilt check compares them with the ones just
built. The views built by ``make views`` are those of release 1.0 (the
Ilheus-IFFT integration notes, section 1); their parasitics are the patch
stage's extraction (6_patch.spef) for all three corners.

2 Verdicts
==========

=======================================  ==================================================
Run                                      Verdict
=======================================  ==================================================
``make signoff`` (whole run,             SIGNOFF PASS, 29 checks passed; not applicable:
``--record``), build/signoff/full        frozen, antenna, levels, faults, record
``signoff run --release -j 7``,          SIGNOFF PASS, 30 checks passed; not applicable:
build/signoff/release                    frozen, antenna, levels, faults
=======================================  ==================================================

The whole run's last lines were::

   figures: bench_ifft_msps=987.2 bench_mixed_msps=982.9 synth_cells=85558 die_area_um2=71916
   core_area_um2=69570 cell_area_um2=13605 wire_length_um=6.4579e+05 power_mw=183.09
   period_ns=0.94118 setup_slack_ns=0.002271 hold_slack_ns=0.010103 ...
   SIGNOFF PASS ilheus_ifft: 29 passed; not applicable: frozen, antenna, levels, faults, record

Before the patch stage's rule step, sign-off's release run on the first
patched layout had failed only drc, on 28 M6 and 6 M7 wire ends of the
clock skeleton at an even multiple of the minimum width (R27 record,
section 6); with the rule step drc passes 3 of 3 items.

3 Release run
=============

``signoff run signoff/ilheus_ifft.toml --release -j 7 --out
build/signoff/release`` ran on the same files after the whole run, beside
the own checks, and gave::

   SIGNOFF PASS ilheus_ifft: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check compared its figures with runs/signoff.csv as the whole
run's ``--record`` had written them (17 of 17 items). Its mutants check
read the same survivors as the whole run (2, 3, 4, 18, 94 and 98).

4 Own checks
============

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

5 Against release 1.0
=====================

The figures come from the two releases' sign-off runs (report.json of
R24's release run and of R27's whole run), but for the router passes, the
insertion and the crossing skews, which come from the flow's reports and
the own clock check on sign-off's parasitics.

========================================  ==================  ==================
Figure                                    Release 1.0 (R24)   Release 1.1 (R27)
========================================  ==================  ==================
setup slack, SS func (ps)                 +3.6                +2.3
setup slack, SS shift (ps)                +575.5              +535.6
setup slack, FF func (ps)                 +337.1              +322.5
hold slack, FF func (ps)                  +6.2                +10.1
hold slack, FF shift (ps)                 +8.9                +10.1
hold slack, SS func (ps)                  +18.1               +25.8
hold slack, SS shift (ps)                 +26.1               +31.3
clk_core latest register, SS (ps)         390.7               373.7
clk_div4 latest register, SS func (ps)    429.5               359.7
clk_div4 latest register, SS shift (ps)   421.6               354.5
clk_div2 latest register, SS func (ps)    377.4               360.5
clk_core skew, SS (ps)                    49.8                56.4
grid crossing skew, SS func / shift (ps)  64.3 / 56.4         32.4 / 37.5
serializer crossing, SS func / shift      13.9 / 29.4         29.8 / 29.8
(ps)
mean arrival at port registers, SS        340.1 / 381.1       321.3 / 318.2
func, clk_core / clk_div4 (ps)
sign-off clock_skew_ns (ps)               318.2               303.5
router passes, first routing              39                  38
router passes, ECO's routing of every     39 (52 min)         22 (58.1 min)
net
router passes, patch (2 nets)             \-                  1
router and drc violations                 0 / 0               0 / 0
power on the workload (mW)                183.0               183.1
of which clock tree (mW)                  9.13                9.42
leakage at TT (mW)                        3.02                3.02
static IR drop                            2.61%               2.61%
cells at synthesis (sign-off)             86,304              85,558
registers                                 13,124              12,984
placed logic cells                        97,738              97,479
placed cell area (µm²), utilization       13,624.4, 55.7%     13,604.9, 55.6%
wire length (µm), vias                    649,698, 1,017,818  645,790, 1,005,208
wire on M6 / M7 (µm)                      78,786 / 2,113      85,921 / 5,536
timed endpoints                           58,500              57,854
workload / mixed rate (Msps)              987.2 / 982.9       987.2 / 982.9
mutants, all / control                    26 of 30 / 18 of    26 of 30 / 18 of
                                          20                  20
line / branch coverage                    98.7% / 98.1%       98.7% / 98.1%
========================================  ==================  ==================

Setup at SS is 1.3 ps tighter and hold at FF 3.9 ps looser than in release
1.0. The fourth clock structure brings clk_div4's latest register within
its limit and shortens clk_core's; the trunk and node nets on M6 and M7
add 3,400 µm of M7 and 7,100 µm of M6, and the clock tree draws 0.29 mW
more. The cell count falls by 746 at synthesis with the removed registers,
although the layout now holds 950 spare and tie cells.

6 Open items
============

* clk_core insertion at SS: 373.7 ps on sign-off's parasitics against the
  specification's 350 ps, after four tree structures (signoff/pending, both
  modes). What limits it is in the pending row and in R27's record,
  section 2.
* The clock tree stage creates the skeleton's rule at double width, which
  the kit's rules forbid on M6 and M7; the patch stage narrows it after
  routing (DR-31).
* Mutant 18 survives sign-off's mutants check; no bench run shows it at the
  ports (R27 record, section 7).
* The cell count, 85,558 in sign-off's synthesis against the requirements'
  figure of about 50,000 (the specification's units table).

7 Builds from clean clones
==========================

``.ci/run`` from a clean clone of fd9128c with an empty HOME passed in 37
min 25 s at 8 threads, while this build's patch stage and sign-off shared
the machine. No ``make signoff`` from a clean clone of the release commit
was made: this build started from an empty build folder and was restarted
from the clock tree stage, from detailed routing and from the patch stage
as its record says, each time on committed files.
