closing-9
=========

closing-9 ran ``make signoff`` from an empty build folder at commit 5e2b847,
the first run of the top's flow with a diode at every SRAM input. The layout
of closing-7 and closing-8 broke the kit's antenna rule on one SRAM address
net (a cumulative ratio of 234 on Metal4 against 200), which the sign-off
command, ``check_antennas`` and the kit's own antenna deck all pass. The
flow now places a diode beside every input of a tile or an SRAM and beside
every gate that a tile output drives, and places more wherever repair or an
ECO round splits such a net (commit 22b89b2). The project's new strict
antenna check (commit 62bc386) passes on the SRAM nets of the new layout and
fails on one ordinary net at a ratio of 200.2.

How it ran
----------

The tile's stages ran at 8 threads, as before, and their results equal
closing-8's. The top's stages ran at 12 threads, with the tile's sign-off
beside them at 4. The idle-power simulator was built beside the top's
sign-off run. One earlier start of the same run was stopped in its route
stage and restarted from the tree stage, because its diode procedure
judged a diode as a pin's own only within 15 um, while the placer put 365
of 867 diodes 15 to 40 um from their pins, so that each later call would
have added those again. The procedure now counts diodes on each net.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - tile, synthesis to timing views
     - 11 min
   * - top, synthesis to placement
     - 4 min
   * - top, tree stage and global route
     - 6 min
   * - top, detailed route (5_2)
     - 18 min
   * - top, ECO stage (5_3)
     - 18 min
   * - top, ECO rounds (5_4), three rounds
     - 24 min
   * - top, sizing stage (5_5) and final stage
     - 4 min
   * - the top's sign-off run
     - 25 min
   * - own checks
     - 15 min, the strict antenna check 8 min of it
   * - hand-off views
     - 5 min
   * - top, from the restart to the hand-off views
     - 2 h 2 min

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - closing-8
     - closing-9
   * - macro-edge diodes placed (global route, its repair, ECO stage, rounds 1 to 3)
     - tile edges only
     - 867, 1, 0, 53, 3, 0 for 867 pins on 848 nets (849 after the rounds)
   * - top global route, setup WNS and TNS, hold WNS (ns)
     - -0.249, -2.964, -0.046
     - -0.252, -6.755, -0.066, no overflow
   * - detailed route
     - no marker, no antenna net
     - no marker, no antenna net after two antenna rounds
   * - ECO stage's balance target (ns)
     - 3.381
     - 3.132
   * - ECO rounds 0 to 3, setup / hold (ns)
     - -1.643 / +0.011, -0.462 / +0.062, -0.133 / +0.075, +0.024 / +0.075
     - -1.667 / +0.011, -1.006 / +0.065, -0.038 / +0.080, +0.143 / +0.080,
       round 3 kept
   * - final stage, setup / hold (ns)
     - +0.100 / +0.075
     - +0.138 / +0.080

Sign-off
--------

The closing lines::

    SIGNOFF PASS esm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS esm_sampler: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - closing-8
     - closing-9
   * - top setup slack, slow corner (ns)
     - +0.223 (0.22251)
     - +0.223 (0.22329)
   * - top hold slack, fast corner (ns)
     - +0.099 (0.099302)
     - +0.104 (0.103723)
   * - top cell area (um2)
     - 670,281
     - 673,536
   * - top wire length (m)
     - 3.279
     - 3.280
   * - top power under the workload, typical (mW)
     - 210.71
     - 210.38
   * - tile setup / hold (ns)
     - +0.229 / +0.110
     - +0.229 / +0.110

The project's own checks
------------------------

.. code-block:: text

   xcheck, xcheck-final   XCHECK PASS: no control output unknown after reset
   scan-sim               esm_tile: SCAN PASS: 4 chains of up to 337 flip-flops
                          esm_sampler: SCAN PASS: 8 chains of up to 1345 flip-flops
   flat-timing            setup overall: 0.023 ns, hold overall: 0.220 ns (slow), 0.080 ns (fast)
                          clock skew: 0.419 ns (slow), 0.219 ns (fast), at most 0.6
   insertion-delay        FAIL insertion delay: 3.607 ns at most, at u_histograms.u_controller.g_lane[5].running_count[20]_reg/CLK, over 3.0 ns
   final-layout           PASS tile_row, tile_pins, topmetal2_straps, scan_chains
   ir-drop                PASS ir_drop: 0.47% for both levels (esm_tile 0.11%, esm_sampler 0.36%), at most 3.0%
   idle-power             PASS idle power: standard cells at idle 13.039 mW, 7.4% of 177.057 mW (typical),
                          10.569 mW, 7.3% of 145.155 mW (slow)
   antenna-strict         FAIL antenna-strict: 4 violations

