#########################
Ilheus-IFFT specification
#########################

Ilheus-IFFT converts downlink resource elements into time-domain OFDM samples
with cyclic-prefix (CP) insertion and phase compensation for two antenna
streams of an 8T8R radio unit. Four copies sit on the chip. It is built in
ASAP7 at 1.0625 GHz with about 50,000 cells and 22 SRAM macros. What is seen at
the ports and registers is specified in the Ilheus-IFFT interface document.

This document covers release 1.4. Releases 1.2 and 1.3 differ from it in two
behaviours. Release 1.2 has no twiddle request mask (section 7.2), so a ring
reset can make clk_core see one more twiddle request. Release 1.3 adds the
mask to release 1.2's layout by a metal-only change. In releases 1.2 and 1.3
the loader drops a packet that matches none of the commands it holds,
however few are held, so a packet sent at once after run rises or a core
reset can be dropped (Ilheus-IFFT interface, section 2.3). Release 1.4 holds
the mask and lets such a packet wait. The ports, registers and function are
otherwise the same in all three releases.

==========
1 Function
==========

One copy serves up to eight carrier slots, four per antenna stream in the
design case. A slot carries NR at 30 kHz (4,096 points, 122.88 Msps) or LTE or
NR at 15 kHz (2,048 points, 30.72 Msps). Any slot can take either size, and one
15 kHz spectrum-sharing carrier per stream is the design case. The symbols of
all carriers pass one after another through a single streaming IFFT that takes
one sample per clk_core cycle.

The data path is one pipeline:

#. The loader takes the active resource elements of one symbol from the input
   stream (four subcarriers per beat) and writes them into the idle half of the
   ping-pong grid.
#. The feeder reads the full half in bit-reversed order and serializes it 4:1
   into the IFFT. Guard bands, the LTE DC subcarrier and missing elements are
   zero-filled at the grid read port.
#. The IFFT writes natural-order samples into the output buffer.
#. The CP inserter reads the tail of the symbol first and then the whole
   symbol.
#. The rotator applies the precompensation phase of 3GPP TS 38.211, section
   5.4, and the slot's frequency-offset ramp, continuous through the CP.
#. The output serializer sends two samples per beat on the output stream.

The scheduler walks the eight slot descriptors and issues one command per
symbol. The command carries the symbol's parameters through every unit, so a
later change of the descriptors never alters a symbol that has been issued.

====================
2 Rates and capacity
====================

2.1 Full NR load
----------------

Eight 100 MHz NR carriers at 30 kHz carry 28 symbols per 1 ms subframe, which
is 28,000 symbols per second each. At 4,096 points the IFFT input rate is
8 × 28,000 × 4,096 = 917.5 Msps. Of the 28 symbols of a subframe, 26 have the
normal CP of 288 samples and 2 the long CP of 352 samples, a mean of
(26 × 288 + 2 × 352) / 28 = 292.6 samples. The output therefore carries
8 × 28,000 × (4,096 + 292.6) = 983.0 Msps, which is 8 × 122.88 Msps. A 100 MHz
carrier has 273 resource blocks, or 3,276 active elements, so the input stream
carries 8 × 28,000 × 3,276 = 733.8 Msps.

The required rates are set against the capacity of each point in the table
below.

.. table:: Rates at full NR load

   ==========================  ===========  ========================================  =====
   Point                       Required     Capacity                                  Load
   ==========================  ===========  ========================================  =====
   Input stream                733.8 Msps   1,062.5 Msps (4 per clk_div4 cycle)       69%
   Grid writes                 183.5 M/s    265.6 M words/s (1 per clk_div4 cycle)    69%
   IFFT input                  917.5 Msps   1,062.5 Msps (1 per clk_core cycle)       86.4%
   CP reader, rotator, output  983.0 Msps   1,062.5 Msps (2 per clk_div2 cycle)       92.5%
   ==========================  ===========  ========================================  =====

The output side moves at most one sample per clk_core cycle, CP included. With
the output stream busy in every cycle the IFFT can take at most
1,062.5 × 4,096 / 4,388.6 = 991.7 Msps. The output side sets this ceiling, so
the IFFT must be able to stall (section 8). Both numerologies have a useful
part of exactly 14/15 of their samples (4,096 of 4,388.6 and 2,048 of
2,194.3), so the ceiling is the same 991.7 Msps for any mix of them.

2.2 Mixed sizes
---------------

A grid half holds one symbol. When a 2,048-point symbol (512 feeder reads) is
followed by a 4,096-point NR symbol, the loader can start the NR symbol only
when the half it needs has been read out, and it then needs 819 writes. The
feeder waits 819 − 512 = 307 clk_div4 cycles, or 1,228 clk_core cycles. No
change was made for this, because the worst mix needs far less than the
capacity.

The design case has NR 100 MHz carriers in slots 0 to 2 and 4 to 6 (3,276
active elements, CP 288 and 352, 14 symbols per half-subframe) and a 20 MHz LTE
carrier in slots 3 and 7 (1,200 active elements, CP 144 and 160, 7 symbols per
half-subframe, DC flag set). It needs 6 × 28,000 × 4,096 + 2 × 14,000 × 2,048 =
745.5 Msps of IFFT input. In the order of section 5 each of the 28 LTE symbols
of a subframe is followed by an NR symbol, so a subframe of 745,472 input
samples costs 28 gaps of 1,228 cycles (34,384 cycles, 3.2% of the subframe).

The figures for the mixed case, with s_axis_tvalid and m_axis_tready held
high, are given in the following table.

.. table:: Rates in the mixed case

   ===========================================  ============
   Figure                                       Value
   ===========================================  ============
   Required IFFT input                          745.5 Msps
   IFFT side alone, gaps included               1,015.7 Msps
   Output-side ceiling                          991.7 Msps
   Floor, if no gap were hidden                 950.7 Msps
   Count under the rules of section 8           989.6 Msps
   Measured, test=mixed                         982.9 Msps
   ===========================================  ============

The output side is the slower one, so the output buffer is nearly full when a
gap begins and the output stream keeps running through most of the gap. The
count of 989.6 Msps follows the schedule period by period under the rules of
section 8.

The output side also idles after a 2,048-point symbol that is followed by a
4,096-point one. The CP reader starts a symbol only once its last word is in
the output buffer, so after the short symbol has been read out it waits while
the rest of the 4,096-point symbol is written. The count above leaves this
wait out. The test=mixed run of ``signoff run signoff/ilheus_ifft.toml --only
bench`` at commit 4110e13 printed ``FIGURE mixed_msps 982.9``. The figure is
recorded and is not a goal, and a short run that includes the start-up will
read lower. This is finding DR-10 of the Ilheus-IFFT design review.

====================
3 Units and pipeline
====================

The table below gives the units, their modules and instances, the first
cell estimates at IFFT_WIDTH = 16, and the standard cells of each unit
synthesized at IFFT_WIDTH = 14 by ``make unit-cells`` on the RTL of commit
4d27ca2.

.. table:: Units

   =================  ===================  =============  ==================  =========================================================  ========  ===========
   Unit               Module               Instance       Clock               Contents                                                   Estimate  Synthesized
   =================  ===================  =============  ==================  =========================================================  ========  ===========
   Top                ilheus_ifft          (top)          all                 units, port registers                                      500       70
   Clock and reset    ifft_clock_reset     u_clock_reset  clk_core            divider, bypass multiplexers, sync check, synchronizers    100       71
   Ring node          ifft_ring_node       u_ring         clk_ring            frame decode, register file, handshakes                    3,000     6,871
   Scheduler          ifft_scheduler       u_scheduler    clk_div4            descriptor shadows, symbol order, CP, precompensation      3,000     5,000
   Loader             ifft_loader          u_loader       clk_div4            s_axis, bin mapping, packet matching, grid writes          1,500     5,581
   Grid and feeder    ifft_grid            u_grid         clk_div4, clk_core  8 grid SRAMs, bit-reversed read, 4:1 serializer            1,200     3,399
   IFFT               ifft_fft             u_fft          clk_core            12 stages, delay lines, 5 multipliers, twiddle tables      26,000    55,657
   CP inserter        ifft_cp_insert       u_cp           clk_core            5 output SRAMs, writer, tail-first reader                  1,200     4,566
   Rotator            ifft_rotator         u_rotator      clk_core            ramp accumulators, precompensation, CORDIC                 5,000     12,526
   Output serializer  ifft_out_serializer  u_out          clk_core, clk_div2  2:1 pairing, skid buffer, m_axis                           600       1,712
   Uplink pipeline    ifft_uplink_pipe     u_uplink       clk_ul              two stages of 257 flip-flops                               700       1,030
   Total                                                                                                                                 42,800    96,483
   =================  ===================  =============  ==================  =========================================================  ========  ===========

