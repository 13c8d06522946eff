#########################
Ilheus-IFFT design review
#########################

The architecture was reviewed before design work by reviewers who had only
the requirements and the architecture. They worked concrete cases through it
and reported the faults they could show. Findings DR-1 to DR-10 come from the
first review and DR-11 to DR-15 from a second one. Both reviews worked by
reading. DR-16 came from the crossing-order simulation of section 5, and DR-17 from
the routing of runs R18 and R20a. DR-18 to DR-30 come from a review of the
fourth clock tree, which read only the requirements and the specification's
sections 10 and 11.5 at commit 9fd51c7 and worked cases through them. DR-31
came from sign-off's drc check on run R27, DR-32 to DR-35 from a review of
the clocking paragraphs and budgets of release 1.2, read by one reviewer,
and DR-36 from the mutant tests of run R28. DR-37 to DR-44 come from a
review of ECO 1, the metal-only change of release 1.3, which read the intended
change and the documents in two passes before the change was built. DR-45
and DR-46 come from a reading of release 1.3 against the interface's packet
matching rule and the requirements' crossing skew target. Every fix
below is part of the Ilheus-IFFT specification and interface. The status of a
row names the run that passed it, or stays planned until the run that covers
it has a result.

==========
1 Findings
==========

The findings, their fixes and the tests that cover them are listed below.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 7 29 20 8

   * - No.
     - Finding and failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR-1
     - The grid hand-off had no slack. The loader wrote all N / 4 words,
       zeros included, in as many cycles as the feeder reads, so each half
       was ready a few cycles late. A filler then started and every other
       symbol cost 512 clk_div4 cycles, which gave 852 Msps against 918.
     - high
     - The loader writes only words that hold an active bin, and the grid
       read port zero-fills the rest, which leaves 20% slack (819 writes
       against 1,024 reads). The IFFT waits for a late symbol, and a filler
       starts only with run clear or after FLUSH_TIMEOUT cycles without a
       beat.
     - test=workload: ``FIGURE ifft_msps`` at least 918, and no filler while
       input is continuous
     - passed (bench, commit 4110e13)
   * - DR-2
     - Only one 15 kHz carrier fitted in a copy, where the requirements allow
       one per stream. Two streams of three 100 MHz NR carriers and one
       20 MHz LTE carrier each could not be configured.
     - medium
     - Any of the eight slots takes either size.
     - test=mixed, with one LTE carrier (DC bin) on each stream, bit-exact
       against the model
     - passed (bench, commit 4110e13)
   * - DR-3
     - One lost input symbol stopped or shifted all later traffic. After a
       tuser mismatch the loader waited for a symbol that never came, or
       stayed one symbol out of step.
     - high
     - A packet is compared with the next eight commands. Skipped symbols
       leave as zero symbols and set symbol_lost, and only a packet that
       matches none is dropped.
     - test=errors: a lost symbol, the zero symbol in its place, the
       following symbols bit-exact and the status bit set
     - passed (bench, commit 4110e13)
   * - DR-4
     - Twiddle writes were lost at the ring's frame rate. The four-phase
       handshake took about four ring cycles while frames could come every
       two, which left holes in the table.
     - high
     - Two entries are paired into one 64-bit word that is passed with a
       toggle request. clk_core acts within four cycles, and the word is
       held until the next pair, so frames at the full rate are safe without
       an acknowledge.
     - test=ring and every data run: the full table at the back-to-back
       frame rate, then bit-exact compares, whose 4,096-point symbols use
       every entry
     - passed (bench, commit 4110e13)
   * - DR-5
     - Growth inside a stage pair overflowed the delay-line words. With
       scaling only after each pair, stage 11 stored 17-bit and stage 12
       18-bit components (136 and 144 bits in a 128-bit word), and the MSBs
       were lost at normal signal levels.
     - high
     - Every butterfly output is scaled by 0 or 1 bit, rounded and
       saturated to IFFT_WIDTH before it is stored or passed on.
     - test=fullscale: a single tone and an all-maximum symbol bit-exact,
       and a saturating case that checks ifft_saturation
     - passed (bench, commit 4110e13)
   * - DR-6
     - A ring reset during a commit could tear the descriptors being copied,
       because the register file was reset while clk_div4 sampled it.
     - medium
     - The descriptor fields and the twiddle holding register have no
       reset. Only frame and handshake state is reset.
     - test=reset_ring: a ring reset in each cycle of a commit, with the
       shadows holding the old or the new set whole. The bench commits the
       same descriptor set again, so the old and the new set are equal and a
       tear between them could not be told apart at the output.
     - passed (bench, commit 4110e13), tear not observable
   * - DR-7
     - With scan_en held at 1 in the flow's shift SDC, the timer passes no
       clock edge through the clock gates. The flow then repairs no hold on
       the shift paths of gated registers, and about 50 ps of hold misses at
       FF would reach sign-off.
     - medium
     - The flow's SDC holds only scan_mode by case analysis and leaves
       scan_en free. The sign-off modes hold scan_en at 0 (func) and 1
       (shift).
     - Sign-off in shift mode, hold at FF, and the scan flush simulation
       through every chain. The flush of the placed netlist (zero delay,
       16 chains) passed in run R05, and that of the final netlist in run
       R12. Sign-off in R12 found shift hold at FF at -56.2 ps on 848
       endpoints, because the flow repairs hold with scan_mode at 0, where
       the divided clocks come from the divider and not from clk_core.
     - flush passed (R05, R12); shift hold at FF failed (R12, -56.2 ps).
       From commit 2e8e588 the flow repairs hold in a second session with
       shift.sdc (scan_mode at 1), the multiplexers' bypass legs are padded
       to the divider legs (846f09a), and the ECO stage repairs shift hold
       at FF on extracted parasitics; sign-off of R18 before its ECO read
       -4.2 ps in shift at FF and -3.0 ps at SS, at most 6 endpoints, open
   * - DR-8
     - The divider at the clk_core root is about 270 ps ahead of the leaf
       registers, and the architecture joined it to them (the reset state
       for the sync load, the sync compare and scan hops). Each such path
       breaks the 80 ps skew limit, and moving the counter to the leaves
       breaks the 420 ps divided insertion.
     - medium
     - The counter, the sync_in sampler, its own core_rst_n sampler and
       sync_error form a closed cluster at the root. sync_error and its
       clear cross to the ring through ifft_sync_bit, and the cluster stays
       off the scan chains with a written reason. sync_in itself is first
       captured by a leaf register (commit 49c5a31), because its port budget
       counts from the leaves' mean arrival. That path runs from leaf to
       root and has no hold exposure.
     - The skew script over leaf registers, the crossings check for
       sync_error, and the scan script's list of unscanned flip-flops
       (later). On the placed database of run R04, a timing query from
       every cluster flop found endpoints only inside the cluster and at
       the ring's synchronizer of sync_error, and the floorplan check found
       the cluster's 13 cells within 12.3 µm of the clk_core pin.
     - closed at the root (R04); scan list written (R05, nine cluster
       flops off the chains); crossings with sync_error passed in the whole
       sign-off run (R12); leaf skew at SS 98.0 ps on clk_core, 36.5 ps on
       clk_div4, 9.3 ps on clk_div2 (R12), open on clk_core
   * - DR-9
     - Supply straps on M5 over the macros contradicted power on M8 and M9
       only, and took M5 tracks from the uplink corridor.
     - medium
     - Cell rails on M1 and M2 and a mesh on M8 and M9 are joined by via
       stacks, and the macros' M4 stripes are reached by via stacks from M9.
       There is no strap on M3 to M7.
     - The floorplan check in CI (no supply wire on M3 to M7), and sign-off
       grid and ir. As built, M8 runs only in the macro grids, over the macro
       rows, and the core between them is fed by M9 straps with via stacks
       to the M1 and M2 rails, because M8 straps over the cell rows left no
       room for the rail via stacks.
     - floorplan check passed (R04, R12, 0 supply wires on M3 to M7);
       sign-off grid passed (R12); ir failed (R12, 7.93% on VDD and 5.48% on
       VSS at the north-east corner macro). The register files got stacks
       of four cuts straight to M9 (b2e19fb); on R12's layout with that grid
       sign-off's ir check read 2.61% on VDD and 1.50% on VSS (R17), and
       the same on the routed build R18 before its ECO, passed
   * - DR-10
     - A grid half holds one symbol, so after a 2,048-point symbol (512
       reads) the loader still needs 819 writes for a following 4,096-point
       symbol, and the IFFT waits 1,228 clk_core cycles. One 15 kHz carrier
       per stream costs about 3% of the time.
     - low
     - No change. The worst mix needs 745.5 Msps against 982.9 Msps
       measured, and the all-NR workload is not affected. The
       specification, section 2.2, gives the rates.
     - test=mixed: ``FIGURE mixed_msps``, recorded against the count of
       989.6 Msps
     - passed (bench, commit 4110e13)
   * - DR-11
     - Twiddle multiplier and rotator outputs could overflow. At IFFT_WIDTH
       16 a stage 10 output of (30,000, 30,000) turned by 45 degrees gives
       42,426, which stage 11 stored without saturation, so it wrapped to
       −23,110 with no flag. The rotator had the same fault for a legal
       (30,000, 30,000) sample.
     - high
     - Each multiplier output is rounded and saturated to IFFT_WIDTH, and
       the rotator's gain-corrected output to 16 bits. Both set a sticky
       flag (ifft_saturation, rotator_saturation).
     - test=fullscale: multiplier-output and rotator overflow
     - passed (bench, commit 4110e13)
   * - DR-12
     - Nothing marked a header on the ring. A ring reset released between a
       header and its data word left the node reading data words as headers
       for every later frame, and it could write a header value into a
       register. A reset asserted between the two words made the downstream
       nodes slip in the same way.
     - high
     - A frame is a header, a data word and at least one idle cycle. An
       idle cycle returns every node to waiting for a header, and after
       reset a node ignores words until it has seen an idle cycle.
     - test=reset_ring: a reset between header and data
     - passed (bench, commit 4110e13)
   * - DR-13
     - Twiddle words sent while the core was in reset were lost without an
       error. The clk_core request logic in reset missed the toggles, and
       after 256 toggles the request was back at its first value, so no
       edge was seen after release.
     - high
     - The twiddle synchronizer, its edge register and the RAM write control
       are outside core reset and run on ungated clk_core, so words sent
       during core reset are written.
     - test=reset_core: a twiddle load during core reset
     - passed (bench, commit 4110e13)
   * - DR-14
     - The clk_core leaf logic had no defined source for the phase of
       clk_div4. A counter started by the synchronized core reset is right
       for only one of the four release phases, and in the others the 4:1
       serializer and ifft_advance change at the wrong cycle.
     - high
     - A toggle on clk_div4, sampled by clk_core leaf registers, sets one
       shared phase counter, and both advance signals stay low until it is
       set. The crossing is listed with the synchronous crossings.
     - test=reset_core: release at each of the four phases of clk_div4,
       and test=reset_all
     - passed (bench, commit 4110e13)
   * - DR-15
     - Losing nine symbols made the loader drop hundreds of good packets.
       With eight 30 kHz carriers the next packet was nine commands ahead
       and matched none of the eight, and every later packet was further
       ahead, so about 215 packets were dropped. Their beats also kept
       restarting the flush timer.
     - medium
     - After a packet that matches none, the loader resynchronizes by
       removing commands as zero symbols until a following packet matches
       (up to 224). Beats of a dropped packet do not restart the flush
       timer.
     - test=errors: nine lost symbols
     - passed (bench, commit 4110e13)
   * - DR-16
     - In zero-delay simulation, RTL or netlist, clk_div2 and clk_div4 are
       flop outputs and rise one delta after the clk_core registers have
       updated, so at a shared edge a divided-clock register samples the new
       value of a clk_core source where silicon and static timing give it the
       old one. u_fft.alive_q changes at shared clk_div4 edges outside reset.
       A segment's alive bit clears when its last element leaves the IFFT,
       at an out_count multiple of 2,048, and with an IFFT lag of 4,124
       (a multiple of 4) this is the last advancing edge of a clk_div4
       period. u_grid.fft_busy_q sees the fall of fft_busy one clk_div4
       period earlier in simulation than in silicon.
     - low
     - Fixed in the RTL with this finding as the reason (commit facfc44):
       fft_busy now comes from a clk_core register, u_fft.fft_busy_q,
       written only at the edge that ends core_phase 0, so it never changes
       at a shared edge (the one that ends core_phase 3); the twiddle RAM
       keeps the unregistered state. The grid sees the fall of fft_busy up
       to one clk_div4 period later than before, and since a filler only
       starts at a feed boundary about 500 clk_div4 periods after the last
       real segment leaves, the outputs are unchanged. The other clk_core
       sources of divided-clock registers change at a shared edge only
       through core_rst, after which div2_rst or div4_rst resets their
       destinations.
     - ``make crossing-order``: every bench run in zero-delay order with a
       check that no clk_core source of a divided-clock register changes at
       a shared edge, and again with the divided clocks rising in the same
       step as clk_core. ``make crossing-order-selftest``: two faults planted
       in a copy of the RTL pass every zero-delay run and fail in silicon
       order (section 5).
     - passed: fft_busy_q changes at none of 339,527 shared edges in the 11
       zero-delay runs (alive_q had changed at 15 at commit 70078e4); all 22
       runs pass with the same figures (commit facfc44)
   * - DR-17
     - The architecture put the grid macros in index order, G0/G1 to G6/G7. Each
       sample of a grid word is read from one of two candidate macros, G(k)
       and G(k+4), which then stood two pairs apart, and synthesis builds
       each read-data bit's multiplexer from gates that take one lane of
       each candidate (320 of the 448 gates that take read data). The placer
       put 70% of every grid macro's read-data loads in the corridor's north
       channel, and the detailed router's violations gathered there (R18: 63
       of its last 71 in x 150 to 160 µm, y 140 to 160 µm; R20a: 1,047 of
       1,050 after pass 5 in x 140 to 180 µm, y 140 to 160 µm).
     - high
     - The two candidates of each sample face each other across one
       channel: G0/G4, G1/G5, G2/G6 and G3/G7, and the uplink corridor runs
       over G2 and G6 (flow/floorplan.tcl). The architecture's names and the
       corridor's place are kept.
     - ``make grt`` congestion map (R20, R22, R23) and detailed routing
       (R23)
     - passed: R20's global route cleared the channel (218 gcells over 80%
       of their tracks, R18 308), and R23's detailed routing stopped with 2
       violations, neither in the channel (commit 5866020)
   * - DR-18
     - The budgets put clk_core at 320 ps and the divided clocks at 380 ps,
       which uses the whole 60 ps crossing budget, and a clk_core register 60
       ps early in its own domain could then face a late clk_div4 register at
       120 ps. Padding never passes the latest sink, so it cannot pull
       clk_core later at a crossing.
     - high
     - The crossing registers are the grid SRAMs against u_grid.sram_* and
       u_out's serializer, and the tree centres each divided clock on its
       clk_core partners there (delay behind the multiplexer's buffer where
       the divided clock is early). The budget row is kept; the own clock
       check measures every crossing pair's skew.
     - own check clock_skew, crossing skew at SS, TT and FF in both modes
       (R27)
     - passed: R27 (``make signoff``, sign-off's parasitics): grid 32.4 /
       37.5 ps and serializer 29.8 / 29.8 ps at SS in func / shift, at most
       51.0 ps at TT and FF
   * - DR-19
     - The trial tree reads 350.3 ps on clk_core at placement, at the 350 ps
       limit, and six of its stages are over their budgets by 3 to 9 ps.
     - high
     - No further change before the build. R24 read 13 ps less on sign-off's
       parasitics than at placement, and the double-width rule shows only in
       routed parasitics.
     - own check clock_skew at SS on sign-off's parasitics (R27)
     - failed: R27 reads 373.7 ps on clk_core, 23.7 ps over; it stands in
       signoff/pending
   * - DR-20
     - The stage table did not add up: the budget column summed to 321 ps
       against 320, and R24's column counted its gate row twice.
     - low
     - Rows corrected (leaf buffer 39 ps, R24's gate 35.9 ps, SRAM buffer
       40.9 ps in the leaf row).
     - reading of section 11.5
     - passed
   * - DR-21
     - The distance derivation did not close: the latest sinks were said to
       be 290 µm from the root while the hops reached 250 µm.
     - low
     - Distances restated from the floorplan: 250 to 270 µm from the root
       along the axes, covered by hops of 120, 60, 40 and 30 µm.
     - reading of section 11.5; hop lengths in the CTS database (R27)
     - passed (text); failed (hop lengths): on R27 the latest clk_core
       register hangs from a level-1 node 151 µm from the root, a 73 ps
       hop against 120 µm and 55 ps (R27 record, section 2), one cause of
       clk_core's insertion miss in signoff/pending
   * - DR-22
     - A size cap on the k-means groups pushes roots past their nearest tap,
       so a far root can exceed the 40 µm tap hop and become the latest sink,
       which padding cannot correct.
     - medium
     - The cap moves the members that lose least first, and only from groups
       over 1.25 times the mean. The latest sink's stages are reported by the
       clock tree stage.
     - 5_1_cts.rpt latest-sink stages and the tap-to-root distances of the
       CTS database (R27)
     - partly: R27's latest-sink stages were read (tap to region root 53.7
       ps against 40 ps, no delay buffer on the path, R27 record section
       2); the tap-to-root distances were not listed
   * - DR-23
     - The G2/G6 grid SRAMs at the north end of the corridor are crossings
       with clk_div4 write registers, and a tap for them in the corridor
       needs vertical clock wire on M7, which the bus also uses.
     - medium
     - The grid SRAMs' own buffers stand at their pins, and the router shares
       M7's capacity in the corridor with the bus (M7 carried 0.16% of its
       capacity in R24's global route).
     - own check crossing skew at the grid; global-route congestion map and
       router violations in the corridor (R27)
     - passed: R27's global route left no overflow (28 gcells over 80%
       of their tracks, R24 35), every routing ended with no violation, and
       the grid crossing skew is in DR-18's row
   * - DR-24
     - An SRAM gate's clock pin is earlier than the leaf sinks, and its
       enable comes from other registers, so the gate's enable timing is a
       skew case the crossing list does not name.
     - medium
     - Clock-gating checks on every ICG are timed by sign-off's slack item
       (gating) in both modes; the per-SRAM gates take the same enable as
       their pair's gate.
     - signoff run slack, gating items (R27)
     - passed: sign-off's slack check has no item of its own for gating;
       it times each clock gate's ENA pin as a setup and hold endpoint
       (170 ENA pins, each with a setup and a hold row, in its func SS
       table), and passed 36 of 36 items
       in both modes at SS, TT and FF on R27 (``make signoff``)
   * - DR-25
     - The divider leg was described for clk_div4 only, and whether the
       divide-by-4 flop ripples from the divide-by-2 flop was not said.
     - low
     - Section 11.5 now gives both legs and says that both flops take
       clk_core from one buffer.
     - reading of section 11.5
     - passed
   * - DR-26
     - Bypass-leg matching is done at SS with whole BUFx4 stages, and delay
       cells track a flop and inverter differently at FF, so shift-mode skew
       at FF is unverified.
     - medium
     - None in the structure; the shift mode is measured at every corner.
     - own check clock_skew in shift at SS, TT and FF; sign-off hold in shift
       at FF (R27)
     - passed: R27's shift crossing skews are at most 50.1 ps (FF), and
       sign-off's hold in shift at FF reads +10.1 ps
   * - DR-27
     - There is no skew budget at FF, where padding sized at SS and the
       divider's cells scale differently.
     - medium
     - The limits apply at SS; TT and FF are measured against the same
       limits.
     - own check clock_skew at TT and FF in both modes (R27)
     - passed: R27 at TT and FF in both modes, skews at most 49.3 ps and
       crossing skews at most 51.0 ps
   * - DR-28
     - Whether the budgets include the 5% derate was not said; on non-common
       paths of about 690 ps the derate is about 35 ps.
     - low
     - Section 11.5 now says that budgets and figures are arrival times with
       the constraints' 5% late derate.
     - reading of section 11.5
     - passed
   * - DR-29
     - clk_div2 and clk_ul were not described, though the 80 ps skew limit
       covers every domain.
     - low
     - Section 11.5 now says that both take the tool's own tree; the own
       check reports their skew.
     - own check clock_skew (R27)
     - passed: R27 at SS, clk_div2 8.8 ps and clk_ul 6.6 ps of skew
   * - DR-30
     - The layers' resistances had no source, and the middle band's extent
       was not given.
     - low
     - Section 11.5 names the kit's RC table as the source (minimum width)
       and gives the band as y = 88 to 131 µm.
     - reading of section 11.5
     - passed
   * - DR-31
     - The clock structure gave the long clock hops double width and spacing on M6 or
       M7. 64 nm is an even multiple of the layers' 32 nm minimum width,
       which the kit's deck forbids (M6.W.3, M7.W.3), and the LEF's width
       table for M6 lists 32, 160, 288, 416 and 544 nm only. Sign-off's drc
       check failed R27's first patched layout on 28 and 6 such wire ends.
     - high
     - The patch stage's first step sets the rule's M6 and M7 width to the
       layers' own and keeps the doubled spacing, so every routed shape
       shrinks inside its old one (flow/patch.tcl, fd9128c). The clock tree
       stage still creates the rule at double width, which routing needs on
       no layer; a rebuild from the clock tree stage should create it with
       doubled spacing alone.
     - signoff run drc on the patched layout (R27)
     - passed: drc 3 of 3 items on R27 after the rule step (``make
       signoff``, SIGNOFF PASS); from R30 the clock tree stage creates the
       rule at the layers' own width (DR-33)
   * - DR-32
     - The floor of clk_core's insertion is the path from the port at (0,
       110) µm to the farthest corner sinks, 432 µm to a sink at (325, 3)
       µm, about 335 ps at the budget's rates. R27's root at the centre of
       its taps, (179.2, 130.4) µm, stood 20 µm north of the port's line,
       which made that path 472.8 µm, and its latest sink took about 481
       µm through node 17 at (98.0, 60.2) µm (R27: 370.3 ps at the clock
       tree stage).
     - high
     - The root stands on the port's line where the paths east and back
       west are equal, as two BUFx24 side by side on one trunk stage. Taps
       are formed in each quarter around the root, and a node of at most
       four taps stands on the line from the root to their centroid. The
       clk_core plan is 340 ps at the clock tree stage (section 11.5).
     - clock tree stage and global-route trials on R27's placement (R29);
       own check clock_skew at SS, TT and FF on sign-off's parasitics (R30)
     - passed: R30's clk_core reads 273.2 to 312.7 ps at SS on sign-off's
       parasitics (338.3 ps at the clock tree stage)
   * - DR-33
     - flow/cts.tcl created the skeleton's M6 and M7 rule at double width,
       which the layers' width table does not list, and the patch stage
       narrowed the routed wires afterwards, so a stage after the clock tree
       changed a rule on routed nets.
     - medium
     - The clock tree stage creates the rule at the layers' own width with
       doubled spacing on M6 and M7, and the patch stage and the detailed
       routing stage change no rule. A hop that needs less resistance gets a
       buffer, since the next listed width, 160 nm, blocks five to seven
       tracks.
     - signoff run drc and routing on R30
     - passed: drc 3 of 3 items and routing 6 of 6 on R30, with no stage
       after the clock tree changing the rule
   * - DR-34
     - In R27 at SS clk_div2 read 351.7 to 360.5 ps and the serializer
       crossing 29.8 ps, with clk_core the earlier side. Taking about 20 ps
       off clk_core alone would make that 49.8 ps, and a group of sinks fed
       early from the trunk would pass 80 ps, since the pairing registers
       lie under O0 and O1.
     - medium
     - No sink is fed ahead of the root. The crossing registers and SRAM
       clock pins keep their places in the tree, clk_div2 takes delay
       behind its multiplexer one buffer at a time on measured arrivals,
       and clk_div4 takes a tap for about eight roots, which brought its
       grid drivers 15 ps closer to their SRAMs (R29). On the routed
       layout the patch stage's crossing step delays the grid SRAMs' clock
       pins by whole BUFx4 stages ahead of their macro buffers, towards
       their clk_div4 drivers (specification, section 11.5).
     - own check clock_skew crossing skews in func and shift at SS, TT and
       FF (R30, R31)
     - passed on R31: the grid crossing reads 50.0 ps (func) and 44.9 ps
       (shift) at SS, at most 30.3 ps at TT and 21.2 ps at FF, and the
       serializer crossing at most 34.7 ps; R30 without the crossing step
       read 68.1 and 63.0 ps at SS on the grid crossing
   * - DR-35
     - In R27 the spare flip-flops joined clk_core as regions of their own,
       50 more roots on top of 164, and R27's tree read 325.1 to 370.3 ps at
       the clock tree stage against 307.3 to 350.3 ps for R26's trial
       without spares.
     - medium
     - Each spare flip-flop joins only after the regions, taps and nodes
       are fixed, to an ungated clk_core leaf net within 30 µm that drives
       at most 18 sinks, and a spare with no such leaf has its clock pin
       tied low. An ECO that uses a tied one connects it to the nearest
       leaf net of its domain and repairs its hold (integration notes,
       section 10). DR-40 restricts the choice of leaf.
     - clock tree stage log and report 5_1_spares_clock.rpt; signoff run
       structure, rtl and crossings on R29's tree and on R30
     - passed: 18 spare flip-flops on leaf nets and 82 tied on R30;
       structure, rtl and crossings pass, and the own check shift_hops
       counts the tied ones apart
   * - DR-36
     - The bench ran the clk_core to clk_div2 and clk_div4 crossings in
       zero-delay order, in which the divided side samples after the shared
       edge, so a fault in a crossing source that silicon shows (mutant 18,
       u_out.pair_data_q[2] inverted) passed every run.
     - medium
     - tb/clock_order_cells.sv models the divider multiplexer cell so that
       the RTL builds of the bench raise the divided clocks with clk_core,
       and a twelfth run (``+test=reset_ul +zero_delay_order``) keeps the
       old order, so a source that changes at a shared edge fails in one
       order or the other. Gate-level runs stay in zero-delay order, since
       sign-off writes the kit cells there as assignments.
     - signoff run mutants, mutants 18 and 102 (R28)
     - passed: 29 of 30 and 19 of 20 on cfd019a, mutants 18 and 102 caught
   * - DR-37
     - The ECO cannot rely on the router to leave untouched nets alone on
       the routed database. In R31 the patch stage's routing stopped with
       DRT-1231 on u_fft.u_twiddle_w1024.count_q[5]/SE, a pin that no step
       had touched, and finished only after net2328's wire was removed as
       well. The detailed router's repair passes rip up any wire inside a
       violation window, and the router moves neighbouring wires and clock
       trunks whatever FIXED and dont_touch say. A moved trunk shifts the
       grid SRAMs' clock pins, where the crossing reads 50.0 ps against its
       60 ps budget and the worst setup slack is +4.9 ps.
     - high
     - The changed nets are routed alone in a scratch session read from the
       DEF, in which every other net is held as special wiring, and their
       wiring is written into the edited database. A comparison of every
       net of release 1.2's DEF with the ECO's fails if the rerouted nets
       differ from the changed ones, and it was shown to fail on a planted
       extra net. The [frozen] table of the ECO's sign-off configuration
       lists the layers that must stay as they were. The router checks the
       corner spacing rule against regular wires only, so the changed nets
       keep 22 nm on M3, and the router's rule check around them on the
       final database turns a marker into an obstruction of another
       scratch round (R38 record, section 2).
     - sign-off's frozen check (base_layers, layers, nets_rerouted); the
       comparison and its self-test (``make eco1-compare-selftest`` at
       commit 075d5d4); full timing in sign-off at every mode and corner
       (R38)
     - passed (R38): frozen 13 of 13, 12 nets rerouted, every one changed,
       routing 6 of 6, SIGNOFF PASS
   * - DR-38
     - A two-flop mask of the ring reset in clk_core can drop a legal
       write. A TWIDDLE_DATA data word taken at the clk_ring edge at which
       ring_rst rises toggles tw_req at that edge, and the reset clears
       tw_req one clk_ring cycle later. With either first stage resolving
       late, a mask no deeper than the toggle's own path reaches the
       request logic before the toggle, so the word is lost although the
       node has made the write.
     - medium
     - ring_rst passes four clk_core flip-flops to the mask (the two of
       u_ring_rst_sync, ring_rst_late_q and request_mask_q), two more than
       tw_req passes to the request. A toggle made at the edge E at which
       ring_rst rises is then taken at E + c3 or E + c4, and the mask rises
       at E + c4 at the earliest (specification, section 7.2).
     - the bench case with the data word at the rising edge of ring_rst,
       and the late-resolution harness with each synchronizer on time and
       late (R37)
     - passed (R37): 32 of 32 late runs on the RTL and on the ECO's
       netlist; a mask one flip-flop shallower fails the 8 runs with the
       toggle late and the mask on time
   * - DR-39
     - With the mask in clk_core, a ring reset made while clk_core is
       stopped brings the fault back. The mask does not see the reset, and
       when clk_core restarts the request synchronizer takes the reset's
       clear of tw_req as a request.
     - low
     - From release 1.3 on clk_core must run through every ring reset, with
       the reason given (interface, section 4.3), and the specification's table
       of minimum reset lengths names the rule (specification, section
       7.3).
     - the testbench's stimulus check, which must fail on a planted stop of
       clk_core in a ring reset (R37)
     - passed (R37)
   * - DR-40
     - The integration notes let an ECO clock a spare flip-flop from the
       nearest leaf net of its domain, gated or free, which would lose every
       twiddle write. The request logic runs on ungated clk_core and takes
       writes only in core reset or with no symbol in the IFFT, exactly when
       ifft_advance holds the east region's gated leaves off. Only 18 spare
       flip-flops are on ungated leaves (clusters 01, 07, 18, 19, 24, 25,
       27, 43 and 44), and the equivalence check would see the gate as an
       enable that the RTL lacks.
     - medium
     - A spare flip-flop joins an ungated leaf of its domain, or a gated
       leaf whose enable is high at every update of its register, and the
       ECO names each flip-flop's cluster and leaf. A tied one may join an
       ungated leaf farther than 30 µm away (integration notes, section
       10). ECO 1's four flip-flops were already on clknet_leaf_577.
     - sign-off's equiv and rtl checks on the ECO's netlist, the bench at
       gate level, and the spare table of release 1.3 in the integration
       notes, section 12 (R38)
     - passed (R38): equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24
   * - DR-41
     - One views folder cannot pass sign-off's rebuilt check for both
       releases, because each configuration holds the committed views equal
       to those of its own build.
     - low
     - Release 1.3's views are committed in views/eco1/, which the ECO's
       configuration names in its [[rebuilt]] entries, and views/ keeps
       release 1.2's at commit 075d5d4.
     - sign-off's rebuilt check in both configurations
     - passed: 6 of 6 in each (R33 for release 1.2, R38 for release 1.3)
   * - DR-42
     - The sync rule allowed a train of pulses 2 clk_core cycles apart,
       which kept clk_div4 low for almost the whole core reset: div4_rst
       asserted at F + 28, and s_axis_tready stayed high through the reset.
     - high
     - Rising edges of sync_in in a core reset are at least 3 clk_core
       cycles apart (interface, section 8), and the reset length is derived
       with that spacing (specification, section 7.3). Both are in the
       documents from commit 5b48483.
     - the testbench's stimulus check, which fails on a 2-cycle train; the
       train harness at the 3-cycle pitch, ``make sync-train`` and ``make
       sync-train-selftest`` (R36)
     - passed (R36): every run at pitches of 3 to 8 within the bounds, at
       3 cycles div4_rst by F + 11 and s_axis_tready low by F + 14; the
       bench check fails both 2-cycle runs
   * - DR-43
     - The reset-length derivation took clk_div4's period as 4 clk_core
       cycles in reset, but a divider load gives 3, 5 or 6.
     - low
     - The derivation takes 6 cycles for each clk_div4 step, 21 cycles in
       all, within the 32 specified (specification, section 7.3). The
       review estimated 17, and the derivation's 21 include one cycle for a
       metastable first stage. The clk_div4 to clk_div4 paths were timed
       against the 3-cycle period of 2,823.5 ps at SS.
     - scripts/div4_short_cycle.tcl on release 1.2's layout (R36)
     - passed (R36): worst slack 1,283.6 ps at SS, no endpoint of the
       clk_div4 domain negative
   * - DR-44
     - The ECO's sign-off configuration was thought to fail the lock check,
       because no limits file of its own is locked.
     - none
     - No change. The configuration includes release 1.2's locked limits
       (signoff/ilheus_ifft.limits.toml), and the ECO's own targets stay in
       the configuration.
     - sign-off's lock check in the ECO's configuration (R38)
     - passed (R38): lock 1 of 1
   * - DR-45
     - After run rose or a core reset, the loader compared a packet with the
       commands already held, however few, and dropped it when none
       matched. The scheduler issues about one command per 25 clk_div4
       cycles, so the packet of lookahead entry 1 to 7, sent at once, was
       dropped against command 0, and its command left as a zero symbol.
     - high
     - The scheduler gives cmd_more (CONTROL.run at 1 and a slot enabled),
       and while it is high a packet that matches no held command waits
       until it matches or eight commands are held (interface, section
       2.3).
     - test=lookahead, 11 cases; ``make lookahead-tests`` (R39), and
       ``make lookahead-width16`` at IFFT_WIDTH 16 (R40)
     - passed (R39, and at IFFT_WIDTH 16 in R40): release 1.3's loader
       fails all 9 entry cases, and the mended one passes the 11
   * - DR-46
     - The own clock check measured crossing skew at the grid SRAMs and in
       the serializer only. The other registers that exchange data between
       clk_core and clk_div4 (section 5.1) were not measured, and on
       release 1.2's arrivals a pair up to 82.9 ps apart was possible.
     - medium
     - scripts/clock_skew.tcl finds every clk_core register, clock-gate
       enable or SRAM pin whose fan-in holds a divided-clock register, and
       every divided-clock endpoint fed by a clk_core register, and judges
       each pair against 80 ps (budget 60 ps).
     - own check clock_skew at SS, TT and FF in both modes on sign-off's
       parasitics; ``make check-clocks-selftest`` (R40)
     - passed (R41): every pair within 80 ps at SS, TT and FF in both
       modes, 23 of 23 named crossings found, worst 62.0 ps at SS in func
       (core_rst to the clk_div2 reset synchronizer, over the 60 ps
       budget); clk_core skew at SS 60.2 ps. The check fails a planted
       delay chain (R40).

