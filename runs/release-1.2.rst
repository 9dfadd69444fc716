release-1.2
===========

Release 1.2 is commit 0198f64. Its flow inputs are those of 453c617, on
which ``make signoff`` ran as closing-6 (recorded in :doc:`top-closure-3`),
and it adds only closing-6's recorded figures in ``runs/signoff.csv`` and
rows of the run index. closing-6 ran in a fresh clone whose build folder
held closing-4's tile and top up to the kept ECO round, whose stage inputs
hash the same at 453c617; the last run from an empty build folder was
closing-3. The sign-off command passes at both levels, and the project's
own checks pass but one: the clock insertion delay is over the
specification's 3.0 ns budget for the chip (``signoff/pending``). The
design is therefore **not signed off** against every target of the
specification.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - closing-6, ``make signoff`` on 453c617
     - ``--release``
   * - ``esm_tile``
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed), on 453c617
   * - ``esm_sampler``
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (31 passed), on 0198f64

The commands and closing lines::

    signoff run signoff/esm_tile.toml --out build/signoff/esm_tile -j 4 --record
    SIGNOFF PASS esm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

    signoff run signoff/esm_sampler.toml --out build/signoff/esm_sampler -j 6 --record
    SIGNOFF PASS esm_sampler: 30 passed; not applicable: frozen, rebuilt, faults, record

    signoff run signoff/esm_tile.toml --release --out build/signoff/esm_tile_release -j 3
    SIGNOFF PASS esm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    signoff run signoff/esm_sampler.toml --release --out build/signoff/esm_sampler_release2 -j 4
    SIGNOFF PASS esm_sampler: 31 passed; not applicable: frozen, rebuilt, faults

A first ``--release`` run of the top at 453c617 passed every check but one
item of ``record``: the committed figures were still closing-3's, and its
4,518 excepted endpoints differed from the recorded 4,520. The run at
0198f64 compares with closing-6's own recorded figures.

The project's own checks
------------------------

Run by closing-6's ``make signoff`` at 453c617::

    xcheck, xcheck-final   pass, no control output unknown after reset
    scan-sim               pass, 8 chains of up to 1,345 flip-flops at the top, 4 of up to 337 at the tile
    flat-timing            pass: setup +0.018 ns and hold +0.185 ns (slow), hold +0.060 ns (fast),
                           every tile boundary met in both modes; clock skew 0.421 ns (slow), 0.179 ns (fast)
    insertion-delay        fail: 3.876 ns at u_tile3's registers (slow), 1.836 ns (fast)
    final-layout           pass: channels 10.08 um, 201 pin pairs on one track, no wide TopMetal2,
                           eight scan chains traced through the routed repeaters
    ir-drop                pass: 0.47% for both levels
    idle-power             pass: 7.5% at the typical corner (13.42 mW idle against 177.92 mW), 7.5% at the slow corner

Hand-off
--------

``make handoff`` ran in closing-6's clone at 453c617, first on its own while
the sign-off runs went on and then within ``make signoff``. Every flow stage
was up to date by its hash. It passed, with 11 views for each level::

    handoff esm_tile: 11 views in build/handoff/esm_tile, commit 453c61714de3ba7d392663efc9a3495d34293e50 (modified)
    handoff esm_sampler: 11 views in build/handoff/esm_sampler, commit 453c61714de3ba7d392663efc9a3495d34293e50 (modified)

The tree reads as modified because the sign-off runs had written their
figures to ``runs/signoff.csv`` (``--record``); those figures are what
0198f64 commits. ``make signoff`` itself exited with an error, as it must,
since the insertion-delay check failed.

What was not run
----------------

- A ``make signoff`` from an empty build folder on 453c617 or 0198f64. The
  top's stages up to the ECO rounds ran at 8207c21 (closing-4), and the
  tile's, the top's synthesis, floorplan and placement at 4209c9d
  (closing-3), all with the same stage inputs.
- The top's DRC and LVS treat the tiles and SRAMs as black boxes, each
  checked in its own run; the merged GDS was not checked as one.
