.. ------------------------------------------------------------------------------
.. integration.rst   Integration of the block into the chip
.. ------------------------------------------------------------------------------

#############################
Ilheus-IFFT integration notes
#############################

Ilheus-IFFT is hardened as one flat block of 328.428 µm by 218.970 µm in
ASAP7, and the chip places four instances of it. This document gives what the
chip must deliver at the block's pins and what the hand-off views contain.
Ports and their behaviour are specified in the Ilheus-IFFT interface, and
clocks, resets and sizes in the Ilheus-IFFT specification. This document
covers release 1.4, whose layout is built and signed off in run R41. The
figures of sections 1 to 10 were measured on that layout (section 11).
Section 12 gives what differs between the releases for the chip.

=======
1 Views
=======

The views are built by ``make views`` into build/ilheus_ifft/views/ from the
final database and the flow's own extraction of it (6_patch.spef, the
patch stage's, which serves all three corners since the kit has one set of
extraction rules; made the same way, R12's route read sign-off's FF hold
figures exactly). Those
marked as committed are also kept under views/, and sign-off holds each of
them equal to the one just built. The views are listed below.

.. table:: Views

   ==============================  =========  ==================================  ==================================================
   File                            Committed  Written by                          Contents
   ==============================  =========  ==================================  ==================================================
   ilheus_ifft.gds                 no         the flow's KLayout stream           layout, macros as outlines (black boxes)
   ilheus_ifft.odb, .def           no         the flow's finishing stage          routed database with fill
   ilheus_ifft.lef                 yes        OpenROAD write_abstract_lef         outline, pins, obstructions (section 8)
   ilheus_ifft_func_SS.lib         yes        OpenSTA write_timing_model          timing abstract, func at SS (section 9)
   ilheus_ifft_func_FF.lib         yes        OpenSTA write_timing_model          timing abstract, func at FF
   ilheus_ifft_shift_SS.lib        yes        OpenSTA write_timing_model          timing abstract, shift at SS
   ilheus_ifft_shift_FF.lib        yes        OpenSTA write_timing_model          timing abstract, shift at FF
   ilheus_ifft.v                   no         OpenROAD write_verilog              logic cells and macros, no supply pins, no fill or taps
   ilheus_ifft.pg.v                no         OpenROAD write_verilog              with VDD and VSS on every instance and the well taps, no fill
   ilheus_ifft_SS/TT/FF.spef       no         the flow's extraction               parasitics of the routed layout, one file a corner
   ilheus_ifft_func.sdc, _shift    no         copies of the mode constraints      the SDCs exactly as sign-off reads them
   ilheus_ifft_pins.csv            yes        scripts/views/pin_order.py          every port with edge, order, layer and position
   ==============================  =========  ==================================  ==================================================

The mode SDCs source sign-off's helper for the mean clock arrival and name
internal pins, so they serve flat timing with the netlist and its SPEF. With
the abstract, the chip writes its own constraints as section 4 describes.
Both shift abstracts are written because scan data crosses the block's pins
only in shift, where the dividers are bypassed and the divided registers are
clocked through the bypass instead (6.9 ps earlier for clk_div2 and 5.4 ps
for clk_div4 at SS in run R41, section 2), so func arcs would misplace the
hold of every chain that ends on a divided register.

==========
2 Clocks
==========

All clocks enter on the west edge on M4. The chip delivers each clock with
the period and the uncertainty below, which the block's budgets already
include. Divided clocks are made inside the block and have no pin.

.. table:: Clock pins

   ========  =============  ===========  ======================  ====================
   Pin       Position (µm)  Period       Setup uncertainty       Hold uncertainty
   ========  =============  ===========  ======================  ====================
   clk_core  y = 109.500    941.18 ps    28.2 ps                 8 ps
   clk_ring  y = 129.468    10 ns        300 ps                  8 ps
   clk_ul    y = 89.484     2,034.51 ps  61.0 ps                 8 ps
   ========  =============  ===========  ======================  ====================

In shift every clock runs at 100 MHz with 300 ps of setup uncertainty.

The insertion that the block adds is the clock's arrival at the register from
which the block's SDC counts the budgets of that clock's interfaces, for an
ideal edge at the pin and without derates. The table gives it for the late
and the early path, as the abstract's check measured it.

.. table:: Insertion from the clock pin, run R41 (ps)

   ==============  =======  ========  =======  ========
   Clock           SS late  SS early  FF late  FF early
   ==============  =======  ========  =======  ========
   clk_core        243.9    232.5     177.9    170.5
   clk_div2        265.3    254.3     166.0    160.2
   clk_div4        273.3    257.7     178.7    169.7
   clk_div2 shift  258.4    250.2     166.3    162.1
   clk_div4 shift  267.9    254.7     179.7    172.2
   clk_ring        233.3    222.4     186.4    178.0
   clk_ul          131.8    126.7     98.1     95.2
   ==============  =======  ========  =======  ========

