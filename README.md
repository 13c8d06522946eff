<!-- ------------------------------------------------------------------------------
README.md   Ilheus-IFFT block repository
------------------------------------------------------------------------------- -->

# Ilheus-IFFT

Ilheus-IFFT is the downlink multi-carrier IFFT of an 8T8R radio unit. It takes
active resource elements for two antenna streams on a 128-bit AXI4-Stream,
fills a ping-pong grid, runs every symbol of up to eight NR or LTE carriers
(4,096 points at 30 kHz, 2,048 points at 15 kHz) through one streaming IFFT at
one sample per clk_core cycle, inserts the cyclic prefix, applies the
3GPP TS 38.211 section 5.4 precompensation and each carrier's frequency-offset
ramp, and sends two samples per beat on a 64-bit AXI4-Stream. It is one flat
level, `ilheus_ifft`, in ASAP7 at 1.0625 GHz with 22 SRAM macros and five
clocks, and is taken from SystemVerilog to GDS by the project's own Yosys and
OpenROAD scripts.

<img src="doc/figures/routed_r41.png" alt="Routed layout of run R41" width="480">

## 1 Targets and results

Release 1.4 is the layout of run R41, built from the RTL from an empty
build folder (section 1.1). Releases 1.2 and 1.3 were signed
off before it and are built at commit 075d5d4 (section 1.2). Timing figures
rest on the typical-only fakeram views, which the constraints derate by
10%, so every figure from the clock tree on is an estimate for the SRAM
paths.

### 1.1 Release 1.4

