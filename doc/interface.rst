#####################
Ilheus-IFFT interface
#####################

This document specifies what is seen at the ports and registers of
ilheus_ifft. The data path, its arithmetic, the clocks and the resets are
specified in the Ilheus-IFFT specification, which this document cites by
section.

This document covers release 1.4. Releases 1.2 and 1.3 have the same ports,
registers and port budgets. They differ from release 1.4 only in when the
loader drops a packet (section 2.3) and, in release 1.2, in how a ring reset
acts on the twiddle request (section 7). A statement that applies to some
releases only names them.

========
1 Ports
========

1.1 Port list
-------------

The ports are listed below in the order of the module header. The only
parameter, IFFT_WIDTH (14 to 16, default 14), changes no port. Every output
port is driven directly by a flip-flop. clk_div2 and clk_div4 are made inside
the block and are not ports, and their edges are fixed by sync_in (section 8).

.. table:: Ports

   ==============  =========  =====  ==========  ===================================================================
   Port            Direction  Width  Clock       Meaning
   ==============  =========  =====  ==========  ===================================================================
   clk_core        in         1                  core clock, 1.0625 GHz, also the source of clk_div2 and clk_div4
   clk_ring        in         1                  register ring clock, 100 MHz, asynchronous
   clk_ul          in         1                  uplink clock, 491.52 MHz, asynchronous
   core_rst_n      in         1      async       reset of the clk_core, clk_div2 and clk_div4 domains, active low
   ring_rst_n      in         1      async       reset of the clk_ring domain, active low
   ul_rst_n        in         1      async       reset of the uplink pipeline, active low
   sync_in         in         1      clk_core    chip-wide sync pulse for the dividers (section 8)
   ring_in_valid   in         1      clk_ring    ring word valid, from the previous node
   ring_in_data    in         32     clk_ring    ring word, from the previous node
   ring_out_valid  out        1      clk_ring    ring word valid, to the next node
   ring_out_data   out        32     clk_ring    ring word, to the next node
   s_axis_tvalid   in         1      clk_div4    input beat valid
   s_axis_tready   out        1      clk_div4    input beat ready
   s_axis_tdata    in         128    clk_div4    four resource elements (section 2.1)
   s_axis_tlast    in         1      clk_div4    last beat of a symbol's packet
   s_axis_tuser    in         8      clk_div4    slot and symbol index, read from a packet's first beat
   m_axis_tvalid   out        1      clk_div2    output beat valid
   m_axis_tready   in         1      clk_div2    output beat ready
   m_axis_tdata    out        64     clk_div2    two time-domain samples (section 3)
   m_axis_tlast    out        1      clk_div2    last beat of a symbol, CP included
   m_axis_tuser    out        8      clk_div2    slot and symbol index, on every beat
   ul_in_valid     in         1      clk_ul      uplink word valid, from the front end
   ul_in_data      in         256    clk_ul      uplink word, from the front end
   ul_out_valid    out        1      clk_ul      uplink word valid, two clk_ul cycles later
   ul_out_data     out        256    clk_ul      uplink word, two clk_ul cycles later
   scan_mode       in         1      static      1 bypasses the dividers for scan
   scan_en         in         1      static      scan shift enable and clock-gate test enable, 0 in func
   scan_in         in         16     shift       scan chain inputs
   scan_out        out        16     shift       scan chain outputs, tied low until the chains are stitched
   ==============  =========  =====  ==========  ===================================================================

1.2 Port timing
---------------

The budgets below are delays outside the block, counted from the mean clock
arrival at the port registers. Every input is driven by BUFx2_ASAP7_75t_L and
every output drives 10 fF. In shift the functional ports keep their budgets
against the 100 MHz clocks.

.. table:: Port budgets and edges

   ==============  ==========================  =====  ==========================================
   Interface       Ports                       Edge   Budget
   ==============  ==========================  =====  ==========================================
   Clocks, resets  clk_*, \*_rst_n             west
   Sync            sync_in                     west   input 0.47 ns
   Ring            ring_in_*, ring_out_*       west   4.5 ns each way
   Input stream    s_axis_*                    north  input 1.9 ns, s_axis_tready output 1.7 ns
   Output stream   m_axis_*                    south  output 0.75 ns, m_axis_tready input 0.85 ns
   Uplink in       ul_in_*                     south  input 1.0 ns
   Uplink out      ul_out_*                    north  output 1.0 ns
   Scan            scan_*                      east   3.0 ns each way, shift only
   ==============  ==========================  =====  ==========================================