=============
2 Bench runs
=============

The testbench ran as ``signoff run signoff/ilheus_ifft.toml --only bench`` at
commit 4110e13, and all 11 runs passed. Every data run compares each output
beat bit-exactly against the model and checks STATUS at the end. The runs are
listed below.

.. table:: Bench runs at commit 4110e13

   ================  ======  =============================================================
   Run               Result  Figures and checks
   ================  ======  =============================================================
   test=workload     pass    ``FIGURE ifft_msps 987.2`` against the goal of 918,
                             filler_started clear while the input is continuous
   test=mixed        pass    ``FIGURE mixed_msps 982.9``
   test=random       pass    seeds 1 and 2
   test=fullscale    pass
   test=errors       pass
   test=reset_core   pass
   test=reset_ring   pass
   test=reset_ul     pass
   test=reset_all    pass
   test=ring         pass
   ================  ======  =============================================================

Coverage, mutants and gate-level simulation were not run.

===================
3 Known limitations
===================

The weaknesses and gaps that remain after the bench run are listed below.

.. list-table:: Known limitations
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Effect
     - Handling
   * - Ring reset while the twiddle request toggle tw_req is 1, release
       1.2
     - tw_req is cleared by ring reset, so clk_core sees one more request.
       The held word is written again with the value it already has, or, if
       run is set or a symbol is inside the IFFT, twiddle_collision is set
       with no real collision.
     - Software clears twiddle_collision after a ring reset before it
       relies on it (Ilheus-IFFT interface, section 7). Removed from release
       1.3 on, where clk_core masks the clear (DR-38) as long as clk_core runs
       through the ring reset (DR-39).
   * - Sync pulse early in a core reset while beats leave on m_axis
     - A pulse can load the divider before div2_rst asserts, while beats
       can still leave on m_axis (specification, section 7.1), and the load
       can stretch the clk_div2 period in which it falls to 3 clk_core
       cycles (specification, section 6.2). How those beats leave was not
       examined. The train runs of R36 had no stream or ring traffic, and
       the bench does not judge the beats that leave while a train runs.
     - Stays listed until a run covers it.
   * - Short clk_div4 period in core reset
     - The 3-cycle period was timed at SS for setup only. Its one-cycle high
       phase, twice that of clk_core, has no pulse-width check, because the
       kit's scan flip-flops carry none. Hold is unchanged, since every edge
       stays on a clk_core edge.
     - Stays listed until a run covers it.
   * - Sync trains that are not periodic
     - Covered only by an enumeration of every load pattern over 22 edges,
       made in R36 and not kept.
     - Stays listed until a run covers it.
   * - Long CP in the middle of a subframe
     - test=mixed ends before symbols 7 and 14. test=errors covers the
       2,048-point symbol 7. test=random reaches the rule only at 4,096
       points with symbols_per_half of 1 and 2, and its descriptor sets do
       not add up to a subframe, which the Ilheus-IFFT specification,
       section 5, leaves undefined. A 4,096-point symbol 14 is covered by no run.
     - Stays listed until a run covers it.