The unit synthesis runs the flow's synthesis script with every unit kept as
a module of its own, and the top holds only the ten synchronizers of the
ring levels and the port glue. No logic is shared or removed across a unit
boundary, and ABC maps and sizes each unit against that unit's own worst
path, so the total is 10,903 cells (12.7%) above the flat netlist of the
same script (85,580 in run R27) and 9,070 above the 87,413 of run R12. Most of the
excess lies in the IFFT, which adds about 7,700 cells to the flat count when
it alone is kept as a module, about 700 of them from the generic passes and
the rest from mapping.

The synthesized figures exceed the estimates for these reasons.

* In a run that also keeps the IFFT's own instances, the five complex
  multipliers take about 26,200 cells, because their operands are 16 bits
  wide at every IFFT_WIDTH and each output component sums 18 rows (16 Booth
  rows, a sign row and a constant row) in a carry-save tree. The twelve
  butterfly stages, the delay lines and the twiddle tables add about 13,700,
  7,100 and 4,100.
* The rotator's 16 CORDIC micro-rotations hold their x, y and angle words in
  about 960 flip-flops, each word with its own adder, and the gain
  correction holds two partial products of the 17-bit start vector (5x and
  73x).
* The ring node's 952 descriptor flip-flops each need a load multiplexer,
  because the kit has no enable flip-flop, and the read multiplexer over the
  slot fields, the write decode and 948 fanout buffers make up most of the
  rest.
* The loader's eight-entry lookahead queue holds 864 flip-flops of command
  fields and its beat buffer 256, out of 1,571.
* The CP inserter's 1,070 flip-flops hold the precompensation and ramp words
  of the four entries (256), the next, hold and emit words (336), the lanes
  and the command.
* The grid's SRAM pin registers (128 write-data and 64 address bits), its
  two 122-bit slot registers and its 112-bit word register give 548 of its
  647 flip-flops.
* The scheduler's descriptor shadows and slot states hold 1,463 flip-flops,
  512 of them for the phase increments and ramp steps.
* The output serializer's skid buffer holds 146 flip-flops and its paired
  beat 72.

SRAMs, clock gates, clock multiplexers and synchronizers are used only through
the wrappers listed below. Every flip-flop has a synchronous reset or none.

.. table:: Wrappers

   ===============  ==================  ========================================================================================
   Wrapper          Shapes              Ports and contents
   ===============  ==================  ========================================================================================
   ifft_sram_1p     256x128, 256x64,    parameters DEPTH, WIDTH and GATED, ports clk, clock_enable, test_enable, enable,
                    128x64              write_enable, address, write_data, read_data
   ifft_sram_2p     64x64, 32x46        parameters DEPTH, WIDTH and GATED, ports clock_enable, test_enable, write_clk,
                                        write_enable, write_address, write_data, read_clk, read_enable, read_address,
                                        read_data (every mask bit set)
   ifft_clock_gate                      clk, enable, test_enable (scan_en), gated_clk, one ICG cell u_cell
   ifft_clock_mux                       clk_a (sel = 0), clk_b (sel = 1), sel, clk_out, driven by the cell u_cell
   ifft_sync_bit                        clk, rst, d, q, two flip-flops meta_q and sync_q
   ===============  ==================  ========================================================================================

Each SRAM wrapper places its macro at ``<wrapper>.g_macro.u_macro`` (for
example u_grid.u_sram_g0.g_macro.u_macro), whichever shape it is given. Clock
gates are ifft_clock_gate instances named u_cg_*, and some of them sit inside
generate blocks (for example u_loader.g_pending[3].u_cg_entry). With GATED
set, a wrapper clocks its macro through a gate of its own,
``<wrapper>.g_clock.u_cg_macro``, from clk, clock_enable and test_enable, and
the two-port wrapper clocks both ports from write_clk. The delay-line SRAMs
of pairs 3 to 6 (u_fft.u_sram_d6 to d12b) are gated this way with the inputs
of their pair's gate, so that each gate can stand beside its macro. Without
GATED, clock_enable and test_enable are unused.

The IFFT's internal word width IFFT_WIDTH (W below) is the only parameter of
ilheus_ifft. Its legal range is 14 to 16, and its default is 14, the width
that is synthesized, laid out and signed off. W moves the cell count more
than anything else. The figures in this document are given at W = 16 unless
the text says otherwise.

The IFFT is a radix-2² single-path delay feedback pipeline in decimation in
time. It takes bit-reversed input and gives natural-order output. Stage s has
a delay of 2^(s−1) samples, from 1 at stage 1 to 2,048 at stage 12. A complex
multiplier sits before each stage pair from the second on, with twiddles W16,
W64, W256, W1024 and W4096. The first four use constant tables, and W4096 uses
the twiddle RAM. A 2,048-point symbol uses stages 1 to 11 with W2048 from the
same RAM, and stage 12 acts as a 2,048-sample delay. Both sizes therefore have
the same latency and can follow one another with no gap. Each multiplier is
pipelined over three stages.

The latencies of the two pipelines are given below in advancing cycles, which
are clk_core cycles with ifft_advance high for the IFFT and with out_advance
high for the rotator (section 8). The IFFT figure is the sum of two input
registers, the stage delays with one register each (4,095 + 12) and the five
multipliers of three cycles each. The unit simulation of ifft_fft measured
the same value for both sizes.

.. table:: Pipeline latencies

   ========  =====================================================  ================
   Unit      From and to                                            Advancing cycles
   ========  =====================================================  ================
   IFFT      input position 0 to output position 0                  4,124
   Rotator   CP reader sample to rotated sample                     22
   ========  =====================================================  ================

============
4 Arithmetic
============

This section defines the data path bit-exactly. A model that follows it
produces the block's output stream exactly.

4.1 Conventions
---------------

All values are two's complement. ``>>`` is an arithmetic right shift, which
rounds toward minus infinity. The following functions are used throughout:

* ``sat_W(v)`` clamps v to [−2^(W−1), 2^(W−1) − 1] and sets the sticky status
  bit ifft_saturation whenever it changes v.
* ``sat16(v)`` clamps v to [−32,768, 32,767] and sets the sticky status bit
  rotator_saturation whenever it changes v.
* ``shr(v, 0) = v`` and ``shr(v, 1) = (v + 1) >> 1``.
* ``rev_n(p)`` reverses the n bits of p, and ``rev2`` maps 0, 1, 2, 3 to 0, 2,
  1, 3.

A sample outside the IFFT is 32 bits, with I in bits [15:0] and Q in bits
[31:16]. Inside the IFFT a sample is a W-bit I and a W-bit Q.

4.2 Bin mapping
---------------

For a symbol of N points (N = 2,048 for size 0 and 4,096 for size 1,
n = log2 N) the descriptor gives the active count A (a multiple of 4, with
0 ≤ A ≤ N − 4) and the flag lte_dc. With H = A / 2 and dc = 1 if lte_dc is set
(0 otherwise), resource element r (0 ≤ r < A) is placed in bin::

   b(r) = N - H + r        for r <  H
   b(r) = r - H + dc       for r >= H

For a symbol of R received elements (Ilheus-IFFT interface, section 2.3), bin
b(r) holds element r for r < R. Every other bin is zero, whatever the grid
held before, so stale data never reaches the IFFT.

4.3 Grid layout and read order
------------------------------

Half h (0 or 1) of the grid consists of macros G(4h) to G(4h + 3). Bin k is
stored in macro G(4h + k[n−1:n−2]) at address k[n−3:2] and lane k[1:0], where
lane l occupies word bits [32l + 31:32l] in the sample format of section 4.1.

