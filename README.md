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

![Routed design, run R18, before the ECO](doc/figures/routed.png)

The design is **not signed off**. The table below gives each target with the
figure measured so far, the run that gave it and the commit it ran on. Run
R18 is the first full build with the closure changes (fixed outline, fence
blockage in placement, rebuilt clock trees, hold in both modes, register-file
supply grid, synthesis that keeps the RTL's registers). Its sign-off figures
come from the routed database before the ECO, finished with `make -o
build/ilheus_ifft/6_eco.odb final gds` from a copy of 6_route.odb. Runs R20
to R22 moved the grid macros next to their read partners (DR-17) and the
uplink's inter-stage gates into its fence, and R21 ran the repaired ECO
stage on R18's route; R22 is the current build, and its detailed routing
was ended by the session's stop after pass 31. No build since R18 has
reached a sign-off run.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| IFFT input rate, workload (bench_ifft_msps) | at least 918 Msps | 987.2 Msps | `signoff run --only bench` | 70078e4 |
| Mixed sizes rate (bench_mixed_msps) | recorded | 982.9 Msps | `signoff run --only bench` | 70078e4 |
| Testbench runs | all pass | 16 of 16 items | `signoff run --only design,bench` | 70078e4 |
| Mutants, all modules | at least 26 of 30 | 26 of 30 | `signoff run --only mutants`, R15 | 70078e4 |
| Mutants, control logic | at least 14 of 20 | 18 of 20 | `signoff run --only mutants`, R15 | 70078e4 |
| Line and branch coverage | at least 90% | 98.7% / 98.0% | `signoff run --only coverage` | 70078e4 |
| Cells at synthesis | about 50,000 | 85,786 at IFFT_WIDTH 14 | `make synth`, R16 | f7c7532 |
| IFFT_WIDTH | 14 to 16 | 14 (86,546 / 88,717 / 91,212 cells at 14 / 15 / 16 before f7c7532) | `make synth`, R02 | 5ab9ec9 |
| Outline (die_area_um2) | 71,900 to 71,930 µm² | 71,916 µm², 328.428 x 218.970 µm, fixed | `make floorplan`, R22 | afee378 |
| Starting utilization | 52% | 51.75% | floorplan check, R22 | afee378 |
| Aspect ratio | 1.5:1, wide east-west | 1.500 | floorplan check, R22 | afee378 |
| Setup at placement, SS, ideal clocks | WNS no worse than -47 ps | -0.2 ps | `make place`, R22 | afee378 |
| Scan chains | 16, by clock group | 16 (516 to 880 flops, 13,114 in all), flush of the placed netlist passes | `make checks`, R22 | afee378 |
| Global route | no overflow, timing nearly met | 0 overflow, -1.1 ps at SS after repair, 122 gcells over 80% of their tracks (R18: 308, R12: 995) | `make grt`, R22 | afee378 |
| Detailed routing | no violation | R22: 19 after pass 31, no pass limit, ended by the session's stop (R18: 71 after pass 30; R12: 4,974 after 5) | `make route`, R22 | afee378 |
| Timing on the flow's extraction | not negative | R18 before the ECO: setup -7.4 ps at SS; hold -5.7 ps at SS, -5.3 ps func and -24.0 ps shift at FF; after the whole ECO stage on R18's route (R21): setup +4.9 ps, hold +11.3 ps at SS, 2 routing violations left | `make eco`, R21 on R18's route | 45c94e5 |
| clk_core insertion, SS | at most 350 ps | 430.7 ps (estimate, placement parasitics; R18 448.8 ps); R12 on sign-off parasitics 518.7 ps; three tree structures miss (signoff/pending) | `make cts`, R22 | afee378 |
| clk_div2 / clk_div4 insertion, SS | at most 420 ps | 434.8 / 419.2 ps (estimate, placement parasitics; R18 469.0 / 475.7 ps) | `make cts`, R22 | afee378 |
| Skew in a domain, SS | at most 80 ps | 45.6 / 14.6 / 26.8 ps on clk_core / clk_div2 / clk_div4 (estimate, placement parasitics); R12 98.0 ps on clk_core | `make cts`, R22 | afee378 |
| Crossing skew, SS | at most 80 ps | R12 on sign-off parasitics: 88.8 ps grid, 39.5 ps serializer | own clock check, R12 | 2bd38c3 |
| Setup, sign-off, SS | not negative | -7.4 ps, 3 endpoints, before the ECO (estimate); R12 -22.4 ps | `signoff run`, R18 before the ECO | 5e12291 |
| Hold, sign-off | not negative | before the ECO: func -5.7 ps at SS, -4.2 ps at FF; shift -3.0 ps at SS, -4.2 ps at FF, at most 6 endpoints each (estimate); R12 shift -56.2 ps on 848 | `signoff run`, R18 before the ECO | 5e12291 |
| Static IR drop | at most 3% a rail | 2.61% VDD (18.3 mV at u_fft.u_sram_d6), 1.50% VSS, ir check passes; R12 7.93% / 5.48% | `signoff run`, R18 before the ECO | 5e12291 |
| SLVT share of cells | at most 32% | 8.5% at placement (R22); 10.14% in the final layout of R12 | `make place`, R22 | afee378 |
| Uplink stages | exactly two | 257 of 257 bits (R12) | own check, R12 | 2bd38c3 |
| Power, workload | recorded | 185.1 mW (estimate, typical macro views) | `signoff run`, R12 | 2bd38c3 |
| Whole sign-off run | SIGNOFF PASS | before the ECO: SIGNOFF FAIL, 20 checks pass; open: rtl, routing, lvs, slack, electrical; failed: ir, drc and clocks only on obsolete pending rows (since removed) and record (the figures differ from runs/signoff.csv of R12, not yet recorded again) | `signoff run`, R18 before the ECO | 5e12291 |

Timing figures rest on the typical-only fakeram views, which the
constraints derate by 10%, so every figure from the clock tree on is an
estimate for the SRAM paths.

![Global-route congestion, run R22](doc/figures/congestion.png)

The congestion map above shows, for each group of 4 x 4 gcells, the busiest
gcell's route guides against its M2 to M7 tracks (white none, yellow half,
red all). R12's ring around the uplink fence and R18's spot in the
corridor's north channel are gone; what is left is a small spot on the
uplink fence near x = 150 µm and a strip across the corridor's north
channel at y = 166 µm.