Release 1.4 is signed off by `make signoff`: run R41 built it from an
empty build folder with the flow of 8020ad6 (`make eco THREADS=8`, then
`make gds`, `make views`, `make views-refresh` at 8 threads and `make
signoff THREADS=8 SIGNOFF_JOBS=12 OWN_JOBS=3 SIGNOFF_ARGS=--record`), and
its sign-off run gave SIGNOFF PASS with 29 checks passed; every own check
passes, and the release run gave SIGNOFF PASS with 30 ([R41
record](runs/r41_release_1_4_patch.rst)).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| IFFT input rate, workload (bench_ifft_msps) | at least 918 Msps | 987.2 Msps | sign-off run, R41 | 8020ad6 |
| Mixed sizes rate (bench_mixed_msps) | recorded | 982.9 Msps | sign-off run, R41 | 8020ad6 |
| Testbench runs | all pass | 17 of 17 items (12 runs, test=lookahead among them) | sign-off run, R41 | 8020ad6 |
| Packet of lookahead entry 1 to 7 sent at once after run or a core reset | loads its entry (interface, section 2.3) | test=lookahead: release 1.3's loader fails all 9 entry cases, the current one passes all 11 cases, at IFFT_WIDTH 14 (CI) and 16 | `make lookahead-tests`, R39; `make lookahead-width16`, R40 | 0658680; 7b676db |
| Mutants, all modules | at least 26 of 30 | 29 of 30 (survivor 3, section 2) | sign-off run, R41 | 8020ad6 |
| Mutants, control logic | at least 14 of 20 | 19 of 20 (survivor 94, proved equivalent in R34) | sign-off run, R41 | 8020ad6 |
| Line and branch coverage | at least 90% | 98.7% / 98.1% | sign-off run, R41 | 8020ad6 |
| RTL against the layout (rtl, equiv, gatesim) | passes | passes on the final layout, gatesim 24 of 24 | sign-off run, R41 | 8020ad6 |
| Cells at synthesis | about 50,000 | 84,811 in the flow, 84,789 in sign-off's synthesis, at IFFT_WIDTH 14 | `make eco`, sign-off run, R41 | 8020ad6 |
| Spare cells | about 1% of the cells | 850 spares in 50 clusters and 100 tie cells; of the 100 spare flip-flops 22 on clk_core leaf nets and 78 with the clock pin tied low | own check shift_hops, R41 | 8020ad6 |
| Outline (die_area_um2) | 71,900 to 71,930 µm² | 71,916 µm², 328.428 x 218.970 µm | sign-off run, R41 | 8020ad6 |
| Starting utilization | 52% | 51.57%; placed standard cells 13,331 µm² | own check floorplan, sign-off run, R41 | 8020ad6 |
| Aspect ratio | 1.5:1, wide east-west | 1.500 | own check floorplan, R41 | 8020ad6 |
| Setup at placement, SS, ideal clocks | WNS no worse than -47 ps | -0.9 ps | place stage, R41 | 8020ad6 |
| Scan chains | 16, by clock group | 16, flush of the final netlist passes | own check scan_flush, R41 | 8020ad6 |
| Global route | no overflow, timing nearly met | 0 overflow, -1.7 ps at SS after repair | grt stage, R41 | 8020ad6 |
| Detailed routing | no violation | 0 after 25 passes; 0 after the eco stage's routing of every net and after the patch stage's two routings of the touched nets (12 nets, after one DRT-1231 stop; 205 nets) | route, eco, patch stages, R41 | 8020ad6 |
| Layout rules (drc) | no marker outside the rules that stock blocks break | 0 | sign-off run, R41 | 8020ad6 |
| clk_core insertion, SS | at most 350 ps | 327.5 ps | own check clock_skew on sign-off's parasitics, R41 | 8020ad6 |
| clk_div2 / clk_div4 insertion, SS | at most 420 ps | 346.8 / 331.8 ps func, 340.9 / 327.5 ps shift | own check clock_skew, R41 | 8020ad6 |
| Skew in a domain, SS | at most 80 ps | clk_core 60.2, clk_div2 40.7, clk_div4 32.9 ps; TT clk_core 50.0, FF 44.0 ps | own check clock_skew, R41 | 8020ad6 |
| Crossing skew | at most 80 ps (budget 60 ps), every register pair between clk_core and a divided clock | every pair passes at SS, TT and FF in both modes, 23 of 23 named crossings found; worst 62.0 ps at SS func (core_rst to u_clock_reset.u_div2_rst_sync.meta_q, over the budget), 56.9 ps on the grid (u_grid.cur_valid_q to u_cg_word.u_cell_region2), 56.2 ps shift, at most 34.2 ps at TT and 26.7 ps at FF | own check clock_skew, R41; check-clocks-selftest commands, R40 | 8020ad6 |
| Setup, sign-off | not negative | +6.5 ps at SS in func, +653.4 ps in shift; every mode and corner passes | sign-off run, R41 | 8020ad6 |
| Hold, sign-off | not negative | +9.2 ps at SS in func, +12.6 ps at FF in func and shift; every mode and corner passes | sign-off run, R41 | 8020ad6 |
| Clock slew | within sign-off's limits | passes, clocks 34 of 34 items | sign-off run, R41 | 8020ad6 |
| Slew, capacitance | within Liberty's limits | passes, electrical 13 of 13 items | sign-off run, R41 | 8020ad6 |
| Static IR drop | at most 3% a rail | 2.61% (18.3 mV) | sign-off run, R41 | 8020ad6 |
| SLVT share of cells | at most 32% | 9.62% (9,294 of 96,635 standard cells) | own check slvt_share, R41 | 8020ad6 |
| Uplink stages | exactly two | 257 of 257 bits, 514 flops | own check uplink_stages, R41 | 8020ad6 |
| Power, workload | recorded | 181.9 mW (estimate, typical macro views) | sign-off run, R41 | 8020ad6 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | `make signoff`, R41 | 8020ad6 |
| Release run | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass | `signoff run --release -j 6`, R41 | 8020ad6 |
| Own checks | all pass | all 20 pass | `make signoff`, R41 | 8020ad6 |

### 1.2 Releases 1.2 and 1.3

