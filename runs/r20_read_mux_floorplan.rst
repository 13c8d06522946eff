.. ------------------------------------------------------------------------------
.. r20_read_mux_floorplan.rst   Routing congestion at the grid's read multiplexer
.. ------------------------------------------------------------------------------

########################################################
R20 Routing congestion at the grid's read multiplexer
########################################################

Run R20a: ``make route`` at the default settings (8 threads, no pass limit)
on commit aa73b87, which gave the rails' via stacks two cuts a level in
place of four and otherwise equalled R18. Run R20: the build from the
floorplan on, at the default settings, with the changes of section 3
(commit 45c94e5).

1 R20a: the window did not clear
================================

Synthesis, placement, clock trees and global route of R20a were R18's to
the figure (86,502 cells; clk_core 414.0 to 448.8 ps at SS on placement
parasitics; global route without overflow, -3.0 ps after repair). Only the
rail stacks differed. The router's counts after each pass were:

::

   R20a: 37375 9132 8200 1997 1336 1050 874 837   (stopped after pass 7)
   R18:  40910 12636 11648 1534 640 469 382 333 ...

After pass 5, 845 of the 1,050 violations lay in x 140 to 160 µm, y 140 to
160 µm and 202 more in x 160 to 180 µm, the window of R18's last 71. Only
300 of them touched VDD or VSS; the others were end-of-line keep-outs,
shorts and spacing between signal wires on M2 to M5, among them read-data
nets of grid macros far from the window (u_grid.u_sram_g1.read_data[42]
beside u_grid.u_sram_g5.read_data[42] at x = 157.7 µm). Thinner stacks
did not clear the window, and R20a was stopped.

2 Cause
=======

The window is the corridor's north channel between G4 and G5. The table
counts the placed loads of each grid macro's read-data nets by channel of
the north row (R20a's global-route database; R18's placement is the same).

=======  =====  ============================  ==========================
Macro    Loads  In the corridor's channel     In the macro's own channel
=======  =====  ============================  ==========================
G0       112    80                            32
G1       112    82                            30
G2       112    82                            30
G3       112    76                            36
G4       112    112                           (the corridor's channel)
G5       112    112                           (the corridor's channel)
G6       112    82                            30
G7       112    76                            36
=======  =====  ============================  ==========================

Each of the four samples of a grid word is read from one of two candidate
macros, G(k) and G(k+4) (ifft_grid.sv: sram_rdata[{j >> 2, i, i >> 1}]),
and synthesis builds each bit's one-hot multiplexer from AO22 gates. Of
the gates that take read data, 320 take one lane of each candidate (G0 and
G4, G1 and G5, G2 and G6, G3 and G7) and 128 take two lanes of one macro.
With the macros in index order, the two candidates of every sample stood
two pairs apart, and the placer put the gates beside the word register in
the corridor's channel, so that about 640 read-data wires from the other
channels ran into one 18.5 µm channel beside the two macros' own pins.

3 Changes
=========

- flow/floorplan.tcl: the north row holds the two candidates of each sample
  face to face, G0/G4, G1/G5, G2/G6 and G3/G7; the corridor runs over G2
  and G6. The floorplan check follows (scripts/check_floorplan.tcl).
- flow/pdn.tcl: the rails' stacks have four cuts a level again, as in R18.
- flow/place.tcl: a cell that shares a net of at most 64 pins with a fence
  member and stands more than 20 µm from the mean of its nets' other pins
  is moved there, outside the fences, before legalization. In R18 the
  inverters between uplink stages A and B stood at the north edge, 100 µm
  from both flops (_099583_ at y = 209.0 µm, its flops at y = 107.7 and
  108.3 µm), the cause of the 788 slew violations at SS. On R18's placement
  the rule moves 816 cells, _099583_ to y = 103.8 µm, one row below the
  fence.
- flow/eco.tcl, mk/eco.mk, scripts/eco_route.sh, scripts/eco_router_nets.py:
  the ECO of R21.
- flow/detail_route.tcl and the Makefile: the router runs to its own pass
  limit unless DRT_END_ITER is set.

4 R20
=====

Placement gave 86,397 cells, -0.2 ps of setup at SS with ideal clocks, and
moved 843 cells to the fence members they serve. Every grid macro's 112
read-data loads now lie in its own channel. The floorplan check, the flow
check, the scan flush of all 16 chains with its self-tests, and ``signoff
run --early`` (lock, placement, constrained, exceptions, sdc) passed on
the placed database. The clock trees gave at SS on placement parasitics:

==========  ======  ========  ========  ========  ========
Clock       Sinks   Min (ps)  Mean      Max       Skew
==========  ======  ========  ========  ========  ========
clk_core    7,662   385.1     412.0     430.7     45.6
clk_div4    3,566   392.4     405.4     419.2     26.8
clk_div2    227     420.2     429.5     434.8     14.6
clk_ring    1,165   302.2     312.1     329.7     27.5
clk_ul      516     242.7     246.0     248.5     5.8
==========  ======  ========  ========  ========  ========

The latest clk_core sink is now u_fft.u_sram_d12b's clock pin, behind four
delay buffers at the gate u_fft.u_cg_pair6.u_cell_region8 (padding to the
first pass's latest region), and the latest clk_div4 sink a loader register
in the north-west corner. Global route had no overflow and -1.3 ps at SS
after repair (-156.9 ps before), with 218 gcells over 80% of their M2 to M7
tracks (R18: 308) and the worst at 144.8%. The north channel of the
corridor cleared; a new spot stood on the north edge of the uplink fence.

Detailed routing counted 40,865, 12,207, 11,039, 1,650, 1,137 and 871
violations after passes 0 to 5 (R18: 40,910 to 469). After pass 5, 840 of
the 871 lay in x 140 to 170 µm, y 110 to 120 µm: the north edge of the
uplink fence, where the placement change had lined up the 257 inverters
between the stage A and stage B flops. Each joins only fence members, and
the rule of section 3 moved it from inside the fence, where the mean of
its pins lay, to the fence's nearest edge. R20 was stopped after pass 5.
R22 puts those inverters in the fence instead.
