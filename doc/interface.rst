Mallorca-ESM sampler interface
==============================

This document gives everything that can be seen at the ports and through the
registers of the sampler (``esm_sampler``) and of its correlator tile
(``esm_tile``). The testbench and the reference model are written from it.
Where two requests can meet on one address or resource, the outcome is given,
or the order is stated to be free.

Conventions
-----------

Cycle *n* of ``clk`` is the period that begins at rising edge *n*. A value
presented in cycle *n* is captured at edge *n+1*. Samples are 8-bit two's
complement. Lane *k* of a 64-bit window occupies bits ``[8k+7:8k]``. The
interleaved stream is s[8n+k] = lane *k* of the window presented in cycle *n*.

sign(x) is +1, 0 or -1. sat8(x) clamps to -128..127. ``>>>`` is an arithmetic
shift right. A register field that is not listed reads 0 and ignores writes.

Ports of ``esm_sampler``
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``clk``
     - 1
     - in
     -
     - compute clock, 133 MHz (7.518 ns), divided from the converter clock
   * - ``rst_n``
     - 1
     - in
     - async
     - compute reset, active low
   * - ``adc_data``
     - 64
     - in
     - ``clk``
     - one sample per lane every cycle
   * - ``adc_valid``
     - 1
     - in
     - ``clk``
     - the window on ``adc_data`` is valid
   * - ``adc_trim``
     - 48
     - out
     - ``clk``
     - converter delay trims, lane *k* in ``[6k+5:6k]``, straight from flip-flops
   * - ``cs_data``
     - 64
     - out
     - ``clk``
     - corrected window, straight from flip-flops
   * - ``cs_valid``
     - 1
     - out
     - ``clk``
     - ``cs_data`` holds a valid window
   * - ``cfg_clk``
     - 1
     - in
     -
     - configuration clock, 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - configuration reset, active low
   * - ``cfg_req``
     - 1
     - in
     - ``cfg_clk``
     - request level
   * - ``cfg_write``
     - 1
     - in
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - 16
     - in
     - ``cfg_clk``
     - word address
   * - ``cfg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - ``cfg_clk``
     - acknowledge level, straight from a flip-flop
   * - ``cfg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - read data, straight from flip-flops, loaded as ``cfg_ack`` rises and held until the next rise; 0 after a write and after ``cfg_rst_n``
   * - ``test_mode``
     - 1
     - in
     - static
     - 0 in functional operation; 1 opens every clock gate
   * - ``scan_enable``
     - 1
     - in
     - static
     - 0 in functional operation; 1 shifts the scan chains
   * - ``scan_in``
     - 8
     - in
     - ``clk``, ``cfg_clk``
     - scan chain inputs; chains 0 to 6 shift on ``clk``, chain 7 on ``cfg_clk``
   * - ``scan_out``
     - 8
     - out
     - ``clk``, ``cfg_clk``
     - scan chain outputs; 0 in the RTL until scan is inserted

The testbench holds ``test_mode``, ``scan_enable`` and ``scan_in`` at 0.

Corrected-sample path
---------------------

A window presented on ``adc_data`` with ``adc_valid`` in cycle *n* appears on
``cs_data`` with ``cs_valid`` in cycle *n+5*. The latency is fixed at five
cycles, with or without gaps in ``adc_valid``. An invalid window gives
``cs_valid`` = 0 and ``cs_data`` = 0 five cycles later. Nothing stalls.

The path holds five registers, and every consumer takes the corrected window
from the fourth:

.. list-table::
   :header-rows: 1

   * - stage
     - holds in cycle
     - contents
   * - 1, input
     - *n+1*
     - x = lane sample, valid
   * - 2, subtract
     - *n+2*
     - d = (x << 4) - offset, 13 bits signed, with the offset applied in cycle *n+1*
   * - 3, partial product
     - *n+3*
     - partial products of d and the gain applied in cycle *n+2*
   * - 4, corrected
     - *n+4*
     - y = sat8((d * gain + 2^14) >>> 15), valid, window flags
   * - 5, output
     - *n+5*
     - ``cs_data`` = y, ``cs_valid`` = valid