The uplink pins hold the same x positions on the south and north edges.

===============
2 Input stream
===============

2.1 Beats and packets
---------------------

The input stream carries the active resource elements of one symbol as one
packet. A packet runs from the first beat after a tlast, or the first beat
after core reset, up to and including the beat with tlast. Beat j of a packet
carries resource elements 4j to 4j + 3, laid out as below.

.. table:: s_axis_tdata

   ========  ================  ================
   Bits      Lane              Contents
   ========  ================  ================
   31:0      0                 element 4j
   63:32     1                 element 4j + 1
   95:64     2                 element 4j + 2
   127:96    3                 element 4j + 3
   ========  ================  ================

Each lane holds I in its bits [15:0] and Q in its bits [31:16], two's
complement. The bins that the elements go to are given in the Ilheus-IFFT
specification, section 4.2.

The tuser of a packet's first beat names the symbol, as below. The tuser of
the later beats is ignored.

.. table:: s_axis_tuser and m_axis_tuser

   =====  ============  =============================================================
   Bits   Field         Range
   =====  ============  =============================================================
   7:5    slot          0 to 7
   4:0    symbol        index in the subframe, 0 to 2 × symbols_per_half − 1 (0 to 27
                        at size 1 and 0 to 13 at size 0 with the usual settings)
   =====  ============  =============================================================

2.2 Handshake
-------------

A beat is transferred at a clk_div4 rising edge at which s_axis_tvalid and
s_axis_tready are both 1. The AXI4-Stream rules apply: once tvalid is 1, the
sender holds tdata, tlast and tuser until the transfer. s_axis_tready is a
register output. It is 0 while the clk_div4 domain is in reset, and it can be
0 in other cycles, for example while the grid half that the loader needs is
still being read. The loader takes beats into a two-beat input buffer, and
s_axis_tready falls when that buffer is full. While the loader holds no
command, it therefore takes at most two beats and then holds s_axis_tready
low.

2.3 Packet matching
-------------------

The loader holds the next eight commands in issue order, the head and seven
after it. Commands of a muted slot (active count 0) expect no packet. A muted
command that reaches the head is handed over as an all-zero symbol before any
packet is compared, and without setting symbol_lost. The comparisons below
skip muted commands, but they still count among the eight, and in resync they
do not count as removals. For the other commands, the received count R of a
symbol is 4 × (beats accepted in its packet), capped at the active count A.
The cases are given below.

.. list-table:: Packet matching
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Outcome
     - Status bit
   * - First beat's tuser equals the head's slot and symbol
     - The packet loads into the head.
     -
   * - It equals entry i (1 to 7) instead
     - Entries 0 to i − 1 leave as zero symbols, and the packet loads into
       entry i.
     - symbol_lost
   * - It equals none of the eight
     - The packet is dropped up to its tlast, and the loader enters resync.
     - packet_dropped
   * - Next packet in resync
     - It is compared with the head. Commands are removed from the head as
       zero symbols, one at a time, until one matches (the packet then loads
       into it), for up to 224 removals. A packet that has not matched after
       224 removals is dropped, and resync continues with the following
       packet.
     - symbol_lost, and packet_dropped for a packet dropped in resync
   * - tlast before beat A / 4 (short symbol)
     - R = 4 × beats. The missing bins are zero.
     - short_symbol
   * - Beats after beat A / 4 (long symbol)
     - The beats up to tlast are accepted and discarded, and R = A.
     - long_symbol

A packet is compared with all eight entries only when eight commands are
held. While fewer are held and the scheduler can issue more (CONTROL.run at 1
and a slot enabled), a packet that equals none of the held commands waits,
with s_axis_tready low once its first two beats are buffered, until it equals
an entry or eight are held. This happens after run rises and after a core
reset, when the lookahead fills at about one command per 25 clk_div4 cycles.
With run at 0 or no slot enabled, the held commands are the only ones.
Releases 1.2 and 1.3 decide the drop against the commands held at the
packet's first beat, however few, so a packet of lookahead entry 1 to 7 sent
at once after run rises or a core reset can be dropped.

