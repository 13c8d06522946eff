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

![Routed design, run R23, after the ECO](doc/figures/routed.png)

The design is **not signed off**. The table below gives each target with the
figure measured so far, the run that gave it and the commit it ran on. Run
R23 is the first build since R18 that was routed to the end and taken
through the whole sign-off run: `make signoff` at 8 threads on commit
95d5ed4 (placement change 5866020, ECO routing 95d5ed4), ECO stage
included. Its sign-off run gave SIGNOFF
FAIL with 22 checks passed. Two of the failures were pending rows that
nothing failed under any more (setup at SS, lvs shorts), since removed; the
shift-mode crossings item found the three reset ports unlisted, and the
committed views were R12's. After the fix and the refresh (f4b5ec7), `signoff run
--only crossings,rebuilt` on the same build passed both. What stays
open: 1 router violation, hold at FF short by 3.9 ps (func) and 0.7 ps
(shift) on one SRAM write-data path, 3 pins over the slew limit, and the two
tool rows of the rtl check (runs/r23_uplink_fence_spread.rst).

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
| Outline (die_area_um2) | 71,900 to 71,930 µm² | 71,915.9 µm², 328.428 x 218.970 µm, fixed | `signoff run`, R23 | 95d5ed4 |
| Starting utilization | 52% | 51.75% (55.7% placed, sign-off) | floorplan check, R22; `signoff run`, R23 | afee378; 95d5ed4 |
| Aspect ratio | 1.5:1, wide east-west | 1.500 | floorplan check, R22 | afee378 |
| Setup at placement, SS, ideal clocks | WNS no worse than -47 ps | -0.2 ps | `make place`, R23 | 5866020 |
| Scan chains | 16, by clock group | 16 (516 to 880 flops, 13,114 in all), flush of the placed netlist passes | `make checks`, R22 | afee378 |
| Global route | no overflow, timing nearly met | 0 overflow, -3.0 ps at SS after repair, 36 gcells over 80% of their tracks (R22: 122, R18: 308, R12: 995) | `make grt`, R23 | 5866020 |
| Detailed routing | no violation | 1 after the ECO's routing (router's limit, no pass limit; first routing 2), M3 spacing at a rail stack over a flop's SE pin; R22 19 after pass 31, R18 71, R12 4,974 | `signoff run` routing, R23 | 95d5ed4 |
| Timing on the flow's extraction | not negative | after the ECO: setup +1.1 ps, hold +5.1 ps at SS in func; repair steps at FF read hold +5.1 ps func, +5.3 ps shift | `make eco`, R23 | 95d5ed4 |
| clk_core insertion, SS | at most 350 ps | 408.9 ps, both modes (sign-off parasitics; R22 estimate 430.7 ps, R12 518.7 ps); three tree structures miss (signoff/pending) | own clock check, R23 | 95d5ed4 |
| clk_div2 / clk_div4 insertion, SS | at most 420 ps | 413.3 / 410.5 ps func, 396.0 / 399.9 ps shift (sign-off parasitics; R12 466.2 / 537.0 ps) | own clock check, R23 | 95d5ed4 |
| Skew in a domain, SS | at most 80 ps | 53.1 / 25.4 / 45.5 ps on clk_core / clk_div2 / clk_div4 (sign-off parasitics); R12 98.0 ps on clk_core | own clock check, R23 | 95d5ed4 |
| Crossing skew, SS | at most 80 ps | func 28.3 ps grid, 46.4 ps serializer; shift 38.9 / 29.1 ps (R12: 88.8 grid, 145.7 serializer in shift) | own clock check, R23 | 95d5ed4 |
| Setup, sign-off, SS | not negative | +1.1 ps (func; shift +639.4 ps) (estimate); R18 -7.4 ps, R12 -22.4 ps | `signoff run`, R23 | 95d5ed4 |
| Hold, sign-off | not negative | func +5.1 ps at SS, -3.9 ps at FF (5 endpoints); shift +8.4 ps at SS, -0.7 ps at FF (3 endpoints), all at u_sram_g5 wd_in[94] (estimate); R12 shift -56.2 ps on 848 | `signoff run`, R23 | 95d5ed4 |
| Static IR drop | at most 3% a rail | 2.61% (18.3 mV), ir check passes; R12 7.93% / 5.48% | `signoff run`, R23 | 95d5ed4 |
| SLVT share of cells | at most 32% | 9.91% in the final layout (8.5% at placement) | own check, R23 | 95d5ed4 |
| Uplink stages | exactly two | 257 of 257 bits, 514 flops | own check, R23 | 95d5ed4 |
| Power, workload | recorded | 183.8 mW (estimate, typical macro views; R12 185.1 mW) | `signoff run`, R23 | 95d5ed4 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 22 checks pass; failed: crossings (fixed, rechecked), lvs and setup only on obsolete pending rows (removed), hold at FF; open: rtl (tool rows), routing (1), electrical (3 slew pins), rebuilt (refreshed, rechecked) | `make signoff`, R23 | 95d5ed4 |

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
- The uplink fence's members had been packed into half of the fence (R22:
  80 to 104% of each 2 µm column over x 142 to 166 µm, a third of the fence
  empty), where the router's last violations lay; placement now spreads
  them over the whole fence by rank (R23: 32 to 56% a column, 36 gcells
  over 80% against 122, 2 router violations after the first routing
  against R22's 19 after pass 31).
- The ECO stage ran through on a route of the current floorplan (R23): its
  repairs, a routing of every net from the database's guides (the routing
  that kept untouched wires stopped on a pin access error, DRT-1231), fill,
  GDS, views and the whole sign-off run. Setup at SS now passes in
  sign-off (+1.1 ps), the lvs shorts are gone, drc and ir pass.
- The committed views are refreshed from R23 and sign-off's rebuilt check
  passes on them.
- The clock trees are rebuilt: clock gates copied to their own registers,
  four-way global trees from the entries with no buffer in the uplink
  corridor, delay only at early region roots, a buffer for the root cluster,
  bypass legs matched to the divider legs, and scan_mode buffered across the
  die (R13, R18).
- Hold is repaired in func and in shift (scan_mode at 1) in sessions of
  their own. The ECO stage (flow/eco.tcl) repairs hold at FF in both modes,
  and slew, hold and setup at SS, on its own extraction, and routes every
  net again from the database's guides (from R23). Its routing crashed in R18 because the extraction reordered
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

- Routing: 1 violation after the ECO's routing, M3 spacing between a VSS
  rail stack and the scan-enable net net1836, where the SE pin of
  u_loader.g_pending[4].entry_q[96] lies under an M9 strap's stack column;
  it stands at the same place after the first routing, so the flop is to be
  moved off the column on the routed database.
- Hold at FF: -3.9 ps (func, 5 endpoints) and -0.7 ps (shift, 3 endpoints),
  all on u_grid.sram_wdata_q[94] to u_sram_g5 wd_in[94], where the ECO's
  own extraction read +5.1 and +5.3 ps after repair.
- Slew: 3 pins over 320 ps at SS (worst clkbuf_clk_ring_free_11/A 346.5
  ps), 1 at TT and FF.
- The crossings fix (reset ports listed in both modes) and the refreshed
  views were checked with `--only crossings,rebuilt`, not with a whole run.
- Clock insertion at SS is over the specification's 350 ps on clk_core
  (R23 on sign-off parasitics: 408.9 ps in both modes); the divided clocks
  (413.3 and 410.5 ps) and every skew and crossing skew at SS are within
  their limits. Three tree structures have missed 350 ps; the best figure
  and what limits it stand in signoff/pending.
- DR-16: u_fft.alive_q changes at shared clk_div4 edges in zero-delay
  simulation; every silicon-order run passes, and the RTL is unchanged.
- Hand-off: the committed views and the integration notes' figures are
  R23's (`make integration-figures`); both are to be regenerated from the
  final build.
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
empty HOME it took 35 min 37 s at 8 threads (commit f4b5ec7, beside
the own checks of R23).

The flow stages are make targets, each writing a database under
build/ilheus_ifft/: `synth`, `floorplan`, `pdn`, `place`, `cts` (port
buffers, clock trees, setup repair at SS), `hold` (hold repair at FF, func
then shift), `grt` (global route and setup repair), `route` (detailed
route), `eco` (hold at FF in both modes, slew, hold and setup at SS on the
flow's own extraction, then every net routed again from the database's guides), `final` (fill) and `gds` (KLayout stream). A stage reruns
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
counts the synthesized cells of each unit. `make integration-figures
INTEGRATION_RUN=R24` prints every figure of the integration notes from the
finished build, captioned with the run.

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
