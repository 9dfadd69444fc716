top-balance-step-1
==================

closing-7's balance report showed that the ECO's clock balance overshoots its
target: it counts delay buffers at a fixed step of 0.125 ns, while each
part's tree-stage delay buffers took 0.124 to 0.198 ns on the first route's
wires, and the tiles' about 0.165 ns. Commit 2a015d5, on the branch
``balance-step`` and not on the main line, counts each part's buffers at
their own measured delay, and a part without any at the mean of the others
(0.141 ns). The branch did not land, so that commit is not in the
repository. Its change was confined to the balance in the ECO script: for a
part with tree-stage delay buffers, the step is the delay across its chain
(the part's arrival less its arrival without the chain) divided by the
chain's length, the count of buffers is round((target - arrival without the
chain) / step) less the chain's length, and the balance report gains the
columns ``mean_step_ns`` and ``step_ns``. The ECO stage (5_3) of that commit ran on closing-7's first
route (top-cts-4's 5_2, the same database), at 8 threads, and a probe
extracted its database and timed the clock with the flow's Liberty, as for
top-cts-4 in *top-closure-4*.

The balance
-----------

The target stays 3.381 ns, since the first route is the same. The parts
took 76 delay buffers in all against closing-7's 119, and the four tiles one
to two each against one to three:

.. code-block:: text

   target_ns 3.381
   mean_step_ns 0.141
   part arrival_ns without_tree_buffers_ns tree_buffers step_ns change
   clk_tap_gate54871_3_0 3.513 2.624 6 0.148 -1
   tile0 3.090 2.926 1 0.164 +2
   tile3 3.100 2.935 1 0.166 +2

On the first route's wires, counting every buffer at its part's measured
delay, the latest part comes to 3.466 ns against 3.650 ns and the mean to
3.373 ns against 3.444 ns.

The ECO database
----------------

.. list-table::
   :header-rows: 1

   * - ECO database, slow corner
     - closing-7 (top-cts-4's 5_3)
     - 2a015d5
   * - registers (ns)
     - 3.287 to 3.558, mean 3.430
     - 3.231 to 3.457, mean 3.347
   * - tile clock pins (ns)
     - 2.260 to 2.322
     - 2.172 to 2.268
   * - SRAM clock pins (ns)
     - 3.296 to 3.483
     - 3.251 to 3.425
   * - latest in the compute domain, tiles at their view's latest (ns)
     - 3.618
     - 3.564
   * - skew over the compute domain (ns)
     - 0.390
     - 0.423
   * - setup WNS, hold WNS (ns), before the ECO rounds
     - -1.642, +0.019
     - -1.695, +0.014

The registers come 0.08 ns earlier on the mean, and three tile pins 0.11
to 0.13 ns earlier. u_tile2, which took one buffer in both runs, stays at
2.268 ns and is now the latest tile pin. From closing-7's ECO database to
its final stage u_tile3's pin moved from 2.322 to 2.366 ns, and each tile's
latest register came 1.52 ns after its pin. On the same margins the latest
tile registers here would come near 3.83 ns, against closing-7's 3.886 ns
and still above closing-3's 3.739 ns. This is an estimate from the ECO
database, not a measured figure. The stage ran
in 58 minutes. The probe's reading of its own SPEF could not match the eight
``scan_out`` port buffers' nets by name, so they had no parasitics there;
no clock net was among them.

ECO rounds and final stage
--------------------------

The same build then ran the ECO rounds (73 min), the sizing stage (9 min)
and the final stage of 2a015d5. Round 3 of 3 was kept with 0 router
markers and 0 antenna nets, and the sizing stage changed nothing. From
``eco_route_rounds.txt``:

.. code-block:: text

   round setup_wns_ns setup_tns_ns hold_wns_ns cells_added cells_resized ... router_markers antenna_nets
   0 -1.698 -45.275 0.007 0 0 ... 0 0
   1 -1.370 -32.846 0.062 254 190 ... 0 0
   2 -0.553 -7.158 0.079 20 30 ... 0 0
   3 0.081 0.000 0.081 9 7 ... 0 0
   kept_round 3

The final stage's reports, slow corner, with the kit's Liberty:

.. list-table::
   :header-rows: 1

   * - final stage
     - closing-7
     - 2a015d5
   * - setup WNS, hold WNS (ns)
     - +0.100, +0.075
     - +0.081, +0.081
   * - registers (ns)
     - 3.312 to 3.610, mean 3.464
     - 3.272 to 3.558, mean 3.391
   * - tile clock pins (ns)
     - 2.260 to 2.366
     - 2.192 to 2.279
   * - SRAM clock pins (ns)
     - 3.324 to 3.494
     - 3.289 to 3.494
   * - latest in the compute domain, tiles at their view's latest (ns)
     - 3.662
     - 3.575
   * - skew over the compute domain (ns)
     - 0.434
     - 0.414

With each tile's latest register 1.52 ns after its pin, as in closing-7,
the tiles' registers would reach about 3.80 ns at u_tile2, against
closing-7's 3.886 ns. This is an estimate from the flow's report, not the
insertion-delay check's figure.

Not run
-------

Sign-off, the own checks and the hand-off have not run on 2a015d5, so no
insertion-delay figure stands on it. The change stays off the main line,
whose flow is release 1.3's, until such a run passes. Its build folder
was lost when the machine was replaced, so the change must be made again on
the main line and run from the tree stage on.