The strict antenna check's report::

    Ant.b_TopMetal1 ratio 200.2 limit 200.0 at (1582.530, 994.640) (1582.680, 995.760) um under sg13g2_o21ai_1
    Ant.b_TopMetal1 ratio 200.2 limit 200.0 at (1582.530, 996.630) (1582.680, 997.370) um under sg13g2_o21ai_1
    Ant.b_TopMetal2 ratio 200.2 limit 200.0 at (1582.530, 994.640) (1582.680, 995.760) um under sg13g2_o21ai_1
    Ant.b_TopMetal2 ratio 200.2 limit 200.0 at (1582.530, 996.630) (1582.680, 997.370) um under sg13g2_o21ai_1
    items with a ratio above 220: 0
    klayout run time 496 s with 4 threads

The four items are the two gate fingers of one input of ``_54605_``
(sg13g2_o21ai_1, feeding ``u_histograms.u_controller.response_data[27]_reg``),
counted after TopMetal1 and again after TopMetal2. Its input A1 is driven by
``wire20558``, a buffer 195 um to the west, over Metal4, Metal5, TopMetal1
and TopMetal2. ``check_antennas -net net20557`` on the final database gives
that pin a cumulative ratio of 199.49 on TopMetal1 against 200, so the
flow's antenna repair leaves it. No net at a macro edge is in the report.
The same check on a GDS streamed from the detailed route stage (5_2) found
no item.

``make signoff`` therefore ended with an error: the insertion-delay and
strict antenna checks fail, and every other check passed. ``make handoff``
gave 11 views for each level from the tree of commit 5e2b847, clean but for
the figures that the sign-off runs recorded in ``runs/signoff.csv``.

Report lines behind the clock figures
-------------------------------------

.. code-block:: text

   insertion-delay, slow_1p08V_125C
   top registers      4028 pins  min 3.280  mean 3.415  max 3.607 ns
   u_tile0 registers  1346 pins  min 3.244  mean 3.440  max 3.565 ns
   u_tile1 registers  1346 pins  min 3.198  mean 3.393  max 3.518 ns
   u_tile2 registers  1346 pins  min 3.284  mean 3.480  max 3.605 ns
   u_tile3 registers  1346 pins  min 3.189  mean 3.384  max 3.509 ns
   tile registers     5384 pins  min 3.189  mean 3.424  max 3.605 ns
   SRAM clock pins      18 pins  min 3.295  mean 3.415  max 3.514 ns
   cfg_clk registers    91 pins  min 0.387  mean 0.975  max 1.098 ns

   flat-timing, clock skew in func (the same in scan_shift)
   slow: PASS clock skew: 0.419 ns, earliest 3.189 ns at u_tile3/win_out[61]_reg/CLK,
         latest 3.607 ns at u_histograms.u_controller.g_lane[5].running_count[20]_reg/CLK
   fast: PASS clock skew: 0.219 ns, earliest 1.506 ns at u_register_bank.result_high[7]_reg/CLK,
         latest 1.725 ns at u_histograms.u_controller.g_lane[5].running_count[15]_reg/CLK

   hand-off Liberty, clk, slow corner (fast corner)
   min_clock_tree_path  cell_rise 1.96115 (1.37815)  cell_fall 2.85988 (1.31628)
   max_clock_tree_path  cell_rise 3.40529 (1.63286)  cell_fall 1.96627 (1.57473)

The ECO stage's balance target fell from 3.381 to 3.132 ns, and the
latest register from 3.886 to 3.607 ns, without a change to the tree
scripts. This run was not analysed for the cause. The layout pictures in
``runs/images`` are this run's.

Not run
-------

- The top's DRC and LVS take the tiles and SRAMs as black boxes, each
  checked in its own run. The merged GDS was checked as one only by the
  strict antenna check, and DRC did not check density.
- The integration notes' figures were not measured again on this layout.
- The run did not repeat at 8 threads, so the change of thread count and
  the diodes are not separated in the figures above.