===================
4 Checked and sound
===================

The first review also worked the following through and found them sound:

* the 22 macros and their sizes, and the bit-reversed grid mapping for both
  sizes,
* the equal latency of both sizes with stage 12 as a delay,
* the output buffer's 1,024 spare samples against the CP read, with no bubble
  and no deadlock,
* long m_axis backpressure reaching s_axis without deadlock,
* the independence of the synchronous crossings from the divider phase,
* whole-word CP tail offsets for every CP length,
* the port budgets against their periods and the pin pitch on every edge,
* the static IR budget of 21 mV with 76 mW in the macros.

================================================
5 Crossings between clk_core and divided clocks
================================================

clk_div2 and clk_div4 come from the divider flops div2_q and div4_q through
the clock multiplexers, so in zero-delay simulation they rise one delta after
every clk_core register has taken its new value. A divided-clock register
then samples a clk_core source after its update at a shared edge, while
silicon and static timing give it the value from before the edge. The
opposite direction is not affected, because clk_core registers sample before
the divided clocks rise. The four-state netlist bench avoids the hazard with
a 20 ps clock-to-output delay on leaf flops, while the testbench and the
sign-off gate-level runs have it.

5.1 Register paths
------------------

``make crossing-list`` elaborates the RTL at IFFT_WIDTH 14, traces every
clock through clock gates and multiplexers to its root, and lists each
register, clock-gate enable or SRAM pin whose logic cone holds a register of
another clock of the clk_core family. It finds 5 clk_core sources of clk_div2
registers (core_rst counted), 3 of clk_div4 registers, 1 clk_div2 source and
16 clk_div4 sources of clk_core registers and SRAM pins.