Sign-off times the clock pins driven by BUFx2_ASAP7_75t_L, whose slow edge
adds to the tree, with the SDC's 5% derates. The table below gives, at SS,
the mean arrival at each clock's port registers that sign-off's clock check
reports, and the arrival at the latest register of each domain that the own
clock check measures on the sign-off parasitics.

.. table:: Clock arrival at SS with the specified driver, run R41 (ps)

   ========  ==========  ===========  ============  =============  =====
   Clock     Mean, func  Mean, shift  Latest, func  Latest, shift  Limit
   ========  ==========  ===========  ============  =============  =====
   clk_core  266.7       266.7        327.5         327.5          350
   clk_div2  287.3       282.9        346.8         340.9          420
   clk_div4  293.2       290.1        331.8         327.5          420
   clk_ring  239.3       239.3        266.6         266.6          none
   clk_ul    186.5       186.5        202.6         202.6          none
   ========  ==========  ===========  ============  =============  =====

The specification's limits of 350 ps (clk_core) and 420 ps (divided clocks)
apply to the latest register. In run R41 clk_core, clk_div2 and clk_div4
meet their limits in both modes, clk_core at 327.5 ps in func and in shift
against its 350 ps.

clk_div2 and clk_div4 rise together on a clk_core rising edge. Their phase is
set by sync_in during core reset, and the neighbours' dividers are aligned by
the same pulse. E0 is the clk_core edge at which the block first captures
sync_in high; clk_div4 then rises at E0 + 4 + 4k and clk_div2 at E0 + 4 + 2k.
The chip pulses sync_in, high for at least one clk_core cycle, at least once
in every core reset, at least 4 clk_core cycles after core_rst_n falls and at
least 8 before it rises. Rising edges of sync_in in a core reset must be at
least 3 clk_core cycles apart, which a periodic chip-wide pulse meets. A
pulse outside reset moves no phase and sets sync_error on a mismatch (the
Ilheus-IFFT interface, section 8). sync_in is timed against clk_core with
0.47 ns outside the block, so the chip distributes it as a synchronous
clk_core signal to all four instances.

==========
3 Resets
==========

Each reset pin is asserted and released through a two-flop synchronizer in
its domain, and every register clears synchronously. A domain therefore
enters reset at the second edge of its own clock after the pin falls (the
third if the first stage goes metastable), and only while that clock runs
(Ilheus-IFFT specification, section 7.1). Until then the ports still act, so
ring words at the first two clk_ring edges pass and s_axis_tready can stay
high for up to 21 clk_core cycles. The minimum lengths are those of the
Ilheus-IFFT specification, section 7.3.

.. table:: Resets

   ==========  ==========  =================  ============================================================
   Pin         Edge        Minimum length     Also required
   ==========  ==========  =================  ============================================================
   core_rst_n  west, M4    32 clk_core        clk_core running, one sync_in pulse inside the window above
   ring_rst_n  west, M4    4 clk_ring         clk_ring running, ring idle until 3 clk_ring cycles after release,
                                              and clk_core running until 4 clk_ring cycles after release (not in release 1.2)
   ul_rst_n    west, M4    4 clk_ul           clk_ul running
   ==========  ==========  =================  ============================================================

The block bounds the path from each reset pin to its synchronizer's first
stage at 940 ps, without clock insertion. Of that bound, the chip's path up
to the pin may take the slack that the derated flat block leaves when the
reset arrives at the pin on the clock edge, given below.

.. table:: Reset pin slack of the flat block, run R41 (ps)

   ==========  =====  =====
   Pin         SS     FF
   ==========  =====  =====
   core_rst_n  732.2  837.0
   ring_rst_n  854.2  899.3
   ul_rst_n    767.3  833.1
   ==========  =====  =====

=================
4 Port budgets
=================

A budget is the delay outside the block, counted from the clock's mean
arrival at the block's registers. Every input is specified as driven by
BUFx2_ASAP7_75t_L and every output as loaded by 10 fF. The budgets of both
modes are given below.

