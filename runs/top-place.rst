top-place: placing the top at 7.518 ns
======================================

The top was placed with the four tiles and the ten SRAMs as macros, on a die
of 3829 x 1266 um. The tiles are represented by views written from the
placed tile (tile-place-2), so the tile's clock insertion is not in these
figures.

top-place-1 placed the first complete netlist without setup repair and
missed by 2 ns::

    setup_wns_slow_ns -2.033
    setup_tns_slow_ns -345.296
    hold_wns_fast_ns -0.213

Three causes showed in the worst paths. Synthesis had merged equal valid
registers across histogram lanes, so one lane's register drove the logic of
another lane across the die and added about 1.2 ns of buffering. An SRAM's
read-data register drove the window controller's compare without a buffer.
And, as in the tile, ``repair_design`` alone leaves small gates on long
paths. The fixes were setup repair after ``repair_design``, moving each read
register under its SRAM's data pin after global placement, and in the RTL a
histogram lane that registers its bin matches one stage early and keeps the
older forwarding entries' counts plus one, so the 32-bit increment fits.

top-place-3 is the complete RTL with those fixes::

    setup_wns_slow_ns -0.121
    setup_tns_slow_ns -0.295
    hold_wns_fast_ns -0.198

    Startpoint: u_histograms.g_lane[0].u_lane.write_count[1]_reg
    Endpoint: u_histograms.g_lane[0].u_lane.write_count[31]_reg
                                        -0.121   slack (VIOLATED)

The worst paths are the histogram lanes' forwarded increments, which still
map as a ripple carry inside one lane. Hold is not repaired before the clock
tree. Utilization is 51.9% at the floorplan, as (top cells + SRAMs) over the
core less the tiles; the project's floorplan check passed all ten of its
items, and ``signoff run --early`` passed lock, sdc, constrained and
exceptions.

.. image:: images/esm_sampler_place.png
   :width: 800