The clk_core sources of divided-clock registers are listed below with the
results of the 11 zero-delay runs at commit facfc44, summed over the runs.

.. list-table:: clk_core sources of divided-clock registers
   :header-rows: 1
   :widths: 24 26 8 24 18

   * - Source
     - Destination
     - Clock
     - Rule
     - Shared edges, changes, changes in reset
   * - u_out.pair_data_q, pair_last_q, pair_tuser_q
     - u_out.port_beat_q, u_out.skid_q
     - clk_div2
     - written only at edges that end core_phase 0 or 2
     - 679,058, 0, 0
   * - u_out.pair_valid_q
     - u_out.port_valid_q, room_q, skid_count_q, skid_q, skid_write_q
     - clk_div2
     - as above, and cleared by core_rst
     - 679,058, 0, 11
   * - u_fft.adv_next
     - u_grid.advance_q, u_grid.feed_ready_q
     - clk_div4
     - written at the edge that ends core_phase 2, and cleared by core_rst
     - 339,527, 0, 9
   * - u_fft.fft_busy_q
     - u_grid.fft_busy_q
     - clk_div4
     - written at the edge that ends core_phase 0, and cleared by core_rst
       (DR-16; u_fft.alive_q before commit facfc44)
     - 339,527, 0, 9
   * - core_rst (u_core_rst_sync.sync_q)
     - u_div2_rst_sync.meta_q
     - clk_div2
     - synchronizer, not judged
     - 679,058, 58, 0
   * - core_rst (u_core_rst_sync.sync_q)
     - u_div4_rst_sync.meta_q
     - clk_div4
     - synchronizer, not judged
     - 339,527, 33, 0

