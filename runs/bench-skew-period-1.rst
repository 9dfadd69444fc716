bench-skew-period-1
===================

The reference model ended a skew period only when its count equalled 2^N,
while the block, as the interface's section *Skew loop* states, ends it at
the valid window that brings the count to 2^N or past it. The two part once
``log2_period`` is lowered below the count already reached, and no bench
run did that. The model now compares with ``>=``, and the bench's skew run
begins with the case: period 512 for 300 windows, ``log2_period`` lowered
to 5 with the stream drained, then one window, which must move a trim, and
100 more. The bench allows at most 12 runs, so the step joined the skew run
(commit 43f37ed).

The function checks of the sign-off command on the commit's working tree,
at both levels, and the skew run with the model's old comparison in a
scratch copy:

.. code-block:: text

   esm_tile     PASS lock, design, bench (15 of 15), coverage (3 of 3), mutants (2 of 2)
   esm_sampler  PASS lock, design, bench (16 of 16), coverage (3 of 3), mutants (2 of 2)
   old model    fail run/test=skew: Assertion failed in esm_tb.finish_run: 21 mismatches
                MISMATCH cycle 732: adc_trim lane 1 is 31, expected 32

The mutant survivors are the set listed in ``tb/mutants.rst``. The step's
own check (a trim must move at the first window) was seen to fail once, in
a scratch bench with the threshold at 0xFFFF.