IFFT input position p (0 ≤ p < N) takes bin rev_n(p). Positions 4a to 4a + 3
come from one address of all four macros of the half, position 4a + t from
macro G(4h + rev2(t)), so the feeder reads one word per macro every clk_div4
cycle. Before the first stage each 16-bit component v becomes
v >> (16 − W).

4.4 Twiddles
------------

The twiddle scale is 2^14. The table T holds entries e = 0 to 511::

   C_e = floor(16384 * cos(2*pi*e / 4096) + 0.5)
   S_e = floor(16384 * sin(2*pi*e / 4096) + 0.5)

Both are 16-bit signed values. Entry 512 is the constant
(C_512, S_512) = (11585, 11585). For checking, T[0] = (16384, 0),
T[256] = (15137, 6270) and T[511] = (11603, 11567).

The twiddle for angle 2π·m / 4096 (m = 0 to 4,095) is folded from the octant::

   quad = m >> 10
   a    = m & 1023
   (c, s) = (C_a, S_a)                 if a <= 512
   (c, s) = (S_(1024-a), C_(1024-a))   if a >  512
   tw(m) = ( c,  s)   for quad 0
           (-s,  c)   for quad 1
           (-c, -s)   for quad 2
           ( s, -c)   for quad 3

The W16, W64, W256 and W1024 multipliers use constant tables that hold tw(m)
computed from the ideal T. The W4096 and W2048 multiplier reads T from the
twiddle RAM (loaded by software) and takes entry 512 from the constant. Word w
(0 to 255) of the RAM holds C_2w in bits [15:0], S_2w in [31:16], C_(2w+1) in
[47:32] and S_(2w+1) in [63:48].

A multiplier applies exp(+j·2π·m / 4096) to a sample (x, y)::

   re  = x*c - y*s                       (exact)
   im  = x*s + y*c                       (exact)
   out = (sat_W((re + 8192) >> 14), sat_W((im + 8192) >> 14))

The multiplier output is rounded and saturated in this way before it is
stored or passed on.

4.5 IFFT stages
---------------

The symbol is the sequence z[p], p = 0 to N − 1, in the read order of section
4.3. Stage s (1 to 12) has delay D = 2^(s−1). The stages form pairs j = 1 to 6
of stage 2j − 1 (D = M) and stage 2j (D = 2M), with M = 4^(j−1).

Before pair j (j = 2 to 6) every sample is multiplied by tw(m(p))::

   q = (p >> log2(M)) & 3
   k = p & (M - 1)
   m = rev2(q) * k * 4096 / (4*M)

The one exception is size 0 at j = 6 (M = 1,024), where
q = (p >> 10) & 1, k = p & 1023 and m = 2·q·k (the W2048 twiddles). Pair 1
has no multiplier.

Stage s uses the scale bit sc = scaling[s − 1] of the symbol's command. For
each block start b (a multiple of 2D) and u = 0 to D − 1::

   x = z[b+u]
   y = t(u) * z[b+D+u]
   z'[b+u]   = (sat_W(shr(Re(x+y), sc)), sat_W(shr(Im(x+y), sc)))
   z'[b+D+u] = (sat_W(shr(Re(x-y), sc)), sat_W(shr(Im(x-y), sc)))

In stage 2j − 1, t(u) = 1. In stage 2j, t(u) = 1 for u < M and t(u) = +j for
u ≥ M, where j·(a + ib) = −b + ia is formed exactly at W + 1 bits. The sums are
exact at W + 2 bits, then shr is applied, then sat_W.

A size 0 symbol runs stages 1 to 11 as above, except that stage 11 uses
t(u) = 1 for every u (a plain radix-2 stage after the W2048 multiplier).
Stage 12 passes it unchanged as a 2,048-sample delay and ignores scaling[11].

The output is z after the last stage, in natural order, p = 0 to N − 1. Up to
rounding it equals Σ_k X[k]·exp(+j·2π·k·p / N) / 2^S, where S is the number of
scale bits set in the stages used.

4.6 CP insertion
----------------

A symbol of N samples with CP length L (chosen as in section 5) leaves the CP
inserter as N + L samples::

   out[i]     = z[N - L + i]    for 0 <= i < L
   out[L + i] = z[i]            for 0 <= i < N

For W < 16 each component is shifted left by 16 − W as it is written to the
output buffer, so the rotator always sees 16-bit samples.

4.7 Rotator
-----------

The rotator keeps a 32-bit saved ramp phase saved[c] for each slot c, which
core reset sets to 0. For output sample i (0 ≤ i < N + L) of a symbol of slot
c, with the command's ramp_step and precompensation phase precomp::

   ramp(i)  = (saved[c] + i * ramp_step) mod 2^32
   angle(i) = (ramp(i) + precomp) mod 2^32

The angle is unsigned in units of 2^−32 turn. After every symbol that leaves
the block, zero symbols included, saved[c] becomes
(saved[c] + (N + L)·ramp_step) mod 2^32.

Each 16-bit sample (I, Q) is rotated by exp(+j·2π·angle / 2^32) in a CORDIC
of 16 iterations::

   th = angle >> 8                                  (24 bits, unsigned)
   q  = ((th + 2^21) >> 22) & 3
   z[0] = th - q * 2^22, taken modulo 2^24 into [-2^21, 2^21)

   (x, y) = ( I,  Q)   for q = 0
            (-Q,  I)   for q = 1
            (-I, -Q)   for q = 2
            ( Q, -I)   for q = 3
   x[0] = x << 3,  y[0] = y << 3                    (22-bit signed)

   for i = 0 to 15:
      d      = +1 if z[i] >= 0 else -1
      x[i+1] = x[i] - d * (y[i] >> i)
      y[i+1] = y[i] + d * (x[i] >> i)
      z[i+1] = z[i] - d * A[i]

   I_out = sat16((x[16] * 39797 + 2^18) >> 19)
   Q_out = sat16((y[16] * 39797 + 2^18) >> 19)

The arc table is A[i] = floor(atan(2^−i) / (2π) · 2^24 + 0.5), and the gain
constant 39797 is floor(2^16 / 1.646760258121 + 0.5). The arc values are
listed below.

.. table:: CORDIC arc table

   ===  =========  ===  =========  ===  =========  ===  =========
   i    A[i]       i    A[i]       i    A[i]       i    A[i]
   ===  =========  ===  =========  ===  =========  ===  =========
   0    2,097,152  4    166,669    8    10,430     12   652
   1    1,238,021  5    83,416     9    5,215      13   326
   2    654,136    6    41,718     10   2,608      14   163
   3    332,050    7    20,860     11   1,304      15   81
   ===  =========  ===  =========  ===  =========  ===  =========

============
5 Scheduling
============

The scheduler works from descriptor shadows in clk_div4, which a commit loads
from the ring registers. Its time base is one sample at 122.88 MHz. A symbol
of size 1 lasts N + L units and one of size 0 lasts 4·(N + L) units. Each slot
keeps a 17-bit next_start, a symbol index sym and a wrap flag.

While run is 1, the next command goes to the enabled slot with the smallest
key {wrap, next_start}, and ties go to the lower slot number. Issuing a
command for slot c does the following:

#. The command's symbol index is sym[c].
#. The CP length L is cp_long if sym[c] mod symbols_per_half is 0, and
   cp_normal otherwise.
#. next_start[c] grows by the symbol's duration and sym[c] by one.
#. When sym[c] reaches 2·symbols_per_half, sym[c] and next_start[c] return to
   0 and wrap[c] is set.
#. When every enabled slot has its wrap flag set, all wrap flags are cleared.

No command is issued while run is 0. The per-slot state (sym, next_start,
wrap and the sample count behind pos below) has no reset. It returns to zero
when the synchronized run rises and when a commit is taken while run is 0.
The descriptor shadows have no reset either and keep their contents over a
core reset. Core reset clears the synchronized run, so after a core reset
with CONTROL.run = 1 the scheduler restarts at symbol 0 of every slot with the
shadows it holds.

For every enabled slot the durations of its 2·symbols_per_half symbols must
add up to one subframe, 122,880 units. Both design-case carriers meet this
(28 symbols of 4,096 points with 26 normal and 2 long CPs, and 14 symbols of
2,048 points). A descriptor set outside this rule, or outside the field ranges
of the Ilheus-IFFT interface, section 5.2, gives undefined behaviour.

