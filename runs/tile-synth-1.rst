tile-synth-1: first synthesis of the tile and the choice of LAGS
================================================================

The plan sizes the tile by LAGS, the number of lags that each of the four
tiles computes, and asks for the value between 3 and 5 that brings the tile
nearest 17,000 cells. The tile RTL was synthesized by the project's flow
(``make DESIGN=esm_tile synth``: Booth multipliers, Sklansky carry trees,
ABC mapping for delay at 6.2 ns, slow-corner cells) at LAGS 4::

    cells 16767
    buffers 2898
    cells_without_buffers_and_ties 13867
    flip_flops 1279
    cell_area_um2 210887

For the other values a plain Yosys recipe (flatten, ``synth``, ``abc -D
7518``, no Booth) was run on the same RTL:

.. list-table::
   :header-rows: 1

   * - LAGS
     - cells
     - area (um2)
     - flip-flops
   * - 3
     - 13,670
     - 178,721
     - 976
   * - 4
     - 17,983
     - 236,197
     - 1,279
   * - 5
     - 22,322
     - 292,640
     - 1,583

The 32 multipliers are about 70% of the tile, so the count moves by about a
quarter for each lag. LAGS 4 is nearest 17,000 by either recipe, and the
tile's placed count (18,277 in tile-place-2) agrees. LAGS stays at 4, the
RTL default, which gives lags 0 to 15 over the four tiles.

The top's own logic came out at 27,368 cells without buffers and ties
(35,356 in all, top-place-3), against the plan's 14,000. The front end,
loops, histograms and window controller account for it: eight lanes of
front end (about 980 cells each), the offset and gain loops (about 4,000),
the skew loop (about 3,900) and the histogram bank (about 8,100, of which
2,113 flip-flops). No logic was cut to reach the plan's figure. The locked
size bar is 1.5 times 28,000 cells, so the count is within it.
