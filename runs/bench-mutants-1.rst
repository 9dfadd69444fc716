bench-mutants-1: mutants against the testbench
==============================================

The first ``signoff run signoff/esm_sampler.toml --only mutants`` with the
twelve-run bench of commit 2748bf9 missed the bar::

    FAIL  mutants      1 of 2 items passed, 413 s
          fail all: 80 % (at least 85), 24 of 30 caught

The survivors showed what the bench did not exercise: no lane frozen while
the loops adapt, offset and gain steps at only one shift, a gap count over
4,096 followed by a second capture on the same buffer, the LMS_CONTROL
lane 0 freeze bit read back, the gates held open during reset, and the
window controller's settle count, hidden because the model accepted a range
of clear and scan lengths. Commit 252641f stated the lengths exactly (clear
259 cycles, scan 261 cycles), made the model use them, and added directed
checks for each of the others.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - ``esm_sampler``
     - all
     - 24 / 30
     - 28 / 30
   * - ``esm_sampler``
     - control
     - 17 / 20
     - 19 / 20
   * - ``esm_tile``
     - all
     - 27 / 30
     - 27 / 30
   * - ``esm_tile``
     - control
     - 17 / 20
     - 17 / 20

The survivors left are the 44-bit saturation bounds, which no short run
reaches, a gain clamp at 0 that only two writes one cycle apart could reach,
and tile outputs that no neighbour can tell apart. The design was not
changed for any of them.