The precompensation phase of a symbol with index l in its subframe is computed
from the slot's phase_increment f (per carrier sample, unsigned 32 bits)::

   pos(l)     = sum over l' < l of (N + L(l'))  +  L(l)
   precomp(l) = (-f * pos(l)) mod 2^32

pos counts carrier samples from the start of the subframe to the first
useful sample of the symbol, and it restarts at symbol index 0 (3GPP TS 38.211,
section 5.4).

A command carries slot, symbol index, size, active count, lte_dc, CP length,
scaling, ramp_step and precomp, and the loader adds the received count and the
zero flag. A commit changes only commands issued after the copy. A slot with
active count 0 is muted. Its commands expect no packet and leave as all-zero
symbols (Ilheus-IFFT interface, section 2.3). Filler commands (section 8) are
2,048 points with scaling 0 and never reach the output.

==================
6 Clocks and modes
==================

6.1 Clocks
----------

The block has five clocks, listed below by their SDC names.

.. table:: Clocks

   ========  ============================  ===========  =================  ===================================================
   Clock     Source                        Period       Setup uncertainty  Logic
   ========  ============================  ===========  =================  ===================================================
   clk_core  port clk_core                 941.18 ps    28.2 ps            IFFT, CP inserter, rotator, every SRAM
   clk_div2  divide-by-2 of clk_core       1,882.35 ps  56.5 ps            output serializer, m_axis port registers
   clk_div4  divide-by-4 of clk_core       3,764.71 ps  112.9 ps           loader, scheduler, feeder control, s_axis registers
   clk_ring  port clk_ring, asynchronous   10 ns        300 ps             ring node, register file
   clk_ul    port clk_ul, asynchronous     2,034.5 ps   61.0 ps            uplink pipeline only
   ========  ============================  ===========  =================  ===================================================

The setup uncertainty is 3% of each period, and the hold uncertainty is 8 ps
on every clock. The wide, slow interfaces run on divided clocks rather than on
enables because the neighbors on those interfaces run at those rates.

6.2 Divider and root cluster
----------------------------

The divider is two flip-flops on the clk_core root with no reset. div2_q
toggles every clk_core cycle. div4_q toggles at the clk_core edges where div2_q
was 0 before the edge, so clk_div2 and clk_div4 rise together at every other
rising edge of clk_div2. Each divided clock leaves its flip-flop through an
ifft_clock_mux (u_clock_reset.u_div2_mux and u_clock_reset.u_div4_mux) that
selects clk_core when scan_mode is 1, and the generated clock is defined on
the output pin Y of the multiplexer's cell u_cell.

The flip-flops listed below form a closed cluster at the clk_core root:

* the divider, div2_q and div4_q,
* the sync_in sampler sync_sample_q and its edge register sync_sample_d_q,
* the cluster's own two-flop sampler of core_rst_n, cluster_rst_meta_q and
  cluster_rst_q,
* the sticky sync_error_q and the two flip-flops of its clear synchronizer,
  u_sync_error_clear_sync.

The cluster is clocked about 270 ps ahead of the leaf registers. No data path
joins a cluster flip-flop to a leaf register, except that sync_error reaches
clk_ring through ifft_sync_bit and its clear returns through
u_sync_error_clear_sync. The cluster is left off the scan chains, because the
divider is bypassed in shift and a chain hop from the root to a leaf would
need about 270 ps of hold repair. The skew figures of section 11 count leaf
registers only.

The rule by which sync_in sets the divider phase is given in the Ilheus-IFFT
interface document, section 8.

A sync pulse during core reset loads {div4_q, div2_q} with 01, two edges
ahead of a common rising edge, whatever state the divider held. The load
therefore changes the length of the clk_div4 period in which it falls, as
the table below gives by the position of the load after the last clk_div4
rising edge. clk_div2 periods stay at 2 or 3 clk_core cycles for any pulses.

.. table:: clk_div4 period with a divider load

   ===========  =================  ===========================================================
   Load after   State before load  clk_div4 period
   ===========  =================  ===========================================================
   1 edge       11                 3 clk_core cycles (2,823.5 ps), high for 1 cycle
   2 edges      10                 4 clk_core cycles, unchanged
   3 edges      01                 5 clk_core cycles
   4 edges      00                 6 clk_core cycles, the rising edge at the load is withdrawn
   ===========  =================  ===========================================================

With pulses spaced as the interface, section 8, requires, at most one load
falls in a clk_div4 period, so every period during a core reset lasts 3 to 6
clk_core cycles. The 3-cycle period can come before div4_rst asserts, while
the scheduler can still take a commit into the descriptor shadows or issue a
command, so every clk_div4 to clk_div4 path must also meet 2,823.5 ps. The
SDC times these paths at the 4-cycle period. Paths between clk_div4 and
clk_core or clk_div2 keep the relations they are timed with, because every
divided edge stays on a clk_core rising edge and a load never puts a clk_div2
rising edge one cycle after a clk_div4 rising edge, or the reverse.

6.3 Phase at the leaf registers
-------------------------------

The clk_core logic that serializes, pairs and advances must know where the
divided clocks are. A toggle flip-flop div4_toggle_q on clk_div4 changes at
every clk_div4 edge and is sampled by the clk_core leaf flip-flops
phase_sample_q and phase_sample_d_q. When the two differ, the shared counter
core_phase_q is loaded with 2 and phase_locked_q is set, and the counter then
counts modulo 4. core_phase is 0 in the first clk_core cycle of a clk_div4
period and 3 in the cycle that ends at a clk_div4 rising edge. core_phase[0]
is 1 in every cycle that ends at a clk_div2 rising edge. Core reset clears
phase_locked and the counter, and both advance signals (section 8) stay low
until phase_locked is set.

6.4 Crossings
-------------

Data passes between clk_core and the divided clocks at the points listed
below.

.. table:: Synchronous crossings

   ============  ============================================  ==========================================  ==============================
   Crossing      From                                          To                                          Width
   ============  ============================================  ==========================================  ==============================
   Grid writes   loader registers, clk_div4                    grid SRAM pins, clk_core                    128 data, 8 address, 8 enables
   Grid read     feeder address registers, clk_div4, and the   grid SRAM pins and the 4:1 serializer,      8 address, 8 enables, 128 data
                 read data                                     clk_core
   Feed ready    feed_ready, clk_div4                          adv_next, clk_core                          1
   Advance       adv_next, clk_core                            feeder, clk_div4                            1
   IFFT busy     fft_busy_q, clk_core, written at the end of   flush timer's fft_busy_q, clk_div4          1
                 core_phase 0
   Phase         div4_toggle_q, clk_div4                       phase_sample_q, clk_core                    1
   Output        pairing register, clk_core                    output register, clk_div2                   64 data, 10 control
   Backpressure  skid buffer state, clk_div2                   out_advance, clk_core                       2
   ============  ============================================  ==========================================  ==============================

No path among clk_core, clk_div2 and clk_div4 is declared false or
asynchronous. Each crossing is timed in one clk_core period unless a
multicycle path names the enable that makes it one (ifft_advance, out_advance
or core_phase), with that reason in the SDC. The divided trees start a
divider's delay late, so they are built to meet clk_core within 80 ps at these
registers and SRAMs, and the registers on the divided side sit beside the
SRAM pins.

The asynchronous crossings are listed below. Every one passes a level or a
toggle through ifft_sync_bit, and a data bus that goes with a toggle is held
stable until the receiver has taken it.

.. table:: Asynchronous crossings

   ==================  ==================  ==================  ===========================================
   Signal              From                To                  Kind
   ==================  ==================  ==================  ===========================================
   run                 clk_ring            clk_div4, clk_core  level
   commit request      clk_ring            clk_div4            four-phase handshake
   commit acknowledge  clk_div4            clk_ring            four-phase handshake
   twiddle request     clk_ring            clk_core            toggle, with 72 held data bits
   ring_rst, not 1.2   clk_ring            clk_core            level, held at least 4 clk_ring cycles
   status bits 1 to 7  clk_core, clk_div4  clk_ring            sticky levels
   status bit 9        clk_div4            clk_ring            sticky level
   sync_error          root cluster        clk_ring            sticky level
   status clears       clk_ring            source domains      4-cycle level
   reset ports         asynchronous        each domain         two-flop synchronizer
   ==================  ==================  ==================  ===========================================

