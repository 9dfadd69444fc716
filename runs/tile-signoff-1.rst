tile-signoff-1: the tile's whole sign-off run
=============================================

``signoff run signoff/esm_tile.toml --record`` on the routed tile of
tile-route-1, with the testbench of commit 252641f, ended in::

    SIGNOFF PASS esm_tile: 27 passed; not applicable: frozen, macros, rebuilt,
    levels, goals, faults, record

A run just before it had failed coverage and gatesim only on the rule that a
pending row must cover a failure: both checks passed, and their rows were
still listed. The rows were removed, and the run with ``--record`` wrote the
figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.229 ns (func, slow)
   * - hold slack, worst mode and corner
     - +0.110 ns (fast)
   * - clock latency, skew, port-register skew
     - 1.250 ns, 0.303 ns, 0.184 ns
   * - power, top bench workload
     - 26.68 mW
   * - static drop
     - 0.111% (1.33 mV), against the tile's 1.0% share
   * - coverage, lines and branches
     - 100%, 90.9%
   * - mutants caught, all and control
     - 90%, 85%
   * - DRC, LVS
     - 0 markers, clean

The six surviving mutants are the 44-bit saturation bounds, which no short
run reaches, a result bit of a lag that the top never selects, and the
flags of the east output, which no neighbour can tell apart because invalid
windows carry zero data and the tile's clock runs through every reset.