A zero symbol is a full symbol of zeros. It keeps its command's slot, symbol
index, CP length and place in the output order. Which beats restart the flush
timer is given in the Ilheus-IFFT specification, section 8.

================
3 Output stream
================

Each beat carries two consecutive output samples, the earlier one first. The
samples are the rotator output of the Ilheus-IFFT specification, section 4.7.

.. table:: m_axis_tdata

   ======  ====================================
   Bits    Contents
   ======  ====================================
   15:0    I of the earlier sample
   31:16   Q of the earlier sample
   47:32   I of the later sample
   63:48   Q of the later sample
   ======  ====================================

m_axis_tuser has the layout of s_axis_tuser and holds the symbol's slot and
index on every beat. m_axis_tlast marks the last beat of each symbol, CP
included. N + L is always even, so a symbol fills whole beats, and it leaves as
(N + L) / 2 beats that start with the CP. Symbols leave in the order in which
their commands were issued, zero symbols included. Fillers never appear.

A beat is transferred at a clk_div2 rising edge at which m_axis_tvalid and
m_axis_tready are both 1. While tvalid is 1 and tready is 0, tdata, tlast and
tuser hold. m_axis_tvalid is 0 while the clk_div2 domain is in reset, and the
beats that can still leave after core_rst_n falls are given in the
Ilheus-IFFT specification, section 7.1. No beat is lost under any pattern of
m_axis_tready. Long backpressure fills the output buffer and stops the IFFT,
and then lowers s_axis_tready, without deadlock.

===============
4 Register ring
===============

4.1 Words and frames
--------------------

A ring word is a valid bit and 32 data bits. The node forwards every word from
ring_in to ring_out exactly one clk_ring cycle after it arrives, changed only
as section 4.2 says. A frame is a header word, a data word in the next cycle
and then at least one idle cycle (valid 0) before the next header, so a node
can receive a frame every three cycles.

The header fields are given below.

.. table:: Header word

   ======  =======  ========================================
   Bits    Field    Meaning
   ======  =======  ========================================
   31      done     1 once a node has taken the frame
   30:24   hop      nodes still to pass before the target
   23      read     1 for a read, 0 for a write
   22:10            0
   9:0     address  word address (section 5)
   ======  =======  ========================================

4.2 Hop count
-------------

A node treats a header as follows:

* done = 0 and hop = 0: the node takes the frame and forwards the header with
  done = 1.
* done = 0 and hop > 0: the node forwards the header with hop − 1.
* done = 1: the node forwards the header unchanged.

For a taken write frame, the data word is written to the register and
forwarded unchanged. For a taken read frame, the forwarded data word is
replaced by the register's value. The data word of a frame that is not taken
passes unchanged. A frame that returns to the sender with done = 0 was taken
by no node.

4.3 Reset and framing
---------------------

While ring reset is asserted, ring_out_valid is 0, so words that arrive are
not forwarded. After reset (and at power-up) the node forwards words unchanged
without decoding them until it has seen one idle cycle. An idle cycle seen
while the node is still in reset counts. An idle cycle always returns the
decoder to waiting for a header, so a header that is followed by an idle cycle
instead of a data word is abandoned.

The ring master must keep the ring idle from the fall of ring_rst_n until 3
clk_ring cycles after it rises. A node in reset drops words, and a node that
is waiting for its idle cycle passes a frame on without decrementing its hop
count, so a frame addressed beyond that node would be taken one node too far.

clk_core must also run from the fall of ring_rst_n until 4 clk_ring cycles
after it rises. The twiddle request logic samples the ring reset in clk_core
(section 7), and its mask falls within 4 clk_ring cycles of the rise. If
clk_core stops before then, the mask can stay high, and a twiddle write made
before clk_core restarts would be lost. Release 1.2 has no such rule.

============
5 Registers
============

5.1 Map
-------

Addresses are word addresses. Addresses and register bits that are not listed
read 0, and writes to them are ignored. The registers are listed below, with c
the slot number (0 to 7).

