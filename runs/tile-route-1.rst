tile-route-1: the tile from synthesis to GDS and its sign-off run
=================================================================

The tile was rebuilt from synthesis with the east feedthrough kept apart from
the history window (1,346 flip-flops, 16,721 cells), then taken through the
clock tree, global and detailed routing, antenna repair, fill and GDS, and
its LEF and Liberty views were written for the slow, typical and fast
corners, each in its own session. Six threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - place
     - 46 s
     - setup WNS -0.207 ns, TNS -3.66 ns (ideal clocks), hold +0.065 ns, 52.9%
   * - clock tree
     - 72 s
     - setup WNS +0.012 ns, hold +0.097 ns (estimated wires), 56.8%
   * - global route
     - 23 s
     - overflow 0 (Metal2 57.5%, Metal3 47.5%, Metal4 14.3%, Metal5 4.9%)
   * - detailed route
     - 444 s
     - 0 router markers; 3 antenna nets after the first pass, 0 after diodes
   * - final
     - 16 s
     - extracted setup WNS +0.017 ns at slow, hold +0.095 ns at fast; 20,536 cells, 56.9%

Global route reads setup about 1 ns worse than extraction on this tile (-1.107
ns), because its estimate is pessimistic on the long chains of small gates in
the multipliers. Only slew, capacitance and hold were repaired there, and the
routed extraction recovered the slack. The multiply stage was the last setup
miss after the tree (-0.11 ns); the 512 product registers take their clock
one buffer later and the west valid register one buffer earlier, which spends
part of the skew budget on purpose: extracted skew is 0.303 ns at slow and
0.127 ns at fast.

``signoff run signoff/esm_tile.toml --only logic,timing,layout,decks`` passed
every check it ran: size, equiv, rtl, structure, crossings, placement, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions::

    setup_slack_func_slow_1p08V_125C_ns 0.229
    hold_slack_func_fast_1p32V_m40C_ns 0.110
    clock_latency_ns 1.250   clock_skew_ns 0.303   port_skew_ns 0.184
    power_mw 26.68 (top bench workload)   ir_drop_pct 0.111
    drc_violations 0   router_violations 0   utilisation_pct 56.9

An earlier pass of the same stages had failed the ``rtl`` check with 66
registers of the RTL without a partner, because synthesis had merged the east
feedthrough with the newest history window; keeping those registers apart
fixed it. The sign-off command times with its own copy of the cell Liberty,
which reads about 0.2 ns faster on the critical path than the kit's copy that
the flow uses, so its setup slack is the larger of the two.

.. image:: images/esm_tile_final.png
   :width: 400
