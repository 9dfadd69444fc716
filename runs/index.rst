Runs
====

Every run that decided something, failed ones too. The mutant runs of the
testbench are in :doc:`bench-mutants-1` and :doc:`bench-mutants-2`, and
the coverage runs of both levels in :doc:`coverage-1`. The RTL freeze is
recorded in :doc:`rtl-freeze`. Timing is at the slow
corner (1.08 V, 125 C) for setup and the fast corner for hold, with 5%
derates, 225 ps setup and 50 ps hold uncertainty. Placement figures use
ideal clocks and estimated parasitics. Area is the standard-cell area;
utilization follows the specification's definition for each level.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2), utilization
     - record
   * - tile-synth-1
     - ``esm_tile``
     - synthesis
     -
     -
     -
     -
     -
     - 210,887
     - :doc:`tile-synth-1`
   * - tile-place-1
     - ``esm_tile``
     - placement
     - -1.003
     - -302.7
     - 0.104
     -
     -
     - not recorded
     - :doc:`tile-place`
   * - tile-place-2
     - ``esm_tile``
     - placement
     - -0.135
     - -2.38
     - 0.049
     -
     -
     - 243,478, 51.3%
     - :doc:`tile-place`
   * - top-place-1
     - ``esm_sampler``
     - placement
     - -2.033
     - -345.3
     - -0.213
     -
     -
     - 468,868 (top cells), 51.8%
     - :doc:`top-place`
   * - top-place-3
     - ``esm_sampler``
     - placement
     - -0.121
     - -0.295
     - -0.198 (before hold repair)
     -
     -
     - 469,454 (top cells), 51.9%
     - :doc:`top-place`
   * - top-cts-1
     - ``esm_sampler``
     - clock tree, global route stopped
     - -0.692
     - -36.1
     - -0.316
     - not finished
     -
     -
     - :doc:`top-cts-1`
   * - top-grt-probe
     - ``esm_sampler``
     - global route probes, 10 iterations
     -
     -
     -
     - 2,510, then 2,204, then 2
     -
     -
     - :doc:`top-cts-2`
   * - top-cts-2
     - ``esm_sampler``
     - regional clock taps, repair
     - -0.161
     - -0.31
     - +0.084
     -
     -
     - 666,650 with the tree, 58.9%
     - :doc:`top-cts-2`
   * - top-grt-1
     - ``esm_sampler``
     - global route, repair
     - -0.929
     - -6.98
     - +0.002
     - 0
     -
     -
     - :doc:`top-cts-2`
   * - tile-route-1
     - ``esm_tile``
     - GDS, sign-off (logic, timing, layout, decks)
     - +0.017 (flow), +0.229 (sign-off)
     - 0
     - +0.095 (flow), +0.110 (sign-off)
     - 0
     - 0
     - 275,555, 56.9%
     - :doc:`tile-route-1`
   * - tile-signoff-1
     - ``esm_tile``
     - whole sign-off run, SIGNOFF PASS
     - +0.229
     - 0
     - +0.110
     - 0
     - 0
     - 275,555, 56.9%
     - :doc:`tile-signoff-1`
   * - top-route-1
     - ``esm_sampler``
     - detailed route, final stage on it alone
     - -1.574
     - -90.3
     - +0.011
     - 0
     - 0 markers, 0 antenna nets
     - 675,682, 59.3%
     - :doc:`top-route-1`
   * - top-signoff-1
     - ``esm_sampler``
     - ECO, route, GDS, whole sign-off run
     - -1.34 (sign-off), -1.420 (flow)
     - -49.0 (sign-off), -82.3 (flow)
     - met (sign-off), +0.007 (flow)
     - 0
     - 0
     - 682,358, 59.5%
     - :doc:`top-signoff-1`
   * - tile-signoff-2
     - ``esm_tile``
     - whole sign-off run on the frozen RTL, SIGNOFF PASS
     - +0.229
     - 0
     - +0.110
     - 0
     - 0
     - 275,555, 56.9%
     - :doc:`top-signoff-1`
   * - top-route-1-probe
     - ``esm_sampler``
     - whole sign-off run on the first route's final database
     - -1.500 (sign-off)
     -
     -
     - 0
     - 0
     - 675,682, 59.3%
     - :doc:`top-route-1`
   * - top-eco-trial
     - ``esm_sampler``
     - ECO with port buffers and a 1.0 ns slew, slack and electrical only
     - -1.199 (sign-off)
     - -34.5 (sign-off)
     - +0.010 (flow)
     - 0
     -
     -
     - :doc:`top-signoff-1`
   * - top-eco-route-1
     - ``esm_sampler``
     - repair rounds on the ECO's routed wires, final stage, sign-off slack and electrical only
     - -0.203 (flow), -0.046 (sign-off)
     - -0.51 (flow), -0.046 (sign-off)
     - +0.051 (flow), +0.092 (sign-off)
     -
     - 0 router markers
     - not recorded
     - :doc:`top-eco-route-1`
   * - top-eco-route-2
     - ``esm_sampler``
     - repair rounds to a 0.15 ns setup margin, stopped in round 3 (RSZ-0074); round 2 through the final stage run on its own, sign-off slack and electrical only
     - -0.065 (flow), +0.086 (sign-off)
     - -0.14 (flow), 0 (sign-off)
     - +0.048 (flow), +0.091 (sign-off)
     -
     - 0 router markers
     - not recorded
     - :doc:`top-eco-route-1`
   * - coverage-1
     - both
     - coverage of the bench
     -
     -
     -
     -
     -
     -
     - :doc:`coverage-1`
   * - own-checks-1
     - both
     - the project's own checks on the outputs of top-signoff-1
     - -1.420 (flat)
     -
     - +0.007 (flat)
     -
     -
     -
     - :doc:`own-checks-1`
   * - top-cts-3
     - ``esm_sampler``
     - clock above the leaves on Metal4 to TopMetal2, repair
     - -0.100
     - -0.10
     - +0.093
     -
     -
     - 643,871, 58.1%
     - :doc:`top-cts-3`
   * - top-grt-2
     - ``esm_sampler``
     - global route, repair
     - -0.911
     - -5.71
     - +0.076
     - 0
     -
     -
     - :doc:`top-cts-3`
   * - top-place-lanes
     - ``esm_sampler``
     - placement with the scan's lane registers at the SRAM pin edges;
       global route stopped unconverged after 30 minutes, change dropped
     - -0.166
     - -0.68
     - -0.183
     - not converged
     -
     - 539,053
     - :doc:`top-closure-1`
   * - top-grt-3
     - ``esm_sampler``
     - global route of the merged design (shorter tree, address copy)
     - -0.722
     - -7.15
     - +0.023
     - 0
     -
     -
     - :doc:`top-closure-1`
   * - closing-1 (tile)
     - ``esm_tile``
     - ``make signoff`` from a clean clone, commit 4aceb98: SIGNOFF PASS
     - +0.229
     - 0
     - +0.110
     - 0
     - 0
     - 275,555, 56.9%
     - :doc:`top-closure-1`
   * - closing-1 (top)
     - ``esm_sampler``
     - ``make signoff`` from a clean clone, commit 4aceb98: SIGNOFF FAIL
       (structure, antenna, electrical, slack)
     - -0.610
     - -4.44
     - +0.011
     - 0
     - 0
     - 669,818, 59.1%
     - :doc:`top-closure-1`
   * - top-eco-route-3
     - ``esm_sampler``
     - ECO rounds of commit a143f41 from closing-1's route; sign-off's
       structure, antenna, electrical and slack checks alone
     - -0.478
     - -1.66
     - met
     - 0
     -
     -
     - :doc:`top-closure-1`
   * - own-checks-2
     - both
     - the project's own checks on the outputs of closing-1, run outside ``make signoff`` in
       its clone: flat-timing and insertion-delay fail, the rest pass
     - -0.745 (flat)
     -
     - -0.020 (flat)
     -
     -
     -
     - :doc:`top-closure-1`
   * - release-1.0 (tile)
     - ``esm_tile``
     - ``signoff run --release`` on the outputs of closing-1: SIGNOFF PASS
     - +0.229
     - 0
     - +0.110
     -
     - 0
     - 275,555, 56.9%
     - :doc:`release-1.0`
   * - top-grt-4
     - ``esm_sampler``
     - global route, commit 894d0a3, on closing-1's tile views
     - -0.814
     - -3.44
     - -0.001
     - 0
     -
     -
     - :doc:`top-closure-2`
   * - top-grt-5
     - ``esm_sampler``
     - global route, commit 350b38a, on closing-1's tile views
     - -0.963
     - -12.86
     - -0.103
     - 0
     -
     -
     - :doc:`top-closure-2`
   * - top-grt-6
     - ``esm_sampler``
     - global route, commit ef5d3f0 (closing-2's own)
     - -0.339
     - -2.39
     - +0.099
     - 0
     -
     -
     - :doc:`top-closure-2`
   * - closing-2
     - both
     - ``make signoff`` from a clean clone, commit ef5d3f0: the tile's
       sign-off gave SIGNOFF PASS; the top was in its ECO rounds when the
       machine was shut down, and no top sign-off, own check or hand-off ran
     - -1.119 (top, first extraction)
     -
     -
     - 0
     -
     -
     - :doc:`top-closure-2`
   * - closing-3 (tile)
     - ``esm_tile``
     - ``make signoff`` from a clean clone, commit 4209c9d: SIGNOFF PASS
     - +0.229
     - 0
     - +0.110
     - 0
     - 0
     - 275,555, 56.9%
     - :doc:`top-closure-2`
   * - closing-3 (top)
     - ``esm_sampler``
     - ``make signoff`` from a clean clone, commit 4209c9d: SIGNOFF FAIL on
       the stale pending row of the top's setup alone
     - +0.202
     - 0
     - +0.101
     - 0
     - 0
     - 672,874, 59.2%
     - :doc:`top-closure-2`
   * - closing-3-top-2
     - ``esm_sampler``
     - the sign-off command at commit 70ac3c1 on closing-3's outputs:
       SIGNOFF PASS
     - +0.202
     - 0
     - +0.101
     - 0
     - 0
     - 672,874, 59.2%
     - :doc:`top-closure-2`
   * - release-1.1 (tile)
     - ``esm_tile``
     - ``signoff run --release`` at commit 70ac3c1 on closing-3's outputs:
       SIGNOFF PASS
     - +0.229
     - 0
     - +0.110
     -
     - 0
     - 275,555, 56.9%
     - :doc:`release-1.1`
   * - release-1.1 (hand-off)
     - both
     - ``make handoff`` at commit 70ac3c1 on closing-3's outputs: 11 views
       for each level, every flow stage up to date by its hash
     -
     -
     -
     -
     -
     -
     - :doc:`release-1.1`
   * - closing-4 (top)
     - ``esm_sampler``
     - ``make signoff`` at commit 8207c21 from the tree stage, on
       closing-3's synthesis, floorplan and placement: SIGNOFF FAIL on one
       pin over its capacitance limit; flat skew 0.421 ns, flat setup
       -0.100 ns, insertion 3.876 ns
     - -0.100 (flow)
     - -0.124 (flow)
     - +0.061 (flow)
     - 0
     - 0
     -
     - :doc:`top-closure-3`
   * - top-eco-electrical-1
     - ``esm_sampler``
     - stage 5_5 with repair_design at commit a965b7d on closing-4's kept
       round, stopped after the stage
     - -0.406
     - -1.49
     - +0.063
     -
     - 0
     -
     - :doc:`top-closure-3`
   * - closing-5 (top)
     - ``esm_sampler``
     - ``make signoff`` at commit 7dccd47 on closing-4's kept round, stage
       5_5 sizing the overloaded repeater: SIGNOFF PASS (30 checks); the
       own checks were stopped once closing-6 had started
     - +0.052
     - 0
     - +0.099
     -
     - 0
     - 672,604
     - :doc:`top-closure-3`
   * - closing-6 (tile)
     - ``esm_tile``
     - ``make signoff`` at commit 453c617, closing-3's tile: SIGNOFF PASS
       (28 checks)
     - +0.229
     - 0
     - +0.110
     - 0
     - 0
     - 275,555, 56.9%
     - :doc:`top-closure-3`
   * - closing-6 (top)
     - ``esm_sampler``
     - ``make signoff`` at commit 453c617 on closing-4's kept round, stage
       5_5 sizing the overloaded repeater and the worst setup paths:
       SIGNOFF PASS (30 checks)
     - +0.180
     - 0
     - +0.099
     -
     - 0
     - 672,609
     - :doc:`top-closure-3`
   * - release-1.2
     - both
     - ``signoff run --release``: the top at commit 0198f64 (31 checks), the
       tile at 453c617 (29 checks), on closing-6's outputs: SIGNOFF PASS;
       ``make handoff`` passed with 11 views for each level
     - +0.180
     - 0
     - +0.099
     -
     - 0
     - 672,609
     - :doc:`release-1.2`
   * - top-cts-4
     - ``esm_sampler``
     - tree stage, global route, route and ECO stage of commit 6be1c78 on
       closing-3's placement; figures at global route, 0 overflow; ECO
       target 3.381 ns, ECO stage 0 markers and 0 antenna nets, latest top
       register 3.558 ns on its extraction (closing-6: 3.642 ns)
     - -0.249
     - -2.964
     - -0.046
     - 0
     -
     -
     - :doc:`top-closure-4`
   * - top-trunk-1
     - ``esm_sampler``
     - four tries at the west trunk on TopMetal1-TopMetal2, tree stage and
       global route on closing-3's placement (commit 0f15929 and its
       working versions, and a trunk point beside tile 0): none converged
       or held the trunk there; dropped
     -
     -
     -
     - not converged in two tries
     -
     -
     - :doc:`top-closure-4`
   * - top-balance-replay
     - ``esm_sampler``
     - commit 6be1c78's ECO balance alone on closing-4's 5_1 database and
       first-route SPEF: target 3.221 ns against closing-6's 3.489 ns
     -
     -
     -
     -
     -
     -
     - :doc:`top-closure-4`
   * - top-ir-end-feed-1
     - ``esm_sampler``
     - static IR drop of the final top fed at the TopMetal2 strap ends
       only, against fed along them: closing-6 (commit b9aa36f) VDD 2.20%
       against 0.51%, VSS 1.77% against 0.32%; closing-7 (747a6f3) VDD
       2.14%, VSS 1.78%
     -
     -
     -
     -
     -
     -
     - :doc:`top-ir-end-feed-1`
   * - closing-7 (tile)
     - ``esm_tile``
     - ``make signoff`` at commit cbfe16e, closing-3's tile: SIGNOFF PASS
       (28 checks)
     - +0.229
     - 0
     - +0.110
     - 0
     - 0
     - 275,555, 56.9%
     - :doc:`closing-7`
   * - closing-7 (top)
     - ``esm_sampler``
     - ``make signoff`` at commit cbfe16e on top-cts-4's ECO stage: ECO
       rounds (round 3 kept), sizing and final stage, SIGNOFF PASS (30
       checks); own checks pass but insertion delay (3.886 ns)
     - +0.223
     - 0
     - +0.099
     -
     - 0
     - 670,281
     - :doc:`closing-7`
   * - release-1.3
     - both
     - ``signoff run --release`` at commit 747a6f3 on closing-7's outputs:
       tile 29 checks, top 31 checks, SIGNOFF PASS; ``make handoff`` passed
       with 11 views for each level from a clean tree
     - +0.223
     - 0
     - +0.099
     -
     - 0
     - 670,281
     - :doc:`release-1.3`
   * - insertion-cfg-1
     - ``esm_sampler``
     - the insertion-delay check of commit e475257 on closing-7's sign-off
       outputs, for ``cfg_clk``'s arrival: 0.393 to 1.108 ns slow, 0.172
       to 0.488 ns fast, over 91 registers
     -
     -
     -
     -
     -
     -
     - :doc:`closing-7`
   * - top-balance-step-1
     - ``esm_sampler``
     - ECO stage of commit 2a015d5 (branch ``balance-step``, not in the
       repository: the balance at each part's measured buffer delay) on
       closing-7's first route; ECO database: registers 3.231 to 3.457 ns, tile pins 2.172 to
       2.268 ns, latest 3.564 ns (closing-7's ECO database: 3.558, 2.322,
       3.618 ns); then ECO rounds (round 3 kept) and final stage: setup
       +0.081 ns, hold +0.081 ns, tile pins 2.192 to 2.279 ns, latest
       3.575 ns (closing-7: 3.662 ns); no sign-off run
     - -1.695
     -
     - +0.014
     -
     -
     -
     - :doc:`top-balance-step-1`
   * - closing-8 (tile)
     - ``esm_tile``
     - ``make signoff`` from an empty build folder at commit 52890bb:
       synthesis to GDS and views, SIGNOFF PASS (28 checks), figures as
       closing-3's and closing-7's
     - +0.229
     - 0
     - +0.110
     - 0
     - 0
     - 275,555, 56.9%
     - :doc:`closing-8`
   * - closing-8 (top)
     - ``esm_sampler``
     - ``make signoff`` from an empty build folder at commit 52890bb:
       every stage, ECO rounds (round 3 kept), SIGNOFF PASS (30 checks),
       own checks pass but insertion delay (3.886 ns), hand-off; every
       figure compared equal to closing-7's, in 5 h 12 min at 8 threads
     - +0.223
     - 0
     - +0.099
     - 0
     - 0
     - 670,281
     - :doc:`closing-8`
   * - bench-skew-period-1
     - both
     - function checks (lock, design, bench, coverage, mutants) with the
       model's skew period ended at 2^N or past it and the skew run's new
       first step: pass at both levels; the old model fails the skew run
       with 21 mismatches
     -
     -
     -
     -
     -
     -
     - :doc:`bench-skew-period-1`
   * - bench-gain-clamp-1
     - ``esm_sampler``
     - function checks with the lms run's new last step, which drives the
       lane gains into both clamps: pass at both levels; the gain overflow
       mutant with ``&`` for ``|`` fails the lms run with 21 mismatches
     -
     -
     -
     -
     -
     -
     - :doc:`bench-gain-clamp-1`
   * - closing-9 (tile)
     - ``esm_tile``
     - ``make signoff`` from an empty build folder at commit 5e2b847:
       synthesis to GDS and views, SIGNOFF PASS (28 checks), figures as
       closing-8's
     - +0.229
     - 0
     - +0.110
     - 0
     - 0
     - 275,555, 56.9%
     - :doc:`closing-9`
   * - closing-9 (top)
     - ``esm_sampler``
     - ``make signoff`` from an empty build folder at commit 5e2b847, the
       top at 12 threads with diodes at every SRAM input: ECO rounds
       (round 3 kept), SIGNOFF PASS (30 checks), own checks pass but
       insertion delay (3.607 ns) and the strict antenna check (one net at
       200.2 against 200), hand-off
     - +0.223
     - 0
     - +0.104
     - 0
     - 0
     - 673,536
     - :doc:`closing-9`
   * - closing-10 (top)
     - ``esm_sampler``
     - closing-9's sized top with the antenna ECO stage at commit 749f861
       (three diodes at ``_54605_``), final stage, SIGNOFF PASS (30
       checks), both levels; own checks as closing-9's but the strict
       antenna check passes; hand-off
     - +0.224
     - 0
     - +0.104
     - 0
     - 0
     - 673,552
     - :doc:`closing-10`