The divided-clock sources of clk_core registers are listed below for
completeness. Zero-delay order gives these paths the old value, as silicon
does, so they carry no check.

.. list-table:: Divided-clock sources of clk_core registers
   :header-rows: 1
   :widths: 45 45 10

   * - Source
     - Destination
     - Clock
   * - u_out.room_q
     - u_out.out_advance_q
     - clk_div2
   * - u_clock_reset.div4_toggle_q
     - u_clock_reset.phase_sample_q
     - clk_div4
   * - u_grid.feed_ready_q
     - u_fft.adv_next
     - clk_div4
   * - u_grid.advance_q, cur_valid_q
     - u_grid.feed_first_q, enable of u_grid.u_cg_word
     - clk_div4
   * - u_grid.cur_first_q, read_valid_q, read_first_q
     - u_grid.feed_first_q
     - clk_div4
   * - u_grid.cur_filler_q, cur_half_q, slot0_q, slot1_q
     - u_fft.alive_q, cmd_q, pending_half_q, segment_q, symbol_entry_q
     - clk_div4
   * - u_grid.read_select_q
     - u_grid.cur_word_q
     - clk_div4
   * - u_grid.sram_ce_q
     - u_grid.sram_pulse_q
     - clk_div4
   * - u_grid.sram_addr_q, sram_we_q, sram_wdata_q
     - grid SRAM pins of u_sram_g0 to g7
     - clk_div4

