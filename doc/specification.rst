Mallorca-ESM sampler specification
==================================

The sampler is the noise front end of the QRNG. Eight time-interleaved 8-bit
converter lanes outside the block deliver one window of eight samples every
cycle of the 133 MHz compute clock, 1.064 GS/s in all. The block corrects each lane for
offset and gain, sends the corrected window to the conditioner five cycles after
it arrived, and gathers the statistics that firmware turns into a min-entropy
bound: a 256-bin histogram per lane, its largest bin, and the autocorrelation of
the interleaved stream s[8n+k] (lane *k* of the window of cycle *n*). Nothing in
the block stalls the converters.

What is seen at the ports and registers (port list, register map, arithmetic,
cycle timing, reset outcomes and requests that meet) is given in *Mallorca-ESM
sampler interface*, and is not repeated here. This document explains how the
design is built, and derives its sizes and margins.

Structure
---------

The block is hardened in two levels. The top, ``esm_sampler``, holds the lane
logic, ten SRAMs and four copies of the correlator tile ``esm_tile``
(``u_tile0`` to ``u_tile3``, west to east). One hardened tile serves every
position, because the lags that a tile computes follow from its two-bit
``tile_index`` input, which the top ties to the instance number.

.. list-table::
   :header-rows: 1

   * - unit
     - level and place
     - clock
   * - input register (stage 1)
     - top, west edge
     - free ``clk``
   * - lane front end, offset and gain loops, skew loop
     - top, west end of the tile row
     - front-end gate
   * - output register (stage 5)
     - top, east edge
     - front-end gate
   * - histograms, eight lanes with one two-port 256x32 SRAM each
     - top, SRAM rows and both strips
     - histogram gate
   * - window controller
     - top, north strip
     - free ``clk``
   * - snapshot buffers, two single-port 256x64 SRAMs
     - top, east end of both SRAM rows
     - snapshot gate
   * - register port
     - top, north edge
     - ``cfg_clk`` and free ``clk``
   * - register bank
     - top, north strip
     - bank gate
   * - clock control
     - top, north strip at the die centre
     - free ``clk``
   * - correlator tiles
     - ``esm_tile`` x4 in one row
     - one gate each

The corrected window is formed once, in stage 4 of the front end, and every
consumer takes it from there: the output register, both loops, the histograms,
the snapshot buffers and tile 0. Tile 0 passes the window east to tile 1 and so
on, so the window and its ``first`` and ``last`` flags travel along the row.

Each tile computes LAGS consecutive lags, ``tile_index`` * LAGS to
``tile_index`` * LAGS + LAGS - 1. LAGS is the sizing parameter. It is 4 in the
plan (lags 0 to 15), and 3 or 5 are allowed (12 or 20 lags). It is set once,
from the first synthesis, to bring the tile nearest 17,000 cells, and the run
records give the counts that decided it. The RTL default is the value used, and
the top never overrides it.

Units
-----

Lane front end
~~~~~~~~~~~~~~

The corrected-sample path has exactly five registers, since the specification
allows at most five cycles from the cycle a sample is presented on
``adc_data`` to the cycle it is presented on ``cs_data``.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - why it is there
   * - 1
     - input register, 65 flip-flops on the free clock
     - the ADC pins are timed into a register at the west edge, and the
       stream's clock gates are enabled from its valid bit rather than from
       the pin
   * - 2
     - offset subtract, d = (x << 4) - offset
     - the subtract, the 13x12 multiply, the rounding add and the saturation
       are too long for one 6.2 ns cycle, so they are spread over stages 2 to 4
   * - 3
     - partial products of d with each half of the gain
     -
   * - 4
     - final sum with rounding constant, saturation to 8 bits
     - the corrected window that every consumer takes
   * - 5
     - output register at the east edge
     - ``cs_data`` leaves straight from a flip-flop, and the 4.2 mm run from
       the west end fills this cycle

The first plan had a sixth (relay) register on the run east, which made six
cycles. It was dropped after the review, and the run is now timed as one wire in
the stage 4 to stage 5 cycle (see Budgets). No stage is spare, so the
front end must never gain a register.

Offset, gain and skew loops
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loops read stage 4 and step at the following edge. For lanes 1 to 7 the
offset and gain loops keep a 20-bit integrator each, 8 bits below the applied
12-bit value, and step by a power of two set in ``LMS_CONTROL``. Lane 0 is the
reference and uses its registers as written. The gain loop steps by
sign(\|y\ :sub:`0`\| - \|y\ :sub:`k`\|), so a lane that reads strong lowers its
gain. The applied offset reaches stage 2 and the applied gain reaches stage 3 in
the next cycle, and the interface section *Corrected-sample path* gives which
window a step first changes.

