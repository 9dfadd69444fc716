Mallorca-ESM integration notes
==============================

The sampler ``esm_sampler`` is placed on the chip as one hard block, between
the eight converter lanes on its west side and the conditioner to its east,
with the register port on its north side facing the host bus. It holds the
four correlator tiles and the ten SRAMs, whose layouts are merged into its
GDS, so the chip places and connects only this one block. The ports and
their behaviour are given in *Mallorca-ESM sampler interface*, and the
design and its budgets in *Mallorca-ESM sampler specification*.

The block is not signed off. In the last closing run, closing-10, the
sign-off command gave SIGNOFF PASS at both levels, the tile and the top. Of
the project's own checks in the same run, the four-state runs (xcheck),
scan-sim, flat-timing (the skew across the compute domain included),
final-layout, ir-drop, idle-power and the strict antenna check passed, and
insertion-delay (3.607 ns) failed. The hand-off views of the current flow
are closing-10's, which is closing-9's layout with three more diodes. The measured figures
below come from closing-7 and its build unless a figure names another run,
and were not measured again on closing-9's layout, which differs from
closing-7's by its diodes at the SRAM inputs and the routing around them.
The run records closing-9 and closing-10 hold their clock arrivals, slacks
and the report lines behind them. The README lists the open misses.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff``,
one folder for each level. Only the top's views are needed on the chip. The
tile's views are handed over as well, since its layout sits inside the
top's.

.. list-table::
   :header-rows: 1

   * - view
     - files of the top
     - written by
   * - layout
     - ``esm_sampler.gds``, the tiles and SRAMs merged in
     - final stage
   * - abstract
     - ``esm_sampler.lef``
     - timing view stage at the slow corner
   * - gate-level netlist
     - ``esm_sampler.v``, without fill cells
     - final stage
   * - parasitics
     - ``esm_sampler_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - final stage
   * - constraints
     - ``esm_sampler_func.sdc``, ``esm_sampler_scan_shift.sdc``
     - final stage, and the scan shift constraint stage
   * - timing models
     - ``esm_sampler_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing view stage, one session for each corner

Each folder also holds ``manifest.txt``. It names the commit of the checkout
that gathered the views and whether its tree was clean, or else which paths
were changed. It gives each view's size, SHA-256 checksum, and the build
folder, stage and stage hash that wrote it. ``make handoff`` fails when a
view is missing, empty or without the hash of its stage.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The SDC files are written from the final database, so the
chip can time the block alone in each mode. Their port delays name the
clock pin of one of the block's own registers as reference pin (see Port
budgets), and they are not meant to be read into the chip's own constraints.

The views of a release come from ``make handoff`` on the release commit,
run with the build folder of that release's closing run. A build from an
empty folder reruns the top's clock tree and routing, and its clock
arrivals can differ from the release's by up to about 0.16 ns (run record
*top-closure-4*). The SDCs committed under ``constraints`` source a Tcl file
of the sign-off command by its installed path, so the chip should read
only the hand-off SDCs, which are written out whole from the database.

Placement
---------

The block is placed unrotated (R0), with the converters to its west and the
conditioner path leaving to its east, since the specification's floorplan
puts their pins on those edges. The LEF blocks every layer from Metal1 to
TopMetal2 over the whole outline, so the chip routes nothing across the
block.

The table below is generated from the hand-off LEF of closing-7.

.. include:: esm_sampler_pins.inc

Signal pins are 0.2 um wide and reach 0.6 um into the outline. The north
pins alternate between Metal2 and Metal4 at under 1 um, and the 18 south
pins at 4.3 to 4.8 um, so the chip's wires to them leave the edge on both
layers.

Clocks
------

The block has no clock source of its own. ``clk`` is the converter clock
divided to 133 MHz outside the block, and every converter and conditioner
port is timed to it. The chip must therefore bring ``clk`` from the same
divider that clocks the converter lanes' output registers and the
conditioner's input registers, or a clock of fixed phase to it.
``cfg_clk`` is asynchronous to ``clk`` and can come from any 50 MHz source
of the host bus, but it must run whenever the register port is used or a
reset is applied.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The clock reaches the block's registers long after the ``clk`` pin. The
table gives the late arrival after an edge at the pin, from the project's
insertion-delay check in closing-7, each corner timed alone on the final
netlists and extracted parasitics of both levels.