The offset is signed Q8.4 (12 bits) and the gain unsigned Q1.11 (12 bits,
0x800 = 1.0). The product d * gain is exact (25 bits signed), and adding 2^14
before the shift rounds half up. While stage 4 holds an invalid window, y is 0.

Stage 4 feeds the tiles, the histograms, the snapshot buffers and both loops
in cycle *n+4*. The loops' new values are therefore applied to later windows
as follows: an offset step caused by the window of cycle *n* first changes the
window of cycle *n+4*, and a gain step caused by the window of cycle *n* first
changes the window of cycle *n+3*.

Offset and gain loops
---------------------

Lane 0 is the reference. Its offset and gain are the values written to
``OFFSET0`` and ``GAIN0``. Each of lanes 1 to 7 has an offset integrator
O\ :sub:`k` (20 bits signed) and a gain integrator G\ :sub:`k` (20 bits
unsigned). The applied values are O\ :sub:`k` >>> 8 and G\ :sub:`k` >> 8, so
the integrators keep 8 bits below the applied value.

At edge *n+5*, for a valid window in stage 4 in cycle *n+4*, and for each lane
*k* from 1 to 7 whose bit in ``LMS_CONTROL.freeze`` is 0:

- if ``LMS_CONTROL.offset_enable`` is 1, O\ :sub:`k` = clamp(O\ :sub:`k` +
  sign(y\ :sub:`k` - y\ :sub:`0`) * 2^offset_shift, -2^19, 2^19 - 1),
- if ``LMS_CONTROL.gain_enable`` is 1, G\ :sub:`k` = clamp(G\ :sub:`k` +
  sign(\|y\ :sub:`0`\| - \|y\ :sub:`k`\|) * 2^gain_shift, 0, 2^20 - 1).

The offset is subtracted, so a lane that reads high raises its offset. The
gain multiplies, so a lane that reads strong lowers its gain. \|y\| of -128 is
128. Writing ``OFFSETk`` sets O\ :sub:`k` to the written 12 bits followed by 8
zero bits, and writing ``GAINk`` sets G\ :sub:`k` likewise. A write and a loop
step in the same cycle leave the written value. Reads return the applied
value. Reset gives offset 0 and gain 0x800 on every lane.

Skew loop
---------

The skew loop estimates for each of lanes 1 to 7 whether the lane samples
early or late against its neighbours. A larger trim makes the converter of
that lane sample later. Lane 0's trim stays as written.

In every cycle, with stage 4 holding window *w* (valid bit v\ :sub:`w`) and
the loop keeping the previous cycle's window *p* (valid bit v\ :sub:`p`), and
with s\ :sub:`k` = sign(y\ :sub:`k`):

- for *k* from 1 to 6, if v\ :sub:`w`: A\ :sub:`k` += s\ :sub:`k`\ (w) s\ :sub:`k+1`\ (w) - s\ :sub:`k-1`\ (w) s\ :sub:`k`\ (w),
- for lane 7, if v\ :sub:`p`: A\ :sub:`7` += (v\ :sub:`w` ? s\ :sub:`7`\ (p) s\ :sub:`0`\ (w) : 0) - s\ :sub:`6`\ (p) s\ :sub:`7`\ (p).

Lane 7's later neighbour is lane 0 of the next cycle, so its pairs are counted
one cycle late, and a pair counts only when both of its samples are valid.
After this cycle's sums are added, if v\ :sub:`w` is 1 the period counter
advances. When it reaches or passes 2^N (N = ``SKEW_CONTROL.log2_period``,
so a period shortened below the count ends at the next valid window), every lane
from 1 to 7 with A\ :sub:`k` > T lowers its trim by one (not below 0), every
lane with A\ :sub:`k` < -T raises it by one (not above 63), where T =
``SKEW_THRESHOLD``, and the sums and the counter restart from 0. The trims
change at the edge that ends that cycle.