Run R31 is the layout of release 1.2: the stages
of run R30, built by `make signoff` from an empty build folder on the flow
of 7c237c0, and the patch stage, fill, GDS and views of 9395ce5 in a copy
of that folder. Its sign-off runs and own checks were made on commits
6c135aa (views) and 16b03fd. Run R33, one `make signoff` from a clean
clone of 12a9af6, gave the same layout byte for byte and the same figures.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| IFFT input rate, workload (bench_ifft_msps) | at least 918 Msps | 987.2 Msps | sign-off run, R31 | 16b03fd |
| Mixed sizes rate (bench_mixed_msps) | recorded | 982.9 Msps | sign-off run, R31 | 16b03fd |
| Testbench runs | all pass | 17 of 17 items (12 runs) | sign-off run, R31 | 16b03fd |
| Mutants, all modules | at least 26 of 30 | 29 of 30 (survivor 3, section 2) | sign-off run, R31 (tests of R28) | 16b03fd |
| Mutants, control logic | at least 14 of 20 | 19 of 20 (survivor 94, proved equivalent in R34) | sign-off run, R31 | 16b03fd |
| Line and branch coverage | at least 90% | 98.7% / 98.1% | sign-off run, R31 | 16b03fd |
| RTL against the layout (rtl check) | passes | passes on the final layout | sign-off run, R31 | 16b03fd |
| Cells at synthesis | about 50,000 | 85,580 in the flow, 85,558 in sign-off's synthesis, at IFFT_WIDTH 14 (R24 86,326) | `make synth`, sign-off run, R31 | 16b03fd |
| IFFT_WIDTH | 14 to 16 | 14 (86,546 / 88,717 / 91,212 cells at 14 / 15 / 16 before f7c7532) | `make synth`, R02 | 5ab9ec9 |
| Spare cells | about 1% of the cells | 850 spares in 50 clusters and 100 tie cells, 0.99% of the logic cells; of the 100 spare flip-flops 18 on clk_core leaf nets and 82 with the clock pin tied low | `make signoff` (place and cts stages), R30 | 7c237c0 |
| Outline (die_area_um2) | 71,900 to 71,930 µm² | 71,915.9 µm², 328.428 x 218.970 µm, fixed | sign-off run, R31 | 16b03fd |
| Starting utilization | 52% | 51.72% (55.5% placed, sign-off) | own check floorplan and sign-off run, R31 | 16b03fd |
| Aspect ratio | 1.5:1, wide east-west | 1.500 | own check floorplan, R31 | 16b03fd |
| Setup at placement, SS, ideal clocks | WNS no worse than -47 ps | +0.6 ps | `make place`, R27 | 9fd51c7 |
| Scan chains | 16, by clock group | 16, flush of the final netlist passes | own check scan_flush, R31 | 16b03fd |
| Global route | no overflow, timing nearly met | 0 overflow, -3.0 ps at SS after repair, 27 gcells over 80% of their tracks | `make signoff` (grt stage), R30 | 7c237c0 |
| Detailed routing | no violation | 0 after the ECO's routing of every net (21 passes, R30) and after the patch stage's routing of 16 nets (5 passes, R31); the first routing left 1 after 64 passes | `make signoff` (route and eco stages), R30; `make gds` (patch stage), R31 | 7c237c0; 9395ce5 |
| Layout rules (drc) | no marker outside the rules that stock blocks break | 0, with the skeleton's rule created at the layers' width by the clock tree stage | sign-off run, R31 | 16b03fd |
| clk_core insertion, SS | at most 350 ps | 312.7 ps in both modes (R27 373.7 ps, R24 390.7 ps) | own check clock_skew on sign-off's parasitics, R31 | 16b03fd |
| clk_div2 / clk_div4 insertion, SS | at most 420 ps | 316.2 / 356.5 ps func, 310.8 / 351.3 ps shift | own check clock_skew, R31 | 16b03fd |
| Skew in a domain, SS | at most 80 ps | 39.1 / 8.8 / 36.9 ps on clk_core / clk_div2 / clk_div4 | own check clock_skew, R31 | 16b03fd |
| Crossing skew, SS | at most 80 ps (budget 60 ps) | measured at two crossings only, the grid SRAMs and the serializer: func 50.0 / 34.7 ps, shift 44.9 / 29.2 ps, at TT and FF at most 33.6 ps (R30 without the crossing step: 68.1 / 63.0 ps grid at SS). The other clk_core to clk_div4 registers were not measured, and the target is unverified for release 1.2 and 1.3 (DR-46) | own check clock_skew, R31 | 16b03fd |
| Setup, sign-off | not negative | +4.9 ps at SS in func (R27 +2.3 ps); every mode and corner passes | sign-off run, R31 | 16b03fd |
| Hold, sign-off | not negative | +7.9 ps at FF in func and in shift (R27 +10.1 ps) | sign-off run, R31 | 16b03fd |
| Slew, capacitance | within Liberty's limits | passes, electrical 13 of 13 items (R30 failed on 5 clock gate SE pins, cleared by the patch stage's slew step) | sign-off run, R31 | 16b03fd |
| Static IR drop | at most 3% a rail | 2.61% (18.3 mV), ir check passes | sign-off run, R31 | 16b03fd |
| SLVT share of cells | at most 32% | 10.20% of the final layout's standard cells | own check slvt_share, R31 | 16b03fd |
| Uplink stages | exactly two | 257 of 257 bits, 514 flops | own check uplink_stages, R31 | 16b03fd |
| Power, workload | recorded | 182.3 mW (estimate, typical macro views) | sign-off run, R31 | 16b03fd |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, and every own check passes, in one `make signoff` from a clean clone and an empty build folder (227 min at 8 threads) | `make signoff`, R33 | 12a9af6 |
| Release run | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, record 17 of 17 | `signoff run --release`, R33 and R31 | 12a9af6; 16b03fd |
| Own checks | all pass | every own check passes | `make signoff`, R33; `make own-checks`, R31 | 12a9af6; 16b03fd |
| Sync pulse spacing in core reset (both releases) | a rule that keeps clk_div4 rising, derived and tested | rising edges at least 3 clk_core cycles apart (interface, section 8); reset length 21 of 32 cycles; at that spacing div4_rst by F + 11 and s_axis_tready low by F + 14 in 192 runs; a 2-cycle train fails the bench's stimulus check and the harness; clk_div4 paths +1,283.6 ps at SS in the 3-cycle period | `make sync-train`, `scripts/div4_short_cycle.tcl`, R36 | 5b48483 |