.. table:: Port budgets (ns)

   ==============  =====================  ======  ========  ============================  ============================
   Interface       Ports                  Edge    Clock     func                          shift
   ==============  =====================  ======  ========  ============================  ============================
   Sync            sync_in                west    clk_core  input 0.47                    input 0.47
   Ring            ring_in_*, ring_out_*  west    clk_ring  4.5 each way                  4.5 each way
   Input stream    s_axis_*               north   clk_div4  input 1.9, tready out 1.7     input 1.9, tready out 1.7
   Output stream   m_axis_*               south   clk_div2  output 0.75, tready in 0.85   output 0.75, tready in 0.85
   Uplink          ul_in_*, ul_out_*      S, N    clk_ul    1.0 each way                  1.0 each way
   Scan, 0 to 12   scan_in, scan_out      east    clk_core  0.1 each way                  3.0 each way
   Scan, 13, 14    scan_in, scan_out      east    clk_ring  0.1 each way                  3.0 each way
   Scan, 15        scan_in, scan_out      east    clk_ul    0.1 each way                  3.0 each way
   ==============  =====================  ======  ========  ============================  ============================

Every budget's lower bound is 0, so the whole hold window lies inside the
block. scan_mode and scan_en are static (0 in func, 1 in shift) and have no
arcs.

Around the abstract, the chip counts each budget from the instance's clock
pin (``-reference_pin``) with the insertion of section 2 added to an input
delay and taken off an output delay. The abstract times the divided
interfaces against clk_core, so at each instance's clk_core pin the chip
defines clk_core, clk_div2 and clk_div4 as clocks generated from its own
clk_core, divided by 1, 2 and 4 (by 1 in shift), and sets the paths between
these three false. s_axis is then timed against clk_div4, m_axis against
clk_div2, and the neighbours' divided clocks, being aligned by sync_in, are
synchronous to them. The constraints of the abstract's check
(tests/cases/abstract/wrapper_func.sdc and wrapper_shift.sdc) are a complete
example for one instance.

==============
5 Uplink bus
==============

The neighbour's uplink word passes through the block in exactly two clk_ul
register stages, so a word sampled at edge k leaves at edge k + 2 (the
Ilheus-IFFT interface, section 9). The own check uplink_stages found 257 of
257 bits through exactly two stages in run R41. Both stages sit in the middle
band under the bus, which crosses the macro field on M5 and M7.

The bus pins are on M5 and hold the same x on both edges, as given below.

.. table:: Uplink pins

   ==============  ======  ==========================  =========================
   Pins            Edge    x (µm)                      Order along the edge
   ==============  ======  ==========================  =========================
   ul_in_data[i]   south   132.444 + 0.192 i           76 + i
   ul_in_valid     south   181.596                     332
   ul_out_data[i]  north   132.444 + 0.192 i           96 + i
   ul_out_valid    north   181.596                     352
   ==============  ======  ==========================  =========================

Instances stacked north over south and aligned in x can therefore join each
ul_out pin to the next instance's ul_in pin with a straight M5 wire. The ul_in
pins carry 0.2 to 17.6 fF of port wire each in run R41. Into the longest of
these wires the specified driver gives edges of up to 132.1 ps at SS
(ul_in_data[22]). The slowest data input is ul_rst_n, at 168.7 ps.

=========
6 Scan
=========

Sixteen chains run from scan_in[i] to scan_out[i], each within one clock
group, so no lockup latch is needed. The root cluster of the divider is on no
chain. The chain lengths of run R41 are given below.

.. table:: Scan chains, run R41

   =======  ========  ========================
   Chains   Clock     Flip-flops
   =======  ========  ========================
   0 to 12  clk_core  869 or 870 each (11,298)
   13, 14   clk_ring  582 and 583
   15       clk_ul    516
   =======  ========  ========================

The longest chain takes 870 shift cycles, 8.70 µs at 100 MHz. The scan
flip-flops have an inverted output only, so every hop inverts and a bit
arrives at chain position p inverted when p is odd. In shift, scan_mode and
scan_en are held at 1, the resets are held released and all clocks run at
100 MHz. scan_in pins lie on the east edge at y = 0.732 to 2.172 µm and
scan_out pins at y = 108.732 to 110.268 µm, all on M4.

=========================
7 Supply and static drop
=========================

The block's supply pins are its M9 straps, which run north to south over the
whole block, as given below. The chip's M9 straps over the block land on
them.

.. table:: Supply pins

   ======  ======  ======  ===========  =================  ============
   Pin     Layer   Straps  Width        x of strap k (µm)  y span (µm)
   ======  ======  ======  ===========  =================  ============
   VDD     M9      59      1.2 µm       7.098 + 5.4 k      2.15 to 216.85
   VSS     M9      60      1.2 µm       4.398 + 5.4 k      2.12 to 216.82
   ======  ======  ======  ===========  =================  ============

The block drew 181.9 mW in the workload run (estimate with typical macro
views, run R41), about 260 mA at 0.7 V, so four instances draw about 1.04 A.