A\ :sub:`k` is 18 bits signed. While ``SKEW_CONTROL.enable`` is 0, the sums,
the counter and the previous window are held at 0. Writing ``TRIMk`` sets the
trim, and a write wins over a loop step in the same cycle. Trims reset to 32.
``adc_trim`` shows the trims directly.

Windows and the histograms
--------------------------

Each lane has a histogram of 256 bins of 32 bits, bin = y XOR 0x80, so bin 0
counts -128 and bin 255 counts 127. The window controller runs the
histograms and frames the correlator windows. Its states are:

.. list-table::
   :header-rows: 1

   * - state
     - what happens
     - next
   * - clear
     - writes 0 to all 256 bins of every lane, one bin a cycle (259 cycles)
     - count if a window was started, else idle
   * - idle
     - nothing is counted; bin reads are served
     - clear on ``COMMAND.start``
   * - count
     - counts valid windows until ``WINDOW_LENGTH`` of them have been counted
     - scan, or after an overrun clear (continuous) or idle
   * - scan
     - reads all 256 bins of all eight lanes and finds each lane's largest bin
       (261 cycles)
     - clear (continuous) or idle

The controller enters clear after every release of ``rst_n``, and every
window begins with a clear, so a window never counts samples from before
its start. Samples that reach stage 4 outside the count state are not
counted in the histograms.

In count, every valid window in stage 4 is counted. The first counted window
carries ``first`` to the tiles. The window that brings the count to
``WINDOW_LENGTH`` or past it (0 acts as 1) is the last one, so a length
written below the count already reached ends the window at the next valid
window. If ``STATUS.results_ready``
is 0 in that cycle, it carries ``last`` and the controller goes to scan. If
``results_ready`` is 1, the window carries no ``last``, ``OVERRUN_COUNT``
advances, the scan is skipped and the maxima and tile results are left as
they were. After a scan, the maxima are written, ``results_ready`` is set and
``WINDOW_COUNT`` advances. With ``CONTROL.continuous`` set, the controller
then starts the next window at once (clear, then count); otherwise it goes to
idle.

A clear and a scan each wait three cycles before they touch the SRAMs, so
that the write of the last counted sample has landed. A clear lasts exactly
259 cycles. If its first cycle is cycle *c*, the first window that can be
counted is the one in stage 4 in cycle *c*\ +259, and a controller bound for
idle is idle from that cycle on. After a release of ``rst_n``, the first cycle
of the clear is the one that begins at the third rising edge of ``clk`` at
which ``rst_n`` is high.

A scan lasts exactly 261 cycles. If the last counted window is in stage 4 in
cycle *n*, the scan holds cycles *n*\ +1 to *n*\ +261. The maxima,
``results_ready`` and ``WINDOW_COUNT`` change at the edge that begins cycle
*n*\ +262, and the controller is in its next state from that cycle. In
continuous mode the next clear therefore begins in cycle *n*\ +262, and the
first window that the next window can count is in cycle *n*\ +521. An
overrun skips the scan, so its clear begins in cycle *n*\ +1 and counting can
resume in cycle *n*\ +260.

The scan finds for each lane the largest count and the lowest bin that holds
it. ``COMMAND.abort`` ends a count or scan at once and goes to idle, and the
bins keep their counts. An abort in the cycle in which the last window is in
stage 4, with ``results_ready`` at 0, still lets that window carry ``last``,
so the tiles' result registers take its results although no scan follows and
``results_ready`` and ``WINDOW_COUNT`` stay as they were. Otherwise nothing
else changes. Samples counted before the abort
still land in their bins, and a bin read is served only after they have
landed. An abort during a clear lets the
clear finish and then goes to idle. ``COMMAND.start`` outside idle is ignored.