The skew loop forms the sign of every lane of stage 4, keeps the previous
window's signs for lane 7, whose later neighbour is lane 0 of the next cycle,
and adds the adjacent-lane products into seven 18-bit sums. A 15-bit period
counter advances on valid windows. At the end of a period each sum is compared
with the threshold, and the lane's 6-bit trim moves by one. A larger trim makes
the converter sample later, so a sum above the threshold (the lane sits late,
close to its later neighbour) lowers the trim. The trim flip-flops drive
``adc_trim`` directly and sit at the west edge next to their pins. The sum
width follows from the longest period, 2^15 valid windows with a step of at
most 2, which needs 17 bits of magnitude.

Histograms
~~~~~~~~~~

Every valid sample increments its bin, bin = y XOR 0x80, in its lane's two-port
SRAM. Port A reads and port B writes, and the macro has no conflict handling,
so the read-modify-write is pipelined with forwarding. For a sample whose window
stage 4 holds in the cycle before edge *e*:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - *e*
     - port A reads the bin
   * - *e+1*
     - the read data is taken by a register placed at the SRAM's pin edge
   * - *e+2*
     - the count plus one is taken by the increment register
   * - *e+3*
     - port B writes the new count

The read at *e* misses the writes of the three samples ahead of it, which land
at *e*, *e+1* and *e+2* (the write at *e* meets the read in the same cycle). At
*e+2* the increment therefore takes the count of the most recent of those three
samples whose bin matches, and the SRAM data only when none matches. The three
forwarding entries hold bin, count and valid bit. An invalid sample neither
counts nor forwards, and every clear flushes the entries, so no count reaches
into the next window. The read cycle holds nothing but the SRAM and a short
wire, because the kit's macro gives its data 5.3 to 5.4 ns after the clock at
the slow corner. A bin holds 32 bits and a window counts at most 2^32 - 1 valid
cycles, so a count never wraps.

The read-modify-write logic of lanes 0 to 3 sits in the north strip under H0 to H3, and that of
lanes 4 to 7 in the south strip over H4 to H7.

Window controller
~~~~~~~~~~~~~~~~~

The controller has the four states of the interface section *Windows and the
histograms*: clear, idle, count and scan. One 8-bit address counter drives all
eight lanes in clear and in scan. A clear writes zero through port B, one bin a
cycle, about 260 cycles with the pipeline. A scan reads through port A and keeps,
per lane, a largest count and the lowest bin that holds it, compared one cycle
after the pin-edge register. The scan starts only after the last counted
sample's write has landed, three edges after its read. Clears happen at the
start of every window and after every release of ``rst_n``, not after a scan,
so bins can be read through the register port once a window has ended.

The controller raises ``first`` and ``last`` in step with stage 4, so they enter
tile 0 with their window. ``results_ready``, the window counter and the overrun
counter live here too. The scan takes about 260 cycles, while the ``last``
window reaches tile 3's result registers 11 cycles after stage 4, so when the
scan ends every result of the window is in place.

Snapshot buffers
~~~~~~~~~~~~~~~~

S0 and S1 are single-port 256x64 SRAMs. A capture writes 256 valid windows of
stage 4 to one buffer, one per valid cycle, while a 16-bit saturating counter
counts the invalid cycles between its first and last window. The port is busy
on every valid cycle of a capture, so a register read of the recording buffer
is answered with 0 at once instead of waiting. Captures alternate, and firmware
reads the other buffer. A 64-bit read goes through a capture register, as the
tile results do.

Register port and register bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host's four-phase handshake on ``cfg_clk`` crosses into the compute domain
as one request level and back as one acknowledge level, each through a
two-stage synchronizer. Address, write direction and write data are held on the
configuration side while the request is up, and the compute side takes them
only after the request level has passed its synchronizer. The response word is
held on the compute side and taken by ``cfg_rdata`` only after the acknowledge
has passed its synchronizer. The held words are thus stable for at least two
cycles of the receiving clock before they are read, and the constraints bound
each of these paths well inside that. The interface section *Register port*
bounds the time of each kind of access.

Each side also sees the other domain's synchronized reset through a
three-stage synchronizer on its own clock, for assertion and release alike,
and uses it as a synchronous clear of its handshake flip-flops. While its view
of ``rst_n`` is low, the configuration side also takes no new request (see
Resets below).

