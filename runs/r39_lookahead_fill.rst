.. ------------------------------------------------------------------------------
.. r39_lookahead_fill.rst   Loader drop while the lookahead fills
.. ------------------------------------------------------------------------------

#########################################
R39 Loader drop while the lookahead fills
#########################################

The interface, section 2.3, has the loader hold the next eight commands and
drop only a packet that equals none of them. In release 1.3 the drop was
decided on a packet's first beat against the commands held at that moment,
however few. The scheduler issues a command about every 25 clk_div4 cycles
(the search over eight slots and the bit-serial precompensation product), so
after run rises or a core reset the lookahead takes about 200 cycles to fill.
A packet of entry 1 to 7 sent at once was dropped against command 0,
packet_dropped was set, and the next packet ended the resync, so the dropped
packet's own command left as a zero symbol.

Runs were made on the RTL and bench of 0658680 with Verilator 5.046 and the
machine's ``signoff`` command (1.6d). The command lines were:

.. code-block:: text

   make lookahead-tests THREADS=4
   signoff run signoff/ilheus_ifft.toml --only design,bench -j 6 --out build/signoff/tb_lookahead
   signoff run signoff/ilheus_ifft.toml --only coverage,mutants -j 6 --out build/lookahead/function

1 Fix
=====

The scheduler gives cmd_more, high while CONTROL.run is 1 (as clk_div4 sees
it) and a slot is enabled, the condition under which every search finds a
slot. In ifft_loader the no-match drop outside resync becomes
``pending_count_q[3] || !cmd_more``. While it is low the packet waits in the
two-entry beat buffer, s_axis_tready falls, and the decision is taken again
in each cycle. A packet that matches a held entry loads or pops heads at
once as before, and with run at 0 or no slot enabled the held commands are
the only ones. Resync compares with the head only and is unchanged. The
interface, section 2.3, states the wait.

2 Test
======

test=lookahead replaces the plain reset_ul run, since sign-off takes 12 runs
and reset_ul still runs with +zero_delay_order. Each case starts from a core
reset, commits its own slots, and sends its packets back to back from the
first clk_div4 cycle after run is written, or after a core reset released
with run set. The cases are written by tests/cases/lookahead/gen_lookahead.py
from the model at IFFT_WIDTH 14, and every output beat and STATUS are
compared as in the other data runs.

.. table:: Cases of test=lookahead

   ====================  =====================  ===============================  ===================================
   Case                  Slots                  Packets (command numbers)        Expected
   ====================  =====================  ===============================  ===================================
   entry1_slots2         2                      1, 2                             entry 1 loads, symbol_lost
   entry2_slots7         7                      2, 3                             entry 2 loads, symbol_lost
   entry3_slots1         1 (2,048 points)       3, 4                             entry 3 loads, symbol_lost
   entry4_slots8         8 (design-case mix)    4, 5                             entry 4 loads, symbol_lost
   entry5_slots4         4                      5 (tuser 0x21, 5 beats) to 8     entry 5 loads, symbol_lost
   entry6_slots3         3, one muted           6, 8                             muted commands without symbol_lost
   entry7_slots5         5, mixed sizes         7, 8                             entry 7 loads, symbol_lost
   reset_entry7_slots6   6, after core reset    7, 8                             entry 7 loads, symbol_lost
   reset_entry1_slots1   1, after core reset    1, 2                             entry 1 loads, symbol_lost
   drop_full_slots2      2                      8, then 0                        8 waits for eight held, is dropped
   drop_stopped_slots1   1, run cleared         0, 1, 2, 9, 3                    9 dropped against the 5 held
   ====================  =====================  ===============================  ===================================

The expected output of drop_stopped_slots1 is the model's without packet 9,
with packet_dropped set, because the model keeps its lookahead full whatever
run holds.

3 Results
=========

``make lookahead-tests`` applies tests/cases/lookahead/release_1_3_loader.patch
(the drop on the held commands) to a copy of the RTL and runs the lookahead
run alone on both copies. It took 2 min 32 s.

.. code-block:: text

   ERROR at 20401.330 ns: lookahead/entry1_slots2: STATUS 030 once the packets were taken, expected symbol_lost 1 and packet_dropped 0
   PASS: the lookahead test rejects release 1.3's loader
   PASS: release 1.3 drops the packet in all 9 entry cases and passes the 2 drop cases
   PASS  bench        6 of 6 items passed, 68 s
   PASS: the lookahead test passes on the mended loader

On the whole bench the design check passed 14 of 14 items and the bench 17
of 17 (12 runs, 30.2 s of simulation, the lookahead run 5.0 to 5.8 s).
Coverage read 98.7% of lines and 98.1% of branches, and the mutants check
caught 29 of 30 and 19 of 20 with the survivors of release 1.2 (3 and 94).

4 Not checked
=============

* The bench runs at IFFT_WIDTH 14 only. The generator can write cases at 16,
  and none was run here; run R40 ran them at 16 with ``make
  lookahead-width16`` (R40 record, section 6).
* The test does not look at s_axis_tready while a packet waits, and no case
  has run set with no slot enabled.
* The reset and stopped cases allow 1,000 clk_div4 cycles for eight commands
  to be issued. A much slower scheduler would fail them, not pass them.
