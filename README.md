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

<img src="doc/figures/routed.png" alt="Routed layout of run R24" width="480">

## 1 Targets and results

The table gives each target against its latest figure, with the run and
commit that measured it. Release 1.0 is the layout of run R24. Run R27, the
build of release 1.1 on the current RTL and flow, has reached the GDS and
has not yet been through sign-off, so the sign-off figures are still release
1.0's, and R27's routed figures come from the flow's own extraction. Timing figures rest on the
typical-only fakeram views, which the constraints derate by 10%, so every
figure from the clock tree on is an estimate for the SRAM paths.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| IFFT input rate, workload (bench_ifft_msps) | at least 918 Msps | 987.2 Msps | `make ci` from a clean clone | a766f0a |
| Mixed sizes rate (bench_mixed_msps) | recorded | 982.9 Msps | `make ci` from a clean clone | a766f0a |
| Testbench runs | all pass | 16 of 16 items | `make ci` from a clean clone | a766f0a |
| Mutants, all modules | at least 26 of 30 | 27 of 30 | `make ci` from a clean clone | a766f0a |
| Mutants, control logic | at least 14 of 20 | 18 of 20 | `make ci` from a clean clone | a766f0a |
| Line and branch coverage | at least 90% | 98.7% / 98.1% (coverage passed in `make ci` at a766f0a) | `signoff run`, function checks, R25 | 99ad5ec |
| RTL against the layout (rtl check) | passes | 6 of 6 items on R27's clock-tree database (R24: 430 registers and 11 SRAM clock pins open) | `signoff run --only rtl`, R27 | 4d27ca2 |
| Cells at synthesis | about 50,000 | 85,580 at IFFT_WIDTH 14 (R24 86,326) | `make synth`, R27 | 9fd51c7 |
| IFFT_WIDTH | 14 to 16 | 14 (86,546 / 88,717 / 91,212 cells at 14 / 15 / 16 before f7c7532) | `make synth`, R02 | 5ab9ec9 |
| Spare cells | about 1% of the cells | 850 spares in 50 clusters and 100 tie cells, 0.99% of the logic cells | `make place`, R27 | 9fd51c7 |
| Outline (die_area_um2) | 71,900 to 71,930 µm² | 71,915.9 µm², 328.428 x 218.970 µm, fixed | `signoff run`, R24 | 06db4aa |
| Starting utilization | 52% | 51.84% (55.7% placed, sign-off) | floorplan check, R24; `signoff run`, R24 | 06db4aa |
| Aspect ratio | 1.5:1, wide east-west | 1.500 | floorplan check, R24 | 06db4aa |
| Setup at placement, SS, ideal clocks | WNS no worse than -47 ps | +0.6 ps | `make place`, R27 | 9fd51c7 |
| Scan chains | 16, by clock group | 16, flush of the final netlist passes | own check scan_flush, R24 | 06db4aa |
| Global route | no overflow, timing nearly met | 0 overflow, -0.9 ps at SS after repair, 28 gcells over 80% of their tracks | `make grt`, R27 | 4d27ca2 |
| Detailed routing | no violation | 0, in the first routing (38 passes) and in the ECO's routing of every net (22 passes) | `make eco`, R27 | e147545 |
| Timing on the flow's extraction | not negative | after the threshold-voltage swaps setup +2.8 ps at SS; hold -1.5 ps at FF in func on one grid write path (misses), +0.8 ps in shift | `make eco`, R27 | e147545 |
| clk_core insertion, SS | at most 350 ps | 373.4 ps, both modes, misses (signoff/pending); R24 390.7 ps on sign-off parasitics | own clock check on the ECO's extraction, R27 | e147545 |
| clk_div2 / clk_div4 insertion, SS | at most 420 ps | 360.5 / 360.0 ps func, 354.9 / 354.8 ps shift (R24 clk_div4 429.5 ps) | own clock check on the ECO's extraction, R27 | e147545 |
| Skew in a domain, SS | at most 80 ps | 56.1 / 8.8 / 36.6 ps on clk_core / clk_div2 / clk_div4 | own clock check on the ECO's extraction, R27 | e147545 |
| Crossing skew, SS | at most 80 ps | func 32.0 ps grid, 29.7 ps serializer, shift 37.2 / 29.7 ps; at TT and FF at most 50.8 ps | own clock check on the ECO's extraction, R27 | e147545 |
| Setup, sign-off | not negative | R27: +2.8 ps at SS (func, estimate), every mode and corner passes; R24: +3.6 ps | `signoff run --only parasitics,slack,clocks,electrical`, R27; `signoff run`, R24 | e147545, 06db4aa |
| Hold, sign-off | not negative | R27: func -1.5 ps at FF on one endpoint of 27,532 (misses), shift +0.8 ps at FF; R24: func +6.2 ps at FF | `signoff run --only parasitics,slack,clocks,electrical`, R27; `signoff run`, R24 | e147545, 06db4aa |
| Slew, capacitance | within Liberty's limits | pass at SS, TT and FF in both modes (13 of 13 items) | `signoff run` electrical, R27 | e147545 |
| Static IR drop | at most 3% a rail | 2.61% (18.3 mV), ir check passes | `signoff run`, R24 | 06db4aa |
| SLVT share of cells | at most 32% | 9.85% in the final layout (R27 9.8% at placement) | own check, R24 | 06db4aa |
| Uplink stages | exactly two | 257 of 257 bits, 514 flops | own check, R24 | 06db4aa |
| Power, workload | recorded | 183.0 mW (estimate, typical macro views) | `signoff run`, R24 | 06db4aa |
| Whole sign-off run | SIGNOFF PASS | release 1.0: SIGNOFF OPEN, 28 checks pass, open: rtl (its two tool rows), lock not applicable (no lock folder beside the clone); R27 not yet run | `make signoff` from a clean clone of 63c3b2e (8 threads, 4 h 29 min), R24 layout | 63c3b2e |
| Release run | SIGNOFF PASS | release 1.0: SIGNOFF FAIL, 29 checks pass, failed: rtl only (its two tool rows); R27 not yet run | `signoff run --release`, R24 | 06db4aa |