Release 1.3 is release 1.2 with ECO 1 (run R38), signed off by its own
configuration, signoff/ilheus_ifft_eco1.toml, with the same locked limits.
Its figures are given below.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Twiddle request across a ring reset | every write taken once, the reset's own change never | the five new tests fail on release 1.2 and pass on release 1.3 at RTL; all 12 runs pass on the ECO's final netlist from four starts; late-synchronizer sweep 32 of 32 on the RTL and on the ECO's netlist, and a mask one flip-flop shallower fails it | `make eco1-tests`, R37; sign-off run (gatesim), R38 | 17b38a7 |
| Metal-only change | cells added, removed, resized and moved 0 | 0 / 0 / 0 / 0, 6 spares taken, 12 nets rerouted (all of them changed), masks M1 to M5 and V1 to V4 | sign-off run (frozen), R38 | 17b38a7 |
| Whole sign-off run, release 1.3 | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, with equiv and rtl against the patched RTL | `make signoff-eco1 SIGNOFF_ARGS=--record`, R38 | 17b38a7 |
| Release run, release 1.3 | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass, record 17 of 17 | `signoff run signoff/ilheus_ifft_eco1.toml --release`, R38 | 565522d |
| Own checks, release 1.3 | all pass | every own check passes on the ECO's database (crossing order in a second make after a harness path fix) | `make signoff-eco1`, `make eco1-own-crossing_order`, R38 | 17b38a7; 565522d |
| Setup and hold, release 1.3 | not negative | setup +4.9 ps at SS func, hold +7.9 ps at FF, as release 1.2; worst path through a changed net +544.6 ps setup at SS, +12.5 ps hold at FF | sign-off run, `make eco1-paths`, R38 | 17b38a7 |
| Mutants, release 1.3 | at least 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; mutant 103 in the new logic caught by the new tests; survivors 3 and 94 | sign-off run, R38 | 17b38a7 |
| Static IR drop and power, release 1.3 | at most 3%; recorded | 2.61%; 182.3 mW | sign-off run, R38 | 17b38a7 |

## 2 Status

Release 1.4 is the RTL of release 1.3 with the loader wait of R39
(DR-45): a packet that matches no held command waits while the scheduler
can still issue commands, so a packet of lookahead entry 1 to 7 sent at
once after run rises or a core reset loads its entry. The test
(test=lookahead, 11 cases) fails release 1.3's loader and passes the
current one at IFFT_WIDTH 14 and 16. The own check clock_skew measures
every register pair between clk_core and a divided clock (DR-46).