The specification allows the block 3% static drop per rail (21 mV at 0.7 V)
with ideal supplies at every M9 pin. In a hierarchy the drops add, so the
chip's grid may drop at most its own limit less the block's 3% at the block's
pins. Run R41 measured 2.61% (18.3 mV) on VDD and 1.50% (10.5 mV) on VSS,
both at u_fft.u_sram_d6 in the north-east corner, and sign-off's ir check
passed on both rails. The block therefore stays within its share, with
0.39% (2.7 mV) to spare on VDD. The power and drop are estimates, because
the macro views state their power only as far as their Liberty does.

==================================
8 Keep-outs and routing layers
==================================

The LEF abstract declares the layers as below.

.. table:: Layers over the block

   =======================  ============================================================
   Layer                    Abstract
   =======================  ============================================================
   implants (xVTN, xVTP)    obstructed over the whole outline
   M1                       obstructed over the whole outline (cell pins)
   M2 to M7                 obstructed over the whole outline (signal wires)
   M8                       obstructed over the whole outline (lower supply mesh)
   M9                       VDD and VSS pins only, no obstruction
   =======================  ============================================================

The chip routes no signal over the block. Signal pins sit on the outline, on
M4 on the west and east edges and on M5 on the north and south edges, each
0.024 µm wide and 0.084 µm deep (the clock pins 0.5 µm deep), and the chip
reaches each from outside on the pin's layer. The order of every pin along
its edge is in ilheus_ifft_pins.csv, where west and east count from south to
north and north and south from west to east.

=====================
9 Timing abstract
=====================

9.1 Contents
------------

Each Liberty abstract holds one cell, ilheus_ifft, written in a session with
one corner loaded. Every data input has setup and hold arcs and every output
a clock-to-output arc with a load table, all against clk_core, clk_ring or
clk_ul. The arcs of a port hold the block's clock tree, data path and check
from the pin inward. They were written for the following conditions:

* an ideal clock edge at the clock pins,
* at each data input the transition that BUFx2_ASAP7_75t_L gives it into the
  pin's own load (8.8 to 168.7 ps at SS, 4.5 to 77.7 ps at FF, run R41),
* no external load, which the output tables supply,
* no derates, since write_timing_model sets them aside,
* in shift, scan_en cut instead of held at 1, because OpenSTA passes no clock
  edge through the kit's clock gates while their test enable is held.

VDD and VSS appear as plain pins without arcs.

9.2 Check against the flat block
--------------------------------

The own check abstract, run by ``make signoff`` for func and shift at SS and
FF, times the abstract in a wrapper with the budgets of section 4, and the
flat block with its SPEF under the same budgets and conditions, and compares
every port's worst setup and hold slack. The tolerance is 8 ps. The flat block
removes the common-path pessimism of the divider between the register that
anchors a divided interface's budget and its capture registers, which the
abstract, timed from its clock pin, cannot do. That leaves the abstract up to
5.5 ps pessimistic at m_axis_tready at SS. Output setup
reads up to 3.9 ps better on the abstract (ul_out_data), from the
interpolation of its load tables. The tolerance covers both with 2.5 ps to
spare. Hold at an output is
allowed to read better on the abstract by up to 30 ps at SS and 16 ps at FF
(section 9.3). The results of run R41 are given below, as abstract minus flat.

.. table:: Abstract against flat, run R41 (ps)

   ========  ============  ============  ============  =============  ======
   Run       Input setup   Input hold    Output setup  Output hold    Result
   ========  ============  ============  ============  =============  ======
   func SS   −5.5 to 0.0   −5.5 to 0.0   +0.5 to +3.8  +5.6 to +22.3  PASS
   func FF   −3.0 to +0.1  −3.0 to +0.1  +0.5 to +3.2  +1.8 to +13.2  PASS
   shift SS  −2.7 to +0.1  −2.7 to 0.0   +0.5 to +3.9  +5.6 to +22.3  PASS
   shift FF  −1.4 to 0.0   −1.4 to +0.1  +0.5 to +3.2  +1.8 to +13.2  PASS
   ========  ============  ============  ============  =============  ======

Each run compares 1,654 port checks. The reset pins are left out, because the
block bounds them without clock insertion (section 3), which no arc can hold.
The check's self-test slows the clock-to-output arc of m_axis_tdata[5] by
30 ps in a copy of the func SS abstract and must see that port fail.

9.3 What the abstract leaves out
--------------------------------

The chip keeps the following in mind when it times with the abstract instead
of the flat block:

* **Derates.** The abstract carries no on-chip variation. With the SDC's 5%
  derates (10% on the macros) the flat block lost up to 73.8 ps of setup
  slack (ring_in_valid) and 33.2 ps of hold slack (sync_in) at a port at
  SS, and 43.9 ps and 23.8 ps at FF (run R41). ring_in_data, m_axis_tready,
  sync_in, the scan inputs, s_axis_tvalid and s_axis_tdata lost 27.9 to
  46.6 ps of setup slack at SS. The chip keeps these figures as margin at
  the block's ports, or signs off flat.
* **Early clock-to-output.** The abstract gives each output the late
  clock-to-output only, so hold at the block's outputs reads up to 22.3 ps
  (SS) and 13.2 ps (FF) better than flat (run R41), the most at scan_out,
  s_axis_tready and m_axis. The chip keeps 30 ps (SS) and 16 ps (FF) of hold
  slack at every path that starts at a block output.
* **Pin load.** The chip's driver sees each input pin as a lumped capacitance
  that includes the port wire (0.7 to 19.8 fF on the ul_in pins). The
  specified driver then reads up to 16.1 ps slower at SS and 11.9 ps at FF
  than in the flat block (run R41, ul_rst_n; on the ul_in pins up to 9.1 ps
  and 6.9 ps, ul_in_data[201]), which is pessimistic for setup and
  optimistic for hold by as much. The figure is the
  driver's delay into the abstract's pin less its delay into the flat block's
  port wire and loads, the wire's own delay being part of the arc.
* **Clock edge.** The insertion holds an ideal edge at the clock pins. A slow
  edge adds to it, as the sign-off figures of section 2 show.
* **Internal paths.** Register-to-register timing inside the block is not in
  the abstract and is signed off with the block.
* **TT.** No typical abstract is written. The TT parasitics are delivered for
  flat timing.

================
10 Spare cells
================

The block holds spare cells for metal-only changes. They stand in 50
clusters, each two rows high and 4.32 µm wide, spread over the standard cell
rows so that no free place in the rows lies farther than 24.6 µm from a
cluster. A cluster keeps 5 µm from every macro, 2 µm from the placement
fences, the uplink corridor (the span of the ul_in pins) and the core edge,
and 10 µm from the clock pins. Every cluster holds 17 spares and 2 tie cells,
as the table below gives, so the spares come to 1.00% of the 84,787 logic
cells of the netlist. Release 1.0 had no spares.

.. table:: Spare cells, run R41

   ===========================  ====================  ===========  =====  ==========
   Kind                         Cell                  Per cluster  Cells  Area (µm²)
   ===========================  ====================  ===========  =====  ==========
   inverter                     INVx2_ASAP7_75t_R     2            100    5.8
   buffer                       BUFx2_ASAP7_75t_R     2            100    7.3
   NAND2                        NAND2x1_ASAP7_75t_R   2            100    8.8
   NOR2                         NOR2x1_ASAP7_75t_R    2            100    8.8
   AOI21                        AOI21x1_ASAP7_75t_R   1            50     5.8
   OAI21                        OAI21x1_ASAP7_75t_R   1            50     5.8
   AOI22                        AOI22x1_ASAP7_75t_R   1            50     7.3
   OAI22                        OAI22x1_ASAP7_75t_R   1            50     7.3
   XOR2                         XOR2x1_ASAP7_75t_R    1            50     8.8
   XNOR2                        XNOR2x1_ASAP7_75t_R   1            50     8.8
   AO22, MUX2 with an inverter  AO22x1_ASAP7_75t_R    1            50     6.6
   D flip-flop, QN output       DFFHQNx1_ASAP7_75t_R  2            100    29.2
   tie-low for the inputs       TIELOx1_ASAP7_75t_R   2            100    4.4
   all                                                19           950    114.5
   ===========================  ====================  ===========  =====  ==========

The cells are RVT, as most of the logic is. The kit has no MUX2 cell, so an
AO22 with one of the spare inverters on its select serves as one.

Each spare is named spare_NN_KIND_I, where NN numbers the cluster
(spare_07_nand2_1, spare_07_dff_0). Each row of a cluster has a tie-low
cell, spare_NN_tie_R, whose net spare_NN_low_R holds every input of the
row's spares (at most 18). Every output is left open. The flip-flops have D
tied low and are on no scan chain. They join the clock tree only after its
regions, taps and nodes are fixed: a flip-flop takes the nearest ungated
clk_core leaf net within 30 µm that drives at most 18 sinks, and a
flip-flop with no such leaf has its clock pin tied low, on the tie net of
its D pin. Ungated leaves lie only under the free regions of clk_core, so
most spare flip-flops are tied. The table below gives each one's clock
pin, from the clock tree stage's report 5_1_spares_clock.rpt.