ring_rst is the output of the ring reset synchronizer in u_clock_reset. It
also enters the twiddle request logic in clk_core, through an ifft_sync_bit
of its own (section 7.2). Release 1.2 has no such crossing.

6.5 Modes
---------

There are two modes. In func, scan_mode and scan_en are 0. In shift, scan_mode
and scan_en are 1, the dividers are bypassed and clk_core, clk_ring and clk_ul
run at 100 MHz. The flow's own SDC holds only scan_mode by case analysis and
leaves scan_en free, so that the flow also times and repairs the shift paths
through the clock gates. The sign-off modes hold scan_en at 0 (func) and 1
(shift). The sixteen scan chains are listed in the Ilheus-IFFT interface
document, section 10.

========
7 Resets
========

7.1 Synchronizers
-----------------

There are three reset ports, all active low and asynchronous:

* core_rst_n resets the clk_core, clk_div2 and clk_div4 domains and the root
  cluster.
* ring_rst_n resets the clk_ring domain.
* ul_rst_n resets the uplink pipeline.

Each port enters a two-flop synchronizer in its own domain (core_rst on
clk_core, ring_rst on clk_ring, ul_rst on clk_ul), and core_rst is retimed by
two more flip-flops into clk_div4 (div4_rst) and clk_div2 (div2_rst). The root
cluster has its own two-flop sampler of core_rst_n. Each synchronizer asserts
its output at the second edge of its clock after the port falls and releases
it at the second edge after the port rises, or one edge later if the first
stage goes metastable. div4_rst and div2_rst follow core_rst in the same way.
Every reset clears state synchronously, so each clock must run while its reset
is asserted.

While a domain is in reset, no port behind it accepts or offers a transfer:
s_axis_tready, m_axis_tvalid, ring_out_valid and ul_out_valid are low. An
s_axis beat that was transferred between the fall of core_rst_n and the moment
div4_rst takes effect is discarded with the loader's state. On the output,
core_rst stops the pairing of new beats, and the beats already in the skid
buffer and the m_axis register can still transfer until div2_rst asserts. From
then m_axis_tvalid is low, so a symbol in progress ends at the receiver
without its tlast beat.

7.2 Reset of one domain
-----------------------

The effect of each reset asserted alone is given in the table below.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Cleared
     - Kept
   * - core_rst_n
     - The scheduler's command in progress and its synchronized run, the
       loader's lookahead, beat buffer and state (a packet in progress is
       abandoned), grid half states, every symbol in the feeder, IFFT,
       output buffer, rotator and serializer (none of them leaves the block
       whole), saved ramp phases (to 0), phase_locked, status bits 0 to 7
       and 9, and the clk_div4 half of the commit handshake.
     - The descriptor shadows and the per-slot scheduler state (restarted as
       section 5 says), the divider counter, whose phase only a sync pulse
       moves, the twiddle RAM and its write path (twiddle writes are taken
       during core reset), every clk_ring register including run and a
       pending commit (taken after release), and the uplink pipeline.
   * - ring_rst_n
     - The frame decoder, CONTROL.run (to 0), the commit request, the twiddle
       request toggle tw_req, TWIDDLE_INDEX (to 0), write_during_commit, the
       status clear levels and the clk_ring side of the status
       synchronizers.
     - Descriptor registers, FLUSH_TIMEOUT, the twiddle holding registers,
       the synchronizer of the commit acknowledge, every clk_core and
       clk_div4 state and symbol in flight, status bits 0 to 7 and 9 in
       their source domains, and the uplink pipeline.
   * - ul_rst_n
     - The valid bit of both uplink stages.
     - The uplink data registers and every other domain.

After a core reset the first s_axis beat starts a new packet. After a ring
reset the node forwards words unchanged but decodes none of them until it has
seen one idle cycle (Ilheus-IFFT interface, section 4.3). The run level
crosses to the core through a synchronizer, so after a ring reset the core
stops issuing new commands a few clk_div4 cycles later and the IFFT is flushed
by fillers (section 8).

Because the descriptor registers and the twiddle holding registers have no
reset, a ring reset in any cycle of a commit leaves the shadows holding either
the old or the new set whole. The commit stays pending until the synchronized
acknowledge has fallen, because that synchronizer is not reset.

A ring reset that clears tw_req while it is 1 is a toggle, and the twiddle
RAM's request logic (ifft_fft_twiddle_ram) masks that change. ring_rst passes
a two-flop synchronizer, u_ring_rst_sync, and two more flip-flops,
ring_rst_late_q and request_mask_q. The request, the XOR
of the tw_req synchronizer's output and its edge register request_seen_q, is
taken only while request_mask_q is 0. Like the rest of the request logic,
these flip-flops run on ungated clk_core outside core reset. A ring reset
then writes no twiddle word and sets no status bit, and every toggle that a
TWIDDLE_DATA write makes is taken exactly once.

The mask is deep enough to let the last write toggle through and to cover
the clear. The node still decodes a data word at the clk_ring edge E at which
ring_rst rises, and the reset clears tw_req at the next clk_ring edge F,
10 ns or about 10.6 clk_core cycles later. Below, X + c_k is the k-th
clk_core edge after clk_ring edge X, and each first synchronizer stage
resolves at the first clk_core edge after the clk_ring edge or one edge
late. tw_req passes two flip-flops before it forms the request, and ring_rst
passes four before it forms the mask, which gives the timing below.

.. table:: Twiddle request against a ring reset

   ===============================================================  ===============================
   Event                                                            clk_core edge
   ===============================================================  ===============================
   toggle of a data word taken at E, taken by the write control     E + c3 or E + c4
   request_mask_q rises                                             E + c4 or E + c5
   clear of tw_req at F, reaching the write control                 F + c3 or F + c4
   request_mask_q falls                                             4 or 5 edges after ring_rst
                                                                    falls
   ===============================================================  ===============================

The write control samples the mask from before the edge, so a toggle taken at
E + c4 is still taken when the mask rises at that edge. Even for the shortest
ring reset of section 7.3, ring_rst falls at least 3 clk_ring cycles after E,
so the mask is high from E + c5 until at least 2 clk_ring cycles after
F + c4, and the clear is never taken. A mask one flip-flop shallower could
rise at E + c3 and drop a toggle taken at E + c4, which loses the word
although the node has made the write. After ring_rst falls, the mask stays
high for 4 or 5 clk_core cycles, and the ring is idle until 3 clk_ring
cycles after ring_rst_n rises (Ilheus-IFFT interface, section 4.3), so no
write toggle falls in that window. The mask sees ring_rst only while
clk_core runs, which gives the rule of section 7.3 that clk_core runs through
every ring reset.

Release 1.2 has no mask, so there clk_core sees the clear as one more twiddle
request. The held word is written again with the value it already has, or,
if run is still set in clk_core or a symbol is inside the IFFT, it is
refused and sets twiddle_collision. The Ilheus-IFFT interface, section 7,
gives the rule for software.

7.3 Minimum lengths
-------------------

Each reset must hold long enough to pass its synchronizers, to reach every
domain it resets and to let the synchronous clears act. For a sync pulse,
the core reset must also be long enough to contain the pulse inside the
window that the Ilheus-IFFT interface, section 8, gives. The synchronizer
terms below allow one extra cycle for a first stage that goes metastable.

The derivation of the core reset is shown in clk_core cycles after
core_rst_n falls. Sync pulses may load the divider during the reset, and at
the spacing of the Ilheus-IFFT interface, section 8, one load can fall in
every clk_div4 period. Each clk_div4 step is therefore taken at the longest
period that a load gives, 6 cycles, and each clk_div2 step at 3 cycles
(section 6.2).

.. list-table:: Core reset length
   :header-rows: 1
   :widths: 60 12 14

   * - Step
     - Cycles
     - Cumulative
   * - core_rst asserted (two stages, one more for metastability)
     - 3
     - 3
   * - next clk_div4 edge captures core_rst (up to one period, 6 with a
       load)
     - 6
     - 9
   * - second clk_div4 stage, div4_rst asserted
     - 6
     - 15
   * - synchronous clears act at the next clk_div4 edge
     - 6
     - 21
   * - clk_div2 path, the same steps at clk_div2's longest period
     - 3 + 3 + 3
     - 12
   * - sync pulse, at least 4 cycles after the fall and at least 8 before
       the release (Ilheus-IFFT interface, section 8)
     - 4 + 8
     - 12

