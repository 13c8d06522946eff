.. ------------------------------------------------------------------------------
.. index.rst   Table of runs
.. ------------------------------------------------------------------------------

##############
Table of runs
##############

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at the slow corner (SS, 0.63 V, 100 C) with the 5%
derates and the specification's uncertainties, and with ideal clocks before
the clock tree. The area column gives the utilization of the core by
placed cells, taps and macros, with the placed standard-cell area (no fill
or taps) where sign-off gave it, and "not recorded" where the run's record
has no figure. A dash means the stage was not reached.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std cells
     - Utilization (placed cell area)
     - Record
   * - R01
     - before 5ab9ec9
     - testbench on RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r01_bench_grid_capture.rst
   * - R02
     - before 4502f07
     - placement
     - -2,078 (-42.8 on clk_core without scan_en)
     - -11,355,070
     - -9.9
     - \-
     - \-
     - 99,060
     - 55% (placement)
     - r02_place_scan_en_chain.rst
   * - R03
     - 4502f07
     - placement
     - -191.4
     - -97,034
     - -10.1
     - \-
     - \-
     - 101,156
     - not recorded
     - r03_place_fanout_bound.rst
   * - R04
     - 2232d1a
     - placement
     - -0.7
     - -0.7
     - -10.1
     - \-
     - \-
     - 101,163
     - not recorded
     - r04_place_setup_repair.rst
   * - R05
     - edd42fc, scan budgets 0 ps
     - placement with scan chains
     - -1.7
     - -2.0
     - -10.1
     - \-
     - \-
     - 88,061
     - not recorded
     - r05_place_scan_chains.rst
   * - R06
     - edd42fc
     - placement with scan chains
     - +0.2
     - 0.0
     - -10.0
     - \-
     - \-
     - 88,152
     - not recorded
     - r05_place_scan_chains.rst, section 5
   * - R07
     - 4502f07 with chains
     - clock tree; global route stopped in hold repair
     - -43.0 (tree), -15.8 (global route)
     - -55.8 (tree), -25.4 (global route)
     - -159.6 at FF (tree), about -121 at FF (global route)
     - 0
     - \-
     - 109,033
     - not recorded
     - r07_cts_first_tree.rst
   * - R08
     - 738cabe, 39edbc3 (trials)
     - clock tree only, on copies of the R06 placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - not recorded
     - r08_cts_hubs_regions.rst
   * - R09
     - 738cabe with the RTL of 17ced72
     - global route (0 overflow at 0.05 on M3 to M7); stopped on setup
     - -39.6 (tree), -104.9 (global route)
     - -44 (tree), -5,684 (global route)
     - +4.6 at FF (after 12,192 hold buffers)
     - 6 at 0.10, 0 at 0.05
     - \-
     - 112,181
     - not recorded
     - r09_route_trial_root_sampler.rst
   * - R10
     - a76661b (route.tcl of 7e29014 for the second global route)
     - detailed route, stopped in pass 1
     - -1.1 (tree), -33.3 (global route)
     - -1.2 (tree), -474 (global route)
     - +1.1 at FF
     - 52 at 0.05, 0 at 0.00
     - 109,142 after pass 0
     - 111,233
     - not recorded
     - r10_route_trial_leaf_sampler.rst
   * - R11
     - 105ed5c
     - detailed route, stopped after pass 6
     - -0.8 (tree), -4.2 (global route)
     - -2.4 (tree), -35.9 (global route)
     - +9.3 at FF
     - 0
     - 4,260 after pass 6
     - 109,657
     - not recorded
     - r11_route_converge.rst
   * - R12
     - 2bd38c3, DRT_END_ITER=4
     - GDS and whole sign-off run (SIGNOFF FAIL)
     - -22.4 (sign-off, SS)
     - -129.5 (sign-off, SS)
     - -38.4 func, -56.2 shift at FF (sign-off)
     - 0
     - 4,974 after pass 4
     - 109,823
     - 55.7% (13,677 µm²)
     - r12_first_full_pass.rst
   * - R13
     - 9f8b893 to 846f09a (cts.tcl), R12's placement
     - global route, detailed route stopped in pin access
     - -0.1 (tree), -2.9 (global route)
     - -0.1 (tree)
     - \-
     - 0 (866 gcells over 80%)
     - \-
     - 99,898 (tree)
     - not recorded
     - r13_cts_global_trees.rst
   * - R14
     - 846f09a with the placement of 541efcf
     - detailed route, stopped after pass 14
     - -0.7 (tree), -2.0 (global route)
     - -1.6 (tree), -2.1 (global route)
     - +7.7 func, +15.0 shift at FF
     - 0 (291 gcells over 80%)
     - 222 after pass 14
     - 108,902
     - not recorded
     - r14_place_fence_blockage.rst
   * - R15
     - 9f8b893 and 70078e4
     - mutants on RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r15_mutant_survivors.rst
   * - R16
     - 2bd38c3 (R12) and f7c7532
     - sign-off rtl check on R12 and resynthesized netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - 85,786 at synthesis (f7c7532)
     - \-
     - r16_rtl_check.rst
   * - R17
     - b2e19fb on R12's layout
     - sign-off ir, grid and drc on a grid transplant
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - not recorded
     - r17_ir_drop.rst
   * - R18
     - 5e12291
     - ECO repairs (routing step crashed); sign-off run before the ECO
     - -0.8 (tree), -3.5 (global route), -7.4 (routed, extracted)
     - -2.8 (tree), -19.1 (global route), -7.8 (routed)
     - routed, extracted: -5.3 func, -24.0 shift at FF; -5.7 at SS; +5.0 to +5.8 after the ECO repairs
     - 0 (308 gcells over 80%)
     - 71 after pass 30
     - 108,189
     - not recorded (51.75% at the floorplan)
     - r18_full_build.rst
   * - R19
     - d02e114 on R12's layout
     - shift-mode counts in own sessions and sign-off's timing groups
     - \-
     - \-
     - -56.2 shift at FF (as R12)
     - \-
     - \-
     - \-
     - not recorded
     - r19_shift_hops.rst
   * - R20
     - aa73b87 (R20a), 9d75c3a and 418bf3f (R20)
     - detailed routing, stopped after pass 7 (R20a) and pass 5 (R20)
     - -3.0 (R20a), -1.3 (R20) at global route
     - -14.7 (R20a), -7.2 (R20) at global route
     - \-
     - 0 (R20a 272, R20 218 gcells over 80%)
     - R20a 837 after pass 7; R20 871 after pass 5
     - 86,397 (R20, placement)
     - not recorded
     - r20_read_mux_floorplan.rst
   * - R21
     - 45c94e5 on R18's route
     - ECO stage (finishing stopped on overlapping resized cells)
     - +4.9 (after the ECO, flow's extraction)
     - 0
     - +11.3 at SS (after the ECO, flow's extraction)
     - \-
     - 2 after 56 passes
     - \-
     - not recorded
     - r21_eco_on_r18.rst
   * - R22
     - afee378
     - detailed routing, ended by the session's stop after pass 31; routed
       again to pass 15 with the same counts, stopped for R23
     - -1.1 (global route)
     - -5.2 (global route)
     - +12.2 func, +15.0 shift at FF (placement parasitics)
     - 0 (122 gcells over 80%)
     - 19 after pass 31
     - 86,397 (placement)
     - not recorded
     - r22_uplink_gates_in_fence.rst
   * - R23
     - 5866020 (placement), 95d5ed4 (ECO), f4b5ec7 (rechecks)
     - whole sign-off run after the ECO: SIGNOFF FAIL, 22 checks pass
     - +1.1 (sign-off, SS, func)
     - 0
     - -3.9 func, -0.7 shift at FF (sign-off)
     - 0 (36 gcells over 80%)
     - 2 after the first routing, 1 after the ECO's
     - 98,281 (sign-off)
     - 55.7% (13,687.9 µm², sign-off)
     - r23_uplink_fence_spread.rst
   * - R24
     - facfc44 (RTL), 787bbf1 (clock tree), 9f43319 (ECO), 06db4aa (views)
     - whole sign-off run: SIGNOFF FAIL only on three pending rows with
       nothing left under them (removed), rtl open on its tool rows; release
       run after the rows' removal; reproduced by ``make signoff`` from a
       clean clone of 63c3b2e (SIGNOFF OPEN, 28 checks pass)
     - +3.6 (sign-off, SS, func)
     - 0
     - +6.2 func, +8.9 shift at FF (sign-off)
     - 0 (35 gcells over 80%)
     - 0 after the first routing and after the ECO's
     - 97,738 (sign-off)
     - 55.7% (13,624.4 µm², sign-off)
     - r24_rebuild_dr16.rst
   * - R25
     - 99ad5ec (RTL; 2990947 on main)
     - floorplan; sign-off rtl check passes (13,142 of 13,142 registers,
       430 failing before), function checks pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - 85,622 at synthesis
     - \-
     - r25_rtl_registers.rst
   * - R26
     - 670e4f5 (trial i)
     - clock tree stage alone, nine trials
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r26_cts_fourth_structure.rst
   * - R27
     - 9fd51c7 to placement, 4d27ca2 to global route, e147545 to the swaps,
       fd9128c patch, 87c984c views (release 1.1)
     - whole sign-off run under ``make signoff``: SIGNOFF PASS, 29 checks
       pass; release run: SIGNOFF PASS, 30 pass; own clock check at SS
       open (clk_core 373.7 ps, pending)
     - +2.3 (sign-off, SS, func)
     - 0
     - +10.1 func, +10.1 shift at FF (sign-off)
     - 0 (28 gcells over 80%)
     - 0 after the first routing (38 passes), the ECO's (22) and the
       patch's (2 nets); drc 0
     - 97,479 (sign-off)
     - 55.6% (13,604.9 µm², sign-off)
     - r27_release_1_1_build.rst
   * - R28
     - 9d67e9e (before) and cfd019a (after), RTL of release 1.1
     - mutants on RTL: 29 of 30 and 19 of 20 caught (26 and 18 before),
       survivors 3 and 94
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r28_mutant_tests.rst
   * - R29
     - 7c237c0 (trial t13)
     - clock tree stage alone, twelve trials; t13 through hold and global
       route
     - -3.0 (global route, after repair)
     - -5.1
     - \-
     - 0
     - \-
     - 98,066 (clock tree stage)
     - \-
     - r29_cts_fifth_structure.rst
   * - R30
     - 7c237c0 for every layout stage (a clone, from an empty build
       folder), b3d5c19 views and sign-off
     - layout and views under ``make signoff``; sign-off run: SIGNOFF FAIL,
       28 checks pass, electrical fails on 5 SE pins (pending); every own
       check passes, clk_core 312.7 ps at SS
     - +4.8 (sign-off, SS, func)
     - 0
     - +9.0 func, +9.0 shift at FF (sign-off)
     - 0 (27 gcells over 80%)
     - 1 after the first routing (64 passes), 0 after the ECO's (21);
       drc 0
     - 96,222 (sign-off)
     - 55.5% (13,507.9 µm², sign-off)
     - r30_release_1_2_build.rst
   * - R31
     - 7c237c0 up to the swaps (R30's build folder), 9395ce5 patch stage,
       fill, GDS and views; 6c135aa and 16b03fd sign-off
     - patch stage (crossing, slew and hold steps, routing of 16 nets) and
       views; sign-off runs (section 4 of the record); every own check
       passes, grid crossing 50.0 ps at SS
     - +4.9 (sign-off, SS, func)
     - 0
     - +7.9 func, +7.9 shift at FF (sign-off)
     - 0 (R30's global route)
     - 0 after the patch routing (5 passes, after one session stopped by
       DRT-1231); drc 0
     - 96,230 (sign-off)
     - 55.5% (13,508.7 µm², sign-off)
     - r31_patch_crossing_slew.rst
   * - R32
     - 9395ce5 (a clean clone, from an empty build folder)
     - every layout stage and the views (``make gds``, ``make views``);
       databases, GDS and views equal R31's byte for byte; then ``make
       signoff`` at 051df7c: SIGNOFF PASS (28, lock not applicable), every
       own check passes
     - as R31
     - as R31
     - as R31
     - 0 (as R30)
     - as R31
     - 96,230 (as R31)
     - as R31
     - r31_patch_crossing_slew.rst (section 6)
   * - R33
     - 12a9af6 (a clean clone, from an empty build folder)
     - one uninterrupted ``make signoff`` (227 min): databases, GDS and
       views equal R31's byte for byte, SIGNOFF PASS (29), every own
       check passes; ``signoff run --release``: SIGNOFF PASS
       (30, record 17 of 17)
     - +4.9 (sign-off, SS, func)
     - 0
     - +7.9 func, +7.9 shift at FF (sign-off)
     - 0
     - 0 after the patch routing; drc 0
     - 96,230 (sign-off)
     - 55.5% (13,508.7 µm², sign-off)
     - r33_clean_clone_signoff.rst
   * - R34
     - 12a9af6 with scripts/prove_feed_first_unit.py
     - proof of mutant 94 on the clock and reset unit, the grid and the
       feed counter: proved by k-induction in 5 s, planted fault fails
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r34_mutant94_proof.rst
   * - R35
     - R31's databases, scripts/clock_path.tcl
     - clk_core path timed hop by hop on the clock tree stage's estimate,
       global route and extraction: the estimate's M6 and M7 wire load
       is 34 to 53% high
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r35_clock_estimate_gap.rst
   * - R36
     - 07fa9bd with the files of the record (committed as 5b48483)
     - sync pulse spacing rule: 3 clk_core cycles, reset length 21 of 32
       cycles; 192 harness runs at each legal pitch pass, a 2-cycle train
       fails; clk_div4 paths +1,283.6 ps at SS in the 3-cycle period
     - +1,283.6 (clk_div4, 2.82 ns)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r36_sync_pulse_rule.rst
   * - R37
     - 07fa9bd and 5b48483 with the bench patch, then 17b38a7
     - ECO 1 tests: five new steps of test=reset_ring fail on release
       1.2 and pass on release 1.3; late-synchronizer sweep 32 of 32,
       16 of 16 fail on release 1.2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r37_eco1_tests.rst
   * - R38
     - 17b38a7 (ECO 1 on R33's 6_final.odb)
     - release 1.3: six spares, 12 nets rerouted in a scratch session,
       masks M1 to M5 and V1 to V4; sign-off SIGNOFF PASS (30) with
       frozen, equiv and rtl against the patched RTL
     - +4.9 (sign-off, SS, func)
     - 0
     - +7.9 func, +7.9 shift at FF (sign-off)
     - 0
     - 0 in the scratch routing; drc 0
     - 96,230 (sign-off)
     - 55.5% (13,508.7 µm², sign-off)
     - r38_eco1_build.rst
   * - R39
     - 0658680
     - loader wait while the lookahead fills: test=lookahead, 11 cases,
       fails release 1.3's loader in all 9 entry cases and passes the
       mended one; bench 17 of 17, mutants 29 of 30 and 19 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r39_lookahead_fill.rst
   * - R40
     - 8e2ebc8 (flow), 0658680 (RTL)
     - release 1.4 from an empty build folder through sign-off: SIGNOFF
       FAIL (27 passed; hold at FF -1.7 ps on one scan hop, clock slew at
       TT 60.8 ps on one pin); every crossing pair within 56.9 ps; clk_core
       skew 82.3 ps at SS
     - +6.5 (sign-off, SS, func)
     - 0
     - -1.7 func, +1.1 shift at FF (sign-off)
     - 0
     - 0 after the patch stage's routing; drc 0
     - 96,644 (final layout, logic cells)
     - 55.2% (13,331 µm², sign-off)
     - r40_release_1_4_build.rst
   * - R41
     - 8020ad6 (flow), 0658680 (RTL)
     - release 1.4 with the mended patch stage: crossing gates bounded by
       clk_core's earliest register plus the skew limit, clock pin slew at
       TT, routing before the hold steps; sign-off SIGNOFF PASS (29), every
       own check passes, clk_core skew 60.2 ps at SS
     - +6.5 (sign-off, SS, func)
     - 0
     - +12.6 func, +12.6 shift at FF (sign-off)
     - 0
     - 0 after the patch stage's routings; drc 0
     - 96,635 (final layout, standard cells)
     - 55.2% (13,331 µm², sign-off)
     - r41_release_1_4_patch.rst
