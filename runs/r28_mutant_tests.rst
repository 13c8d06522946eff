.. ------------------------------------------------------------------------------
.. r28_mutant_tests.rst   Tests for the surviving mutants
.. ------------------------------------------------------------------------------

####################################
R28 Tests for the surviving mutants
####################################

Runs: ``signoff run signoff/ilheus_ifft.toml --only mutants -j 4 --out
build/signoff/mutants_before`` on 9d67e9e (release 1.1, RTL frozen) and
``--out build/signoff/mutants_after`` on cfd019a, with signoff 1.6d. The
RTL, the draw and the sign-off configuration are those of release 1.1.
Only the bench, its file and run lists in design.json and the own
crossing-order script changed, and scripts/prove_feed_first.py is new.

1 Survivors before
==================

The before run passed with 26 of 30 and 18 of 20, as in R27:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 311 s
   note: survivor 2 (all): rtl/ifft_fft_stage.sv:59: u_fft.u_stage11.entry[14] stuck at 1 in 'if (rst) begin', in the logic of u_fft.u_stage11.real_q
   note: survivor 3 (all): rtl/ifft_loader.sv:427: u_loader.wr_data_q[96] stuck at 0 (Yosys's $dff, pin Q, bit 96 of 128)
   note: survivor 4 (all): rtl/ifft_ring_node.sv:396: bit 0 of 'clear_count_q[bit_index]' inverted, in the logic of u_ring.clear_count_q (Yosys's $memrd_v2, pin DATA, bit 0 of 2)
   note: survivor 18 (all): rtl/ifft_out_serializer.sv:52: u_out.pair_data_q[2] inverted (Yosys's $dff, pin Q, bit 2 of 64)
   note: survivor 94 (control): rtl/ifft_fft.sv:193: u_fft.segment_start stuck at 1 in 'segment_start && feed_first', in the logic of u_fft.cmd_q
   note: survivor 98 (control): rtl/ifft_cp_insert.sv:314: u_cp.occupied_q[7] inverted (Yosys's $dff, pin Q, bit 7 of 11)

2 Changes to the bench
======================

**Silicon clock order (18).** tb/clock_order_cells.sv is a bench file that
defines the kit cell AO22x2_ASAP7_75t_R (and its L and SL variants, since
the clock tree stage swaps both divider multiplexers to SL). Sign-off takes
a cell that the sources define from the sources instead of from Liberty, so
every RTL build of the bench (bench, coverage, mutants) uses it. In the two
divider multiplexers, found by instance name, the model raises clk_div2 and
clk_div4 in the same step as clk_core, from the divider's next state read
from its own pins, so that the divided side of every crossing takes the
values from before the shared edge, as balanced trees do in silicon. Every
other AO22 instance behaves as the cell. A sync pulse in core reset can load
the divider, which the cell's pins do not show, so clk_div4 keeps the
zero-delay order for three clk_core edges after core_rst_n has been low. The
bench fails if it finds one such cell, or a rising edge outside that window
that came after the divider flop. With no such cell, as in sign-off's
gate-level runs (section 7), it notes the zero-delay order in its log.

**Zero-delay run (102).** The first mutants run with silicon order (on
450ed82 at ``-j 3``, build/signoff/mutants_try) caught 2, 4, 18 and 98 but
lost mutant 102, ``u_clock_reset.core_phase_q[0] stuck at 0 as the condition of
'pair_valid_q <= out_advance_q & rot_valid;'``, which test=reset_ul had
caught before. That mutant lets u_out.pair_valid_q change at the shared
edge. Silicon order samples it before the edge and sees the right value,
zero-delay order samples it after. In silicon such a change is a race
between the trees, so a twelfth run, ``+test=reset_ul +zero_delay_order``,
keeps the old order, and a source that changes at a shared edge must now
pass in both orders. The clock order check of that run requires every
divided edge to come after the divider flop.

**Short symbol in the fourth cycle of its clear (4).** test=errors ends with
two three-beat packets for the next commands. The loader takes the first two
beats and waits for the third. A STATUS write then clears short_symbol, and
the tlast beat is taken at the first clk_div4 edge at least 47 ns (then
80 ns) after the edge that presents the write's data word. The interface
(section 5.3) keeps no event that meets the clear level in the source
domain, so the event at 47 ns must be lost and the one at 80 ns kept. The clear level is high for
four clk_ring cycles from the next edge, the loader sees it two clk_div4
edges late and sets short_symbol one clk_div4 cycle after its tlast beat,
so an event is lost for a beat taken 13.8 to 53.8 ns after that edge, and
only to 43.8 ns with a level of three cycles. A scratch sweep of the beat
over 24 places from 36.9 to 63.4 ns found the last lost event at 53.0 ns
and the first kept one at 54.4 ns on the RTL, and 42.5 and 44.7 ns with
mutant 4 on.

**Stale delay lines after a core reset (2).** R15 took mutant 2 as
equivalent, because non-real segments are fillers of zeros. That leaves out
a core reset: the delay-line SRAMs keep the samples of the symbols that were
inside the IFFT, and the segments after the reset are not real, so stage 11
combines stale samples with real_q low. test=fullscale now resets the core
while its saturating symbols are in the IFFT, runs the short case, and
expects STATUS 0.

**Output buffer capacity (98).** In test=random the output is held until the
input stops. The IFFT has then stopped with the output buffer full, so its
input stands 5,120 samples (1,280 words, specification section 11.2) and
its latency of 4,124 samples (section 3) past the main-pass samples that
the port has sent. The loader takes its next beat when the feeder has
finished that symbol, so the port must by then have sent the main-pass
samples that make room for the rest of it. The bench finds the symbol from
the case's sizes and allows 64 samples for the output pipeline, the feeder's
lookahead and the loader's restart. The RTL resumes 14 and 16 samples early
(seeds 2 and 1), mutant 98 about 500 late.

3 Each check with its mutant on and off
=======================================

The runs below used the mutants build of the after run
(build/signoff/mutants_after/mutants/bench0/obj/bench), from the project's
root, as ``bench +verilator+seed+1 +test=... +period_ns=0.94118
+signoff_mutant=N``. Off is ``+signoff_mutant=COUNT``, the number that
switches no mutant on.

=======  ==========================  ==========================================================  ==========
Mutant   Run                         With the mutant on                                          Off
=======  ==========================  ==========================================================  ==========
18       test=workload               ``m_axis beat 0 (symbol 0): expected ... tdata              BENCH PASS
                                     fb9b03d4fd3f02d8, got ... fb9b03d4fd3f02dc``
4        test=errors                 ``tlast of short packet 23 taken 48.2 ns after the data     BENCH PASS
                                     word of a short_symbol clear: STATUS 00000040,
                                     short_symbol kept``
2        test=fullscale              ``short STATUS: expected 000, got 204 (bits 200 not         BENCH PASS
                                     compared)``
98       test=random +seed=1         ``random1: input resumed after 17872 main-pass output       BENCH PASS
                                     samples, expected 17380``
98       test=random +seed=2         ``random2: input resumed after 3546 main-pass output        BENCH PASS
                                     samples, expected 3044``
102      test=reset_ul               ``short m_axis beat 0 (symbol 0): expected ... tdata        BENCH PASS
         +zero_delay_order           0026014dfa1604c3, got ... 0000000000000000``
=======  ==========================  ==========================================================  ==========

Each failing run ended with BENCH FAIL. Mutant 102 passes test=reset_ul in
silicon order, and mutant 18 passes test=reset_ul +zero_delay_order, so
each order catches what the other cannot. In the mutants check itself the
first failing runs were test=fullscale (2), test=errors (4), test=ring (18),
test=random +seed=1 (98) and test=reset_ul +zero_delay_order (102).

4 Proofs for 2 and 94
=====================

Mutant 2 is not equivalent: the fullscale run of section 3 fails with it
on, so no proof was attempted.

For 94 the mutant differs from the RTL only where feed_first is high off a
segment start, so it is equivalent if feed_first -> segment_start holds at
every clk_control edge. scripts/prove_feed_first.py copies the RTL, adds
that assertion to ifft_fft.sv, leaves the macros' outputs free, starts from
zeros and runs SymbiYosys (``abc pdr``, multiclock) with a time limit. It
ran as ``python3 scripts/prove_feed_first.py --work build/proofs/feed_first
--minutes 20``, and with ``--plant`` for the planted fault. The first two
attempts below ran earlier states of the script with fewer assumptions. Each
attempt took the whole top.

=====================================================  ==========================================
Assumptions                                            Outcome
=====================================================  ==========================================
none                                                   counterexample at frame 81 after 320 s,
                                                       with core resets of a few cycles
functional mode, core reset at least 32 cycles         counterexample at frame 317 after 807 s,
                                                       with sync pulses up to the release of a
                                                       core reset
as above, no sync pulse from 8 cycles before a         no verdict in 20 minutes
release to 4 after
planted fault, feed_count_q leaves reset at 1          no verdict in 20 minutes
=====================================================  ==========================================

Both counterexamples break rules of the interface (a core reset of 32
cycles, a sync pulse at least 8 cycles before the release), so they say
nothing against the RTL, but the last proof gave no verdict. The model
held 6,405 latches and 103,619 AND gates. Mutant 94 stays argued
equivalent as in R15: every symbol and filler is 2,048 or 4,096 elements,
and feed_count_q and the feeder restart together after a core reset, so
feed_first comes only at a multiple of 2,048.

5 Bench time
============

The table gives sign-off's bench check at ``-j 4`` on an otherwise quiet
machine, and its mutants check.

=====================================  ================  ================
Figure                                 Before (9d67e9e)  After (cfd019a)
=====================================  ================  ================
Runs                                   11                12
bench check                            32.9 s            36.9 s
rtl_simulation_s (processor time)      15.3 s            12.8 s
mutants check                          311 s             245 s
coverage check (with bench, -j 4)      not run           65 s
=====================================  ================  ================

The processor times of single runs move by up to 40% between runs of the
same binary (test=mixed, unchanged, read 2.36 s and 1.40 s), so the sum
shows no cost that can be told from that noise. The added work is the
second fullscale pass and the short case in test=fullscale, two short
packets in test=errors and the twelfth run (0.21 s). The mutants check is
faster because fewer mutants reach the end of the run list.

6 Result
========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 245 s
   all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: survivor 3 (all): rtl/ifft_loader.sv:427: u_loader.wr_data_q[96] stuck at 0 (Yosys's $dff, pin Q, bit 96 of 128)
   note: survivor 94 (control): rtl/ifft_fft.sv:193: u_fft.segment_start stuck at 1 in 'segment_start && feed_first', in the logic of u_fft.cmd_q

The draw is the same in both runs: mutants.csv lists the same 51 mutants
with the same numbers and texts, and only 2, 4, 18 and 98 changed verdict.

=====================  ================  ================
Figure                 Before (9d67e9e)  After (cfd019a)
=====================  ================  ================
All modules            26 of 30          29 of 30
Control logic          18 of 20          19 of 20
Survivors, all         2, 3, 4, 18       3
Survivors, control     94, 98            94
=====================  ================  ================

Mutant 3 still survives. It is the bit that the feeder never reads at
IFFT_WIDTH 14 (R15, section 2.2), so no test can show it. Mutant 94 still
survives, argued equivalent in section 4 and not proved.

7 Other checks of the change
============================

On cfd019a ``signoff run ... --only bench,coverage -j 4`` passed. The bench
check passed 17 of 17 items over 12 runs, with ifft_msps 987.2 and
mixed_msps 982.9 as before, and coverage read 98.7% of lines and 98.1% of
branches. ``--only design`` passed 14 of 14 items, among them these two.

.. code-block:: text

   bench/runs: 12 runs (at most 12)
   bench/inside: 0 places where the bench reaches inside the design

The crossing-order harness builds the bench with its own cell models, which
Verilator keeps as the first of two modules with one name, and its runs now
pass +crossing_cells, so that the bench leaves the order to the harness.
``make crossing-order THREADS=4`` passed 24 runs on cfd019a, and ``make
crossing-order-selftest THREADS=3`` on cbb1242, with the wider table of
cfd019a, rejected both planted faults.

Sign-off's gatesim check writes each kit cell of a netlist as an
assignment, so the model has no cell to replace there, and the bench notes
the zero-delay order in its log instead of failing. To see the bench on a
netlist, ``make synth THREADS=2`` built 1_synth.v in this build folder and
``signoff run ... --only gatesim -j 3 --out build/signoff/gatesim_synth2``
ran on c6409b4, whose bench differs from that of cfd019a only in where one
task stands. All 12 runs passed on the synthesized netlist from seed1,
seed2, seed3 and ones, and the final netlist was not there (``error
final/build: files.odb: there is no file build/ilheus_ifft/6_final.odb``).
The same check on ecec3e5, before that note, failed every run with ``0
divider multiplexer cells found, expected 2``, which is how the inlining
was found.

8 What failed or went unchecked
===============================

* Mutant 94 survives. Its proof gave no verdict in 20 minutes, and the
  planted fault of scripts/prove_feed_first.py gave none either, so the
  script has been seen to fail only on counterexamples from inputs outside
  the interface's rules (section 4), never to find its planted fault.
* Mutant 3 survives, as the unread grid bit at IFFT_WIDTH 14.
* The silicon order holds in the RTL builds of the bench, coverage and
  mutants checks only. Gate-level runs keep the zero-delay order, so a
  netlist fault that acts like mutant 18 would pass gatesim.
* The clock order model stands in for a kit cell through the bench's own
  files, not through [sim] models in signoff/, which stays unchanged.
* The check of mutant 98 rests on the two test=random holds. A mutant that
  misreads the occupancy only outside a hold, as in test=mixed, where 98
  read 974.2 Msps against 982.9, is judged by no bound.
* gatesim on the final netlist and the whole ``make signoff`` were not run,
  and the layout was not rebuilt.