.. table:: Register map

   ==========  =================  ======  ===========  ====================================================
   Address     Name               Access  Reset        Contents
   ==========  =================  ======  ===========  ====================================================
   0x000       ID                 RO      0x1FF7_0001  identification
   0x001       CONTROL            RW      0            run and commit (section 5.2)
   0x002       STATUS             W1C     0            sticky status bits (section 5.3)
   0x003       FLUSH_TIMEOUT      RW      none         [15:0] filler timeout in clk_div4 cycles
   0x004       TWIDDLE_INDEX      RW      0            [8:0] entry of the next TWIDDLE_DATA write
   0x005       TWIDDLE_DATA       WO      none         [15:0] C, [31:16] S of entry TWIDDLE_INDEX, reads 0
   0x010 + 8c  SLOT_CONFIG(c)     RW      none         slot configuration (section 5.2)
   0x011 + 8c  SLOT_CP(c)         RW      none         CP lengths (section 5.2)
   0x012 + 8c  SLOT_SCALING(c)    RW      none         [11:0] scale bit of stage s in bit s − 1
   0x013 + 8c  SLOT_RAMP_STEP(c)  RW      none         [31:0] ramp step per output sample, 2^−32 turn
   0x014 + 8c  SLOT_PHASE_INC(c)  RW      none         [31:0] phase increment per carrier sample, 2^−32 turn
   ==========  =================  ======  ===========  ====================================================

The slot registers (0x010 to 0x04C) and FLUSH_TIMEOUT are the descriptor
registers. They have no reset, so software writes them before the first
commit. They take effect only through a commit (section 6). The scale bits,
ramp step and phase increment are used as the Ilheus-IFFT specification,
sections 4.5, 4.7 and 5, define them.

5.2 Fields
----------

The fields of CONTROL are given below.

.. table:: CONTROL

   =====  ======  ======  ======================================================================
   Bit    Field   Access  Meaning
   =====  ======  ======  ======================================================================
   0      run     RW      1 lets the scheduler issue commands. Reset 0.
   1      commit  W1S     writing 1 starts a commit, and the bit reads 1 while a commit is pending (section 6)
   =====  ======  ======  ======================================================================

The fields of SLOT_CONFIG and SLOT_CP are given below. N is the slot's
size in points.

.. table:: SLOT_CONFIG and SLOT_CP

   ===========  =====  ================  =================================================================
   Register     Bits   Field             Meaning
   ===========  =====  ================  =================================================================
   SLOT_CONFIG  0      enable            1 lets the slot issue commands
   SLOT_CONFIG  1      stream            antenna stream, informative only
   SLOT_CONFIG  2      size              0: 2,048 points at 15 kHz, 1: 4,096 points at 30 kHz
   SLOT_CONFIG  3      lte_dc            1 keeps the DC bin at zero (LTE)
   SLOT_CONFIG  12:8   symbols_per_half  symbols per half-subframe, 1 to 16, normally 7 at size 0 and 14 at size 1
   SLOT_CONFIG  27:16  active_count      active elements A, a multiple of 4, 0 to N − 4
   SLOT_CP      9:0    cp_normal         normal CP length, a multiple of 4, 0 to 1,020
   SLOT_CP      25:16  cp_long           long CP length for the first symbol of each half-subframe, a multiple of 4, 0 to 1,020
   ===========  =====  ================  =================================================================

Software must keep every enabled slot within these ranges and within the rule
of the Ilheus-IFFT specification, section 5, that the symbol durations of a
slot add up to one subframe. Any other value gives undefined behaviour.

5.3 Status
----------

Each STATUS bit is sticky in the domain that sets it and reaches clk_ring
through ifft_sync_bit. The bits are given below, and bits 31:10 read 0.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 6 22 50 22

   * - Bit
     - Name
     - Set when
     - Domain, cleared by reset of
   * - 0
     - sync_error
     - A sync pulse outside core reset finds the divider off its phase
       (section 8).
     - root cluster, core
   * - 1
     - twiddle_collision
     - A twiddle word is discarded (section 7). In release 1.2 a ring reset
       can also set it.
     - clk_core, core
   * - 2
     - ifft_saturation
     - sat_W clamps in a multiplier or butterfly.
     - clk_core, core
   * - 3
     - rotator_saturation
     - sat16 clamps in the rotator.
     - clk_core, core
   * - 4
     - symbol_lost
     - A command that expects a packet leaves as a zero symbol because a
       packet matched a later command, in the lookahead or in resync
       (section 2.3).
     - clk_div4, core
   * - 5
     - packet_dropped
     - A packet is dropped (section 2.3).
     - clk_div4, core
   * - 6
     - short_symbol
     - A packet ends before A / 4 beats.
     - clk_div4, core
   * - 7
     - long_symbol
     - A packet has beats after beat A / 4.
     - clk_div4, core
   * - 8
     - write_during_commit
     - A descriptor register write is discarded (section 6).
     - clk_ring, ring
   * - 9
     - filler_started
     - A filler symbol starts (Ilheus-IFFT specification, section 8). It
       stays clear while the input stream delivers symbols in time.
     - clk_div4, core