5.2 Checks
----------

``make crossing-order`` builds the top-level testbench with Verilator,
together with bound checks and the project's own models of the three kit
cells and the two kit SRAMs, and runs each of its 11 runs twice. In zero-delay
order every judged source must hold its value across each shared edge
(changes under core_rst are counted apart). With ``+silicon_order`` the
divider multiplexer model drives the divided clocks from the divider's next
state, so they rise in the same step as clk_core and every register samples
the old value. A probe counts at each clk_div2 edge whether div2_q has
already risen, which shows the order of each run. The checks reach inside the
design, which the sign-off testbench may not do, so they run in their own
build.

At commit facfc44 all 22 runs print BENCH PASS, the silicon-order runs give
the same output beats and the same figures (``FIGURE ifft_msps 987.2``,
``FIGURE mixed_msps 982.9``), and no judged source changes at a shared edge,
so the target passes. At commit 70078e4 the zero-delay check failed on
u_fft.alive_q in every run (DR-16), which the RTL fix of facfc44 removed.
Mutant 17 of the sign-off mutation run, looked at again with this in mind,
is a W64 twiddle ROM index fault caught by test=reset_ul and does not touch
a crossing (runs/r15_mutant_survivors.rst); the crossing survivor was mutant
18, whose fault the self-test below plants.

``make crossing-order-selftest`` plants two faults in a copy of the RTL. The
results are given below.

.. list-table:: Planted crossing faults
   :header-rows: 1
   :widths: 34 22 22 22

   * - Fault
     - Zero-delay runs
     - Silicon-order runs
     - Zero-delay check
   * - pair registers retimed by one clk_core cycle, so that they change at
       the shared edge
     - 11 of 11 pass
     - 9 of 11 pass, both random runs lose beats
     - pair data changed at 329,532 of 679,058 shared edges
   * - mutant 18 of the sign-off mutation run, pair_data_q[2] inverted at the
       flop output, whose hold path then toggles the bit at every edge
     - 11 of 11 pass
     - 0 of 11 pass
     - pair data changed at all 679,058 shared edges