The longest path is 21 clk_core cycles. It is reached when pulses 6 cycles
apart withdraw a clk_div4 rising edge in each of the three periods, and
without loads it is 15. The specified minimum of 32 clk_core cycles holds the
clk_div4 domain in reset for at least the last 11. No length would be enough
without the pulse spacing, because pulses 2 cycles apart keep clk_div4 from
rising for as long as they last. Handshakes need no extra time, because each
side of the commit handshake returns to idle in the same cycle as its own
reset, and every pipeline valid bit is cleared in one cycle rather than
flushed.

The ring and uplink resets each need three cycles to pass the synchronizer
and one for the clear, which gives the minimum lengths below.

.. table:: Minimum reset lengths

   ==========  ==================  ==========================================================================
   Reset       Minimum             Also required
   ==========  ==================  ==========================================================================
   core_rst_n  32 clk_core cycles  clk_core running, one sync_in pulse, pulse spacing (interface, section 8)
   ring_rst_n  4 clk_ring cycles   clk_ring running, and clk_core running until 4 clk_ring cycles after
                                   the release, which release 1.2 does not need (interface, section 4.3)
   ul_rst_n    4 clk_ul cycles     clk_ul running
   ==========  ==================  ==========================================================================

==================
8 Throughput rules
==================

The IFFT, its delay-line SRAMs and the grid read advance under one enable,
ifft_advance, which drives the pipeline's clock gates. It changes only at a
clk_div4 boundary and is constant over each clk_div4 period. It is computed
one period ahead (adv_next, at the start of core_phase 3) and is high for
period P + 1 only when all of the following hold during period P:

* phase_locked is set.
* The feeder has the word for period P + 1 ready (feed_ready), either real
  symbol data whose half is loaded or filler zeros.
* The output buffer can take the four samples that leave the IFFT in period
  P + 1 (out_space).

out_space is also low while four symbols wait in the output buffer's symbol
queue, which holds a symbol from its first IFFT output sample until the CP
reader has finished its main pass.

The pipeline waits for a late symbol rather than filling the gap. A filler, a
2,048-point symbol of zeros, starts only at a symbol boundary, only when no
real word is ready and a non-filler symbol is still inside the feeder or the
IFFT, and only when either run is 0 or the loader has taken no beat into a
symbol for FLUSH_TIMEOUT clk_div4 cycles. The beats of a long symbol restart
this timer, and the beats of a dropped packet do not. The timer lets the last
symbol of a downlink burst leave on time. Each filler start sets the status
bit filler_started. Filler samples are never written to the output buffer,
and fillers change the timing of the output but never its samples.

The CP reader and the rotator stall together under out_advance, which is a
clk_core flip-flop that changes only at clk_div2 boundaries. When it is high
for a clk_div2 period they each move two samples, one per clk_core cycle, and
when it is low they hold. It follows the output skid buffer (at least two
beats plus the m_axis register) so that no beat is lost. Backpressure on
m_axis fills the output buffer, stops the IFFT through out_space and then the
loader, and finally lowers s_axis_tready, with no loss and no deadlock.

In the workload run (eight NR carriers, s_axis_tvalid and m_axis_tready held
high) the IFFT input rate must be at least 918 Msps over at least eight
symbols after the first output, and filler_started must stay clear while
input is continuous. Its ceiling is 991.7 Msps (section 2.1).

==========
9 Memories
==========

The 22 macros are mapped onto the kit's views as shown below. The instance
column names the wrapper, and the macro sits at g_macro.u_macro inside it
(section 3).

.. table:: Memory map

   ======================  =====  ==================  ===========================  =================  ====================================
   Use                     Count  Kit macro           Instance                     Word               Access
   ======================  =====  ==================  ===========================  =================  ====================================
   Grid                    8      fakeram_256x128     u_grid.u_sram_g0 to g7       4 samples          1 write or 1 read per 4 cycles
   Stage 12 delay (2,048)  2      fakeram_256x128     u_fft.u_sram_d12a, d12b      4 samples          1 write and 1 read per 4 cycles
   Stage 11 delay (1,024)  1      fakeram_256x128     u_fft.u_sram_d11             4 samples          1 write and 1 read per 4 cycles
   Stage 10 delay (512)    1      fakeram_256x64      u_fft.u_sram_d10             2 samples          alternate write and read
   Stage 9 delay (256)     1      fakeram7_128x64     u_fft.u_sram_d9              2 samples          alternate write and read
   Stage 8 delay (128)     1      fakeregfile_64x64   u_fft.u_sram_d8              2 samples          write and read every 2 cycles
   Stage 7 delay (64)      1      fakeregfile_64x64   u_fft.u_sram_d7              1 sample           write and read every cycle
   Stage 6 delay (32)      1      fakeregfile_32x46   u_fft.u_sram_d6              1 sample           write and read every cycle
   Output buffer           5      fakeram_256x128     u_cp.u_sram_o0 to o4         4 samples          fixed write and read phases
   Twiddles                1      fakeram_256x64      u_fft.u_sram_tw              2 entries          1 read per cycle, ring writes
   ======================  =====  ==================  ===========================  =================  ====================================

Stages 1 to 5 (31 samples) are flip-flops. At W = 16 the upper 32 bits of the
stage 7 word are tied low, and the upper 14 bits of the stage 6 word. The
kit's views of fakeram7_128x64 and of the two register files need the
project's own simulation models, which are kept in tb/macros. Every fakeram
view is typical only, so its timing carries a 10% derate and every figure
that rests on it is an estimate.

=========================
10 Floorplan and clocking
=========================

The design is hardened as one flat level, because the synchronous crossings
lie at SRAM pins spread over the whole macro field and a partition boundary
between them would split their skew across two trees.

The first estimate is 24,808 µm² of macros and about 7,000 µm² of placed
cells. At the starting utilization of 52% the core is about 61,000 µm², or
303 µm by 202 µm at 1.5:1 wide east-west. The core is recomputed from the first
synthesis. The regions follow the data flow from north to east to south:

.. code-block:: text

          north edge: s_axis_* over the grid channels        ul_out_* over pair 3
   +------+----------------------------------------------+------------------+
   |      | G0 ch G4 | G1 ch G5 | G2 ch G6 | G3 ch G7     | IFFT stages      |
   | west |  grid, north row, 84 um                      | 1 to 10, small   |
   | band +----------------------------------------------+ delay-line SRAMs,|
   |      |  loader, feeder, CP reader, rotator,         | twiddle RAM,     |
   |      |  uplink stages A and B, 34 um                | multipliers      |
   |      +----------------------------------------------+                  |
   |      | O0 ch O1 | O2 ch O3 | O4 ch D11 | D12a ch D12b|                  |
   |      |  output buffer, stages 11 and 12, south row  |                  |
   +------+----------------------------------------------+------------------+
          south edge: m_axis_* under O0 and O1              ul_in_* under pair 3

"ch" marks the shared pin channel of a facing pair.

The west band holds the clock entry, the divider cluster, the reset
synchronizers and the ring node. The grid fills the north row, and the output
buffer with the stage 11 and 12 delay lines fills the south row. Macros stand
in facing pairs, the left one mirrored (MY), so that both pin edges face a
shared channel at least 14 µm wide and the taps sit in the channel rows. The
east region holds IFFT stages 1 to 10 in pipeline order from north to south,
with the small delay-line SRAMs, the twiddle RAM beside the W4096 multiplier,
and the multipliers. The output leaves on the south edge under O0 and O1, and
the input arrives on the north edge over the grid channels. Each sample of a
grid word is read from one of two candidate macros, G(k) and G(k+4), so the
two candidates face each other across one channel, where the sample's read
multiplexer stands (DR-17).

The neighbor's uplink bus runs straight through the macro field over pair 3
(G2 and G6, O4 and D11) on M5 and M7, with its two stages in the middle band
beneath it. Its pins hold the same x positions on the north and south edges.