.. list-table::
   :header-rows: 1

   * - clock pins
     - slow corner
     - fast corner
   * - top's ``clk`` registers
     - 3.520 to 3.829 ns, mean 3.677 ns
     - 1.634 to 1.800 ns, mean 1.725 ns
   * - SRAM clock pins
     - 3.533 to 3.708 ns, mean 3.640 ns
     - 1.661 to 1.739 ns, mean 1.698 ns
   * - tile registers
     - 3.459 to 3.886 ns, mean 3.715 ns
     - 1.670 to 1.833 ns, mean 1.764 ns

At the slow corner the latest are the registers of ``u_tile3``, with a
mean arrival of 3.761 ns and the latest single register at 3.886 ns. At
the fast corner they are those of ``u_tile0``, with a mean of 1.780 ns and
the latest register at 1.833 ns. The earliest sink at the slow corner is a
register of ``u_tile2`` (``win_out[61]_reg``) at 3.459 ns, and at the fast
corner a register of the window controller
(``u_histograms.u_controller.g_lane[7].maximum_count[29]_reg``) at
1.634 ns. The mean arrival in ``u_tile2`` is 0.04 to 0.11 ns before the
other tiles' at the slow corner (3.655 ns against 3.697 to 3.761 ns) and at
most 0.03 ns before them at the fast corner. The SRAM clock pins lie within
the registers' range at both corners.

In closing-3 the earliest sinks were the clock pins of the two snapshot
SRAMs, the first at 2.192 ns at the slow corner, because the balance had
left them ahead of the delay buffers of their taps. They set a skew of 1.547 ns at
the slow corner, over the specification's 0.6 ns. Since closing-4 those
pins are driven from behind the delay buffers. The flat-timing check of
closing-7 gives a skew of 0.427 ns at the slow corner and 0.199 ns at the
fast corner, in both modes, over 9412 registers (5384 of them in the
tiles) and the 18 SRAM clock pins, so the skew target is met.

The chip's tree must account for the mean arrival at the top's registers.
At the slow corner the latest arrival, 3.886 ns, is over the
specification's insertion-delay budget of 3.0 ns, so the check failed in
closing-7 and the miss stays open. The port budgets count from that mean
arrival (see Port budgets), so the converters' and the conditioner's
registers see the budgets as stated only when their own clock arrives at
the same time. A chip tree that clocks them at the ``clk`` pin's arrival
instead loses the insertion delay from the converter side's hold and the
conditioner side's setup.

Note that the ``min_clock_tree_path`` and ``max_clock_tree_path`` of
``clk`` in the hand-off Liberty of closing-7 do not span the arrivals
above. For a rising edge they are 2.21 and 2.35 ns at the slow corner and
1.51 and 1.16 ns at the fast corner. For a falling edge they are 3.06 and
2.21 ns, and 1.43 and 1.10 ns. So the minimum is the larger figure for a
falling edge at both corners, and for a rising edge at the fast corner.
At the slow corner the rising minimum lies 1.25 ns before the earliest
sink and the maximum 1.53 ns before the latest. At the fast corner they lie
0.13 and 0.68 ns before them. A clock tree tool that balances the block
by those attributes must be given the figures above instead. The Liberty's timing
arcs are timed through the whole tree to the registers.

Port budgets
------------

Each budget is the specification's, set in the SDC as a delay outside the
block. It counts from the mean clock arrival at the block's registers, which
the SDC marks by ``-reference_pin`` on one register's clock pin near that
mean. The last column shows what the chip sees at the pins, from the
timing arcs of the hand-off Liberty of closing-7, after an edge at the
clock pin and into 23.4 fF.