## 2 Status

The design is **not signed off**. Release 1.0 (run R24) passes every check
that judges the layout, and fails only sign-off's rtl check and the own
clock check at SS. The current RTL and flow, the build of release 1.1, close
the rtl check: the registers that held nothing of their own are gone from
the RTL (R25), and each gated SRAM clock pin hangs below a clock gate of its
own, so the check passes on the clock-tree database of run R27. The fourth
clock tree structure (R26) brings clk_div4 within its limit (360.0 ps on
R27's routed layout, 429.5 ps in R24) and clk_core from 390.7 to 373.4 ps,
and spare cells are in the build. R27's routings left no violation.

Open:

- Run R27 has reached the GDS but not sign-off, and its views are not
  refreshed, so release 1.1 is not made (runs/r27_release_1_1_build.rst).
- Hold at FF in func misses by 1.5 ps on R27's grid write path from
  u_grid.sram_wdata_q[32] to u_sram_g1, on the flow's extraction and in
  sign-off's slack check (35 of 36 items pass); the threshold-voltage step
  cannot raise it.
- clk_core insertion at SS, 373.4 ps on R27's routed layout against 350 ps,
  stands in signoff/pending after four tree structures.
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
a766f0a with an empty HOME, `.ci/run` took 30 min 29 s at 8 threads.

The flow stages are make targets, and each writes a database under
build/ilheus_ifft/. They are `synth`, `floorplan`, `pdn`, `place`, `cts`
(port buffers, clock trees, setup repair at SS), `hold` (hold repair at FF,
func then shift), `grt` (global route and setup repair), `route` (detailed
route), `eco` (repairs on the flow's own extraction, routing of every net
again, threshold-voltage swaps), `patch` (hold at FF once more after the
swaps, with only the touched nets routed again), `final` (fill) and `gds`
(KLayout stream).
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
`make integration-figures INTEGRATION_RUN=R24` regenerate the pictures, the
cells per unit and the figures of the integration notes from a finished
build.

## 5 Releases

The table gives the build of each release.

| Release | Run | Commit | Record |
|---|---|---|---|
| 1.0 | R24 | 06db4aa (RTL of facfc44) | [Release 1.0 of the block](runs/release_1_0.rst) |

Release 1.0 rebuilds from commit 06db4aa. Main has since changed the RTL
and the flow for release 1.1, which is not made yet.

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