A bin read through the register port is served only in idle. In any other
state it returns 0xFFFFFFFF at once and leaves the SRAM alone. The controller
leaves idle only on ``COMMAND.start`` or a reset, so a bin read that follows
a ``STATUS`` read with ``histogram_busy`` at 0, with no start written in
between, always returns the count. A ``STATUS`` read after the bin read cannot
tell a busy answer from a full bin, because the controller can reach idle in
between.

Correlator tiles
----------------

Tile *t* (``tile_index`` = *t*) accumulates lags L = LAGS·\ *t* + *j* for
*j* from 0 to LAGS − 1. The specification allows LAGS from 3 to 5, and the
block is built with LAGS 4, so its four tiles cover lags 0 to 15. For every
window *n* that it receives and every lane *k*, it adds s[8n+k] * s[8n+k-L]
for each of its lags, a product counting only when both samples are valid.
Invalid windows enter the history as zeros with valid 0, so a lag always spans
exactly L sample periods. Products are signed 8x8. The accumulators are 44
bits signed and saturate at -2^43 and 2^43-1 at every addition.

The products of a window that carries ``first`` replace the accumulator
contents instead of adding to them. When the products of a window that
carries ``last`` have been added (a window can carry both), each result
register takes its accumulator. Result registers reset to 0 and otherwise
hold until the next ``last``. Lags reach back across a window start into
earlier valid samples, because the stream is continuous.

Ports of ``esm_tile``
---------------------

Only the top connects to the tile, and it connects all four copies alike
except for ``tile_index``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - compute clock from the tile's own root gate in the top
   * - ``rst_n``
     - 1
     - in
     - async
     - compute reset, active low, already synchronized by the top
   * - ``tile_index``
     - 2
     - in
     - static
     - position *t* in the row; the tile computes lags LAGS·\ *t* to
       LAGS·\ *t* + LAGS − 1
   * - ``win_in``
     - 64
     - in
     - ``clk``
     - window from the west, lane *k* in ``[8k+7:8k]``
   * - ``win_in_valid``
     - 1
     - in
     - ``clk``
     - ``win_in`` holds a valid window
   * - ``win_in_first``
     - 1
     - in
     - ``clk``
     - ``first``: the window's products restart the accumulators
   * - ``win_in_last``
     - 1
     - in
     - ``clk``
     - ``last``: the result registers take the accumulators after this window
   * - ``win_out``
     - 64
     - out
     - ``clk``
     - ``win_in`` two cycles later, straight from flip-flops
   * - ``win_out_valid``, ``win_out_first``, ``win_out_last``
     - 1 each
     - out
     - ``clk``
     - the flags two cycles later, straight from flip-flops
   * - ``res_sel``
     - 3
     - in
     - ``clk``
     - result select; *j* from 0 to LAGS − 1 selects lag LAGS·\ *t* + *j*, and
       LAGS to 7 select 0 (the top drives 0 to LAGS − 1 only)
   * - ``res_data``
     - 44
     - out
     - ``clk``
     - the selected result register, two's complement, through a multiplexer
       with no register after ``res_sel``
   * - ``test_mode``
     - 1
     - in
     - static
     - 0 in functional operation; 1 opens the tile's clock gates
   * - ``scan_enable``
     - 1
     - in
     - static
     - 0 in functional operation; 1 shifts the scan chains
   * - ``scan_in``
     - 4
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - 4
     - out
     - ``clk``
     - scan chain outputs; 0 in the RTL until scan is inserted

A window presented on ``win_in`` with its flags in cycle *n* is presented on
``win_out`` in cycle *n+2*. If it carries ``last``, ``res_data`` shows the new
results from cycle *n+5* on. ``res_data`` follows ``res_sel`` within the same
cycle and needs no clock edge.

