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

<img src="doc/figures/routed.png" alt="Routed layout of run R27, release 1.1" width="480">

## 1 Targets and results

The table gives each target against its latest figure, with the run and
commit that measured it. Release 1.1 is the layout of run R27, whose
sign-off runs were made on commit 87c984c (layout and views; every stage's
content stamp matches the flow files of fd9128c). Timing figures rest on the
typical-only fakeram views, which the constraints derate by 10%, so every
figure from the clock tree on is an estimate for the SRAM paths.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| IFFT input rate, workload (bench_ifft_msps) | at least 918 Msps | 987.2 Msps | `make signoff`, R27 | 87c984c |
| Mixed sizes rate (bench_mixed_msps) | recorded | 982.9 Msps | `make signoff`, R27 | 87c984c |
| Testbench runs | all pass | 16 of 16 items | `make signoff`, R27 | 87c984c |
| Mutants, all modules | at least 26 of 30 | 26 of 30 (survivors 2, 3, 4 and 18, section 2) | `make signoff`, R27 | 87c984c |
| Mutants, control logic | at least 14 of 20 | 18 of 20 | `make signoff`, R27 | 87c984c |
| Line and branch coverage | at least 90% | 98.7% / 98.1% | `make signoff`, R27 | 87c984c |
| RTL against the layout (rtl check) | passes | passes on the final layout | `make signoff`, R27 | 87c984c |
| Cells at synthesis | about 50,000 | 85,580 in the flow, 85,558 in sign-off's synthesis, at IFFT_WIDTH 14 (R24 86,326) | `make synth`, `make signoff`, R27 | 87c984c |
| IFFT_WIDTH | 14 to 16 | 14 (86,546 / 88,717 / 91,212 cells at 14 / 15 / 16 before f7c7532) | `make synth`, R02 | 5ab9ec9 |
| Spare cells | about 1% of the cells | 850 spares in 50 clusters and 100 tie cells, 0.99% of the logic cells | `make place`, R27 | 9fd51c7 |
| Outline (die_area_um2) | 71,900 to 71,930 µm² | 71,915.9 µm², 328.428 x 218.970 µm, fixed | `make signoff`, R27 | 87c984c |
| Starting utilization | 52% | 51.72% (55.6% placed, sign-off) | own check floorplan and `make signoff`, R27 | 87c984c |
| Aspect ratio | 1.5:1, wide east-west | 1.500 | own check floorplan, R27 | 87c984c |
| Setup at placement, SS, ideal clocks | WNS no worse than -47 ps | +0.6 ps | `make place`, R27 | 9fd51c7 |
| Scan chains | 16, by clock group | 16, flush of the final netlist passes | own check scan_flush, R27 | 87c984c |
| Global route | no overflow, timing nearly met | 0 overflow, -0.9 ps at SS after repair, 28 gcells over 80% of their tracks | `make grt`, R27 | 4d27ca2 |
| Detailed routing | no violation | 0, in the first routing (38 passes), the ECO's routing of every net (22 passes) and the patch's (2 nets, 1 pass) | `make eco patch`, R27 | fd9128c |
| Layout rules (drc) | no marker outside the rules that stock blocks break | 0 (34 skeleton wire ends on M6 and M7 before the patch's rule step) | `make signoff`, R27 | 87c984c |
| clk_core insertion, SS | at most 350 ps | 373.7 ps in both modes, misses (signoff/pending); R24 390.7 ps | own check clock_skew on sign-off's parasitics, R27 | 87c984c |
| clk_div2 / clk_div4 insertion, SS | at most 420 ps | 360.5 / 359.7 ps func, 354.9 / 354.5 ps shift (R24 clk_div4 429.5 ps) | own check clock_skew, R27 | 87c984c |
| Skew in a domain, SS | at most 80 ps | 56.4 / 8.8 / 36.4 ps on clk_core / clk_div2 / clk_div4 | own check clock_skew, R27 | 87c984c |
| Crossing skew, SS | at most 80 ps | func 32.4 ps grid, 29.8 ps serializer, shift 37.5 / 29.8 ps; at TT and FF at most 51.0 ps | own check clock_skew, R27 | 87c984c |
| Setup, sign-off | not negative | +2.3 ps at SS in func (R24 +3.6 ps); every mode and corner passes | `make signoff`, R27 | 87c984c |
| Hold, sign-off | not negative | +10.1 ps at FF in func and in shift (R24 +6.2 ps) | `make signoff`, R27 | 87c984c |
| Slew, capacitance | within Liberty's limits | pass at SS, TT and FF in both modes (13 of 13 items) | `make signoff`, R27 | 87c984c |
| Static IR drop | at most 3% a rail | 2.61% (18.3 mV), ir check passes | `make signoff`, R27 | 87c984c |
| SLVT share of cells | at most 32% | 10.18% of the final layout's standard cells (R24 9.85%) | own check slvt_share, R27 | 87c984c |
| Uplink stages | exactly two | 257 of 257 bits, 514 flops | own check uplink_stages, R27 | 87c984c |
| Power, workload | recorded | 183.1 mW (estimate, typical macro views) | `make signoff`, R27 | 87c984c |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | `make signoff THREADS=8 SIGNOFF_ARGS=--record`, R27 | 87c984c |
| Release run | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass | `signoff run --release`, R27 | 87c984c |
| Own checks | all pass | every own check passes but the clock check at SS in both modes (clk_core insertion, OPEN in signoff/pending) | `make signoff`, R27 | 87c984c |

## 2 Status

Release 1.1 (run R27) passes sign-off: the whole run under `make signoff`
gives SIGNOFF PASS with 29 checks passed, and `signoff run --release` gives SIGNOFF PASS with 30.
Against release 1.0 it closes the rtl check (the registers that held
nothing of their own are gone from the RTL, R25, and each gated SRAM clock
pin hangs below a clock gate of its own), brings clk_div4's insertion within
its limit with the fourth clock tree structure (R26), adds 950 spare and
tie cells, and repairs the last hold path and the clock skeleton's wire
width in a patch stage after the ECO.

Open:

- clk_core insertion at SS, 373.7 ps on sign-off's parasitics against the
  specification's 350 ps (R24: 390.7 ps), stands in signoff/pending after
  four tree structures, so `make signoff`'s own clock check at SS reads
  OPEN in both modes; every other own check passes.
- The clock tree stage still creates the skeleton's rule at double width,
  which the kit's rules forbid on M6 and M7; the patch stage narrows it
  (DR-31). A rebuild from the clock tree stage should take that into the
  stage itself.
- Mutant 18 survives sign-off's mutants check (26 of 30 still meets its
  bar); no bench run shows it at the ports (runs/r27_release_1_1_build.rst,
  section 7).
