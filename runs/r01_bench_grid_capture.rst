.. ------------------------------------------------------------------------------
.. r01_bench_grid_capture.rst   First testbench run on the full RTL
.. ------------------------------------------------------------------------------

#####################################
R01 First testbench run on the RTL
#####################################

Run: ``signoff run signoff/ilheus_ifft.toml --only bench`` on the first complete
RTL, before commit 5ab9ec9.

1 What failed
=============

Every data run failed from the first output beat, while tuser, tlast, the
number of beats and the zero symbols of the errors case were right:

.. code-block:: text

   fail run/test=workload: BENCH FAIL (stopped after 10 errors), after: ERROR at
   27950.552 ns: workload m_axis beat 0 (symbol 0): expected tlast 0 tuser 00
   tdata fb9e03d4fd3c02da, got tlast 0 tuser 00 tdata ffc8ff7cfdc9fdd7

2 Diagnosis
===========

A probe of the short case in a scratch build compared the samples entering the
IFFT with the model's bit-reversed bins. The 848 masked bins were right and all
1,200 active bins were random. The grid enables each macro for one clk_core
cycle (core_phase 2) and captured the read word with a clk_div4 flop at the
following clk_div4 edge. The kit's macro model drives its output undefined at
every clock edge without enable, and in zero-delay simulation clk_div4 (a flop
output of the divider) rises after the clk_core edge has already updated the
macro. The capture therefore took the undefined word, which Verilator fills
with random values. In silicon the macro's clock-to-output delay hides the
race, but gate-level simulation has the same zero-delay order.

3 Fix
=====

The grid's current-word register moved to a gated clk_core, loaded at the edge
that ends core_phase 3 (the same edge as before). Both sides of the capture are
now on clk_core, so the macro output is sampled before it changes.

4 Result
========

The table gives the bench before and after the fix.

=================  ==============  ==============
Figure             Before          After
=================  ==============  ==============
Runs passing       0 of 11         11 of 11
bench_ifft_msps    not valid       987.2
bench_mixed_msps   not valid       982.9
=================  ==============  ==============

Not checked in this run: coverage, mutants and gate-level simulation.