The register bank sits in the compute domain behind its own gate, which is open
while an access is pending. SRAM-backed reads (bins, snapshot entries) use a
request and a done strobe, since they take a few cycles or, when busy, none.
The bank drives ``res_sel`` of all four tiles from a register that is set as
the access starts, and the response takes the selected tile's ``res_data`` two
edges later. ``res_data`` is a multiplexer of the result registers, so a read
needs no tile clock. A register read works the same way. The bank decodes the
address into registered one-hot hits as the access starts and answers one cycle
after the strobe, so the read multiplexer, which gathers counts, settings and
loop values from across the die, has two cycles. Both are timed as multicycle
paths of two, and an assertion in the register bank checks in every bench run
that the select and the hits hold over both cycles. A write answers in the
strobe's cycle and leaves zero in the response word.

Correlator tile
~~~~~~~~~~~~~~~

A tile keeps the 4 * LAGS - 1 samples before the current window (15 at LAGS
4, spread over D windows) and a valid bit for each of those D windows, and forms for each of its lags and each lane the product of a sample
with the sample L periods older. The older operand of each multiplier is chosen
by ``tile_index``. Tile 3 reaches back 4 * LAGS - 1 samples. The oldest operand
belongs to lane 0 of window *n*, sample 8n - (4 * LAGS - 1), which lies in
window n - ceil((4 * LAGS - 1) / 8), so

  D = ceil((4 * LAGS - 1) / 8) = 2 at LAGS 3 and 4, and 3 at LAGS 5.

An invalid window enters the history with valid 0, which keeps it out of every
product, so a lag always spans exactly L sample periods. At the top it also
arrives as zeros from stage 4.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - contents
   * - T0
     - *e*
     - west input register, window and flags taken every cycle
   * - T1
     - *e+1*
     - east feedthrough register, driving ``win_out``
   * - M
     - *e+1*
     - 8 x LAGS signed 8x8 products (32 at LAGS 4), masked by both valid bits
   * - A1
     - *e+2*
     - first adder-tree stage
   * - A2
     - *e+3*
     - one sum of eight per lag
   * - ACC
     - *e+4*
     - 44-bit saturating accumulators, restarted by ``first``, copied to the
       result registers after a ``last`` window is added

T0 and T1 make each tile two cycles deep, so tile *i* sees the stream 2\ *i*
cycles after tile 0. Stage 4 holds a window in cycle *n+4*, tile *i* takes it
in T0 at edge *n+5+2i*, and its results are in place at edge *n+9+2i*, which
is edge *n+15* for tile 3. The multiply stage holds one 8x8 product and no more,
because the window fans out to all 32 multipliers and that wiring takes a large
part of the cycle.

Clock control
~~~~~~~~~~~~~

The root gates sit together in ``clock_control`` in the north strip at the die
centre, where the clock tree has its root. Each is the kit's latch-based gate
cell behind the ``clock_gate`` wrapper, with its test enable on ``test_mode``,
so scan opens every gate. The enables and drain counters are described under
Clock gating.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``cfg_clk``
     - ``test_mode``, ``scan_enable``
   * - ``func``
     - 133 MHz (7.518 ns)
     - 50 MHz (20 ns), asynchronous
     - 0, 0
   * - ``scan_shift``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - 1, 1

``clk`` is divided from the converter clock outside the block, and every ADC,
trim and conditioner port is timed to it. Only the register port's
configuration side runs on ``cfg_clk``. The SDC clock names are the port names
in both modes.

Resets
~~~~~~

``rst_n`` resets the compute domain and ``cfg_rst_n`` the configuration side.
Each is asserted asynchronously and released through a three-stage reset
synchronizer on its own clock, and the tiles take the top's synchronized
compute reset. A reset of one domain alone leaves the other running, with the
outcomes given in the interface sections *Resets* and *Requests that meet*.
The SRAMs are not reset, which is why the window controller clears the bins
after every release of ``rst_n``.

The minimum reset length follows from what the reset must clear. A domain's own
flip-flops clear at once through the asynchronous assertion, and its own release
comes three cycles after the pin rises, so neither sets a minimum. The other
domain, though, sees the reset only through its three-stage view, and its
handshake flip-flops must be cleared while the reset is still low. Otherwise a
request or acknowledge already in flight could be acted on after the logic
behind it has been reset. On the viewing clock that takes

.. list-table::
   :header-rows: 1

   * - step
     - cycles of the viewing clock
   * - capture of the falling edge, which can come just after a clock edge
     - 1
   * - the view's three stages
     - 3
   * - the synchronous clear of the handshake flip-flops
     - 1
   * - margin
     - 1
   * - total
     - 6

For ``rst_n`` the viewing clock is ``cfg_clk``, so ``rst_n`` must stay low for
6 x 20 ns = 120 ns. Rounded up to whole ``clk`` cycles that is
ceil(120 / 7.518) = 16 cycles, 16 x 7.518 = 120.3 ns. The compute side's own
release then follows three ``clk`` edges later, which is further margin.

