bench-gain-clamp-1
==================

The bench's lms run drove the offset integrators into both clamps but no
gain integrator into either, so a mutant of the gain overflow test in the
LMS loop, ``&(gain_integrator & ~gain_mask)`` in place of
``&(gain_integrator | ~gain_mask)``, passed all twelve runs. That mutant
lets a gain of 0xFFF wrap to a small value on its next raising step, and
the corrected stream shows it at the ports of ``esm_sampler``.

The lms run now ends with both clamps, as the interface's section *Offset
and gain loops* gives them. With the offsets at 0, ``GAIN0`` at 0x800 and
the gain loop alone on at a gain shift of 8, lanes 1 to 7 start at 0xFF8
plus their lane number and read 16 against 127 on lane 0 for eight
windows, so each raising step of 2^8 carries out of the integrator's top
bit once the gain reaches 0xFFF. One window at a gain shift of 0, in which
lane 0 reads 0, must leave every gain at 0xFFF. At a gain shift of 15 the
lanes start from 0x040 plus 32 times their lane number and read 127
against 0 for four windows, so they borrow past zero, and must read 0x000,
also after one raising step of 1. Every ``GAINk`` is read and compared with
its clamp value as well as with the model (commit b82818a). The run grows
from 185 to 194 us of simulated time.

The sign-off command's function checks on the commit's working tree, and
the bench with the mutant applied in a scratch copy of the repository:

.. code-block:: text

   esm_sampler  PASS lock, design, bench (16 of 16), coverage (100% lines, 98.288% branches),
                mutants (28 of 30, 93.3%; control 17 of 20, 85%)
   esm_tile     PASS lock, design, bench (15 of 15), coverage (100%, 90.909%),
                mutants (28 of 30, 93.3%; control 18 of 20, 90%)
   mutant       FAIL bench 15 of 16 items passed (run test=lms)
                MISMATCH cycle 24941: cs_valid 1 cs_data 002020202020207f, expected 1 202020202020207f
                MISMATCH cycle 24965: read of 0029 returned 00000001, expected 00000fff
                CHECK FAILED cycle 24967: lane 1 gain 001, expected fff at its clamp
                esm_tb.sv:74: Assertion failed in esm_tb.finish_run: 21 mismatches

The same change to the underflow test (``&`` in place of ``|``) fails the
lower-clamp half, with lane 1 at 0xE60 where 0x000 is due. The surviving
mutants of the draw are those listed in ``tb/mutants.rst``; the step does
not reach ``gain_underflow`` with bit 1 stuck at 0, whose row there stands.
The mutant of this record is not in the sign-off command's draw, so the
scratch run above is the only run of it.