Release 1.4 is signed off (run R41, flow of 8020ad6): `make signoff`
from an empty build folder gave SIGNOFF PASS with 29 checks passed and
every own check passes, and `signoff run --release` gave SIGNOFF PASS with
30. Setup is +6.5 ps at SS in func, hold +9.2 ps at SS and +12.6 ps at FF,
clk_core reaches its registers at 267.3 to 327.5 ps at SS (skew 60.2 ps),
and every clock pin meets the slew limit. Every crossing pair is within
the 80 ps limit at SS, TT and FF in both modes; one, core_rst to the
clk_div2 reset synchronizer, reads 62.0 ps at SS in func, over the 60 ps
budget. The integration notes give R41's figures.

Release 1.2 (run R31, commit 16b03fd) was signed off before release 1.4.
Sign-off's whole run with `--record` gave SIGNOFF PASS with 29 checks passed,
`signoff run --release` SIGNOFF PASS with 30, and every own check passes
([Release 1.2 of the block](runs/release_1_2.rst)). It closes clk_core's
insertion, 312.7 ps at SS on sign-off's parasitics against 350 ps (release
1.1: 373.7 ps), with the fifth clock tree structure of R29 and R30. The
clock tree stage creates the skeleton's rule at the layers' own width, the
spare flip-flops join leaf nets after the tree or have their clock pin
tied, and the tests of R28 catch mutants 2, 4, 18 and 98. On the routed
layout the patch stage delays the grid SRAMs' clock pins towards their
clk_div4 drivers, which brings the grid crossing from 68.1 to 50.0 ps at
SS, buffers the loads whose slew on the extracted wire is within 10% of
the limit, and routes the touched nets again, taking off the wire of any
untouched net whose pin the router reports without access (DRT-1231).
Run R33, one uninterrupted `make signoff THREADS=8 SIGNOFF_ARGS=--record`
from a clean clone of 12a9af6 (the build inputs of 16b03fd) and an empty
build folder, wrote every database, the DEF and the GDS byte for byte as
R31's and the committed views, and gave SIGNOFF PASS with 29 checks passed
and every own check passing in 227 minutes. `signoff run --release -j 7`
on the same folder then gave SIGNOFF PASS with 30 checks passed and the
record 17 of 17 ([R33 record](runs/r33_clean_clone_signoff.rst)).
Release 1.1 (run R27, commit 87c984c) can still be built from its commit.

Release 1.3 is release 1.2's layout with ECO 1 (run R38,
[Release 1.3 of the block](runs/release_1_3.rst)). It removes the erratum by
which a ring reset with the twiddle request toggle at 1 wrote the held word
again or set twiddle_collision, with a mask in clk_core that follows
ring_rst two flip-flops behind the request. Four spare flip-flops on the
twiddle request's own ungated leaf, one spare inverter and one spare AO22
carry it, and twelve nets are routed again alone, with every other wire
held. Its whole sign-off run gave SIGNOFF PASS with 30 checks passed, with
frozen keeping base_layers and equiv and rtl passing against the patched
RTL, its release run SIGNOFF PASS with 31 and the record 17 of 17, and
every own check passes on the ECO's database. The new tests fail on release 1.2 and pass on release 1.3 (R37).
clk_core must run through every ring reset of a release 1.3 part, and the
sync pulse spacing rule (R36) applies to both releases. In releases 1.2
and 1.3 the crossing skew target is unverified, since the own check of
their runs measured the grid SRAMs and the serializer only (DR-46), and
their loader drops a packet of lookahead entry 1 to 7 sent at once after
run rises or a core reset (DR-45).

Open:

- Release 1.4: the crossing from core_rst to the clk_div2 reset
  synchronizer reads 62.0 ps at SS in func, within the 80 ps limit and
  over the 60 ps budget (R41 record, section 3).
- flow/patch.tcl's repair_clock_slew groups pins by place with a loop
  that repeats repair_slew's (about 12 lines); a shared procedure would
  change the patch stage's input, so it waits for the next layout run.
  The clock gate crossing step's ratio of 1.6 between a buffer's routed
  delay and its own reading rests on R40's one gate.
- CI takes 39 minutes (3ec7eff, from a clean clone beside a layout run), against an aim of 20.
- Mutants 3 and 94 survive sign-off's mutants check. Mutant 3 is a grid
  bit that is never read at IFFT_WIDTH 14. Mutant 94 is proved equivalent
  in functional use by k-induction on the clock and reset unit, the grid
  and the IFFT's feed counter, from the first whole core reset on and
  under two port rules (runs/r34_mutant94_proof.rst). Gate-level runs keep
  the zero-delay clock order (DR-36).