For ``cfg_rst_n`` the viewing clock is ``clk``, 6 x 7.518 = 45.1 ns, or three
``cfg_clk`` cycles rounded up. The interface asks for four ``cfg_clk`` cycles
(80 ns), one more than this count.

The interface states one rule for both resets: at least 16 ``clk`` cycles and at
least 4 ``cfg_clk`` cycles. In ``func`` that is 120.3 ns, set by ``rst_n``. In
``scan_shift`` both clocks run at 40 ns, each view needs 6 x 40 = 240 ns, and
the rule gives 16 x 40 = 640 ns.

The release order needs no length either. Each view samples the other
domain's synchronized reset, so it releases after that domain's own release.
The configuration side's view of ``rst_n`` releases three ``cfg_clk`` edges
after the compute side's release, and the compute side's view of ``cfg_rst_n``
three ``clk`` edges after the configuration side's release. In ``func`` either
view releases 55 to 83 ns after its pin. No request is forwarded before the
compute side runs, because the configuration side takes none while its view of
``rst_n`` is low. Nor is one forwarded too early after ``cfg_rst_n``, while the
compute side's view still clears the request synchronizer. The configuration
side's view of ``rst_n`` is cleared by ``cfg_rst_n`` itself, so it holds
requests off for three ``cfg_clk`` edges after the configuration side's
release, which is longer than the three ``clk`` edges of the compute side's
view.

Clock gating
------------

Most of the block's power is in the tiles and the front end, which have work
only while samples flow. The front-end, histogram and tile gates are therefore
enabled from stage 1's valid bit, never from the pin, and stay open for a fixed
drain count after the last valid window leaves stage 1. The snapshot and
register-bank gates do not see the valid bit and open only for their own work. A counter in ``clock_control`` reloads on
every valid cycle and counts down, and the enable is the valid bit or a nonzero
count. The gate's latch passes the edge after a high enable, so the edge that
moves the first valid window out of stage 1 is always passed.

.. list-table::
   :header-rows: 1

   * - group
     - held open while
     - drain
   * - front end (stages 2 to 5 and the loops)
     - samples flow, or a register write to the offsets, gains, trims or loop
       settings is pending
     - 16
   * - histograms (eight lanes and their SRAMs)
     - samples flow, the controller is not idle (clearing, counting or
       scanning), or a bin read is pending
     - 16
   * - snapshot buffers
     - a capture runs, or a snapshot read is pending
     - none
   * - register bank
     - a register access is pending
     - none
   * - tile *i* (one gate each)
     - samples flow
     - 32

A loop write also reloads the counter that the front end and the histograms
share, so both run for 16 cycles after it. Every gate is also held open while
``rst_n`` is asserted and for the first edge after its release, so the gated
registers take their reset values on a clock edge.

A drain must last until the last valid window has left every register of the
group, so that the group's state when the clock stops is the one it would
reach with invalid windows still arriving, and results are the same as with no
gate. Counting edges after the one that moves the last valid window out of
stage 1:

- The front end needs 4 edges to carry the following invalid window through
  stages 2 to 5, when ``cs_valid`` falls. The skew loop's lane 7 pair, counted
  one cycle late, enters its pending change at the last of these edges and its
  sum one edge later, which the drain covers.
- The histograms need 2 edges to reach stage 4, then the read, the pin-edge
  register, the increment and the write. That is 6 edges.
- Tile *i* takes the window in T0 3 + 2\ *i* edges after it left stage 1. It
  then needs D + 1 edges to push the window out of the history and 4 for M, A1,
  A2 and ACC. The two overlap, so tile 3 needs 9 + max(D + 1, 4) = 13 edges at
  LAGS 3 to 5. Counting history and pipeline depth in full, as the plan's rule
  does, gives 9 + D + 4, which is 15 at LAGS 4 and 16 at LAGS 5.

The counts keep at least twice the need, rounded up to a power of two. The
front end and the histograms share one counter, so both take the histograms'
16. The tiles take 32, twice the full count at LAGS 5. A tile gate opens at the
same edge as the front end's, and tile 0 takes its first valid window three
edges later.

At idle (``adc_valid`` low, ``cfg_clk`` running, the window controller idle)
only the input register, the register port, the register bank's gate cell, the
window controller and clock control see a clock, besides the trunk up to the
root gates. Synthesis adds its own gate to every enable shared by at least four
flip-flops, so the free-running units clock little besides their counters,
their handshake and a few small registers.

Floorplan
---------