While ``rst_n`` is low, ``win_out_valid``, ``win_out_first``, ``win_out_last``
and ``res_data`` are 0 at once, without a clock edge. ``win_out`` and the
accumulators are not reset. A reset clears the valid bits of the history, so
no product reaches back to a window taken before it. A result is defined only
once a window with ``first`` has been taken since the reset.

The tile's own constraints time its ports against the mean clock arrival at
the tile's registers, with a ``sg13g2_buf_4`` driving every input but
``clk`` (a ``sg13g2_buf_8``) and 10 fF on every output. In functional mode
(7.518 ns) they give:

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside the tile, maximum
     - minimum
   * - ``win_in`` and its flags
     - 4.51 ns input (60% of the cycle)
     - 0 ns
   * - ``win_out`` and its flags
     - 5.64 ns output (75%)
     - 0 ns
   * - ``res_sel``
     - 2.63 ns input (35%)
     - 0 ns
   * - ``res_data``
     - 2.63 ns output (35%)
     - 0 ns
   * - ``rst_n``
     - 3.01 ns input (40%)
     - 0 ns
   * - ``tile_index``
     - 0.15 ns input (2%)
     - 0 ns
   * - ``scan_in``, ``scan_out``
     - 3.01 ns (40%)
     - 0 ns

The path from ``res_sel`` to ``res_data`` therefore has 30% of the cycle
inside the tile. In scan shift mode (40 ns) every port keeps the same share
of the longer cycle. ``test_mode`` and ``scan_enable`` are held at 0 in
functional mode and at 1 in scan shift mode, and are not timed.

Register port
-------------

The port is a four-phase level handshake on ``cfg_clk``:

1. The host sets ``cfg_write``, ``cfg_addr`` and, for a write, ``cfg_wdata``,
   and raises ``cfg_req``. It holds all of them until ``cfg_ack`` is high.
2. The block performs the access in the compute domain and raises
   ``cfg_ack``. After a read, ``cfg_rdata`` holds the data while ``cfg_ack``
   is high.
3. The host lowers ``cfg_req``. The block lowers ``cfg_ack`` at the next
   rising edge of ``cfg_clk``.
4. The host raises ``cfg_req`` again only after ``cfg_ack`` is low.

The block returns its inner handshake to zero by itself, so a request raised
at once can wait inside the block for it.

Every address is acknowledged. An address that the register table does not
list reads 0 and ignores writes. Once ``cfg_ack`` has risen it stays high
until ``cfg_req`` falls, whatever ``rst_n`` does. A write takes effect in the
compute domain at one edge between the rise of ``cfg_req`` and the rise of
``cfg_ack``; which edge, relative to the sample stream, is free.

The table gives the longest time from the rise of ``cfg_req`` to the rise of
``cfg_ack``. It allows each synchronizer one late capture, and the last column
is for ``func`` (``clk`` at 7.518 ns, ``cfg_clk`` at 20 ns). ``cfg_ack`` falls
at most one ``cfg_clk`` cycle (20 ns) after ``cfg_req``.

.. list-table::
   :header-rows: 1

   * - access
     - longest time
     - in ``func``
   * - write
     - 5 ``cfg_clk`` + 5 ``clk`` cycles
     - 138 ns
   * - register read, ``RESULT_LOL``, bin read outside idle, read of the
       recording snapshot buffer
     - 5 ``cfg_clk`` + 6 ``clk`` cycles
     - 146 ns
   * - read of the other snapshot buffer
     - 5 ``cfg_clk`` + 8 ``clk`` cycles
     - 161 ns
   * - bin read in idle
     - 5 ``cfg_clk`` + 10 ``clk`` cycles, and 2 ``clk`` cycles more when the
       controller has just returned to idle
     - 176 ns, 191 ns
   * - any of these, raised as soon as the previous ``cfg_ack`` fell
     - 2 ``cfg_clk`` + 4 ``clk`` cycles more
     - 71 ns more