Signals use M1 to M7, and M8 and M9 carry power only. The power grid has cell
rails on M1 and M2 and straps on M8 and M9, joined by via stacks. There is no
supply strap on M3 to M7, so the uplink corridor is crossed only by via
stacks. The block's supply pins are the M9 straps. The SRAMs' M4 supply
stripes are reached by via stacks from M9, and M8 straps over the SRAMs join
the M9 straps. The register files get no M8 strap. Their M4 stripes of the
two nets lie 0.768 µm apart, and an M8 strap over each of them would stand
closer to its neighbour than the 1 µm that the design rule M8.S.8 asks beside
M8 edges of 1 µm or longer. Each of their stripes is joined to M9 by a via
stack wherever an M9 strap crosses it. The grid is built as given in the
table below.

.. table:: Power grid

   ============  ======================================  ========  ===============================  =========================================
   Layer         Use                                     Width     Pitch                            Extent
   ============  ======================================  ========  ===============================  =========================================
   M1, M2        cell rails                              0.018 µm  0.54 µm a net                    cell rows
   M9            straps, VDD and VSS alternating         1.2 µm    5.4 µm a net, 2.7 µm apart       core, a VSS strap centred 2.67 µm inside
                                                                                                    the east core edge
   M8            straps over the SRAMs                   1.6 µm    10.8 µm a net                    SRAMs and their 2 µm halo
   ============  ======================================  ========  ===============================  =========================================

Via stacks run from the M2 rails to M9 wherever an M9 strap crosses a rail,
from the macros' M4 stripes to M9 wherever an M9 strap crosses a stripe, and
from M8 to M9 wherever straps of one net cross. Each via of a stack is one
row of at most four cuts at a 0.114 µm pitch, and the stacks on the register
files have four V5 cuts, against one elsewhere.

The clocks enter on the west edge. The divider cluster stands beside the
clk_core pin. The clk_core and clk_div4 trees run from their entry to two
root buffers on the entry's line, and clk_ring to its one tap (section
11.5). The root of clk_core stands in the corridor's middle band, beside the
uplink fence. Trunk, node and tap buffers are fixed at their sites, and the logic
is legalized around them. Every clock net that drives no register is routed
on M6 and M7, so the wires that cross the uplink bus run on M6. SRAM clock
pins are balanced with the registers that exchange data with them, and each
gated SRAM clock pin hangs below a clock gate of its own.

====================
11 Sizes and margins
====================

11.1 Grid
---------

A half is four 256x128 macros, or 1,024 words of four samples, which holds one
4,096-point symbol. The loader writes only words that hold an active bin, one
per clk_div4 cycle. A 100 MHz NR symbol needs 3,276 / 4 = 819 writes against
the feeder's 1,024 reads, which leaves the loader 205 cycles (20%) of slack.
Without the read-port zero fill the loader would write all 1,024 words and
could never get ahead of the feeder.

11.2 Output buffer
------------------

Five 256x128 macros give 1,280 words, or 5,120 samples, which is one
4,096-point symbol and 1,024 spare samples. The reader passes over a symbol in
N + L samples, at most 4,096 + 352 = 4,448 with the long CP. Its first L
samples are the tail, which is read again at the end, so they free no word.
The 1,024 spare samples take the first L samples of the next symbol without
stalling the IFFT, with 672 to spare at L = 352. After that the main read
frees one word every four samples, so the writer can finish the next symbol
3,072 + L cycles into the read, ahead of the 4,096 + L cycles at which the
reader needs it. The output stream therefore sees no bubble between symbols.
With four macros there would be no spare, and the writer could finish no
earlier than the moment the reader needs the symbol.

11.3 Delay lines
----------------

Every stored value is W bits, so four samples fit a 128-bit word for any W up
to 16 (eight components of 17 or 18 bits would not). A single-port macro with
four samples per word needs one write and one read every four cycles, and one
with two samples per word alternates. The table below gives the word widths at
W = 16.

.. table:: Delay-line words

   =====  =======  ===============  =====  ==================  ====================
   Stage  Samples  Samples a word   Words  Macro               Word bits used
   =====  =======  ===============  =====  ==================  ====================
   12     2,048    4                512    2 × 256x128         128
   11     1,024    4                256    256x128             128
   10     512      2                256    256x64              64
   9      256      2                128    128x64              64
   8      128      2                64     64x64 two-port      64
   7      64       1                64     64x64 two-port      32
   6      32       1                32     32x46 two-port      32
   1-5    31       1                       flip-flops          32
   =====  =======  ===============  =====  ==================  ====================

11.4 Twiddle RAM
----------------

One octant of 512 entries of 16-bit C and S is 16,384 bits, which is one
256x64 macro with two entries a word. The W4096 multiplier needs one entry per
cycle, so the RAM is read in every cycle while symbols run, and software
writes reach it only while the IFFT is idle (Ilheus-IFFT interface, section
7).

11.5 Clock budgets
------------------

The clock tree is built to the budgets below.

.. table:: Clock budgets

   ===============================================================  ======  =====================================================
   Figure                                                           Limit   Budget
   ===============================================================  ======  =====================================================
   clk_core insertion                                               350 ps  340 ps at the clock tree stage
   divided-clock insertion                                          420 ps  380 ps, 125 ps of it from the clk_core pin to the
                                                                            divided root buffers and 255 ps below them
   skew within a domain, leaf registers                             80 ps   60 ps
   skew between clk_core and a divided clock at crossing registers  80 ps   60 ps
   ===============================================================  ======  =====================================================

The limits are the specification's and apply at SS, 0.63 V, 100 °C with 5%
OCV. Hold is also checked at FF. The crossing registers include the SRAM
clock pins of section 6.4.

Each tree is a trunk from its entry to its root buffers, taps, one level
of nodes between them where a clock has more than 64 region roots, and
below each tap the region roots: a copy of a clock gate standing among its
own registers, a buffer over free registers, an SRAM's own buffer, or an
SRAM's own clock gate over that buffer. Copies of a gate never clock an
SRAM. A region root drives leaf buffers of at most 20 sinks within 30 µm.
Delay is added only at a region root whose latest sink is early, one BUFx4
for each 35 ps, so no region passes the latest sink of its clock and the
latest sink's path carries no delay buffer.

The floor of clk_core's insertion is set by the far corners. clk_core
enters at x = 0 µm, y = 110 µm, and its farthest sinks lie near (325, 3)
µm, 432 µm away along the axes. A root off the port's line, or a node that
sends a path out and back, adds to that length, so the root stands on the
port's line at the point where the path east to the farthest region root
and the path back west to the farthest one are equal (x = 181 µm, in the
middle band, y = 88 to 131 µm between the macro rows and their halos). It
is two BUFx24 side by side, one for the inputs west of it and one for
those east of it, fed by one BUFx24 trunk stage of 178 µm at the port. The
region roots are split into the four quarters around the root, and each
quarter into taps by k-means, twenty taps in all in proportion to the
roots, at most a quarter above the mean group size. A quarter with one or
two taps feeds them from the root buffer. Otherwise its taps are grouped
into nodes of at most four, and each node stands on the line from the root
to its taps' centroid where the longest of root hop squared plus tap hop
squared is least and no tap's path is longer than the direct path to the
farthest one. clk_div4 has 61 region roots and takes a tap for about eight
of them, with no nodes.

Every clock net that drives no register is routed on M6 and M7, whose 12.5
and 11.9 Ω a micrometre at minimum width (the kit's RC table, which the flow
reads) against M5's 19.3 Ω make those hops fit, and the trunk and node nets
take twice the spacing at the layers' own width. The kit's rules allow no
even multiple of the minimum width on M6 and M7 (DR-31), and the next
listed width, 160 nm, blocks five to seven tracks, so a hop that needs less
resistance is split by a buffer. No stage after the clock tree changes the
rule (DR-33).

Spare flip-flops join the tree only after its regions, taps and nodes are
fixed, each to an ungated clk_core leaf net within 30 µm that drives at most
18 sinks. A spare flip-flop with no such leaf has its clock pin tied low
(DR-35, integration notes section 10). As regions of their own, R27's 100
spare flip-flops added 50 roots to clk_core's 164.