- The lookahead test (R39) does not look at s_axis_tready while a packet
  waits, and no case has run set with no slot enabled. It runs at
  IFFT_WIDTH 14 in CI and at 16 by `make lookahead-width16` (R40), not at
  15.
- Sync pulse trains in core reset are bounded by the interface's rule
  that rising edges of sync_in are at least 3 clk_core cycles apart
  (interface, section 8; R36). Not covered: a legal pulse early in a core
  reset can load the divider before div2_rst asserts while beats still
  leave on m_axis (design review, known limitations), and the 3-cycle
  clk_div4 period was timed for setup at SS only.
- 78 of the 100 spare flip-flops of release 1.4 (82 in release 1.2) have
  their clock pin tied low, since ungated leaf nets lie only under
  clk_core's free regions (integration notes, section 10).
- clk_core reads less on sign-off's parasitics than at the clock tree
  stage, because the stage's estimate gives the M6 and M7 clock wires 34
  to 53% more capacitance than the extraction (R35 record). The offset
  varies from path to path, so the stage's budget judgements keep the
  estimate and are not corrected by a constant.
- The cell count, 84,811 at synthesis in R40 against the specification's
  estimate of about 50,000, is broken down by unit in the specification's
  units table (figures of release 1.2).
- Release 1.3's ECO routes its nets in a scratch session in which the
  router does not check corner spacing against the held wires. The
  router's own rule check around the changed nets on the final database
  stands in (R38 record, section 2).
- Release 1.4 (R41) was built in the project's checkout, not in a clean
  clone. Release 1.3 has not been built from a clean clone. Its figures come
  from the ECO build on R33's databases, which equal R31's.

The RTL was frozen at 49c5a31. Three changes were made before release 1.4, each with
its reason: DR-16 (facfc44), the registers the rtl check could not pair
(R25), and the per-SRAM clock gates. Release 1.4 adds two more: ECO 1's
twiddle request mask as ordinary logic (DR-38) and the loader wait (R39,
DR-45). The items closed from the first full
run (R12) to release 1.0 are listed in
[Closure from R12 to release 1.0](runs/history.rst), and every run in the
[Table of runs](runs/index.rst).

## 3 Tools

The project needs these installed tools: the machine's `signoff` command
(version 1.6d), Yosys 0.69 with `read_slang`, OpenROAD 26Q2, Verilator
5.046, Icarus Verilog 13, KLayout 0.30 with its Python module, GNU make,
Python 3.11 with NumPy, and for the proofs of mutant 94 SymbiYosys 0.68
with Yices 2.7. The `signoff` command is the project's sign-off, and
only its verdict SIGNOFF PASS counts as signed off. The ASAP7 platform is
read in place from `$FLOW_HOME/platforms/asap7`.