## 1 Status

RTL freeze: the RTL is frozen at commit 49c5a31. An RTL change needs a
reason from a report, a review or a failing test. None has been made since;
DR-16 (a zero-delay ordering difference at one core-to-divided crossing,
harmless by analysis and by the silicon-order runs) is recorded without an
RTL change. The outline of the freeze is a locked goal, and the floorplan
takes it as fixed.

Closed since R12:

- The dense ring of cells around the uplink fence, which held the worst
  routing demand and R12's 4,974 routing violations, came from lifting the
  fences in global placement; a blockage now holds their area (R13, R14).
- The corridor's north channel, where R18's last 71 routing violations
  lay: every grid sample reads one of two macros, G(k) and G(k+4), and its
  multiplexer drew 70% of every grid macro's read-data loads into that one
  channel. The two candidates now face each other across one channel (G0/G4,
  G1/G5, G2/G6, G3/G7; DR-17), and each macro's loads lie in its own
  channel (R20).
- The inverters between the uplink's two stages stood at the north edge,
  100 µm from their flops, which gave R18's 788 slew violations; they now
  join the uplink fence, and other cells that serve fence members follow
  them before legalization (R20, R22). R22's global route has 122 gcells
  over 80% of their tracks against R18's 308.
- The clock trees are rebuilt: clock gates copied to their own registers,
  four-way global trees from the entries with no buffer in the uplink
  corridor, delay only at early region roots, a buffer for the root cluster,
  bypass legs matched to the divider legs, and scan_mode buffered across the
  die (R13, R18).
- Hold is repaired in func and in shift (scan_mode at 1) in sessions of
  their own. The ECO stage (flow/eco.tcl) repairs hold at FF in both modes,
  and slew, hold and setup at SS, on its own extraction, and routes the
  touched nets. Its routing crashed in R18 because the extraction reordered
  the wires of the database that the step then wrote; extraction now runs in
  a session of its own, and on R18's route the whole stage ran through
  (R21: setup +4.9 ps, hold +11.3 ps at SS, 2 routing violations left).
- The register files have their own supply stacks; sign-off's ir check read
  2.61% on R12's layout with them (R17) and on R18.
- Sign-off's rtl findings are analysed (R16). Synthesis keeps the RTL's
  registers; the 430 that remain are a fault of the check (tool row), and
  so are the 11 SRAM clock pins below copied clock gates, for which the own
  check gate_copies stands in.