A write of 1 to a bit drives that bit's clear level high for four clk_ring
cycles. The level crosses to the source domain through ifft_sync_bit and holds
the sticky bit clear there. A set and a clear that meet in one source cycle
are resolved in favor of the clear, so an event that occurs while the clear
level is high in the source domain is not kept. Bit 8 is held in clk_ring and
is cleared by the write itself. The clear level has fallen in every source
domain 8 clk_ring cycles after the data word of the clearing write, and an
event after that is kept. A read frame whose header arrives 8 or more clk_ring
cycles after that data word returns the cleared value, unless a later event
has set the bit again. A bit that is set appears in STATUS after the two-flop
synchronizer, within three clk_ring cycles. After a ring reset, a read whose
header arrives before the fifth clk_ring edge after ring_rst_n rises may
return 0 for bits set in their source domains.

==========
6 Commit
==========

A commit copies all descriptor registers into the scheduler's clk_div4
shadows at once. Writing CONTROL.commit = 1 raises the request of a
four-phase handshake, which crosses into clk_div4 through ifft_sync_bit. When
the scheduler sees the request it copies every descriptor register in one
clk_div4 cycle and raises the acknowledge, which crosses back the same way.
The ring node drops the request when it sees the acknowledge, and the
scheduler drops the acknowledge when it sees the request low. The commit stays
pending, and CONTROL.commit reads 1, until the synchronized acknowledge has
fallen in clk_ring. If CONTROL is written while a commit is pending, its
commit bit is ignored, and run is written.

A commit is taken between commands. Commands already issued keep their
parameters, and only commands issued after the copy use the new ones. A
commit taken while run is 0 also restarts the schedule (Ilheus-IFFT
specification, section 5). The shadows have no reset and keep their contents
over a core reset, and after power-up they are undefined until the first
commit, so software commits after power-up before it sets run.

While a commit is pending, a write to a descriptor register is discarded and
sets write_during_commit. A reset of either side returns its half of the
handshake to idle. A commit written while the core is in reset stays pending
until the core is released and then is taken.

==================
7 Twiddle table
==================

The W4096 and W2048 twiddles come from a RAM that software loads over the
ring with the table T of the Ilheus-IFFT specification, section 4.4. The RAM
is undefined until it is loaded, so it must be loaded before run is first set.
The other twiddle tables are constant.

To load the table, software writes TWIDDLE_INDEX = 0 and then writes
TWIDDLE_DATA 512 times, for e = 0 to 511 in order, with C_e in bits [15:0]
and S_e in bits [31:16]. Each TWIDDLE_DATA write increments TWIDDLE_INDEX
modulo 512. A write at an even index stores the entry in a holding register. A
write at an odd index e sends the 64-bit word {entry e, holding register} to
RAM word e >> 1, so it pairs with the last even entry written, whichever index
that was.

The ring node holds the word and its 8-bit address in registers without reset
and toggles a request, which clk_core synchronizes and acts on within four
clk_core cycles. The next odd entry comes at least two frames (six clk_ring
cycles) later, so frames can follow one another at the full rate with no
acknowledge. A full load takes 513 frames, or 1,539 clk_ring cycles.

A word is written to the RAM only if run, as seen in clk_core, is 0 and the
IFFT holds no symbol other than fillers. Otherwise it is discarded and
twiddle_collision is set, and TWIDDLE_INDEX still increments. The write path
is outside the core reset and runs on ungated clk_core, so every word that
clk_core takes while the core is in reset is written, whatever CONTROL.run
holds.