.. list-table::
   :header-rows: 1

   * - pins
     - budget outside the block
     - the block assumes outside
     - seen from the clock pin, slow and fast corner
   * - ``adc_data``, ``adc_valid``
     - 3.0 ns input delay on ``clk``, 0 ns minimum
     - a ``sg13g2_buf_4`` driver
     - settled by 1.68 and 0.94 ns after the edge, held until 2.55 and 1.27 ns
       after it
   * - ``adc_trim``
     - 3.4 ns output delay on ``clk``, 0 ns minimum
     - 10 fF of load
     - changes 4.05 to 4.61 ns and 1.91 to 2.10 ns after the edge
   * - ``cs_data``, ``cs_valid``
     - 3.75 ns output delay on ``clk``, 0 ns minimum
     - 20 fF of load
     - changes 4.01 to 6.12 ns and 1.90 to 2.70 ns after the edge
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 10 ns input delay on ``cfg_clk``, 0 ns minimum
     - a ``sg13g2_buf_4`` driver
     - setup at most 0.82 and 0.28 ns, hold at most 0.11 and 0.07 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - 10 ns output delay on ``cfg_clk``, 0 ns minimum
     - 10 fF of load
     - changes 1.40 to 1.62 ns and 0.60 to 0.68 ns after the edge
   * - ``clk``, ``cfg_clk``
     -
     - a ``sg13g2_buf_8`` driver
     -
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous, see Resets
     - a ``sg13g2_buf_4`` driver
     -

The hand-off Liberty also gives the load that each input puts on the chip's
driver. At the slow corner of closing-7 it is 3 to 21 fF on ``adc_data``
and 32 fF on ``adc_valid``, 20 fF on ``clk`` and 55 fF on ``cfg_clk``, and
up to 97 fF on the register port's inputs (``cfg_wdata``). The scan
inputs take the most, up to 0.23 pF on ``scan_in``, while ``test_mode``
takes 33 fF and ``scan_enable`` 23 fF. The reset pins take 6 fF (``rst_n``)
and 51 fF (``cfg_rst_n``).

The minimum delay of 0 ns means that the chip's path to or from a port may
be as short as it likes, as long as the clocks at both ends arrive together.
The ``adc_trim`` outputs hold a trim for many cycles, but they are timed as
every other output, so the converter may take a new trim at any edge.

For the register port, the host bridge's registers should therefore be
clocked at the mean arrival of ``cfg_clk`` at the block's 91 ``cfg_clk``
registers. At the slow corner these registers see the clock 0.393 to
1.108 ns after the pin, with a mean of 0.980 ns, and at the fast corner
0.172 to 0.488 ns, with a mean of 0.425 ns (the insertion-delay check of
closing-8).

Resets
------

``rst_n`` resets the compute domain and ``cfg_rst_n`` the register port's
configuration side. Both are active low, asserted asynchronously and released
through synchronizers inside, so the chip may drive them from any clock or
none. Either may be applied alone and in either order, and the other domain
keeps working. Both clocks must run while either reset is held, because each
domain clears its handshake from the other's reset. The minimum length and
what each reset leaves behind are given in the interface (section Resets),
and the specification (section Resets) derives the length in both modes.

After ``rst_n`` is released, the window controller clears the histograms
before it accepts a window start, and the register port answers again. The
interface (section Windows and the histograms) gives the cycle counts.

Register port
-------------

The register port connects to a bridge of the host bus, which drives the
four-phase handshake on ``cfg_clk`` that the interface describes (section
Register port). A normal measurement runs as follows, with the registers
that the interface lists (section Registers):

1. After reset, wait for ``STATUS.histogram_busy`` to fall.
2. Write ``WINDOW_LENGTH`` and ``CONTROL``, then ``COMMAND.start``.
3. Wait for ``STATUS.results_ready``, then read the maxima and the lag
   results, each 44-bit result as its low word and then its high word.
4. Write 1 to ``STATUS.results_ready`` to take the next window's results.

Histogram bins and snapshot buffers are read through the same port, under
the conditions that the interface gives.

Test
----