The die follows from the top's utilization. From the plan's first tile, 825 by
730 um of core at 52%, a tile holds 0.313 mm2 of cells, about 18 um2 a cell
for 17,000 cells. At the same density the top's 14,000 cells take 0.26 mm2.
The SRAMs take 8 x 702.83 x 136.97 + 2 x 784.48 x 118.78 um2 = 0.956 mm2.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - top cells and SRAMs at 52%, (0.26 + 0.956) / 0.52
     - 2.34 mm2
   * - four tiles, 4 x 825 x 730 um
     - 2.41 mm2
   * - three 10 um channels, 3 x 10 x 730 um
     - 0.02 mm2
   * - core
     - 4.77 mm2

The width is set by the SRAM rows, four histograms and one snapshot buffer,
4 x 702.83 + 784.48 = 3,596 um, plus gaps, which makes 3.8 mm. The height is
then 4.77 / 3.8 = 1.26 mm. It holds two SRAM rows of 137 um, the tile row of
730 um and two strips of about 110 um each (2 x 137 + 730 + 2 x 110 = 1,224 um,
plus the core margins). The tile row is 4 x 825 + 3 x 10 = 3,330 um wide, which
leaves about 470 um for the front end at the west end and the output register at
the east edge. All of these figures are resized after the first synthesis.

The first synthesis gave a narrower tile and about twice the planned top logic
(27,400 cells, 0.469 mm2), and the outlines below were set after it and stand
as at the RTL freeze (see the run records, top-place).

The tile's die is 680.16 by 729.54 um, 0.496 mm2. Its height is 191 rows of
3.78 um and a row of margin at each edge, so the tile row is 729.54 um high.
Its width gives the specification's 52% on the placed tile (52.9% in
closing-8's placement, 56.9% once routed with the tree and repair).

The top's die is 3,829.44 by 1,277.64 um, and its core 3,798.72 by 1,247.40 um
(4.739 mm2) inside margins of 15.36 and 15.12 um. The width is still the one
that the SRAM rows set: 4 x 702.83 + 784.48 um of macros, three 40 um gaps and
the 80 um gap for the register port's pins, 3,797 um in all. With the top's
logic of closing-8's floorplan (27,727 cells, 0.476 mm2) the utilization is

  (0.476 + 0.956) / (4.739 - 4 x 0.496) = 1.432 / 2.755 = 52.0%

The channels are 10 um rounded up to the 0.48 um site, 10.08 um, so the tile
row is 4 x 680.16 + 3 x 10.08 = 2,750.88 um wide. The output register takes
the 99.84 um east of tile 3, and 3,798.72 - 2,750.88 - 99.84 = 948.00 um
remain west of tile 0 for the front end and loops.

The first global routes of the top overflowed in the west half of the north
strip, which carries the register bank's buses, the tile results and the
corrected stream to the east edge, while the south strip stayed clear. The
north strip therefore takes 65% of the height that the SRAM rows and the tile
row leave, 158.55 um against 85.37 um for the south strip, and the tile row is
then rounded up to the row grid, which leaves 157.87 um for the north strip and
86.05 um for the south strip. Together they fill the core height,
2 x 136.97 + 729.54 + 157.87 + 86.05 = 1,247.40 um. The floorplan report gives
the strips before the rounding.

::

   north edge: register port pins
   +------------------------------------------------------------------+
   | H0        H1        H2        H3        S0      (R0, pins south)  |
   | north strip: RMW H0-H3, window controller, register bank,         |
   |              clock root and gates, readout, snapshot logic        |
   |-----+---------+--+---------+--+---------+--+---------+-----------|
   | FE  | tile 0  |  | tile 1  |  | tile 2  |  | tile 3  | output    |
   | LMS |         |10|         |10|         |10|         | register  |
   | skew|         |um|         |um|         |um|         |           |
   |-----+---------+--+---------+--+---------+--+---------+-----------|
   | south strip: RMW H4-H7                                            |
   | H4        H5        H6        H7        S1      (MX, pins north)  |
   +------------------------------------------------------------------+
   south edge: test pins

The SRAM rows lie along the north and south core edges, with the north row R0
and the south row MX, so every macro's pins face the logic. Each SRAM's
read-data register is placed at its pin edge. The front end sits at the west
end of the tile row, beside the ADC pins and against tile 0's west edge, and
feeds both strips directly. The corrected stream to the conditioner runs east
along the north strip to the output register at the east edge. Tiles are placed
R0 with 10.08 um channels, below the specification's 20 um, so each east pin
meets its neighbour's west pin on the same track.