.. table:: Spare flip-flop clock pins, run R41

   ========  ========================  ========================
   Cluster   dff_0                     dff_1
   ========  ========================  ========================
   spare_00  tied low                  tied low
   spare_01  clkbuf_leaf_577, 12.7 µm  clkbuf_leaf_577, 12.4 µm
   spare_02  tied low                  tied low
   spare_03  tied low                  tied low
   spare_04  clkbuf_leaf_580, 20.1 µm  clkbuf_leaf_580, 19.9 µm
   spare_05  tied low                  tied low
   spare_06  tied low                  tied low
   spare_07  clkbuf_leaf_575, 4.3 µm   clkbuf_leaf_575, 4.6 µm
   spare_08  tied low                  tied low
   spare_09  tied low                  tied low
   spare_10  tied low                  tied low
   spare_11  tied low                  tied low
   spare_12  tied low                  tied low
   spare_13  tied low                  tied low
   spare_14  tied low                  tied low
   spare_15  tied low                  tied low
   spare_16  tied low                  tied low
   spare_17  tied low                  tied low
   spare_18  clkbuf_leaf_584, 16.3 µm  clkbuf_leaf_584, 16.0 µm
   spare_19  tied low                  tied low
   spare_20  tied low                  tied low
   spare_21  clkbuf_leaf_583, 23.1 µm  clkbuf_leaf_583, 22.8 µm
   spare_22  tied low                  tied low
   spare_23  tied low                  tied low
   spare_24  clkbuf_leaf_572, 22.7 µm  clkbuf_leaf_572, 22.5 µm
   spare_25  clkbuf_leaf_602, 21.0 µm  clkbuf_leaf_602, 20.7 µm
   spare_26  clkbuf_leaf_583, 19.0 µm  clkbuf_leaf_583, 19.3 µm
   spare_27  clkbuf_leaf_584, 21.9 µm  clkbuf_leaf_584, 22.2 µm
   spare_28  tied low                  tied low
   spare_29  tied low                  tied low
   spare_30  tied low                  tied low
   spare_31  tied low                  tied low
   spare_32  tied low                  tied low
   spare_33  tied low                  tied low
   spare_34  tied low                  tied low
   spare_35  tied low                  tied low
   spare_36  tied low                  tied low
   spare_37  tied low                  tied low
   spare_38  tied low                  tied low
   spare_39  tied low                  tied low
   spare_40  tied low                  tied low
   spare_41  tied low                  tied low
   spare_42  tied low                  tied low
   spare_43  clkbuf_leaf_582, 25.4 µm  clkbuf_leaf_582, 25.2 µm
   spare_44  clkbuf_leaf_581, 13.2 µm  clkbuf_leaf_581, 13.0 µm
   spare_45  tied low                  tied low
   spare_46  tied low                  tied low
   spare_47  tied low                  tied low
   spare_48  tied low                  tied low
   spare_49  tied low                  tied low
   ========  ========================  ========================

An ECO that uses a spare flip-flop clocks it from an ungated leaf net of the
domain it needs, or from a gated leaf whose enable is high at every update of
the register that the flip-flop implements. Any other gated leaf is wrong,
however near, because its gate stops the flip-flop in cycles in which the RTL
updates the register, and sign-off's equivalence check sees the gate as an
enable that the RTL lacks. The twiddle request logic, for example, runs on
ungated clk_core and takes writes in core reset or with no symbol in the
IFFT, which is when ifft_advance holds the east region's gated leaves off.
The 22 flip-flops of the table that have a leaf are all on ungated clk_core
leaves. A tied flip-flop may join an ungated leaf farther than 30 µm away,
and the ECO repairs hold at FF on the paths into and out of it, since a leaf
net carries the arrival of its region and the flip-flop was not balanced into
it. The ECO names the cluster and the leaf of every flip-flop it uses.
Sign-off's structure, rtl and crossings checks pass with the tied
flip-flops and need no entry in the configuration.

The spares are added before global placement and fixed, so the logic is
placed around them. They are FIRM, and all but the flip-flops are dont_touch,
as are their tie nets, so that no repair or ECO step moves, resizes or
removes them. The flip-flops are left out of dont_touch because the clock
tree moves their clock pins. A metal-only change clears dont_touch on the
cells and nets that it takes, moves their inputs off the tie net and leaves
every cell where it stands. The structure check of sign-off needs no
[[allow]] entry for the spares: their tied inputs and open outputs are none
of the classes it lists.

The place of each cluster is listed in the build's reports/spares.rpt, and
``python3 scripts/integration_figures.py --build build --run RUN --spares``
prints this section's first table and figures from any build that has
reached placement, and ``--spare-clocks`` the clock pins from one that has
reached the clock tree.

=========================
11 Refreshing the views
=========================

The figures in sections 1 to 10 come from run R41. Once a new final database
is made, the views are rebuilt and committed as follows:

#. ``make views``, which builds every view of section 1.
#. ``make views-refresh``, which copies the LEF, the four Liberty abstracts
   and the pin table into views/, to be committed.
#. ``make signoff``, whose sign-off run holds the committed views against
   the views just built (its rebuilt check) and whose own checks include
   the abstract check.

``make views-rebuilt`` runs sign-off's rebuilt check alone.

Every figure in this document that names a run is then regenerated from the
finished build with ``make integration-figures INTEGRATION_RUN=<run>``. It
times the pin loads of section 9.3 at SS and FF, then prints the tables of
sections 2, 3, 6, 9.2 and 10, captioned with the run, and a table of every
figure quoted in the text. The figures are read from the own checks, the
sign-off run, the chain file, the spare report and the views of the build,
and a source that is missing or a line that does not parse stops the target
with an error that names it.
A build kept elsewhere is named by ``INTEGRATION_BUILD``, with
``INTEGRATION_WORK`` pointing the pin load sessions' outputs away from it.
The output hold allowance of the abstract check is raised if the new figures
exceed it.

============
12 Releases
============

Release 1.3 is release 1.2's routed layout changed by ECO 1, a metal-only
change made with spare cells. In release 1.3 a ring reset no longer
makes clk_core see one more twiddle request (the Ilheus-IFFT interface,
section 7). The outline, pins, ports, register fields, port budgets and scan
chains of release 1.3 are those of release 1.2, which remains valid.
Releases 1.2 and 1.3 are built and signed off at commit 075d5d4, release 1.2
by ``make signoff`` and release 1.3 by ``make eco1`` and ``make
signoff-eco1`` with its own configuration, signoff/ilheus_ifft_eco1.toml.

Release 1.4 is a new layout, built and signed off by ``make signoff`` with
signoff/ilheus_ifft.toml in run R41. Its RTL holds ECO 1's twiddle request
mask as ordinary logic, and its loader lets a packet that matches no held command
wait while the lookahead fills (the Ilheus-IFFT interface, section 2.3).
Releases 1.2 and 1.3 drop such a packet, so right after run rises or a core
reset a packet of lookahead entry 1 to 7 sent at once can be lost. The flow
is release 1.2's, except that the patch stage also delays the clk_core clock
gates whose enable comes from clk_div4 registers (Ilheus-IFFT
specification, section 11.5), buffers register clock pins whose edge at TT
is within 10% of the 60 ps limit, and routes the nets of these steps before
its hold steps. The outline, ports, register fields and port
budgets of release 1.4 are those of release 1.2. Release 1.4 uses no spare
cell, and its spares are those of section 10.

12.1 Rules for the chip
-----------------------

The rules and the loader behaviour that differ between the releases are
given below, with the sync pulse spacing of section 2, which applies to all
three.

.. list-table:: Integration rules by release
   :header-rows: 1
   :widths: 55 15 15 15

   * - Rule or behaviour
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - Software clears twiddle_collision after a ring reset before it relies
       on the bit (Ilheus-IFFT interface, section 7).
     - required
     - not needed
     - not needed
   * - clk_core runs from the fall of ring_rst_n until 4 clk_ring cycles
       after it rises (Ilheus-IFFT interface, section 4.3).
     - not needed
     - required
     - required
   * - Rising edges of sync_in in a core reset are at least 3 clk_core
       cycles apart (Ilheus-IFFT interface, section 8).
     - required
     - required
     - required
   * - A packet that matches no held command while fewer than eight are
       held, with CONTROL.run at 1 and a slot enabled (Ilheus-IFFT
       interface, section 2.3).
     - dropped
     - dropped
     - waits

A chip that may carry parts of any of the releases can follow all three
rules, since each part accepts the rules of the others.

12.2 Views
----------

Each release has its own committed views, so that the rebuilt check of each
sign-off configuration holds them equal to the views of its own build. Every
set holds the committed files of section 1, and where each set is kept and
built is given below. The targets of releases 1.2 and 1.3 run at commit
075d5d4, where views/ holds release 1.2's views.

.. table:: Views by release

   =======  ============  =============================  ================================================  =============================
   Release  Committed in  Built into                     Built and copied by                               Sign-off configuration
   =======  ============  =============================  ================================================  =============================
   1.2      views/        build/ilheus_ifft/views/       ``make views``, ``make views-refresh``            signoff/ilheus_ifft.toml
   1.3      views/eco1/   build/ilheus_ifft_eco1/views/  ``make views-eco1``, ``make views-refresh-eco1``  signoff/ilheus_ifft_eco1.toml
   1.4      views/        build/ilheus_ifft/views/       ``make views``, ``make views-refresh``            signoff/ilheus_ifft.toml
   =======  ============  =============================  ================================================  =============================

