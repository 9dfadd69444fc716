release-1.1
===========

Release 1.1 is commit 70ac3c1. ``make signoff`` ran from a clean clone on
commit 4209c9d (closing-3, recorded in :doc:`top-closure-2`), and 70ac3c1
differs from it only in ``signoff/pending``, where it removes the row of the
top's setup, which closing-3 met. The sign-off command was then run on both
levels at 70ac3c1, in a clone of that commit on closing-3's outputs, whose
flow inputs are the same. The design is **not signed off**: the sign-off
command passes at both levels, but two of the specification's targets that
the project's own checks measure are open, the clock skew over the compute
domain and the clock insertion delay (``signoff/pending``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - closing-3, ``make signoff`` on 4209c9d
     - on 70ac3c1, closing-3's outputs
   * - ``esm_tile``
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS with ``--release`` (29 passed)
   * - ``esm_sampler``
     - SIGNOFF FAIL (29 passed), slack failed on the stale pending row alone
     - SIGNOFF PASS (30 passed), closing-3-top-2

The commands and closing lines at 70ac3c1::

    signoff run signoff/esm_tile.toml --release --out build/signoff/esm_tile_release_2 -j 4
    SIGNOFF PASS esm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    signoff run signoff/esm_sampler.toml --out build/signoff/esm_sampler_2 -j 6 --record
    SIGNOFF PASS esm_sampler: 30 passed; not applicable: frozen, rebuilt, faults, record

``--release`` was not run on the top, since its two own-check targets are
open.

The project's own checks
------------------------

Run by closing-3's ``make signoff`` on its outputs, at 4209c9d; no file they
read differs at 70ac3c1::

    xcheck, xcheck-final   pass, no control output unknown after reset
    scan-sim               pass, 8 chains of up to 1,345 flip-flops at the top, 4 of up to 337 at the tile
    flat-timing            fail: setup +0.023 ns and hold +0.218 ns met, every tile boundary met in both
                           modes; clock skew 1.547 ns (one snapshot SRAM clock pin at 2.192 ns)
    insertion-delay        fail: 3.739 ns at u_tile1's registers (slow), 1.748 ns (fast)
    final-layout           pass: channels 10.08 um, 201 pin pairs on one track, no wide TopMetal2
    ir-drop                pass: 0.47% for both levels
    idle-power             pass: 7.6% at the typical corner (13.44 mW idle against 177.92 mW)

Hand-off
--------

``make handoff`` was run in the clone of 70ac3c1 on closing-3's outputs.
Every flow stage of both levels was up to date by its hash, and only the
top's timing views and scan shift SDC were written. It passed, with 11 views
for each level::

    handoff esm_tile: 11 views in build/handoff/esm_tile, commit 70ac3c1807b0272b0ae7946c7f036c3c3ab8f831 (modified)
    handoff esm_sampler: 11 views in build/handoff/esm_sampler, commit 70ac3c1807b0272b0ae7946c7f036c3c3ab8f831 (modified)

The first lines of the top's manifest::

    view                            bytes  sha256 (first 16)  stage folder, stage
    esm_sampler.gds              68617952  b7c56eeabaed8c63  build/esm_sampler  6_final
    esm_sampler.v                 5432035  acb69e167076e040  build/esm_sampler  6_final
    esm_sampler_func.sdc           139162  2bd706b789157965  build/esm_sampler  6_final
    esm_sampler.lef                 46446  d757d93e0d09c6b8  build/esm_sampler/views  esm_sampler_slow

closing-3's own ``make handoff`` then gathered the same views again at
4209c9d, with the same checksums for the LEF and Liberty views. The tree
reads as modified because the sign-off run at 70ac3c1 wrote its
figures to ``runs/signoff.csv`` (``--record``); the same figures are
committed after the release, in the commit that records closing-3.

What was not run
----------------

- ``signoff run --release`` on the top.
- A ``make signoff`` from a clean clone at 70ac3c1 itself; its flow inputs
  are those of 4209c9d, on which closing-3 ran.
- The top's DRC and LVS treat the tiles and SRAMs as black boxes, each
  checked in its own run; the merged GDS was not checked as one.
