.. ------------------------------------------------------------------------------
.. release_1_3.rst   Release 1.3 of the block
.. ------------------------------------------------------------------------------

########################
Release 1.3 of the block
########################

Release 1.3 is release 1.2's layout with ECO 1, a metal-only change made with
spare cells (run R38). It removes the twiddle request erratum of release 1.2:
a ring reset writes no twiddle word and sets no STATUS bit, and every toggle
of a TWIDDLE_DATA write is taken exactly once, the one made at the clk_ring
edge at which ring_rst rises included (interface, section 7). In return
clk_core must run through every ring reset (interface, section 4.3). Ports,
registers and timing budgets are those of release 1.2, and so is the sync
pulse spacing rule of the interface, section 8, which applies to both
releases (run R36).

At commit 075d5d4 the frozen design's RTL, flow scripts, views/ and
signoff/ilheus_ifft.toml are those of release 1.2, so ``make signoff`` still
builds and signs off release 1.2. ``make eco1`` applies eco/eco1/rtl.patch and
eco/eco1/tb.patch to a copy of the sources, synthesises the patched RTL for
the equivalence check, and runs the ECO on release 1.2's 6_final.odb into
build/ilheus_ifft_eco1. ``make signoff-eco1`` runs the sign-off of
signoff/ilheus_ifft_eco1.toml and the own checks on the ECO's database.
Release 1.3's views are committed in views/eco1/.

1 The change
============

The fix is in clk_core. ring_rst passes a two-flop synchronizer
(u_ring_rst_sync) and two more flip-flops (ring_rst_late_q,
request_mask_q), and the twiddle request is taken only while
request_mask_q is low. The mask is two flip-flops deeper than the
request's own edge register, so a toggle launched at the edge at which
ring_rst rises reaches the request logic first, whichever synchronizer
resolves late, and the reset's clear of tw_req one clk_ring cycle later
finds the mask high (specification, section 7.2). A fix on the ring side
that left tw_req unchanged by ring reset would need a power-up value for a
register whose only reset is ring reset, so it was not taken. A mask in
clk_core does not see a ring reset made while clk_core is stopped, which
the new interface rule excludes and the testbench's stimulus check
rejects.

In the layout the change takes four spare flip-flops of clusters 18 and
27, which were already clocked by clknet_leaf_577, the twiddle request's
own ungated leaf, one spare inverter and one spare AO22. The mask enters the
request by an AO22 with its pins paired, which ORs the inverted request
with the mask. Twelve nets are routed again, and the masks that change are
M1 to M5 and V1 to V4 (R38 record, sections 1 to 3).

2 Tests of the change
=====================

The five new tests are steps of test=reset_ring in the bench patch, so the
bench keeps its twelve runs (R37 record). Each fails on release 1.2's RTL
and passes on release 1.3's, as given below.

=====  ==========================================  ==================================  =========
Test   Stimulus                                    Release 1.2                         1.3
=====  ==========================================  ==================================  =========
1      ring reset with the toggle at 1, run set,   twiddle_collision set               pass
       symbols inside the IFFT
2      the same with run clear and a refused       one RAM write, first symbol wrong   pass
       word held
3      ring reset in each clk_ring cycle of a      words written twice from the data   pass
       twiddle frame                               word at ring_rst's rising edge on
4      ring reset in mid-load, full reload         word 50 written three times         pass
5      clk_core stopped in a ring reset            stimulus check fails the run        the same
=====  ==========================================  ==================================  =========

At gate level every run of the patched bench passes on the ECO's final
netlist from three random starts and from all ones (sign-off's gatesim, 24
of 24, run R38). The late-synchronizer sweep, with each of the two first
stages resolving on time and one edge late at eight clk_ring phases,
passes 32 of 32 on release 1.3's RTL and on the ECO's netlist, where the
first stages are the scan flop of u_tw_req_sync and spare_27_dff_0. It
fails release 1.2, and a mask one flip-flop shallower fails exactly the 8
runs in which the toggle resolves late and the mask on time.

3 Sync pulse rule
=================

Both releases take the interface's new rule that rising edges of sync_in in
a core reset are at least 3 clk_core cycles apart (run R36). The
specification's reset length now allows for the 3-, 5- and 6-cycle
clk_div4 periods that a divider load gives, 21 of the 32 cycles. At the
closest legal spacing the harness shows div4_rst asserted by F + 11 and
s_axis_tready low by F + 14 in all 192 runs, a train at a 2-cycle pitch
fails it and the bench's stimulus check, and the clk_div4 paths into the
registers that keep their state over a core reset have +1,283.6 ps of
slack at SS in the 3-cycle period of 2,823.5 ps.

4 Verdicts
==========

The sign-off runs of release 1.3 are given below (R38 record, sections 4
and 7).

=============================================  ==================================================
Run                                            Verdict
=============================================  ==================================================
whole run (``make signoff-eco1``,              SIGNOFF PASS, 30 checks passed; not applicable:
``--record``, 17b38a7), build/signoff/eco1     antenna, levels, faults, record
``signoff run --release -j 6``, 565522d,       SIGNOFF PASS, 31 checks passed, record 17 of 17;
build/signoff/eco1_release                     not applicable: antenna, levels, faults
own checks on the ECO's database               every check passes (crossing order in a second
                                               make, after its folder was made absolute)
=============================================  ==================================================

frozen keeps base_layers, pins, pin_order, outline and ports, and M6 to M9
and V5 to V8, with no cell added, removed, resized or moved and 12 nets
rerouted. equiv and rtl compare the ECO's netlist with the patched RTL and
its synthesis.

5 Against release 1.2
=====================

Setup and hold in both modes at SS and FF, insertion and skew of every
clock domain, power and IR drop are release 1.2's to within 0.4 ps and
0.01 mW, and the crossing skews to within 0.1 ps. The worst path through a
changed net has +544.6 ps of setup slack at SS and +12.5 ps of hold slack
at FF, and the largest slew on a new net is 117.4 ps at SS. The mutants
check reads 29 of 30 and 19 of 20 in both releases, with survivors 3 and
94; release 1.3's draw holds mutant 103 in the new logic, which the new
tests catch. The full table is in the R38 record, section 6.

6 Open items
============

* Release 1.3 has not been built from a clean clone: ``make signoff`` and
  then ``make signoff-eco1`` in one run from an empty build folder, which
  must start early in a session.
* The masks of M5 and V4 change only because the tap net's old wire is
  removed; a branch from one of its pins was not tried.
* The open items of release 1.2 stand, but the sync pulse trains, which
  the interface's spacing rule now excludes (R36).