The table below gives the budget of the latest clk_core sink at SS stage by
stage, from the kit's SS Liberty and the M6 and M7 wire, beside what run
R27 and the trial of run R29 (t13, the structure above on R27's placement)
read at the clock tree stage. All three are arrival times with the
constraints' 5% late derate on placement parasitics. R27's latest sink was
u_rotator.g_step[3].x_shift[8] at (139.5, 93.4) µm, reached through a node
at (98.0, 60.2) µm, and R29's is u_rotator.y_times_5[8] at (46.2, 38.1) µm
in the south-west corner.

.. table:: clk_core latency of the latest sink at SS

   ====================================================  ======  =====  =====
   Stage                                                 Budget  R27    R29
   ====================================================  ======  =====  =====
   port, with the driving cell of the constraints        26      25.8   25.8
   trunk to the root buffers, BUFx24                     72      87.8   72.4
   root buffer to a node, BUFx24, up to 125 µm           68      73.2   68.9
   node to a tap, BUFx16f, up to 100 µm                  58      60.3   59.0
   tap to the region root                                40      53.7   39.7
   delay buffers at the region root                      0       0      0
   clock gate, ICGx4                                     38      36.7   37.2
   leaf buffer, BUFx12, 20 sinks within 30 µm            38      32.8   35.3
   total                                                 340     370.3  338.3
   ====================================================  ======  =====  =====

R27's trunk was a port buffer and a trunk buffer over 198 µm to a root at
(179.2, 130.4) µm. R24's and R27's routed trees read 3 to 4 ps more on
sign-off's parasitics than at their clock tree stage, which the 10 ps
between the 340 ps budget and the limit covers. R30's, built as above, read 312.7
ps, 25.6 ps less. The stage's estimate gives the tree's M6 and M7 wires
0.16 fF/µm, where the extraction reads 0.105 to 0.124 fF/µm, so the
trunk, root and node hops read 5 to 8 ps less and the tap and gate hops
about 3 ps less. The leaf hops, routed on M2 and M3, read about 4 ps more
(R35 record).

The divided clocks start at the divider. Both divider flops take clk_core
from one buffer on the port net, so neither ripples through the other.
Each divider flop's QN drives only its inverter and one buffer toward the
divider's own logic, and the inverter drives only its multiplexer, so that
the leg from the clk_core pin to the clk_div4 multiplexer input reads 127.2
ps and to the clk_div4 multiplexer's buffer 152.9 ps in R29's trial (R24
142.8 and 169.1 ps, budget 125 ps). clk_div2's leg reads 127.4 ps to its
multiplexer input. Below that buffer clk_div4 reads 197.1 ps to its latest
sink (350.0 ps in all) in R29's trial, within the 255 ps of its budget. clk_div2 and clk_ul each serve one
interface in one place and take the tool's own tree. The multiplexers'
bypass inputs are delayed at SS by whole BUFx4 stages to match the divider
leg, so that the trees keep their skew in shift mode, and that delay is
part of the structure, not padding.

The crossings stay inside the balanced tree. No sink is fed from the trunk
ahead of the root, since the serializer's pairing registers lie under O0
and O1 near the port and the grid SRAMs' clock pins are partners of
clk_div4. clk_div2 takes whole BUFx4 stages behind its multiplexer's
buffer, added one at a time on measured arrivals until it is less than
half a stage early against the clk_core registers it exchanges data with.
In the trial of run R29 the clk_core to clk_div4 and clk_core to clk_div2
crossing skews read 37.6 and 31.1 ps in func and 32.6 and 31.0 ps in shift
at global route (DR-34).

On the routed layout of run R30 the grid crossing read 68.1 ps at SS on
sign-off's parasitics: the grid SRAMs' clk_core pins 277.1 to 298.9 ps and
the clk_div4 registers that drive their inputs 331.7 to 345.2 ps. The
patch stage's crossing step therefore delays the grid SRAMs' clock pins
after routing. Each grid SRAM has a macro buffer of its own, and the step
puts whole BUFx4 stages, the cells of the tree's delay chains, ahead of
it, one at a time and timed again after each, while the pin stays under
the drivers' mean arrival less 25 ps and under clk_core's latest register
clock pin. A stage on the SRAM pin itself, whose load is about 25 fF,
would give about 100 ps and is not used. The patch stage's hold steps then
repair hold at FF with the delayed pins, and only the nets on the new
cells are routed again. On run R31 the step added five stages (the SRAMs
at 277 to 282 ps) and left the three at 295 to 299 ps as they were, and
the grid crossing read 50.0 ps in func and 44.9 ps in shift at SS on
sign-off's parasitics, and at most 30.3 ps at TT and FF.

The same step delays the clk_core clock gates whose enable comes from
clk_div4 registers (the four copies of u_grid.u_cg_word). Such a gate takes
the enable at its own CLK pin, above the leaf buffers of its registers, so
it is the earliest clk_core pin of its crossing. A gate whose CLK pin reads
more than the 60 ps budget before its latest clk_div4 source at SS takes
BUFx4 stages ahead of that pin, one at a time and timed after each, until it
is within 40 ps or has taken the room left to the registers behind it,
divided by 1.6 for the routed delay, whichever comes first. That room runs
from the latest of those registers to clk_core's earliest register (the
divider cluster left out) plus 80 ps, or to 350 ps if lower, each less
15 ps. In R41 the three delayed gates stopped at this bound. The own clock check judges the crossing skew at every
register pair between clk_core and the divided clocks, in both directions,
against the 80 ps limit.

11.6 Path budgets
-----------------

The two tightest clk_core paths are the rotator's phase accumulator, a
single-cycle loop of one 32-bit add and one select, and an SRAM read into its
capture register. Their budgets at SS are derived below in picoseconds.

.. table:: Path budgets at SS

   ======================================================  ==============  ==========
   Term                                                    Rotator loop    SRAM read
   ======================================================  ==============  ==========
   clk_core period                                         941.2           941.2
   setup uncertainty, 3%                                   −28.2           −28.2
   launch (clock to output)                                about −65       −240
   capture setup                                           about −20       about −20
   clock skew between launch and capture                   about −10       −60
   left for logic and wire                                 about 818       593
   after the 5% data derate                                about 780       about 565
   ======================================================  ==============  ==========

The SRAM figure is 218 ps typical with the 10% derate for the typical-only
view, so it is an estimate. The rotator loop has about 780 ps for its add and
select, and an SRAM read leaves about 600 ps of logic and wire before the
data derate.

11.7 Static IR drop
-------------------

The specification's limit is 3% of the supply per rail, 21 mV at the typical
0.7 V. By the stated assumptions (4 mW per 256x128, 2.5 mW per 256x64 or
128x64 and 1.5 mW per two-port macro) the macros draw 16 × 4 + 3 × 2.5 +
3 × 1.5 = 76 mW.

The drop is largest at the register files, which draw the most current per
supply stripe. In R12 a 32x46 register file drew 6.0 mW (4.5 mW from its
Liberty view at the workload's activity and the 1.5 mW above), or 8.6 mA a
net over 11 stripes. The M9 straps are fed over their whole length, and the
sign-off solver draws a macro's current from the middle of each supply
stripe. The VDD strap crosses the 32x46 at x = 320.90 µm, 2.33 µm from the
stripes' middle, so each VDD stripe is fed over the path derived in the table
below, at the sign-off resistances (6.3 Ω per V8 cut, 8.2 Ω per V7 or V6 cut,
11.8 Ω per V5 or V4 cut and 0.487 Ω per square of M4).

.. table:: Feed of one register-file VDD stripe

   ====================================================================  ==========
   Element                                                               Resistance
   ====================================================================  ==========
   via stack from M9 to M4, four cuts at each of V8, V7, V6, V5 and V4   11.6 Ω
   M4 stripe from the crossing to its middle, 2.33 µm × 0.096 µm         11.8 Ω
   one stripe                                                            23.4 Ω
   ====================================================================  ==========

The 11 stripes in parallel come to 2.13 Ω, so the VDD drop at the 32x46 is
about 8.6 mA × 2.13 Ω = 18.3 mV, or 2.6% of the supply. The VSS strap
crosses 0.37 µm from the middle, so VSS drops about 10.5 mV (1.5%). With a
single V5 cut each stripe would be 32.2 Ω, and the VDD drop 3.6%, so the
four-cut V5 is needed. The 64x64 register files are crossed by one VDD strap
1.19 µm from their middle and by two VSS straps, and stay below 9 mV.
