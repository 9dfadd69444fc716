tile-place: placing the tile at 7.518 ns
========================================

Runs tile-place-1 and tile-place-2 placed the tile at LAGS 4 on a core of
657 x 722 um (191 rows, the height of the top's tile row), with the window
pins west and east on matching tracks and four scan chains stitched after
global placement.

tile-place-1 ran global placement, ``repair_design`` and detailed placement
only. It missed by about 1 ns::

    setup_wns_slow_ns -1.003
    setup_tns_slow_ns -302.727
    hold_wns_fast_ns 0.104

The worst paths ran from the west input register's valid bit through the
zeroing of invalid samples and the Booth multiplier into the product
registers, and through the accumulators' carry chains. ``repair_design``
repairs slew, capacitance and fanout but not slack, so tile-place-2 added
``repair_timing -setup`` after it::

    setup_wns_slow_ns -0.135
    setup_tns_slow_ns -2.380
    hold_wns_fast_ns 0.049

    Startpoint: input_valid_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: lag[0].lane[4].product[14]_reg
                                        -0.135   slack (VIOLATED)

This is within the target of -0.38 ns for placement. The remaining misses
are on the multiply stage, whose final adder maps as a ripple chain; the
clock tree and repair after it are expected to recover them. Utilization is
51.3% after placement (18,277 cells, 243,478 um2).

.. image:: images/esm_tile_place.png
   :width: 400
