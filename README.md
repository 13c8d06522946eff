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

![Placed design](doc/figures/placed.png)

The design is **not signed off**. The table below gives each target with the
figure measured so far, the run that gave it and the commit it ran on.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| IFFT input rate, workload (bench_ifft_msps) | at least 918 Msps | 987.2 Msps | `signoff run --only bench` | d5c01f4 |
| Mixed sizes rate (bench_mixed_msps) | recorded | 982.9 Msps | `signoff run --only bench` | d5c01f4 |
| Testbench runs | all pass | 11 of 11 | `signoff run --only bench` (CI run) | 4502f07 |
| Mutants, all modules | at least 26 of 30 | 26 of 30 | `signoff run --only mutants` (CI run) | 4502f07 |
| Mutants, control logic | at least 14 of 20 | 17 of 20 | `signoff run --only mutants` (CI run) | 4502f07 |
| Line and branch coverage | at least 90% | 98.7% / 98.0% | `signoff run --only coverage` | 2991afd |
| Cells at synthesis | about 50,000 | 86,445 at IFFT_WIDTH 14 | `make synth`, R03 | 4502f07 |
| IFFT_WIDTH | 14 to 16 | 14 (86,546 / 88,717 / 91,212 cells at 14 / 15 / 16) | `make synth`, R02 | 5ab9ec9 |
| Starting utilization | 52% | 51.96% | `make checks`, R05 | edd42fc |
| Aspect ratio | 1.5:1, wide east-west | 1.500 (328.05 x 218.70 um die) | `make checks`, R05 | edd42fc |
| Setup at placement, clk_core, SS (estimate) | WNS no worse than -47 ps | +0.2 ps | `make place`, R06 | edd42fc |
| SLVT share of cells | at most 32% | 8.1% after placement | `make place`, R06 | edd42fc |
| Scan chains | 16, by clock group | 16 (516 to 886 flops), flush passes | `make checks`, R05 | edd42fc |
| Constraints and taps (`signoff --early`) | pass | lock, placement, constrained, exceptions, sdc pass | `make signoff-early` on R05 | edd42fc |
| Everything else of the sign-off run | SIGNOFF PASS | not run yet | `signoff run` | |

Timing figures rest on the typical-only fakeram views (derated 10%) and on
ideal clocks, so they are estimates.

## 1 Status

`.ci/run` passed from a clean clone of commit edd42fc with an empty HOME in
28 min 50 s at 4 threads, and its placement reproduced run R06 exactly.

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst),
the design review table (doc/design_review.rst), the bit-accurate model, the
full RTL with all 22 macros, the top-level testbench with its 11 runs, the
mutation bar, both SDCs, and the flow through placement with its checks.

Open:

- The cell count is 86,445 at synthesis against the planned 50,000. The width
  was set to 14, the lowest the customer accepts, because every width is far
  above that figure; the IFFT alone is about 38,000 cells (five three-stage
  multipliers), and ASAP7's lack of enable flops adds a mux to most registers.
- The flow beyond placement. The clock-tree and global-route stages exist
  (`make cts grt`, outside CI) and ran once (R07): clk_core misses its 350 ps
  insertion and 80 ps skew (552 ps, 233 ps), the divided clocks miss 420 ps,
  the crossings meet 80 ps, global route has no overflow, and hold at FF is
  not closed. Detailed routing, GDS and the whole sign-off run in both modes
  have not run. The scan flush is a zero-delay simulation of the
  placed netlist; shift timing after the clock tree is not checked yet.
- Hold (-10.0 ps with ideal clocks) is not repaired before the clock tree.
- Mutants: 26 of 30 meets the bar with no margin. Survivor 17 (a hold-path
  inversion of the output pairing register) is hidden by the zero-delay
  order of the divided clocks, whose flops see clk_core registers' new
  values at a shared edge; static timing covers that crossing. Survivor 4 is
  an input bit that IFFT_WIDTH 14 drops. Survivors 3, 94 and 95 change no port
  in any run tried.
- The four-state Icarus simulation needs the kit's fakeram Verilog, which
  Icarus cannot parse (specify block at line 58), so it is not run yet.

## 2 Tools

The project needs these installed tools: the `signoff` command (the sign-off
checks, version 1.6d), Yosys 0.69 with `read_slang`, OpenROAD 26Q2, Verilator
5.046, Icarus Verilog 13, KLayout 0.30 with its Python module, GNU make and
Python 3.11 with NumPy. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

## 3 Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ilheus_ifft.toml --only lock,design,bench,mutants`,
the model's self-check and its failure on a broken model, the flow through
placement with scan stitching, the flow checks, the floorplan check and its
failure on a broken database, the scan flush through all 16 chains and its
failure on a swapped chain order, and `signoff run --early` on the placed
database. From a clean clone it takes about 30 minutes at 4 threads.

The flow stages are make targets (`make synth`, `make floorplan`, `make pdn`,
`make place`, and outside CI `make cts` and `make grt`), each writing a
database under build/ilheus_ifft/. `make check-clocks` measures insertion
delay, skew and crossing skew on the clock-tree database. A stage reruns
when the content of its inputs changes. `make THREADS=8` sets the thread
count, which is pinned so that runs repeat.

## 4 Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with the generated twiddle ROMs |
| tb/ | the top-level testbench and the project's models of three macros |
| model/ | the bit-accurate Python model, its self-check and the case generator |
| tests/cases/ | generated testbench inputs and expected outputs |
| constraints/ | func.sdc and shift.sdc |
| flow/ | one Tcl script per flow stage |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, design review, figures |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | generators of committed files |