The request toggle is cleared by ring reset, and the request logic in clk_core
masks the change that this makes to the toggle. A ring reset writes no twiddle
word and sets no STATUS bit, and software needs no clear after it. Every
TWIDDLE_DATA write is still acted on exactly once, including one whose data
word the node takes at the clk_ring edge at which its ring reset takes effect
(the second edge after ring_rst_n falls, or the third). The mask samples the
ring reset in clk_core, which is why clk_core must run through every ring
reset (section 4.3). A ring reset made while clk_core is stopped is not seen
by the mask, and when clk_core restarts, the request synchronizer takes the
cleared toggle as a request, as in release 1.2.

Release 1.2 has no mask. There a ring reset while the toggle is 1 makes
clk_core see one more request, which rewrites the held word with the value
it already holds, or sets twiddle_collision if run is still set in clk_core
or a symbol is inside the IFFT (Ilheus-IFFT specification, section 7.2).
After a ring reset, software must therefore clear twiddle_collision before
it relies on that bit.

==============
8 Sync input
==============

sync_in is captured by a clk_core leaf flip-flop, like every other port, and
passes from it to the root cluster's sampler one cycle later. E0 is the
clk_core rising edge at which the leaf flip-flop first captures 1. A pulse is
1 for at least one clk_core cycle, and a longer pulse counts from its first
cycle.

During core reset, as the root cluster's own two-flop sampler of core_rst_n
sees it, a pulse loads the divider so that clk_div4 and clk_div2 both rise at
clk_core edge E0 + 4, and then every four and two edges. Each pulse during
reset loads the divider, so the last one sets the phase. The cluster sees the
reset two or three clk_core edges after core_rst_n falls.

Outside reset, a pulse is checked. At edge E0 + 4 the divider must be at a
clk_div4 rising edge. If it is not, sync_error is set and the phase is not
moved, because a phase step would shorten a divided cycle.

Integration must pulse sync_in at least once during every core reset, at
least 4 clk_core cycles after core_rst_n falls and at least 8 clk_core cycles
before it rises. The divided clocks then rise at clk_core edges E0 + 4 + 4k
(clk_div4) and E0 + 4 + 2k (clk_div2), and the neighbors, or a testbench,
drive s_axis_* and sample m_axis_* on clocks with those edges.

Rising edges of sync_in during a core reset must be at least 3 clk_core
cycles apart. The rule covers every pulse whose E0 lies between the first
clk_core edge after core_rst_n falls and the first edge after it rises, which
is the span in which the root cluster can count a pulse in reset. A load puts
the divider two edges ahead of a common rising edge, whatever state it held,
so a second load two edges after the first withdraws that rising edge.
Pulses 2 cycles apart therefore hold clk_div4 low for as long as they last,
and the clk_div4 domain enters reset only after they stop. With pulses at
least 3 cycles apart, clk_div4 rises at most 6 clk_core cycles after its
previous rising edge, which the reset length of the Ilheus-IFFT
specification, section 7.3, allows for.

A chip-wide sync pulse is periodic. Two pulses that a neighbor's divider
accepts without sync_error are a whole number of clk_div4 periods apart, at
least 4 clk_core cycles, so a sync source that already serves the neighbors
meets the rule.

==========================
9 Uplink pass-through
==========================

The neighbor's uplink bus passes through exactly two clk_ul register stages.
The word that the block samples on ul_in_valid and ul_in_data at clk_ul edge
k is on ul_out_valid and ul_out_data at edge k + 2. There is no handshake. The
valid bits are cleared by uplink reset, and the data registers have no reset,
so ul_out_data has meaning only while ul_out_valid is 1. Words that arrive
during uplink reset are lost. The core and ring resets do not affect the
uplink.

=======
10 Scan
=======

scan_mode and scan_en are static in functional mode, where both are 0. In
shift both are 1, the dividers are bypassed so that every core-family register
runs on clk_core, and clk_core, clk_ring and clk_ul run at 100 MHz. scan_en is
also the test enable of every clock gate. Chain i runs from scan_in[i] to
scan_out[i], and each chain stays within one clock group, as below, so no
lockup latch is needed.

.. table:: Scan chains

   ========  ======================================
   Chains    Registers
   ========  ======================================
   0 to 12   clk_core, clk_div2 and clk_div4
   13, 14    clk_ring
   15        clk_ul
   ========  ======================================

The root cluster of the divider (Ilheus-IFFT specification, section 6.2) is
not on any chain. scan_out is tied low until the chains are stitched.

=========================
11 Start-up and stopping
=========================

