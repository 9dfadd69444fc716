release-1.3
===========

Release 1.3 is commit 747a6f3. Its flow inputs are
those of cbfe16e, on which ``make signoff`` ran as closing-7
(:doc:`closing-7`), and it commits closing-7's recorded figures in
``runs/signoff.csv``. The commits between change documents, the hand-off
manifest's wording, the insertion-delay check's report of ``cfg_clk`` and
a new IR probe, none of them a stage input. The sign-off command passes at
both levels with its release bars, and the project's own checks pass but
one: the clock insertion delay is over the specification's 3.0 ns budget
for the chip (``signoff/pending``). The design is therefore **not signed
off** against every target of the specification.

Against release 1.2 the top comes from the flow of commits 0f15929 and
6be1c78 (the ECO balance without the tree-stage buffers, SRAM ports clocked
beside most of their data registers, ECO rounds ranked by hold first), so
``make handoff`` at the release commit gives these views again from the
release's build folder.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - closing-7, ``make signoff`` on cbfe16e
     - ``--release`` on 747a6f3
   * - ``esm_tile``
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed)
   * - ``esm_sampler``
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (31 passed)

The release runs read closing-7's build folder from a clone at 747a6f3::

    signoff run signoff/esm_tile.toml --release --out build/signoff/esm_tile_release -j 3
    SIGNOFF PASS esm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    signoff run signoff/esm_sampler.toml --release --out build/signoff/esm_sampler_release -j 4
    SIGNOFF PASS esm_sampler: 31 passed; not applicable: frozen, rebuilt, faults

The release's DRC ran the kit's main rules only at both levels, since the
command leaves the extra rules out of a release of over 10,000 cells.
closing-7's own sign-off runs had run them too, and passed.

The project's own checks
------------------------

Run by closing-7's ``make signoff`` at cbfe16e:

.. code-block:: text

   xcheck, xcheck-final   pass, no control output unknown after reset
   scan-sim               pass, 8 chains of up to 1,345 flip-flops at the top, 4 of up to 337 at the tile
   flat-timing            pass: setup +0.023 ns and hold +0.191 ns (slow), hold +0.075 ns (fast),
                          every tile boundary met in both modes; clock skew 0.427 ns (slow), 0.199 ns (fast)
   insertion-delay        fail: 3.886 ns at u_tile3's registers (slow), 1.833 ns (fast)
   final-layout           pass: channels 10.08 um, 201 pin pairs on one track, no wide TopMetal2,
                          eight scan chains traced through the routed repeaters
   ir-drop                pass: 0.47% for both levels
   idle-power             pass: 7.5% at the typical corner (13.225 mW idle against 177.390 mW),
                          7.4% at the slow corner (10.718 mW against 145.419 mW)

Hand-off
--------

``make handoff`` ran in the release clone at 747a6f3 on closing-7's build
folder, every flow stage up to date by its hash, and gave 11 views for each
level from a clean tree::

    handoff esm_tile: 11 views in build/handoff/esm_tile, commit 747a6f3b31808320b15a78c74e818743e065532c (clean)
    handoff esm_sampler: 11 views in build/handoff/esm_sampler, commit 747a6f3b31808320b15a78c74e818743e065532c (clean)

Lines of the top's manifest:

.. code-block:: text

   view                            bytes  sha256
   esm_sampler.gds              68583178  a8d40b1bf5edbcef4711b3fd8f26eb80336b444dab776d519408b9620bffb3e5
   esm_sampler.v                 5412412  ffaf5773f1a7ff90b2d8fc1def3de7620a54cf58812ea197463be7e0c4867196
   esm_sampler.lef                 46446  d757d93e0d09c6b82b1bbb30a9267c9d35d8cd41cd421df6f412271482da7486
   esm_sampler_slow.lib           231557  7cf5298900805380e5087c7c2a02b74441d1473ab34fca5e09216f793a08234f
   esm_sampler_fast.lib           231547  1ccd01566567d4a5149e22bb4c2fd9b8c5e36698fb4ac120c375f2ad4d7933ab

closing-7's own ``make handoff`` at cbfe16e had gathered the views from the
same stage outputs a minute before, with every stage up to date by its
hash. Its manifests read "modified", since that clone's gathering script
predates the one that names the changed paths, and the release's gathering
replaced them.

What was not run
----------------

- A ``make signoff`` from an empty build folder on cbfe16e or 747a6f3. The
  top's stages up to the ECO stage ran in top-cts-4 at 6be1c78, and the
  tile's, the top's synthesis, floorplan and placement in closing-3 at
  4209c9d, all with the same stage inputs.
- The top's DRC and LVS treat the tiles and SRAMs as black boxes, each
  checked in its own run. The merged GDS was not checked as one, and
  density was not checked at either level.