The flow fixes only the SRAMs, the tiles, the SRAMs' read-data registers, the
root gates and the clock buffers. The regions in the drawing are where
timing-driven placement is expected to put the other units, and no region or
fence holds them there.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - top pins
     - count
   * - west
     - ``adc_data``, ``adc_valid``, ``adc_trim``, ``clk``, ``rst_n``
     - 115
   * - east
     - ``cs_data``, ``cs_valid``
     - 65
   * - north
     - register port, ``cfg_clk``, ``cfg_rst_n``
     - 85
   * - south
     - ``test_mode``, ``scan_enable``, ``scan_in``, ``scan_out``
     - 18

The west and east pins are spread along the 729.54 um height of the tile row,
about 6.3 um apart on the west edge, which is the most crowded. The north and
south pins sit in the 80 um gap after the second SRAM of each row, and their
nets reach the strips between and over the macros, which block Metal1 to
Metal4 only. A tile takes ``win_in`` and its flags on its west edge and drives
``win_out`` on its east edge, each at the same y as its west pin and on one horizontal layer. All its
other pins are on its north edge, facing the north strip, with ``clk`` at the
edge centre.

Layers and power
~~~~~~~~~~~~~~~~

Tiles route on Metal1 to Metal5. The top routes on Metal1 to TopMetal2, and only
on TopMetal1 and TopMetal2 over the tiles.