## 4 Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ilheus_ifft.toml --only
lock,design,bench,mutants,coverage`, the lookahead test on release 1.3's
loader (which must fail) and on the current one (`make lookahead-tests`),
the late-synchronizer sweep of the twiddle request mask and its failure on
a mask one flip-flop shallower, the bench's rejection of a ring reset with
clk_core stopped, the sync train harness and its failure on a 2-cycle
train, the model's self-check and its failure on a broken model, the flow
through placement with scan stitching, the flow checks, the floorplan check
and its failure on a broken database, the scan flush through all 16 chains
and its failure on a swapped chain order, and `signoff run --early` on the
placed database. From a clean clone of commit 3ec7eff with an empty HOME,
`.ci/run` passed in 38 min 41 s beside a layout run at 8 threads, over
the 20 minutes that CI aims at. `make lookahead-width16` runs the
lookahead test at IFFT_WIDTH 16 and is not part of CI.

The flow stages are make targets, and each writes a database under
build/ilheus_ifft/. They are `synth`, `floorplan`, `pdn`, `place`, `cts`
(port buffers, clock trees, setup repair at SS), `hold` (hold repair at FF,
func then shift), `grt` (global route and setup repair), `route` (detailed
route), `eco` (repairs on the flow's own extraction, routing of every net
again, threshold-voltage swaps), `patch` (grid SRAM and clock gate delay
for the crossings, slew at SS and clock pin slew at TT, routing of those
nets, hold at FF once more after the swaps at a margin of 15 ps, and
routing of the hold buffers' nets; only touched nets are routed again), `final` (fill) and
`gds` (KLayout stream).
A stage reruns when the content of its inputs changes. `THREADS` (default 8)
and `DRT_END_ITER` (unset, so the router runs to its own limit of 64 passes)
are among those inputs, so a run repeats exactly at the same values.

The sign-off is:

    make signoff

It builds everything from a clean checkout to the GDS, ECO included, builds
the hand-off views (`make views`), runs the whole `signoff run` into
build/signoff/full, and then runs the project's own checks on the final
database: the floorplan check, the scan flush through every chain, a
four-state Icarus reset simulation, insertion delay, skew and crossing skew
at SS, TT and FF in both modes, the SLVT share, the uplink's two stages, the
SDC rule for the three synchronous clocks, the crossing-order simulation,
the shift-mode hops, the clock-gate copies and the abstract against the
flat block. Their table is build/signoff/own_checks.txt, and an own check
that misses stands in signoff/pending under its name.
`make own-checks-selftest` shows every own check failing on a broken input.

Releases 1.2 and 1.3 are built and signed off at commit 075d5d4, release
1.2 by `make signoff` and release 1.3 by `make signoff-eco1` after it. The
files of ECO 1 (eco/eco1/, mk/eco1.mk, signoff/ilheus_ifft_eco1.toml and
views/eco1/) stay in the tree for reference and run only at that commit.
`make routed-image`, `make congestion-image`, `make unit-cells` and
`make integration-figures INTEGRATION_RUN=R41` regenerate the pictures, the
cells per unit and the figures of the integration notes from a finished
build.

## 5 Releases

The table gives the build of each release.

| Release | Run | Commit | Record |
|---|---|---|---|
| 1.0 | R24 | 06db4aa (RTL of facfc44) | [Release 1.0 of the block](runs/release_1_0.rst) |
| 1.1 | R27 | 87c984c (RTL of 2990947, flow of fd9128c) | [Release 1.1 of the block](runs/release_1_1.rst) |
| 1.2 | R31, rebuilt as R33 | 16b03fd (RTL of 2990947, flow of 9395ce5, views of 6c135aa) | [Release 1.2 of the block](runs/release_1_2.rst) |
| 1.3 | R38 | 17b38a7 (release 1.2 with ECO 1: eco/eco1/, views/eco1/) | [Release 1.3 of the block](runs/release_1_3.rst) |
| 1.4 | R41 | 8020ad6 (RTL of 0658680, flow of 8020ad6); views committed with the R41 record | [R41 record](runs/r41_release_1_4_patch.rst) |

Releases up to 1.2 rebuild from their commit with `make signoff`. Release
1.2 was rebuilt so in one run from a clean clone (R33). Release 1.3 is
`make signoff` followed by `make signoff-eco1` at commit 075d5d4. Release
1.4 builds with `make signoff` on the current tree (R41).

## 6 Layout of the repository

The folders hold the following.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with the generated twiddle ROMs |
| tb/ | the top-level testbench, the divider multiplexer cell in silicon clock order, the project's models of three macros, the scan flush and four-state benches |
| model/ | the bit-accurate Python model, its self-check and the case generator |
| tests/cases/ | generated testbench inputs and expected outputs, and the bad SDC files of the SDC rule's self-test |
| constraints/ | func.sdc and shift.sdc |
| views/ | committed hand-off views (LEF, Liberty abstracts, pin order) of the current release, and of release 1.3 in views/eco1/, with their generators named |
| eco/eco1/ | ECO 1 of release 1.3: the RTL and bench patches and the ECO's scripts, run at commit 075d5d4 |
| flow/ | one Tcl script per flow stage |
| mk/ | make fragments for the ECO stages, finishing, views, the four-state, crossing, sync train, late-synchronizer and lookahead simulations, the sign-off, and ECO 1 (at 075d5d4) |
| scripts/ | the project's own checks and harnesses |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, integration notes, design review, figures |
| runs/ | the table of runs, a record of each run that decided something, and the closure history |
| tools/ | generators of committed files |