Registers
---------

Word addresses. RW registers read back what was written unless noted.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x45534D01
     - block identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] continuous
   * - 0x0002
     - ``COMMAND``
     - WO
     -
     - [0] start, [1] abort, [2] snapshot; reads 0
   * - 0x0003
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] results_ready (write 1 to clear), [1] histogram_busy (not idle),
       [2] window_active (count or scan), [3] snapshot_recording,
       [4] snapshot_buffer (the buffer recording, else the last one recorded),
       [5] snapshot_done0, [6] snapshot_done1
   * - 0x0004
     - ``WINDOW_LENGTH``
     - RW
     - 0x00010000
     - valid windows in a window, 32 bits
   * - 0x0005
     - ``WINDOW_COUNT``
     - RO
     - 0
     - windows whose results were written, 32 bits, wraps
   * - 0x0006
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - windows that ended while ``results_ready`` was set, 32 bits, wraps
   * - 0x0007
     - ``SNAPSHOT_GAPS0``
     - RO
     - 0
     - invalid cycles inside buffer 0's last capture, 16 bits, saturating
   * - 0x0008
     - ``SNAPSHOT_GAPS1``
     - RO
     - 0
     - the same for buffer 1
   * - 0x0010
     - ``LMS_CONTROL``
     - RW
     - 0
     - [0] offset_enable, [1] gain_enable, [15:8] freeze (bit 8+k for lane k),
       [19:16] offset_shift, [23:20] gain_shift
   * - 0x0011
     - ``SKEW_CONTROL``
     - RW
     - 0
     - [0] enable, [7:4] log2_period
   * - 0x0012
     - ``SKEW_THRESHOLD``
     - RW
     - 0
     - [15:0] threshold T, unsigned
   * - 0x0020 + k
     - ``OFFSETk``
     - RW
     - 0
     - [11:0] offset of lane k, signed Q8.4; reads the applied value
   * - 0x0028 + k
     - ``GAINk``
     - RW
     - 0x800
     - [11:0] gain of lane k, Q1.11; reads the applied value
   * - 0x0030 + k
     - ``TRIMk``
     - RW
     - 32
     - [5:0] delay trim of lane k; reads the applied value
   * - 0x0040 + k
     - ``MAX_COUNTk``
     - RO
     - 0
     - largest bin count of lane k in the last scan
   * - 0x0048 + k
     - ``MAX_BINk``
     - RO
     - 0
     - [7:0] lowest bin holding that count
   * - 0x0100 + 2L
     - ``RESULT_LOL``
     - RO
     - 0
     - lag L: captures the 44-bit result, returns bits [31:0]
   * - 0x0101 + 2L
     - ``RESULT_HIL``
     - RO
     - 0
     - returns bits [43:32] of the last capture, sign-extended to 32 bits
   * - 0x1000 + 256k + b
     - ``BINk_b``
     - RO
     -
     - count of bin b of lane k; 0xFFFFFFFF while the controller is not idle
   * - 0x2000 + 512m + 2a
     - ``SNAP_LOm_a``
     - RO
     -
     - snapshot buffer m, entry a: captures the 64-bit window, returns [31:0]
   * - 0x2001 + 512m + 2a
     - ``SNAP_HIm_a``
     - RO
     -
     - returns bits [63:32] of the last snapshot capture

``MAX_COUNTk``, ``MAX_BINk`` and the tile results are meaningful while
``results_ready`` is set. The result capture and the snapshot capture are
separate registers, so ``RESULT_HIL`` and ``SNAP_HIm_a`` can be read in either
order after their low words. ``RESULT_LO`` of a lag from 16 up reads 0 and
captures 0.

Snapshot buffers
----------------

