closing-8
=========

closing-8 ran ``make signoff`` from an empty build folder, in a fresh clone
of commit 52890bb. Its stage inputs are those of cbfe16e, the commit of
closing-7, since the commits between change documents only. It is the first
run of the whole flow from a clean checkout since closing-3. At every stage
that we compared, it gave the figures of closing-3's tile, top-cts-4's
route and ECO stage and closing-7's ECO rounds, final stage, sign-off and
own checks, so the figures of closing-7 stand on a clean checkout.

How it ran
----------

The build folder started empty. Every stage ran at 8 threads, and the
tile's sign-off at 4 threads beside the top's stages. The idle-power
check's simulator (a make target of that check) was built beside the top's
sign-off run, as soon as that run had written its netlist, and the check
then found it up to date.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - tile, synthesis to timing views
     - 22 min
   * - top, synthesis to placement
     - 5 min
   * - top, tree stage and global route
     - 11 min
   * - top, detailed route (5_2)
     - 67 min
   * - top, ECO stage (5_3)
     - 64 min
   * - top, ECO rounds (5_4), three rounds
     - 64 min
   * - top, sizing stage (5_5) and final stage
     - 10 min
   * - the top's sign-off run
     - 51 min, its DRC the longest part
   * - own checks
     - 15 min, after 27 min of building the idle-power simulator beside the sign-off run
   * - hand-off views
     - 2 min
   * - in all
     - 5 h 12 min

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - earlier run
     - closing-8
   * - tile placement
     - 52.9% (tile-route-1)
     - 52.9%, 19,263 cells
   * - tile final stage
     - 20,536 cells, 56.9% (tile-route-1)
     - 20,536 cells, 56.9%
   * - top floorplan
     - 52.0% (closing-3)
     - 27,727 cells, 476,338 um2, 52.0%
   * - top global route, setup WNS and TNS, hold WNS (ns)
     - -0.249, -2.964, -0.046 (top-cts-4)
     - -0.249, -2.964, -0.046
   * - ECO stage's balance target (ns)
     - 3.381 (top-cts-4)
     - 3.381
   * - ECO rounds 0 to 3, setup / hold (ns)
     - -1.643 / +0.011, -0.462 / +0.062, -0.133 / +0.075, +0.024 / +0.075,
       round 3 kept (closing-7)
     - the same, with the same cells added and resized and nets routed
       again in each round
   * - final stage, setup / hold (ns)
     - +0.100 / +0.075 (closing-7)
     - +0.100 / +0.075

Sign-off
--------

The closing lines::

    SIGNOFF PASS esm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS esm_sampler: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - closing-7
     - closing-8
   * - top setup slack, slow corner (ns)
     - +0.223
     - +0.223 (0.22251)
   * - top hold slack, fast corner (ns)
     - +0.099
     - +0.099 (0.099302)
   * - top cell area (um2)
     - 670,281
     - 670,281
   * - top wire length (m)
     - 3.279
     - 3.279
   * - top power under the workload, typical (mW)
     - 210.7
     - 210.71
   * - tile setup / hold (ns)
     - +0.229 / +0.110
     - +0.229 / +0.110 (0.22887 / 0.11036)
   * - tile cell area (um2)
     - 275,555
     - 275,555

The project's own checks
------------------------

.. code-block:: text

   xcheck, xcheck-final   XCHECK PASS: no control output unknown after reset
   scan-sim               esm_tile: SCAN PASS: 4 chains of up to 337 flip-flops
                          esm_sampler: SCAN PASS: 8 chains of up to 1345 flip-flops
   flat-timing            setup overall: 0.023 ns, hold overall: 0.191 ns (slow), 0.075 ns (fast)
                          clock skew: 0.427 ns (slow), 0.199 ns (fast), at most 0.6
   insertion-delay        FAIL insertion delay: 3.886 ns at most, at u_tile3/lag[3].lane[4].product[4]_reg/CLK, over 3.0 ns
   final-layout           PASS tile_row, tile_pins, topmetal2_straps, scan_chains
   ir-drop                PASS ir_drop: 0.47% for both levels (esm_tile 0.11%, esm_sampler 0.36%), at most 3.0%
   idle-power             PASS idle power: standard cells at idle 13.225 mW, 7.5% of 177.390 mW (typical),
                          10.718 mW, 7.4% of 145.419 mW (slow); workload total with SRAMs 229.952 mW (typical)