A normal start-up runs as follows:

#. Hold core_rst_n and ring_rst_n low with clk_core and clk_ring running, for
   at least the minimum lengths of the Ilheus-IFFT specification, section 7.3,
   and pulse sync_in during the core reset as section 8 says.
#. Release ring_rst_n, and keep the ring idle until 3 clk_ring cycles after
   the release (section 4.3).
#. Load the twiddle table (section 7), before or after core_rst_n is
   released, with run at 0.
#. Write FLUSH_TIMEOUT and the slot registers, write CONTROL.commit = 1 and
   wait until CONTROL.commit reads 0.
#. Write CONTROL.run = 1, and send packets in the order of the commands.

Clearing run stops the scheduler from issuing new commands. Commands already
in the loader's lookahead stay there and are matched against later packets,
and symbols already handed over continue to the output. Setting run again
restarts the schedule at symbol 0 while the held commands are still in the
lookahead, so a clean restart needs a core reset.

clk_core may be stopped outside a core reset and outside the span of section
4.3, and the clk_core, clk_div2 and clk_div4 domains then hold their state.
While it is stopped, a commit stays pending, a STATUS clear of bits 0 to 7
and 9 can be lost, and at most one TWIDDLE_DATA write at an odd index may be
made. A second one returns the request toggle to its old value, and both
words are lost.

===========================
12 Contention and ordering
===========================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table:: Contention and ordering
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Loader writes and feeder reads of the grid
     - They never share a half. The loader writes a half only while the
       feeder is not reading it, and hands a symbol over when its packet has
       ended.
   * - IFFT writes and CP reads of the output buffer
     - They use fixed phases of the clk_div4 cycle and never meet on a macro
       port. The reader starts a symbol only after its last word is written,
       and the writer never overwrites a word before its last read.
   * - Twiddle write and IFFT twiddle reads
     - Outside core reset, the write is taken only while run is 0 and no
       symbol other than a filler is in the IFFT. Otherwise it is discarded
       and sets twiddle_collision (section 7).
   * - Descriptor register write while a commit is pending
     - The write is discarded and sets write_during_commit.
   * - Commit write while a commit is pending
     - Its commit bit is ignored, and run is written (section 6).
   * - Commit and symbols in flight
     - Commands already issued keep their parameters.
   * - One CONTROL write that sets both run and commit
     - run and the commit request cross through separate synchronizers, so
       their order is free. Software commits first and sets run after
       CONTROL.commit reads 0.
   * - sync_in pulse outside core reset
     - The phase is checked and never moved. A mismatch sets sync_error.
   * - A read and a write of one register in two frames
     - Frames are serial, so they act in ring order. A read returns the
       value written by any earlier frame.
   * - Set and clear of one STATUS bit
     - The clear wins in the cycle where they meet, and an event while the
       clear level is high in the source domain is not kept (section 5.3).
   * - TWIDDLE_INDEX and TWIDDLE_DATA writes
     - They act in frame order.
   * - Core reset during ring traffic
     - The ring keeps working. STATUS bits 0 to 7 and 9 read 0 once the
       reset has cleared them, twiddle words are written, and a commit stays
       pending until the core is released.
   * - Ring reset during core traffic
     - run falls to 0 and no new command is issued once it has crossed.
       Symbols already issued continue. A commit in progress leaves the
       shadows holding either the old or the new set whole.
   * - Ring reset while the twiddle request toggle is 1
     - Nothing is written and no STATUS bit is set, provided clk_core runs
       through the reset (section 7). In release 1.2 clk_core sees one more
       request, and the held word is written again or twiddle_collision is
       set.
   * - Ring reset that falls during a TWIDDLE_DATA frame
     - A data word that the node takes up to the clk_ring edge at which the
       ring reset takes effect counts as a write, and except in release 1.2
       its word is written or refused once, as section 7 says. A later data
       word is not decoded. Either way, TWIDDLE_INDEX returns to 0.
   * - Uplink reset, and the other resets during uplink traffic
     - The uplink and the other domains do not affect one another.
   * - s_axis beat transferred after core_rst_n falls but before the
       clk_div4 reset acts
     - The beat is discarded with the loader state.
   * - Flush timer expiring as the next symbol's beats arrive
     - Their order is free. A filler may start, which changes only the
       timing of the output, never its samples.