There is one supply pair, VDD and VSS, and the SRAMs' VDDARRAY joins VDD. A tile
has Metal1 rails, Metal4 straps and Metal5 straps, and the Metal5 straps are its
supply pins. The top has a TopMetal1 and TopMetal2 mesh over the whole die that
lands on the tiles' Metal5 straps, and a Metal5 grid across each SRAM's Metal4
supply pins, joined to TopMetal1. Where TopMetal2 straps or rings run side by
side for over 50 um, each is at most 5 um wide or they stand at least 5 um apart
(the kit's rule TM2.bR).

The static drops of the two levels add, so the specification's 3% per rail is
shared as 1.0% in the tile and 2.0% in the top.

Clock tree
----------

``clk`` enters on the west edge, and a trunk of three 16x buffers takes it
along the north strip to the root at the die centre, where ``clock_control``
sits. Clock nets that reach no register (the trunk, the chains, the tile
trunks, the delay chains and the upper levels of the regional trees) are
routed on Metal4 to TopMetal2, where a 16x buffer drives about 1,200 um of
wire. The nets into register and macro clock pins route as signals.

Each tile gate drives a trunk of three 16x buffers, the last one at the
tile's clock pin. All four trunks carry the same length of wire, so a short
one first runs away from its tile and back, and the tile pins see nearly the
same arrival. That arrival leads the top's registers by the tile's own
insertion delay, so tile registers and top registers see the same edge. SRAM
clock pins are balanced with the registers that they talk to, the pin-edge
read registers above all.

Below the root gates the flow builds the distribution itself. Each group gate,
and each gate that synthesis inferred for registers spread over the die,
reaches a tap in every region that holds its registers (the west region in
four, each strip split at the tile edges) through a chain of four 16x buffers,
the same for every tap, and the tree builder works only below the taps. A tap
that clocks no more than eight inferred gates drives them directly. Delay
buffers ahead of the taps, the inferred gates and the tile gates then bring
every part to one mean arrival, with tile registers counted at the pin's
arrival plus the tile's own insertion, first on placement parasitics and
again on the first route's extracted wires (top-cts-3).

Skew across the whole compute domain, tile registers included, is at most the
specification's 0.6 ns. Adjacent tiles exchange windows flop to flop across a
10 um channel, from T1 of one to T0 of the next. At the fast corner the clock
to output of a plain flip-flop is about 0.15 ns (the kit's Liberty for
``sg13g2_dfrbp_1``), so with 50 ps of hold uncertainty a bare hop tolerates only
about 0.1 ns of mismatch between neighbours. The matched trunks aim at equal
arrival, and the tile's flow repairs hold on its west inputs to a margin of
0.25 ns, so that delay added inside the tile covers the rest. The margin is a
setting of the tile's flow, not of its constraints, which keep a minimum input
delay of 0 ns, so sign-off and the tile's timing views do not see it.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - logic per cycle, slow corner
     - about 6.2 ns
   * - histogram read
     - about 1.0 ns for the wire and setup after the SRAM
   * - stage 4 to the east edge
     - about 4.2 mm of buffered wire, about 2.0 ns
   * - ADC inputs
     - 3.0 ns input delay, 4.29 ns left inside
   * - trim outputs
     - 3.4 ns output delay, 3.89 ns left inside
   * - conditioner outputs
     - 3.75 ns output delay, 3.54 ns left inside
   * - register port
     - 10 ns each way, 9.78 ns left inside
   * - compute clock insertion delay, slow corner
     - at most 3.0 ns from ``clk`` to any register or SRAM clock pin
   * - skew across the compute domain
     - 0.6 ns, tile registers included
   * - planned cells
     - tile 17,000 at LAGS 4, top 14,000, 82,000 in all
   * - utilization
     - tile 52%, top 52% as (top cells + SRAMs) over (top core less tile
       footprints)
   * - static IR drop
     - tile 1.0%, top 2.0%
   * - idle power
     - standard-cell power at idle at most 15% of sustained full load

The slow corner is 1.08 V and 125 C, with 225 ps of setup uncertainty and a 5%
late derate on every cell and net. The kit's ``sg13g2_dfrbp_1`` gives about
0.5 ns from clock to output and needs about 0.25 ns of setup there. A
register-to-register cycle then leaves

  (7.518 - 0.225 - 0.25) / 1.05 - 0.5 = 6.2 ns

of logic and wire.

The histogram read has 5.4 ns of SRAM clock to data at most, 5.67 ns with the
derate, and 7.293 - 5.67 = 1.62 ns remain. The macro's clock pin and the
pin-edge register sit on different branches and the read cannot be retimed, so
the whole 0.6 ns skew budget is kept against it. That leaves about 1.0 ns for
the wire and the setup, and is why the register sits at the pin edge.

The run from stage 4 at the west end to the output register goes up into the
north strip, about 0.45 mm, east along it, about 3.4 mm, and down to the east
edge, about 0.4 mm, 4.2 mm in all. At about 0.48 ns a mm of buffered wire it
takes 2.0 ns, and the cycle needs 1.05 x (0.5 + 2.0) + 0.25 = 2.9 ns of the
7.293 ns. The stage 4 to stage 5 cycle carries nothing else.

Each port budget leaves the period less the outside delay and the setup
uncertainty inside the block, for example 7.518 - 3.75 - 0.225 = 3.54 ns for
the conditioner outputs, and 20 - 10 - 0.225 = 9.78 ns for the register port.
Port budgets are counted from the mean clock arrival over all of the level's
own registers on that clock, as the sign-off command times them, with the
register nearest that mean as the constraints' reference pin, and the command
holds the port registers near the mean.
Clock insertion delay is therefore not part of any port budget. The port
registers stand next to their pins (input register and trims on the west edge,
output register on the east edge, register port on the north edge), so each
path inside is a buffer and a short wire.

The insertion-delay row is a separate figure for the chip. It protects the
conditioner outputs. The 3.54 ns inside the block does not see the tree, but the
conditioner sees ``cs_data`` change at the insertion delay plus the output path
after the edge at the block's ``clk`` pin, and the chip team balances its own tree
against that figure. The trunk runs about 2.3 mm from the west pin to the root
and about 2.3 mm on to the farthest port registers at the east edge, 1.4 to
2.3 ns at 0.3 to 0.5 ns a mm. The root gate and about five levels of fanout-8
buffering (the kit's Liberty allows a fanout of 8) add about 0.7 ns, which gives
an estimate of 2.1 to 3.0 ns. With the 3.0 ns budget and about 1.0 ns from the output
register's clock pin to the east pins, the plan estimates that ``cs_data``
changes at most about 4.0 ns after the edge at the block's ``clk`` pin at the
slow corner. The measured figure, from the hand-off Liberty, is given in
*Mallorca-ESM integration notes*, section *Port budgets*, and the insertion
delay behind it in section *Clock insertion delay*.

The idle budget rests on Clock gating. At idle the clock reaches only the
trunk up to the root gates and the free-running units listed there, against the
whole tree, every datapath and the tiles' 128 multipliers under sustained
load. The project measures the ratio from the idle and workload runs (see
Verification plan).

Verification plan
-----------------

The reference model and the testbench are written from the interface
specification, not from the RTL. The model is bit-exact at the ports and registers. It steps one ``clk`` cycle at a
time and keeps the histograms, the controller's state, the accumulators and
results, the snapshot buffers, the counters and the register file. The register
port crosses clocks and the cycle at which a write lands is free, so the bench
writes loop and control registers only where that cycle cannot change an
output. It checks every output in every cycle after reset, also when an output
should hold.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - workload
     - all lanes valid in every cycle with noise-like samples, continuous
       windows and readout between windows. It prints ``FIGURE
       sample_rate_msps`` (corrected samples per microsecond between the first
       and the last ``cs_valid``, at 7.518 ns, at least 1064) and ``FIGURE
       latency_cycles`` (at most 5), and gives the activity for power
   * - idle
     - ``adc_valid`` low with register traffic, outputs holding, activity for
       the idle power figure
   * - gaps
     - single valid cycles, bursts and gaps of every length up to the drain
       count plus two, a window that ends on the last valid cycle before idle,
       then reads of maxima, bins and a snapshot while idle, checked at every
       lag
   * - histogram forwarding
     - bursts into one bin at forwarding distances 1 to 4 and mixed, scan
       maxima with ties
   * - resets (three runs)
     - each reset alone in mid-traffic and mid-scan, an access in the first
       cycle after each reset ends, both resets at the minimum length alone and
       together, from a random start state, and at every cycle offset of a read
       and of a write
   * - overrun
     - short continuous windows with slow reads, the overrun count, and that
       each set of results read belongs to one window, then windows of length
       1 and 0, one-shot and continuous, and a length written below the count
       already reached
   * - snapshot
     - ping-pong captures, reads of the other buffer during a capture, a read of
       the recording buffer, gap counts
   * - lms
     - a closed loop with a converter model that has offset errors and a strong
       and a weak lane, every lane converging to lane 0's level
   * - skew
     - a closed loop with a converter model that responds to the trims (a larger
       trim samples later), a late lane pulled back and an early one pushed
       later, trims settling
   * - registers
     - reset values, read, write and write-1-to-clear behaviour, busy bin reads
       in clear, count and scan, ignored starts, abort, ``results_ready``
       cleared around a window end

Every run also asserts that the latency is constant. The locked goals hold the
workload's two figures (``bench_sample_rate_msps`` at least 1064,
``bench_latency_cycles`` at most 5). The rate has 0.01% of headroom, since
8 / 7.518 ns = 1064.1 MS/s, so the run uses exactly 7.518 ns and leaves the
pipeline fill out of the count.

The sign-off command runs these benches on the RTL, on the synthesized and on
the final netlist (from three random starts and from all ones), and grades them
by mutants (85% of 30 over all modules and 70% of 20 more in control logic) and
by coverage (90% of lines and branches, from RTL freeze on).

The tile has a second bench, ``esm_tile_tb``, which drives one tile at each of
the four positions and checks it against the stage table of *Correlator tile*.
It sees what the top's bench cannot, because every invalid window leaves stage
4 as zeros and the tile gates run through every reset. It checks the east
flags two edges after the west ones, the flags and results just after
``rst_n`` falls, before any clock edge, and every lag's result against the
accumulation rule. Three runs (two random streams and one of resets in each
stage) count in the tile's coverage and mutant checks only, and not at a
release.

The project's own scripts are to check what the command does not:

.. list-table::
   :header-rows: 1

   * - check
     - what it covers
   * - scan shift
     - a pattern shifted through every chain of both levels in ``scan_shift``
   * - four-state run
     - a short Icarus simulation in which no control output is unknown after
       reset, on the RTL and on the final netlists of both levels
   * - flat timing
     - setup and hold across every tile boundary at the slow and fast corners,
       and skew with tile registers included, since the command times the top
       with the tile's Liberty and counts skew over the top's own registers only
   * - clock insertion delay
     - the latest arrival of ``clk`` at the top's registers, the tile
       registers and the SRAM clock pins, against the 3.0 ns budget at the
       slow corner
   * - tile row and pin alignment
     - on the final layout, the channels no wider than 20 um and each tile's
       east pin within one track of its neighbour's west pin
   * - TopMetal2 spacing
     - the kit's rule TM2.bR on the final layout, power straps and rings
       included
   * - static IR drop
     - the worst static drops of the tile and the top added, at most 3%
   * - idle power
     - the idle run's standard-cell power over the workload run's, at most 15%
   * - floorplan and scan targets
     - in CI, on the placed tile and its flow settings: utilization, pin
       sides, window pin alignment and layer, the clock pin, routing layers,
       scan flip-flops and chains, and the clock gates' test enables, and that
       every supply pin is connected; on the placed top the same for its own
       floorplan, SRAM rows and tile row

Each of these scripts must be seen to fail once on a bad input before it counts.

No SDC of either level limits the slew on clock paths
(``set_max_transition -clock_path``), so there is no script of our own for it.
The slew on clock nets is held by the sign-off command's electrical check to
the kit's Liberty limits, like every other net, and at register clock pins by
its clock check.

CI also places the top on views of the placed tile (``make top`` with
``TILE_VIEW_SOURCE=place``), since the routed tile's views would take the
tile's whole flow. There the top's own floorplan check judges utilization,
the SRAM rows and their orientation, the tile row, pin sides, keep-outs and
the read-register band, routing layers, TopMetal2 straps and chains, and the
supply check runs on the placed top. The early sign-off run on the placed top
does not judge paths into the tiles, since the placed tile's views are not
the ones its configuration reads. ``make signoff`` repeats the tile-row,
tile-pin, TopMetal2 and chain items on the final layout.