``make signoff`` therefore ended with an error, as in closing-7, because the
insertion-delay check fails. Every other check passed. ``make handoff`` gave
11 views for each level from a clean tree (commit 52890bb), and the sign-off
runs' ``--record`` left ``runs/signoff.csv`` unchanged, since every recorded
figure came out as closing-7's.

Report lines behind the integration notes
-----------------------------------------

The integration notes give the clock arrivals from the insertion-delay and
flat-timing checks. Their report lines in closing-8:

.. code-block:: text

   insertion-delay, slow_1p08V_125C
   top registers      4028 pins  min 3.520  mean 3.677  max 3.829 ns
   u_tile0 registers  1346 pins  min 3.551  mean 3.746  max 3.871 ns
   u_tile1 registers  1346 pins  min 3.501  mean 3.697  max 3.822 ns
   u_tile2 registers  1346 pins  min 3.459  mean 3.655  max 3.780 ns
   u_tile3 registers  1346 pins  min 3.566  mean 3.761  max 3.886 ns
   tile registers     5384 pins  min 3.459  mean 3.715  max 3.886 ns
   SRAM clock pins      18 pins  min 3.533  mean 3.640  max 3.708 ns
   cfg_clk registers    91 pins  min 0.393  mean 0.980  max 1.108 ns
   FAIL insertion delay: 3.886 ns at most, at u_tile3/lag[3].lane[4].product[4]_reg/CLK, over 3.0 ns

   insertion-delay, fast_1p32V_m40C
   top registers      4028 pins  min 1.634  mean 1.725  max 1.800 ns
   u_tile0 registers  1346 pins  min 1.698  mean 1.780  max 1.833 ns
   u_tile1 registers  1346 pins  min 1.687  mean 1.770  max 1.822 ns
   u_tile2 registers  1346 pins  min 1.670  mean 1.752  max 1.805 ns
   u_tile3 registers  1346 pins  min 1.673  mean 1.755  max 1.808 ns
   tile registers     5384 pins  min 1.670  mean 1.764  max 1.833 ns
   SRAM clock pins      18 pins  min 1.661  mean 1.698  max 1.739 ns
   cfg_clk registers    91 pins  min 0.172  mean 0.425  max 0.488 ns
   insertion delay: 1.833 ns at most, at u_tile0/lag[2].lane[5].product[11]_reg/CLK (no limit at this corner)

   flat-timing, clock skew in func (the same in scan_shift)
   slow: PASS clock skew: 0.427 ns over 9412 registers (5384 in the tiles) and 18 SRAM clock pins (at most 0.6),
         earliest 3.459 ns at u_tile2/win_out[61]_reg/CLK, latest 3.886 ns at u_tile3/lag[3].lane[4].product[4]_reg/CLK
   fast: PASS clock skew: 0.199 ns over 9412 registers (5384 in the tiles) and 18 SRAM clock pins (at most 0.6),
         earliest 1.634 ns at u_histograms.u_controller.g_lane[7].maximum_count[29]_reg/CLK,
         latest 1.833 ns at u_tile0/lag[2].lane[5].product[11]_reg/CLK

   scan-sim
   esm_sampler: SCAN PASS: 8 chains of up to 1345 flip-flops, 96 bits each came out after their chain length
   final-layout
   PASS scan_chains: chains of 671+2, 673+2, 671+2, 673+2, 334+3, 336+3, 670+2, 91+0 flip-flops+tile chains

   hand-off Liberty, clk, slow corner (fast corner)
   min_clock_tree_path  cell_rise 2.21280 (1.50712)  cell_fall 3.05632 (1.42775)
   max_clock_tree_path  cell_rise 2.35295 (1.15718)  cell_fall 2.20539 (1.10118)

The layout pictures that the final stages drew from the GDS
(``esm_sampler_final.png`` and ``esm_tile_final.png`` in ``runs/images``,
the README's picture among them) are byte for byte the files committed from
closing-7, so they stand for closing-8 too.

Not run
-------

- The top's DRC and LVS take the tiles and SRAMs as black boxes, each
  checked in its own run. The merged GDS was not checked as one, and DRC
  did not check density.
- The layouts were not compared file by file with closing-7's, whose build
  folder no longer exists. The equality rests on the figures above.