The block has one test mode, scan shift, with ``test_mode`` and
``scan_enable`` at 1 and both clocks at 25 MHz. ``test_mode`` opens every
clock gate and lets the reset pins reach the flip-flops directly, so the
tester must hold ``rst_n`` and ``cfg_rst_n`` high while it shifts. In
functional operation ``test_mode`` and ``scan_enable`` are tied to 0.

There are eight chains from ``scan_in[c]`` to ``scan_out[c]``. The interface
(section Scan) gives how the tiles' chains are strung into them. Closing-7
took its top database through the first ECO stage from the run top-cts-4,
which started at the clock tree stage on the placement of closing-3. The
chain report of that placement gives these lengths:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops in each
   * - 0 to 5
     - ``clk``
     - 1345
   * - 6
     - ``clk``
     - 1342
   * - 7
     - ``cfg_clk``
     - 91

Loading every chain thus takes as many shift cycles as the longest chain
holds, 1345 cycles or 53.80 us at 25 MHz. The scan shift SDC leaves the
tester 40% of each clock period on either side of the scan pins. The shift
mode was simulated through every chain of both levels on the final
netlists (scan-sim in closing-7). It passed on the top's eight chains of up
to 1345 flip-flops and the tile's four chains of up to 337, with 96 bits
through each chain after its length. Capture with ``scan_enable`` at 0 and
``test_mode`` at 1 has no constraints of its own and was not timed.

The final-layout check also traces the chains on the top's final
database. In closing-7 it passed, with no chain broken and no flip-flop off
a chain, and it found the same top flip-flops and tile chains in each chain
as the chain report (671 flip-flops and two tile chains in chain 0, for
example). In closing-3 the same trace, which was not judged then, had
reported every chain broken, because it did not yet follow the hold delay
cells between the flip-flops and the buffers of the scan enable tree.

Power
-----

The block has one supply pair, VDD and VSS, and the SRAMs' array supply is
joined to VDD inside. Its supply pins are the TopMetal2 straps listed with
the pins above, which run east to west across the block. Below them the
block has its own TopMetal1 straps, 2.2 um wide and running north to south
every 37.8 um, alternately VDD and VSS, with a few short VSS straps between
them over the SRAM rows. They carry the supply down to the tiles' Metal5
straps and to the SRAMs' Metal5 grid. Neither TopMetal1 nor
anything below it is a pin, and the chip cannot reach it.

For the drop figures below to hold, the chip's grid must meet every
TopMetal2 strap. Since the LEF
blocks TopMetal2 over the whole outline, it does so where the straps end,
15.36 um inside the west and east edges, by drawing TopMetal2 from its own
grid into each strap end. The block has no other TopMetal2 shape in those
margins.

The specification shares the 3% static drop per rail as 1.0% in the tile
and 2.0% in the top, because the drops of the two levels add. The sign-off
runs of closing-7 measured these drops at the typical corner:

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
   * - tile
     - 0.11% (1.33 mV)
     - 0.10% (1.23 mV)
     - 1.0%
   * - top
     - 0.36% (4.33 mV)
     - 0.30% (3.62 mV)
     - 2.0%

The project's ir-drop check of closing-7 adds the two levels' figures,
0.11% and 0.36%, to 0.47% in all against the specification's 3%. Each
level's figure feeds the supply over the whole length of its pins, the
top's TopMetal2 straps and the tiles' Metal5 straps. The chip's own drop up
to the straps is outside the block's share.

The LEF leaves the strap ends as the chip's only feed, and fed there the
drop along the straps is no longer small.
The run record *top-ir-end-feed-1* runs the top's grid both ways with the
same power (tiles as single sinks, uniform activity fitted to that run's
sign-off power), first on closing-6's final layout and again on closing-7's. On
closing-7's layout it gives:

.. list-table::
   :header-rows: 1

   * - net
     - fed along the straps
     - fed at the ends only
   * - VDD
     - 6.1 mV (0.51%)
     - 25.7 mV (2.14%)
   * - VSS
     - 3.9 mV (0.32%)
     - 21.4 mV (1.78%)

