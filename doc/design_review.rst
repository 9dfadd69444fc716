Mallorca-ESM design review
==========================

The plan was reviewed before design work began, by working concrete cases
through it. Every finding below was accepted, and the plan was changed as
shown. A finding's test is one of the testbench runs or checks named in the
specification's *Verification plan*.

First review
------------

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With an extra relay register on the run east, a sample presented in cycle
       *n* reached ``cs_data`` in cycle *n+6*, one more than the five allowed.
     - high
     - The relay register was dropped. Five registers remain, and latency counts
       from the presenting cycle to the output cycle.
     - ``FIGURE latency_cycles`` of the workload run against its locked goal,
       and the constant-latency assertion in every run
   * - R2
     - The SRAMs are never reset, so after power-up or a ``rst_n`` in mid-window
       the first window counted on stale bins, and a bin left all ones could win
       the maximum. Forwarding entries could carry a count into the next window.
     - high
     - The controller clears every bin after each release of ``rst_n`` and holds
       window starts meanwhile. Forwarding entries carry a valid bit and every
       clear flushes them.
     - resets runs (``rst_n`` in mid-window and mid-scan, then a window hitting
       one bin), gate-level runs from all ones
   * - R3
     - With every group gated from the valid pipeline, the input register had no
       clock at idle, so the first valid window after idle or reset was lost.
     - high
     - The 65 input flip-flops stay on the free clock, and every root gate is
       enabled from their registered valid bit.
     - gaps run (single valid cycles and bursts after gaps longer than every
       drain count)
   * - R4
     - A window ending on the last valid cycle before idle left the scan, the
       clear and pending bin or snapshot reads without a clock, so results never
       became ready and reads hung.
     - medium
     - The histogram gate is held open while clearing, scanning or serving a bin
       read, and the snapshot gate while recording or serving a read.
     - gaps run (window end followed at once by idle, then reads of maxima, bins
       and a snapshot)
   * - R5
     - Invalid windows entering the history "without advancing it" could be read
       two ways. At lag 8 across a one-cycle gap, one reading pairs samples 16
       periods apart, so model and RTL could differ.
     - medium
     - Invalid windows advance the history as zeros with valid 0. The tile drain
       covers history and pipeline depth, so gating never changes a result.
       Skew pairs and snapshots follow the same rule.
     - gaps run, gaps of 1 to drain + 2 cycles, checked at every lag
   * - R6
     - A ``cfg_ack`` already in the synchronizer when ``rst_n`` fell reached the
       host with cleared read data, and a request in flight when ``cfg_rst_n``
       fell made the compute side act on cleared address and data.
     - medium
     - Each side's handshake is also cleared by the other domain's reset. Held
       address and data are not reset.
     - resets runs (each reset alone at every cycle offset of a read and of a
       write, first access after each reset)
   * - R7
     - In continuous mode, a readout of about 50 register reads was overwritten
       by windows shorter than about 1,000 cycles, and a readout across a window
       end was torn.
     - medium
     - While ``results_ready`` is set, an ending window updates neither tile
       results nor maxima and advances an overrun counter. Firmware clears the
       flag after reading.
     - overrun run
   * - R8
     - ``sample_rate_msps`` has 0.01% of headroom at 7.518 ns, so a 7.519 ns
       period or counting the pipeline fill read below 1064.
     - medium
     - The workload runs at exactly 7.518 ns and counts between the first and
       the last ``cs_valid``.
     - locked goal on ``bench_sample_rate_msps``
   * - R9
     - On a 3.8 by 1.35 mm die the top's cells and SRAMs filled only 44% of the
       area outside the tiles, against 52%.
     - medium
     - The die height is derived from (top cells + SRAMs) / 0.52 plus tiles and
       channels, about 3.8 by 1.26 mm, resized after the first synthesis.
     - floorplan check in CI (both utilizations)

Two figures were also corrected. The SRAM's clock to data at the slow corner is
5.3 to 5.4 ns, which leaves about 1.0 ns for the read-data wire and setup, and
the run from the front end to the east edge is about 4.2 mm and 2.0 ns. Both
still fit a cycle.

Second review
-------------

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - The gain loop stepped by sign(\|y\ :sub:`k`\| - \|y\ :sub:`0`\|), which
       raises the gain of a lane that already reads strong. That is positive
       feedback, and a strong lane's gain runs to 0xFFF.
     - high
     - The gain steps by sign(\|y\ :sub:`0`\| - \|y\ :sub:`k`\|).
     - lms run, closed loop with a strong and a weak lane
   * - 2
     - A reset of one domain cleared the other domain's handshake synchronizer
       asynchronously, so a domain that kept running could take a torn register
       write or lose an acknowledge.
     - high
     - Each domain takes the other's reset through a three-stage synchronizer on
       its own clock, for assertion and release, and uses it only as a
       synchronous clear of its handshake. The delay is part of the minimum
       reset length.
     - resets runs, every cycle offset of a transfer
   * - 3
     - A bin read through the register port while samples were counted found no
       free SRAM port.
     - medium
     - Outside idle a bin read returns 0xFFFFFFFF at once, and
       ``STATUS.histogram_busy`` tells it from a full bin. Bins are cleared at the
       start of each window instead of after the scan, so they can be read once
       a window has ended.
     - registers run, gaps run
   * - 4
     - The skew loop's trim direction was undefined, and the natural reading
       moves a late lane later, so the loop diverges.
     - high
     - A larger trim samples later. A sum above +T lowers the trim and a sum
       below -T raises it.
     - skew run, closed loop with a converter model that responds to the trims
   * - 5
     - The clock insertion delay was said to use up the 3.54 ns left inside the
       block for the conditioner outputs.
     - low
     - No fault in the budget. Port budgets count from the mean clock arrival at
       the port registers, as the sign-off command times them, so insertion
       delay is not in the 3.54 ns, and the output register sits at the east
       edge with a short path to its pins. A slow-corner insertion-delay budget
       was added to the specification's budgets for the chip.
     - pending, since the clock tree is not built yet. Port timing and the port
       registers' arrival near the mean are checked after clock tree synthesis.