The steps of section 11 apply to release 1.4 as written, and to release 1.3
at commit 075d5d4 with its own targets, where ``make signoff-eco1`` holds
views/eco1/ against the views just built.

12.3 Spare cells used by ECO 1
------------------------------

ECO 1 takes the six spare cells below, in clusters 18 and 27, and moves their
inputs off the tie nets. Every cell stays where it stands.

.. table:: Spare cells used by ECO 1

   ===============  ====================  =================  =======================================================  ===============
   Spare            Cell                  x, y (µm)          Use                                                      Clock
   ===============  ====================  =================  =======================================================  ===============
   spare_27_dff_0   DFFHQNx1_ASAP7_75t_R  124.200, 126.900   first stage of the ring reset synchronizer               clknet_leaf_577
   spare_27_dff_1   DFFHQNx1_ASAP7_75t_R  124.200, 127.170   second stage of the ring reset synchronizer              clknet_leaf_577
   spare_18_dff_0   DFFHQNx1_ASAP7_75t_R  120.204, 92.880    ring_rst_late_q                                          clknet_leaf_577
   spare_18_dff_1   DFFHQNx1_ASAP7_75t_R  120.204, 93.150    request_mask_q, whose QN is the inverted mask            clknet_leaf_577
   spare_18_inv_0   INVx2_ASAP7_75t_R     124.092, 93.150    the mask
   spare_18_ao22_0  AO22x1_ASAP7_75t_R    122.472, 92.880    inverted request ORed with the mask, pins paired
   ===============  ====================  =================  =======================================================  ===============

The twiddle request's cells stand at about x = 130 µm, y = 100 µm, beside
clusters 18 and 27. The first stage's D pin taps net11388, a buffered copy of
the inverted ring_rst from the QN of the ring reset synchronizer, whose
nearest existing pin lies 21.3 µm from that D pin. ring_rst's buffered copies
already reach x = 111 µm, so no repeater was needed. Each flip-flop inverts,
so starting from the inverted ring_rst the fourth QN is the inverted mask, and
the inverter gives the mask. The AO22 takes the inverted request net _078117_
on both A pins and the mask on both B pins, and its output, the inverted
masked request, drives the two pins that _078117_ drove before.

All four flip-flops were already on clknet_leaf_577, the ungated clk_core
leaf of the twiddle request's own registers, so no clock pin moved. They are
on no scan chain, and the chains stay as in release 1.2.

Twelve nets were routed again: the six new nets, the tap net net11388, the
inverted request net _078117_ and the tie nets spare_18_low_0,
spare_18_low_1, spare_27_low_0 and spare_27_low_1. Each was routed alone in
a scratch session with every other net held. The new wires use M1 to M4 and
V1 to V3, and the tap net's old wire, which was removed, also used M5 and
V4. The masks that change are therefore M1 to M5 and V1 to V4, and M6 to M9
and V5 to V8 are unchanged.

12.4 Spare cells left by ECO 1
------------------------------

The spares that release 1.3 leaves for later changes are given below.

.. table:: Spare cells after ECO 1

   ===========================  ====================  ===========  ====  ====
   Kind                         Cell                  Release 1.2  Used  Left
   ===========================  ====================  ===========  ====  ====
   inverter                     INVx2_ASAP7_75t_R     100          1     99
   buffer                       BUFx2_ASAP7_75t_R     100          0     100
   NAND2                        NAND2x1_ASAP7_75t_R   100          0     100
   NOR2                         NOR2x1_ASAP7_75t_R    100          0     100
   AOI21                        AOI21x1_ASAP7_75t_R   50           0     50
   OAI21                        OAI21x1_ASAP7_75t_R   50           0     50
   AOI22                        AOI22x1_ASAP7_75t_R   50           0     50
   OAI22                        OAI22x1_ASAP7_75t_R   50           0     50
   XOR2                         XOR2x1_ASAP7_75t_R    50           0     50
   XNOR2                        XNOR2x1_ASAP7_75t_R   50           0     50
   AO22, MUX2 with an inverter  AO22x1_ASAP7_75t_R    50           1     49
   D flip-flop, QN output       DFFHQNx1_ASAP7_75t_R  100          4     96
   tie-low for the inputs       TIELOx1_ASAP7_75t_R   100          0     100
   all                                                950          6     944
   ===========================  ====================  ===========  ====  ====

Of the 96 flip-flops left, 14 are on ungated clk_core leaves, in clusters 01,
07, 19, 24, 25, 43 and 44, and the other 82 have their clock pins tied low. A
later ECO chooses among them as section 10 says.