``COMMAND.snapshot`` starts a capture unless one is running, in which case it
is ignored. Captures alternate between the buffers, starting with buffer 0
after reset. A capture writes the next 256 valid windows from stage 4 to
entries 0 to 255 and counts into ``SNAPSHOT_GAPSm`` the invalid cycles that
fall between its first and its last window (zeroed when the capture starts).
While its capture runs, ``SNAPSHOT_GAPSm`` holds every invalid cycle since the
capture's first window. At the start of a capture ``snapshot_doneM`` of that
buffer is cleared, and at its end it is set. A read of the buffer that is
recording returns 0 and a capture of 0. The other buffer can be read at any
time. The SRAMs are not reset, so an entry that no capture has written since
power-up reads an undefined value. ``rst_n`` ends a capture in progress, clears
both done flags and the gap counts, and the next capture uses buffer 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write while a window runs
     - takes effect at one edge inside the access; ``WINDOW_LENGTH`` is read at each count, so a new length applies to the window running
   * - bin read while count, scan or clear
     - 0xFFFFFFFF at once, SRAM untouched, counts unchanged
   * - snapshot read of the recording buffer
     - 0, capture set to 0; the capture continues unharmed
   * - ``COMMAND.snapshot`` while recording
     - ignored
   * - ``COMMAND.start`` outside idle
     - ignored
   * - start and abort in one ``COMMAND`` write
     - abort wins and no window starts; a snapshot bit in the same write starts a capture as usual
   * - ``COMMAND.abort`` in the cycle a window's last window is in stage 4
     - the window is counted and, with ``results_ready`` at 0, carries ``last``, so the tile results are replaced; the abort wins over the scan and the overrun count
   * - ``results_ready`` written 1 to clear at the edge a scan sets it
     - the set wins
   * - ``results_ready`` cleared in the cycle a window ends
     - the controller sees the flag as it was before that edge, so the window is an overrun
   * - ``RESULT_LOL`` read in the cycle the results are written
     - the capture holds either the old or the new value, never a mix; order free
   * - access interrupted by ``rst_n``
     - a request whose acknowledge has not started back when ``rst_n`` falls may already have acted; it stays pending while the compute domain is in reset, acts again after the release and is acknowledged, and the reset has cleared the first action; one whose acknowledge is already on its way may be acknowledged instead, and the reset then clears what it wrote (order free); an acknowledged request completes normally
   * - write interrupted by ``cfg_rst_n``
     - performed completely or not at all (order free); ``cfg_ack`` is low after the reset and the host must request again. A request held high through the release of ``cfg_rst_n`` is taken after the release as a new request.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
reset synchronizers of three stages in their own domains. Each domain also
takes the other's synchronized reset through a synchronizer of three stages on
its own clock, for assertion and release alike, and uses it as a synchronous
clear of its handshake flip-flops. While its view of ``rst_n`` is low, the
configuration side also takes no new request.

While ``rst_n`` is low, the compute domain holds its reset state: ``cs_valid``
and ``cs_data`` are 0, every trim is 32, ``adc_data`` and ``adc_valid`` are
ignored, and the register port leaves any request unacknowledged. The
configuration domain keeps running. After the release, the window controller
clears the bins (``histogram_busy`` set, starts held off), and register
accesses are served. The first converter window taken after a release of
``rst_n`` is the one presented in the cycle that begins at the third rising
edge of ``clk`` at which ``rst_n`` is high.

While ``cfg_rst_n`` is low, ``cfg_ack`` is 0 and no request is taken. The
compute domain keeps running, and its samples, loops, windows and snapshots
are not disturbed.

Each reset must be held low for at least 16 ``clk`` cycles and at least
4 ``cfg_clk`` cycles, 120.3 ns in functional mode. This covers the reset
synchronizers and the other domain's view of the reset, with a margin of
one cycle of each clock.

Clock gating
------------