- Sign-off times every scan hop in shift mode (R19); an own check
  (shift_hops) holds an own session to the same count.
- Four-state simulation with a streamed packet, the crossing-order runs
  (DR-16), mutant survivors analysed (R15), cells per unit in the
  specification, hand-off views, their abstract check and integration
  notes (draft).

Open (each miss stands in signoff/pending):

- No build since R18 has been routed to the end or signed off. R22's
  detailed routing, without a pass limit, had 19 violations after pass 31
  (R18: 71 after pass 30) when the session's stop ended it; after pass 20
  all were M3 signal wires against rail via stacks, most on the west half
  of the uplink fence
  (runs/r22_uplink_gates_in_fence.rst). R18's sign-off figures (before its
  ECO) remain the latest: setup -7.4 ps, hold at most 5.7 ps short, 71
  routing violations, 2 lvs shorts, slew at the uplink stages.
- The ECO stage has not yet run on a route of the current floorplan, and
  R21's database was not finished (its legalization left five resized
  cells overlapping, since fixed and checked on the setup step alone).
- Clock insertion at SS is over the specification's 350 and 420 ps on
  clk_core and clk_div2 (R22 estimate 430.7 and 434.8 ps; clk_div4 419.2
  ps). Three tree structures have missed; the best figure and what limits
  it stand in signoff/pending.
- DR-16: u_fft.alive_q changes at shared clk_div4 edges in zero-delay
  simulation; every silicon-order run passes, and the RTL is unchanged.
- Hand-off (views, integration notes, release) has its first scripts and
  draft; the committed views and the integration notes' figures are R12's.
- The cell count is 85,786 at synthesis against the plan's 50,000 (the
  specification's units table gives each unit's count and where the
  difference lies).

## 2 Tools

The project needs these installed tools: the `signoff` command (the sign-off
checks, version 1.6d), Yosys 0.69 with `read_slang`, OpenROAD 26Q2, Verilator
5.046, Icarus Verilog 13, KLayout 0.30 with its Python module, GNU make and
Python 3.11 with NumPy. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

## 3 Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ilheus_ifft.toml --only
lock,design,bench,mutants,coverage`, the model's self-check and its failure
on a broken model, the flow through placement with scan stitching, the flow
checks, the floorplan check and its failure on a broken database, the scan
flush through all 16 chains and its failure on a swapped chain order, and
`signoff run --early` on the placed database. From a clean clone with an
empty HOME it took 31 min 29 s at 8 threads (commit 0bd0934).

The flow stages are make targets, each writing a database under
build/ilheus_ifft/: `synth`, `floorplan`, `pdn`, `place`, `cts` (port
buffers, clock trees, setup repair at SS), `hold` (hold repair at FF, func
then shift), `grt` (global route and setup repair), `route` (detailed
route), `eco` (hold at FF in both modes, slew, hold and setup at SS on the
flow's own extraction, routing of the touched nets), `final` (fill) and `gds` (KLayout stream). A stage reruns
when the content of its inputs changes. `THREADS` (default 8) and
`DRT_END_ITER` (unset by default, so the detailed router runs to its own
pass limit of 64; set only to cap a trial run) are part of the stages' inputs, so a run repeats exactly at the same values.

The sign-off is

    make signoff

which builds everything from a clean checkout to the GDS, ECO included,
builds the hand-off views (`make views`), runs the whole `signoff run` into
build/signoff/full, and then the project's own checks on the final
database, each whatever the others gave: the floorplan check, the scan flush
through every chain of the final netlist, a four-state Icarus reset
simulation with a streamed packet, insertion delay, skew and crossing skew
at SS, TT and FF in both modes on the run's extracted parasitics, the SLVT
share, the uplink's two stages, the SDC rule for the three synchronous
clocks, the crossing-order simulation of the core-to-divided crossings,
the shift-mode count of clocked registers and timed scan hops, the
clock-gate copies against their RTL gate (standing in for sign-off's rtl
item on the SRAM clock pins), and the abstract against the flat block in
both modes at SS and FF. The table of
results is build/signoff/own_checks.txt, and an own check that misses stands
in signoff/pending under its name. `make own-checks-selftest` shows every
own check failing on a broken input. `make routed-image` draws
doc/figures/routed.png from the GDS, `make congestion-image` draws
doc/figures/congestion.png from the global route, and `make unit-cells`
counts the synthesized cells of each unit.

## 4 Layout of the repository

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
| doc/ | specification, interface, design review, figures |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | generators of committed files |