On closing-6's layout the drops fed at the ends were 26.4 mV (2.20%) and
21.3 mV (1.77%), and the worst point lay at mid-strap, north of tile 1.
VDD fed at the ends exceeds the top's 2.0% share by 0.14%. With the tile's
0.11% it reaches 2.25%, within the 3% per rail, which leaves the chip 0.75%
for its own grid up to the strap ends.

Under the sustained workload the block draws 210.7 mW at the typical
corner, by the power check of closing-7's sign-off run of the top, in which
each tile counts with the 26.69 mW of its own run. The idle-power check of
closing-7 compares the standard cells' power at idle (sample valid low,
configuration clock running) with their power under the workload, both
from the bench on the final netlists:

.. list-table::
   :header-rows: 1

   * - corner
     - idle
     - workload
     - ratio
   * - typical
     - 13.225 mW
     - 177.390 mW
     - 7.5%
   * - slow
     - 10.718 mW
     - 145.419 mW
     - 7.4%

The specification allows 15%. The same check puts the standard cells and
SRAMs together at 229.95 mW under the workload at the typical corner, more
than the sign-off command's 210.7 mW. In closing-3 the two totals were
230.49 and 211.2 mW, and we split the difference three ways. The sign-off
check averages the activity over the whole bench run (89,253.7 ns, start-up
and final reset included), while the idle-power check divides by its
workload window (5,683.6 to 89,103.3 ns), a ratio of 1.070. The two checks
also read different revisions of the kit's cell Liberty (3.6 mW of
switching power), and the sign-off check counts every tile with the
activity of tile 0, while in the flat run tiles 1 to 3 draw 0.5 to 0.8 mW
more. The run record *top-closure-3* holds this split.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR asks 5 um between TopMetal2 lines where one of them is
wider than 5 um and they run side by side for over 50 um. The block's own
TopMetal2 shapes are the 33 supply straps, 2.2 um wide in the hand-off LEF
of closing-7, and the final-layout check of closing-7 found none wider than
5 um and none closer than 5 um to another over 50 um. The rule therefore binds only where the chip runs a TopMetal2 line
wider than 5 um beside one of them. Such a line must keep 5 um from every
strap it runs beside. Outside the outline this always holds along the north and south
edges, since the outermost straps lie 27.62 um inside the south edge and
38.22 um inside the north edge. A line along the west or east edge crosses
the straps' ends and runs beside none of them. A wide line drawn into a
strap end must keep 5 um from the neighbouring straps, 37.8 um apart centre
to centre.

Figures that rest on models
---------------------------

- The top's own timing and its timing views take the tile as its own
  Liberty model. The flat-timing and insertion-delay checks of closing-7,
  and with them the skew and insertion figures here, time the tiles on
  their netlists and parasitics instead.
- The hand-off Liberty of the top is itself a model written from the routed
  block, one corner at a time, and holds no power data.
- The parasitics of each corner are one extraction with the kit's nominal
  rules, with every capacitance scaled by 1.12 for the slow and 0.88 for the
  fast corner. Resistance is nominal at every corner.
- Power under the workload and the static drop are at the typical corner
  only, and the idle ratio at the typical and slow corners. Activity comes
  from runs without cell delays, so glitch power is left out.
- SRAM timing comes from the kit's Liberty. Its fast view is at -55 C, while
  the standard cells' fast view is at -40 C.

Known limitations of the views
------------------------------

- The clock tree attributes of ``clk`` in the hand-off Liberty do not give
  the measured latest arrival. At the slow corner the rising
  ``max_clock_tree_path`` is 2.35 ns, while the insertion-delay check of
  closing-7 puts the latest register at 3.886 ns (see Clock insertion
  delay).
- No scan DEF or chain order file is handed over. The chain lengths are
  given in the interface (section Scan), and the order of the flip-flops
  can be traced in the netlist.
- The merged GDS was not checked as one. DRC and LVS of the top took the
  tiles and SRAMs as black boxes, and the tile was checked in its own run.
  DRC of closing-7 did not check density at either level.
- The block's GDS holds no metal fill, and its LEF blocks every layer over
  the whole outline, so the chip's fill cannot enter it.