- The cell count, 85,580 at synthesis against the specification's estimate
  of about 50,000, is broken down by unit in the specification's units
  table.

The RTL is frozen at 49c5a31. Three changes have been made since, each with
its reason: DR-16 (facfc44), the registers the rtl check could not pair
(R25), and the per-SRAM clock gates. The items closed from the first full
run (R12) to release 1.0 are listed in
[Closure from R12 to release 1.0](runs/history.rst), and every run in the
[Table of runs](runs/index.rst).

## 3 Tools

The project needs these installed tools: the machine's `signoff` command
(version 1.6d), Yosys 0.69 with `read_slang`, OpenROAD 26Q2, Verilator
5.046, Icarus Verilog 13, KLayout 0.30 with its Python module, GNU make and
Python 3.11 with NumPy. The `signoff` command is the project's sign-off, and
only its verdict SIGNOFF PASS counts as signed off. The ASAP7 platform is
read in place from `$FLOW_HOME/platforms/asap7`.

## 4 Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ilheus_ifft.toml --only
lock,design,bench,mutants,coverage`, the model's self-check and its failure
on a broken model, the flow through placement with scan stitching, the flow
checks, the floorplan check and its failure on a broken database, the scan
flush through all 16 chains and its failure on a swapped chain order, and
`signoff run --early` on the placed database. From a clean clone of commit
fd9128c with an empty HOME, `.ci/run` passed in 37 min 25 s at 8 threads
while a flow run shared the machine (a766f0a: 30 min 29 s alone).

The flow stages are make targets, and each writes a database under
build/ilheus_ifft/. They are `synth`, `floorplan`, `pdn`, `place`, `cts`
(port buffers, clock trees, setup repair at SS), `hold` (hold repair at FF,
func then shift), `grt` (global route and setup repair), `route` (detailed
route), `eco` (repairs on the flow's own extraction, routing of every net
again, threshold-voltage swaps), `patch` (the clock skeleton's M6 and M7
wires at the layers' own width, hold at FF once more after the swaps, and
routing of the touched nets only), `final` (fill) and `gds` (KLayout
stream).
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
`make routed-image`, `make congestion-image`, `make unit-cells` and
`make integration-figures INTEGRATION_RUN=R27` regenerate the pictures, the
cells per unit and the figures of the integration notes from a finished
build.

## 5 Releases

The table gives the build of each release.

| Release | Run | Commit | Record |
|---|---|---|---|
| 1.0 | R24 | 06db4aa (RTL of facfc44) | [Release 1.0 of the block](runs/release_1_0.rst) |
| 1.1 | R27 | 87c984c (RTL of 2990947, flow of fd9128c) | [Release 1.1 of the block](runs/release_1_1.rst) |

Each release rebuilds from its commit with `make signoff`.

## 6 Layout of the repository

The folders hold the following.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with the generated twiddle ROMs |
| tb/ | the top-level testbench, the project's models of three macros, the scan flush and four-state benches |
| model/ | the bit-accurate Python model, its self-check and the case generator |
| tests/cases/ | generated testbench inputs and expected outputs, and the bad SDC files of the SDC rule's self-test |
| constraints/ | func.sdc and shift.sdc |
| views/ | committed hand-off views (LEF, Liberty abstracts, pin order), with their generators named |
| flow/ | one Tcl script per flow stage |
| mk/ | make fragments for the ECO, finishing, views, the four-state and crossing simulations and the sign-off |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, integration notes, design review, figures |
| runs/ | the table of runs, a record of each run that decided something, and the closure history |
| tools/ | generators of committed files |