The root clock gates change nothing that can be seen at the ports. The input
register, the register port, the window controller and the clock control run
on the free clock. The front end, loops and output register form one group
and the histogram lanes another. Both are open while the input register holds
a valid window and for 16 cycles after it leaves, and a write to ``OFFSETk``,
``GAINk``, ``TRIMk``, ``LMS_CONTROL``, ``SKEW_CONTROL`` or ``SKEW_THRESHOLD``
restarts those 16 cycles. The histogram group is also open whenever the window
controller is not idle, count included, and while a bin read is served. Each
tile is open while the input register holds a valid window and for 32 cycles
after it leaves. The snapshot buffers' gate is open while a capture runs, for
a ``COMMAND`` write with the snapshot bit and for any access to the snapshot
addresses, and the register bank's gate while a register access is pending.

With ``test_mode`` at 1, every clock gate passes its clock and the reset
synchronizers pass the reset pins straight through, so that scan controls
both. ``test_mode`` is 0 in functional operation.

Scan
----

The block has eight scan chains, each from ``scan_in[c]`` to ``scan_out[c]``.
With ``test_mode`` and ``scan_enable`` at 1, every chain moves by one
flip-flop at each rising edge of its clock, so a bit presented on
``scan_in[c]`` in cycle *n* is seen on ``scan_out[c]`` in cycle *n* + *L*,
where *L* is the length of the chain. Chains 0 to 6 shift on ``clk`` and
chain 7 on ``cfg_clk``. ``rst_n`` and ``cfg_rst_n`` must be held high while
the chains shift. With ``test_mode`` at 1 they reach the flip-flops' resets
directly, and a low level holds every flip-flop that has a reset, the last one
of each chain included.

Each tile has four chains of its own, from its ``scan_in[3:0]`` to its
``scan_out[3:0]``. Every tile chain is strung into one of chains 0 to 6, two or
three to a chain, and the top's own ``clk`` flip-flops follow the tile chains
up to ``scan_out[c]``. Only chain 5 passes from one tile to the next. The top's
flip-flops are shared out so that chains 0 to 5 have the same length and chain 6
is at most six flip-flops shorter. Chain 7 holds the top's ``cfg_clk``
flip-flops alone. The last flip-flop of every chain has a reset, so
``scan_out`` is known after reset in functional mode.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - tile chains, in shift order
     - tile flip-flops
     - top flip-flops
     - length
   * - 0
     - ``clk``
     - ``u_tile0`` chains 0 and 1
     - 674
     - 671
     - 1345
   * - 1
     - ``clk``
     - ``u_tile0`` chains 2 and 3
     - 672
     - 673
     - 1345
   * - 2
     - ``clk``
     - ``u_tile1`` chains 0 and 1
     - 674
     - 671
     - 1345
   * - 3
     - ``clk``
     - ``u_tile1`` chains 2 and 3
     - 672
     - 673
     - 1345
   * - 4
     - ``clk``
     - ``u_tile2`` chains 0, 1 and 2
     - 1011
     - 334
     - 1345
   * - 5
     - ``clk``
     - ``u_tile2`` chain 3, then ``u_tile3`` chains 0 and 1
     - 1009
     - 336
     - 1345
   * - 6
     - ``clk``
     - ``u_tile3`` chains 2 and 3
     - 672
     - 670
     - 1342
   * - 7
     - ``cfg_clk``
     - none
     - 0
     - 91
     - 91

The lengths are those of the chain report of the top's placement
(``make DESIGN=esm_sampler top-place``) in the closing run closing-3, on the routed tile, whose chains
hold 337, 337, 337 and 335 flip-flops. They follow the tile's placement and the
top's flip-flop count, and the scan shift simulation takes them from the same
report. Loading or unloading every chain takes 1345 shift cycles, 53.80 us at
25 MHz.

In the RTL, ``scan_out[c]`` of chains 0 to 6 comes from the last tile chain of
the chain, and the top's flip-flops are strung in after placement. The tile's
RTL drives its ``scan_out`` low, so every ``scan_out`` bit reads 0 in RTL
simulation.
